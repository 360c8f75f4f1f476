#!/usr/bin/env python3
import argparse
import copy
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from flc_keys import KeySolver  # noqa: E402
from flc_model import (H3_0_MASK, STATUS_NAMES, ST_DELETED, ST_FULL, ST_INSERTED,  # noqa: E402
                       ST_NOT_FOUND, ST_STASHED, ST_UPDATED, Shard, buckets, shard_of)

CASES_DIR = ROOT / "tests" / "cases"
SHARD = 5
SEED = 0x53484152
DRAIN_DENSITY = 25     # lookup density while the testbench waits for stash drains


class Ambiguous(Exception):
    """The drain rules leave the outcome open, so the step cannot be checked exactly."""


def stash_depth():
    # The testbench cannot override the parameter, so the cases follow the RTL's default.
    match = re.search(r"STASH_DEPTH\s*=\s*(\d+)", (ROOT / "rtl" / "flc_shard.sv").read_text())
    if match is None:
        raise SystemExit("no STASH_DEPTH default in rtl/flc_shard.sv")
    return int(match.group(1))


# DRAIN ORDER
# Which free stash entry a victim takes is not visible at the ports, so the order in which entries drain
# is not either. Every step is run with the lowest and with the highest entry drained first, and both
# must give the same statuses and the same table, up to keys that share both buckets.

class ReferenceShard(Shard):
    """The reference rules, counting the engine work that drains take."""

    def __init__(self, depth):
        super().__init__(depth)
        self.work = 0

    def walk(self, key):
        path, end = super().walk(key)
        self.work += 12 * len(path)
        return path, end

    def _place(self, key, action, use_stash):
        if not use_stash:
            self.work += 40
        return super()._place(key, action, use_stash)

    def eligible(self):
        return any(entry is not None and not blocked for entry, blocked in zip(self.stash, self.drain_blocked))


class ReverseDrainShard(ReferenceShard):
    """Highest stash entry first."""

    def drain(self):
        for index in reversed(range(self.stash_depth)):
            entry = self.stash[index]
            if entry is None or self.drain_blocked[index]:
                continue
            status, path, _ = self._place(entry[0], entry[1], use_stash=False)
            if status is None:
                self.drain_blocked[index] = True
                continue
            self.stash[index] = None
            return index
        return None


def shape(model):
    table = tuple(buckets(model.key[way][bucket][slot]) if model.valid[way][bucket][slot] else None
                  for way in range(2) for bucket in range(256) for slot in range(2))
    stash = sorted(buckets(entry[0]) for entry in model.stash if entry is not None)
    stored = frozenset((key, action) for key, action, _ in model.entries())
    return table, stash, stored


# SCRIPT

class Script:
    def __init__(self, name, seed, depth, summary):
        self.name = name
        self.depth = depth
        self.summary = summary
        self.solver = KeySolver(seed)
        self.rng = random.Random(seed)
        self.models = [ReferenceShard(depth), ReverseDrainShard(depth)]
        self.keys = []
        self.index = {}
        self.lines = []
        self.unused = [list(range(256)), list(range(256))]
        for way in (0, 1):
            self.rng.shuffle(self.unused[way])
        self.reserved = [set(), set()]
        self.watches = 0

    @property
    def model(self):
        return self.models[0]

    # KEYS

    def add(self, key):
        if shard_of(key) != SHARD:
            raise AssertionError(f"{self.name}: key {key:032x} belongs to shard {shard_of(key)}")
        if key not in self.index:
            self.index[key] = len(self.keys)
            self.keys.append(key)
        return key

    def reserve(self, way, bucket):
        self.reserved[way].add(bucket)
        if bucket in self.unused[way]:
            self.unused[way].remove(bucket)
        return bucket

    def bucket(self, way):
        bucket = self.unused[way].pop()
        self.reserved[way].add(bucket)
        return bucket

    def key(self, bucket0=None, bucket1=None):
        return self.add(self.solver.key(SHARD, bucket0, bucket1))

    def stray(self):
        """A key whose buckets lie outside every reserved bucket."""
        bucket0 = self.rng.choice([b for b in range(256) if b not in self.reserved[0]])
        bucket1 = self.rng.choice([b for b in range(256) if b not in self.reserved[1]])
        return self.key(bucket0, bucket1)

    def flips(self, key, bits):
        """Keys that differ from `key` in each of `bits`, kept in this shard.

        Where a bit feeds the shard hash, a second bit with the same shard column is flipped with it.
        """
        column = [sum(((H3_0_MASK[8 + row] >> bit) & 1) << row for row in range(3)) for bit in range(128)]
        result = []
        for bit in bits:
            partner = 0
            if column[bit]:
                partner = 1 << next(other for other in range(128) if other != bit and column[other] == column[bit])
            result.append(self.add(key ^ (1 << bit) ^ partner))
        return result

    def action(self):
        return self.rng.randrange(1 << 24)

    # COMMANDS

    def emit(self, *words):
        self.lines.append(" ".join(str(word) for word in words))

    def compare(self):
        shapes = [shape(model) for model in self.models]
        if any(other != shapes[0] for other in shapes[1:]):
            raise Ambiguous(self.name)

    def command(self, op, key, action, expect, settle=True):
        statuses = [getattr(model, op)(key, action) if op == "insert" else model.delete(key)
                    for model in self.models]
        if len(set(statuses)) != 1:
            raise Ambiguous(self.name)
        status = statuses[0]
        if expect is not None and status != expect:
            raise AssertionError(f"{self.name}: {op} {key:032x} gave {STATUS_NAMES[status]}, "
                                 f"expected {STATUS_NAMES[expect]}")
        self.add(key)
        if op == "insert":
            self.emit("insert", self.index[key], f"{action:06x}", STATUS_NAMES[status], self.model.stash_count())
        else:
            self.emit("delete", self.index[key], STATUS_NAMES[status], self.model.stash_count())
        self.settle(settle)
        self.compare()
        # After the drains every entry left in the stash has failed its walk, and the engine idles until
        # the next command.
        if settle and self.model.stash_count():
            self.emit("blocked")
        return status

    def insert(self, key, action=None, expect=None):
        return self.command("insert", key, self.action() if action is None else action, expect)

    def delete(self, key, expect=None):
        return self.command("delete", key, 0, expect)

    def settle(self, wait=True):
        # Drains run between commands at times the ports do not show, so the testbench waits them out.
        # A command sent without the wait starts only once the drain has ended.
        if not any(model.eligible() for model in self.models):
            return
        for model in self.models:
            model.work = 0
            model.drain_all()
        work = max(model.work for model in self.models)
        cycles = (3 * work // 4 + 40) * 100 // (100 - DRAIN_DENSITY)
        if wait:
            self.emit("wait", cycles, DRAIN_DENSITY, self.model.stash_count())

    # STALE WINDOW
    # Under starved traffic the engine writes only at the edge after a grant. Before each engine grant the
    # testbench looks up an absent key that shares both buckets of the command key and one that shares
    # neither, in turns in either order, and at eng_done it checks which of the two went to the re-probe
    # queue.

    def starve(self, on):
        self.emit("starve", int(on))

    @staticmethod
    def last_write(model, op, key):
        trial = copy.deepcopy(model)
        status = trial.insert(key, 0) if op == "insert" else trial.delete(key)
        if status in (ST_FULL, ST_NOT_FOUND):
            return "none"
        if trial.last_path:
            return "way0"
        if trial.last_end[0] == "stash":
            return "stash"
        return f"way{trial.last_end[1]}"

    def watched(self, op, key, expect=None, late=None, settle=True):
        near = self.key(*buckets(key))
        far = self.stray()
        if any(mine == other for mine, other in zip(buckets(key), buckets(far))):
            raise AssertionError(f"{self.name}: far key {far:032x} shares a bucket with {key:032x}")
        # where the drain order decides the place, the window is not judged
        places = {self.last_write(model, op, key) for model in self.models}
        order = (far, near) if self.watches % 2 == 0 else (near, far)
        self.watches += 1
        self.emit("watch", self.index[order[0]], self.index[order[1]], places.pop() if len(places) == 1 else "none")
        if late is not None:
            self.emit("late", late)
        action = self.action() if op == "insert" else 0
        return self.command(op, key, action, expect, settle)

    def wait(self, cycles):
        self.emit("wait", cycles, -1, self.model.stash_count())

    def traffic(self, density, hot_share=0):
        self.emit("traffic", density, hot_share)

    def hot(self, keys):
        indices = [self.index[self.add(key)] for key in keys]
        self.emit("hot", *indices[:24])
        for start in range(24, len(indices), 24):
            self.emit("hot+", *indices[start:start + 24])

    def check(self):
        self.emit("check")

    def reset(self, length, again=0):
        self.emit("reset", length, again)
        self.models = [type(model)(self.depth) for model in self.models]

    def abort(self, key, action, after, length):
        trial = copy.deepcopy(self.model)
        status = trial.insert(key, action)
        self.add(key)
        self.emit("abort", self.index[key], f"{action:06x}", STATUS_NAMES[status], trial.stash_count(),
                  after, length)
        self.models = [type(model)(self.depth) for model in self.models]

    def write(self):
        lines = [f"// Written by tests/gen_shard_cases.py (seed 0x{SEED:08X}). {self.summary}",
                 f"shard {SHARD}",
                 f"stash {self.depth}"]
        for number, key in enumerate(self.keys):
            bucket0, bucket1 = buckets(key)
            lines.append(f"key {number} {key:032x} {bucket0:02x} {bucket1:02x}")
        lines += self.lines + ["end"]
        (CASES_DIR / f"shard_{self.name}.txt").write_text("\n".join(lines) + "\n")
        return len(self.keys), len(self.lines)

    # STRUCTURES

    def family(self, count, bucket0=None, bucket1=None):
        """Keys that share both buckets."""
        bucket0 = self.bucket(0) if bucket0 is None else self.reserve(0, bucket0)
        bucket1 = self.bucket(1) if bucket1 is None else self.reserve(1, bucket1)
        return [self.key(bucket0, bucket1) for _ in range(count)]

    def place(self, layout, temporary=()):
        """Insert keys so that each lands on its (way, bucket, slot), then delete the temporary ones.

        Way-0 places are filled first and in slot order. A way-1 key must name a way-0 bucket that is
        full by then, so that the free-slot order passes it on to its way-1 bucket.
        """
        for place in sorted(layout, key=lambda place: (place[0], place[1], place[2])):
            key = layout[place]
            self.insert(key, expect=ST_INSERTED)
            if self.model.find(key) != ("slot",) + place:
                raise AssertionError(f"{self.name}: {key:032x} went to {self.model.find(key)}, not {place}")
        for key in temporary:
            self.delete(key, expect=ST_DELETED)

    def expect_walk(self, new_key, length, end_free):
        path, end = Shard.walk(self.model, new_key)
        if len(path) != length or (end is not None) != end_free:
            raise AssertionError(f"{self.name}: walk of {len(path)} kickouts, end {end}, "
                                 f"expected {length}")

    def chain(self, length, end_free=True):
        """Full buckets that make a new key walk exactly `length` kickouts.

        Kickout k reads way k % 2 and takes slot (k >> 1) & 1 first, which is where the victim is put.
        The other slot holds a filler whose alternate bucket belongs to a closed group of two full
        buckets, so a walk that takes a wrong slot ends without a free slot. The last bucket keeps one
        free slot, or is full so that the walk runs out. Returns the new key, which is not inserted,
        the keys of the chain, absent keys that share its buckets and the keys of the closed group.
        """
        chain = [self.bucket(step % 2) for step in range(length + 1)]
        trap0, trap1 = self.bucket(0), self.bucket(1)
        traps = {(way, bucket, slot): self.key(trap0, trap1)
                 for way, bucket in ((0, trap0), (1, trap1)) for slot in (0, 1)}
        layout = dict(traps)
        for step in range(length):
            way = step % 2
            slot = (step >> 1) & 1
            if way == 0:
                victim = self.key(chain[step], chain[step + 1])
                filler = self.key(chain[step], trap1)
            else:
                victim = self.key(chain[step + 1], chain[step])
                filler = self.key(trap0, chain[step])
            layout[(way, chain[step], slot)] = victim
            layout[(way, chain[step], slot ^ 1)] = filler

        # the last bucket is full while its victim is placed, which would otherwise take the free slot
        last_way = length % 2
        if last_way == 0:
            ends = [self.key(chain[length], trap1) for _ in range(2)]
        else:
            ends = [self.key(trap0, chain[length]) for _ in range(2)]
        layout[(last_way, chain[length], 0)] = ends[0]
        layout[(last_way, chain[length], 1)] = ends[1]

        # the new key needs a full way-1 bucket besides its way-0 bucket
        if length >= 2:
            new_key = self.key(chain[0], chain[1])
        else:
            new_key = self.key(chain[0], trap1)

        self.place(layout, ends[1:] if end_free else ())
        self.expect_walk(new_key, length, end_free)
        nearby = [self.key(chain[step], chain[step + 1]) if step % 2 == 0 else
                  self.key(chain[step + 1], chain[step]) for step in range(length)]
        return new_key, list(layout.values()), nearby, list(traps.values())

    def ring(self):
        """A walk that comes back to a way-0 bucket whose preferred slot is already on its path.

        Kickouts: A slot 0, B slot 0, C slot 1, B slot 1, then A again, where slot 0 is on the path,
        so slot 1 goes and its victim moves to the empty way-1 bucket D. Slot 0 of C leads into a
        closed group, so taking it ends the walk without a free slot.
        """
        bucket_a, bucket_c, trap0 = self.bucket(0), self.bucket(0), self.bucket(0)
        bucket_b, bucket_d, trap1 = self.bucket(1), self.bucket(1), self.bucket(1)
        layout = {(way, bucket, slot): self.key(trap0, trap1)
                  for way, bucket in ((0, trap0), (1, trap1)) for slot in (0, 1)}
        layout.update({
            (0, bucket_a, 0): self.key(bucket_a, bucket_b),
            (0, bucket_a, 1): self.key(bucket_a, bucket_d),
            (0, bucket_c, 0): self.key(bucket_c, trap1),
            (0, bucket_c, 1): self.key(bucket_c, bucket_b),
            (1, bucket_b, 0): self.key(bucket_c, bucket_b),
            (1, bucket_b, 1): self.key(bucket_a, bucket_b),
        })
        new_key = self.key(bucket_a, bucket_b)
        self.place(layout)
        self.expect_walk(new_key, 5, True)
        return new_key, list(layout.values())


# RUNS

def run_lookup(depth):
    script = Script("lookup", SEED + 1, depth, "Lookups of every slot position, the stash and near keys.")
    pairs = [script.family(4, 0, 255), script.family(4, 255, 0)] + [script.family(4) for _ in range(4)]
    single = [script.stray() for _ in range(12)]
    stash_family = script.family(4 + min(3, depth))
    absent = [script.key(*buckets(family[0])) for family in pairs for _ in range(2)]
    absent += [script.key(*buckets(stash_family[0])) for _ in range(4)]
    absent += [script.stray() for _ in range(16)]

    actions = [0x000000, 0xFFFFFF, 0x555555, 0xAAAAAA, 0x800001, 0x7FFFFE]
    script.traffic(0)
    for family in pairs:
        for key in family:
            script.insert(key, actions.pop() if actions else None, expect=ST_INSERTED)
    for key in single:
        script.insert(key, expect=ST_INSERTED)
    for number, key in enumerate(stash_family):
        script.insert(key, expect=ST_INSERTED if number < 4 else ST_STASHED)
    stashed = [entry[0] for entry in script.model.stash if entry is not None]
    flipped = script.flips(stashed[0], range(128)) + script.flips(stashed[1], script.rng.sample(range(128), 32))

    script.traffic(100)
    script.check()
    script.hot(stashed + flipped[:16])
    script.traffic(100, 60)
    script.wait(300)
    script.hot([pairs[0][3]])
    script.traffic(100, 100)
    script.wait(40)
    script.hot([absent[0], pairs[1][1]])
    script.wait(40)
    script.traffic(50, 20)
    script.check()
    script.traffic(100, 0)
    script.wait(400)
    script.check()
    return script


def run_commands(depth):
    script = Script("commands", SEED + 2, depth,
                    "INSERT, update in place, DELETE, NOT_FOUND, kickouts and FULL.")
    script.traffic(0)

    # slot order and update in place
    first = script.family(6)
    for key in first[:4]:
        script.insert(key, expect=ST_INSERTED)
    script.check()
    for key in first[:4]:
        script.insert(key, expect=ST_UPDATED)
    script.check()

    # DELETE from each position, then the freed slots are taken again
    script.delete(first[1], expect=ST_DELETED)
    script.check()
    script.insert(first[4], expect=ST_INSERTED)
    script.delete(first[2], expect=ST_DELETED)
    script.delete(first[0], expect=ST_DELETED)
    script.insert(first[5], expect=ST_INSERTED)
    script.delete(first[3], expect=ST_DELETED)
    script.check()

    # NOT_FOUND
    script.delete(script.stray(), expect=ST_NOT_FOUND)
    script.delete(script.key(*buckets(first[4])), expect=ST_NOT_FOUND)
    script.delete(first[2], expect=ST_NOT_FOUND)
    script.check()

    # kickouts of 1, 2 and 16, the last at the limit
    for length in (1, 2, 16):
        new_key, _, _, _ = script.chain(length)
        script.insert(new_key, expect=ST_INSERTED)
        script.check()

    # the same key back to back, idle and under line-rate lookups
    again = script.key()
    for traffic in (0, 100):
        script.traffic(traffic, 50)
        script.hot([again, script.key(*buckets(again))])
        script.insert(again, expect=ST_INSERTED)
        script.delete(again, expect=ST_DELETED)
        script.insert(again, expect=ST_INSERTED)
        script.insert(again, expect=ST_UPDATED)
        script.delete(again, expect=ST_DELETED)
        script.delete(again, expect=ST_NOT_FOUND)
    script.check()

    # FULL leaves everything as it was
    script.traffic(0)
    full = script.family(4 + depth + 2)
    for number, key in enumerate(full[:4 + depth]):
        script.insert(key, expect=ST_INSERTED if number < 4 else ST_STASHED)
    script.check()
    script.traffic(100, 50)
    script.hot(full)
    script.insert(full[-2], expect=ST_FULL)
    script.insert(full[-1], expect=ST_FULL)
    script.check()
    stashed = next(entry[0] for entry in script.model.stash if entry is not None)
    script.insert(stashed, expect=ST_UPDATED)
    script.delete(stashed, expect=ST_DELETED)
    script.insert(full[-2], expect=ST_STASHED)
    script.insert(full[-1], expect=ST_FULL)
    script.check()
    return script


def run_stash(depth):
    script = Script("stash", SEED + 3, depth,
                    "Stash fill, drain, the stashed-key and full-stash cases and walks that revisit their path.")
    script.traffic(0)

    # structures first, while the stash is empty
    one_kick, _, _, _ = script.chain(1)
    long_full, long_keys, long_nearby, long_traps = script.chain(16, end_free=False)
    ring_key, ring_keys = script.ring()
    script.check()

    # a walk that comes back to a slot on its path and leaves by the other one
    script.traffic(100, 60)
    script.hot([ring_key] + ring_keys)
    script.insert(ring_key, expect=ST_INSERTED)
    script.check()

    # fill: every walk of the family returns to its first bucket and ends in the stash
    family = script.family(4 + depth + 3)
    script.hot(family)
    for number, key in enumerate(family[:4 + depth]):
        script.insert(key, expect=ST_INSERTED if number < 4 else ST_STASHED)
    script.insert(family[4 + depth], expect=ST_FULL)
    script.check()

    # stash hits at line rate and keys one bit away from a stashed key
    stashed = [entry[0] for entry in script.model.stash if entry is not None]
    flipped = script.flips(stashed[-1], range(128))
    script.hot(stashed + flipped)
    script.traffic(100, 80)
    script.wait(200)

    # one kickout still places a key while the stash is full
    script.traffic(100, 50)
    script.hot([one_kick] + stashed[:4])
    script.insert(one_kick, expect=ST_INSERTED)
    script.check()

    # stashed key: update in the stash, a DELETE lets the stash drain, one copy remains
    target = stashed[0]
    in_table = next(key for key in family if script.model.find(key) and script.model.find(key)[0] == "slot")
    script.hot([target, in_table] + family)
    script.insert(target, expect=ST_UPDATED)
    script.check()
    script.delete(in_table, expect=ST_DELETED)
    script.insert(target, expect=ST_UPDATED)
    script.check()
    script.delete(target, expect=ST_DELETED)
    script.check()
    script.delete(target, expect=ST_NOT_FOUND)

    # the drains took the freed slots, so two more keys go to the stash and the next fails
    spare_keys = family[4 + depth:] + [in_table, target]
    script.insert(spare_keys[0], expect=ST_STASHED)
    script.insert(spare_keys[1], expect=ST_STASHED)
    script.insert(spare_keys[2], expect=ST_FULL)
    script.check()

    # sixteen kickouts without a free slot send the last victim to the stash
    script.delete(next(entry[0] for entry in script.model.stash if entry is not None), expect=ST_DELETED)
    script.hot([long_full] + long_keys + long_nearby)
    script.insert(long_full, expect=ST_STASHED)
    script.check()

    # the last victim drains by two kickouts once its walk finds a free slot
    script.delete(long_traps[0], expect=ST_DELETED)
    script.check()

    # flows age out, and the stash empties into the freed slots while lookups run
    script.traffic(60, 50)
    script.hot(family)
    for key in family:
        place = script.model.find(key)
        if place is not None and place[0] == "slot":
            script.delete(key, expect=ST_DELETED)
        if script.model.stash_count() == 0:
            break
    script.check()

    # Each DELETE frees a slot that a stash entry drains into, and the next DELETE arrives one engine grant
    # later in that drain than the one before. Only a key that sits in the same slot whichever entry
    # drained first is deleted.
    script.traffic(0)
    for entry in list(script.model.stash):
        if entry is not None:
            script.delete(entry[0], expect=ST_DELETED)
    group = script.family(9)
    for number, key in enumerate(group):
        script.insert(key, expect=ST_INSERTED if number < 4 else ST_STASHED)
    script.check()
    script.traffic(100, 50)
    script.hot(group)
    script.starve(True)
    for late in (None, 1, 2, 3, 4):
        places = [{model.find(key) for model in script.models} for key in group]
        victim = next(key for key, place in zip(group, places) if len(place) == 1 and None not in place
                      and next(iter(place))[0] == "slot")
        script.watched("delete", victim, expect=ST_DELETED, late=late, settle=False)
    script.starve(False)
    script.check()
    return script


def run_reprobe(depth):
    script = Script("reprobe", SEED + 4, depth, "Lookups of keys in the buckets that the engine writes.")
    script.traffic(0)
    chains = [script.chain(length) for length in (3, 6)]
    pairs = [script.family(3) for _ in range(3)]
    for family in pairs:
        script.insert(family[0], expect=ST_INSERTED)
        script.insert(family[1], expect=ST_INSERTED)
    absent = {tuple(family): [script.key(*buckets(family[0])) for _ in range(3)] for family in pairs}
    script.check()

    for density in (100, 70):
        script.traffic(density, 100)
        for family in pairs:
            near = absent[tuple(family)]
            script.hot(family + near)
            script.insert(family[2], expect=ST_INSERTED)
            script.insert(family[0], expect=ST_UPDATED)
            script.delete(family[2], expect=ST_DELETED)
            script.delete(family[1], expect=ST_DELETED)
            script.insert(family[1], expect=ST_INSERTED)
        script.check()
    for new_key, keys, nearby, _ in chains:
        script.traffic(100, 100)
        script.hot([new_key] + keys + nearby)
        script.insert(new_key, expect=ST_INSERTED)
        script.check()

    # the last write of each kind of command, with a watched miss on either side of it
    script.traffic(0)
    walk_key, walk_keys, walk_nearby, _ = script.chain(2)
    single = script.family(3)
    crowd = script.family(6)
    for key in crowd[:4]:
        script.insert(key, expect=ST_INSERTED)
    script.traffic(100, 50)
    script.hot(single + crowd + walk_keys + walk_nearby)
    script.starve(True)
    script.emit("pair", 1)
    script.watched("insert", single[0], expect=ST_INSERTED)
    script.watched("insert", single[1], expect=ST_INSERTED)
    script.watched("insert", single[2], expect=ST_INSERTED)
    script.watched("insert", single[2], expect=ST_UPDATED)
    script.watched("delete", single[2], expect=ST_DELETED)
    script.watched("insert", single[0], expect=ST_UPDATED)
    script.watched("delete", single[0], expect=ST_DELETED)
    script.watched("delete", single[0], expect=ST_NOT_FOUND)
    script.watched("insert", walk_key, expect=ST_INSERTED)
    script.watched("insert", crowd[4], expect=ST_STASHED)
    stashed = next(entry[0] for entry in script.model.stash if entry is not None)
    script.watched("insert", stashed, expect=ST_UPDATED)
    script.watched("delete", stashed, expect=ST_DELETED)
    script.watched("insert", crowd[5], expect=ST_STASHED)
    script.watched("delete", crowd[4], expect=ST_DELETED)
    script.emit("pair", 0)
    script.starve(False)
    script.check()
    script.emit("need", "reprobes")
    return script


def run_reset(depth):
    script = Script("reset", SEED + 5, depth, "Resets in mid-traffic, during a command and during the clear.")
    script.traffic(0)
    edges = script.family(2, 0, 255) + script.family(2, 255, 0)
    scattered = [script.stray() for _ in range(24)]
    family = script.family(6)
    long_key, long_keys, long_nearby, _ = script.chain(10)
    for key in edges + scattered + family:
        script.insert(key)
    script.check()

    # one-cycle pulse in the middle of a long INSERT under line-rate lookups
    script.traffic(100, 40)
    script.hot([long_key] + long_keys + long_nearby)
    script.abort(long_key, script.action(), 80, 1)
    script.check()
    for key in edges + scattered[:8]:
        script.insert(key, expect=ST_INSERTED)
    script.check()

    # long pulse with lookups and a command in flight
    script.traffic(100, 30)
    script.hot(edges + family)
    script.abort(family[0], script.action(), 3, 40)
    script.check()
    script.insert(family[0], expect=ST_INSERTED)
    script.insert(edges[0], expect=ST_INSERTED)

    # a second pulse while the clear runs
    script.traffic(100, 0)
    script.wait(50)
    script.reset(1, 120)
    script.check()
    for key in edges:
        script.insert(key, expect=ST_INSERTED)

    # idle bus
    script.traffic(0)
    script.reset(3)
    script.traffic(100, 0)
    script.check()
    script.insert(edges[1], expect=ST_INSERTED)
    script.delete(edges[1], expect=ST_DELETED)
    return script


def run_workload(depth):
    script = Script("workload", SEED + 6, depth,
                    "Line-rate lookups to one shard while its engine runs kickouts.")
    script.traffic(0)
    chains = [script.chain(length) for length in (4, 9, 12, 6, 14, 3)]
    prefill = [script.stray() for _ in range(160)]
    for key in prefill:
        script.insert(key)
    absent = [script.stray() for _ in range(64)]
    script.traffic(100)
    script.check()

    script.traffic(100, 10)
    script.emit("measure", "start")
    for number, (new_key, keys, nearby, _) in enumerate(chains):
        script.hot([new_key] + keys + nearby)
        script.insert(new_key, expect=ST_INSERTED)
        script.delete(prefill[number], expect=ST_DELETED)
        script.insert(prefill[number], expect=ST_INSERTED)
    script.emit("measure", "stop", 952)
    script.traffic(100)
    script.check()
    return script


def run_random(depth):
    script = Script("random", SEED + 7, depth,
                    "Random commands in a crowded group of buckets under changing traffic.")
    rng = script.rng
    way0 = [script.bucket(0) for _ in range(14)]
    way1 = [script.bucket(1) for _ in range(14)]
    pool = [script.key(rng.choice(way0), rng.choice(way1)) for _ in range(90)]
    outside = [script.stray() for _ in range(20)]
    everything = pool + outside
    script.traffic(0)

    target = 0.9
    for number in range(160):
        if number % 20 == 0:
            density = rng.choice((0, 30, 60, 90, 100))
            script.traffic(density, rng.choice((0, 50, 90)))
            script.emit("grants", rng.choice((0, 0, 3, 10)))
            script.emit("react", rng.randint(3, 6), rng.randint(5, 12))
            target = rng.choice((0.6, 0.85, 1.0, 1.25))
        if number % 5 == 0:
            window = rng.sample(pool, 8)
            script.hot(window + [script.key(*buckets(key)) for key in window[:2]])

        load = sum(script.model.find(key) is not None for key in pool) / (len(way0) * 4)
        for _ in range(20):
            present = [key for key in everything if script.model.find(key)]
            missing = [key for key in everything if not script.model.find(key)]
            draw = rng.random()
            if draw < 0.08 or not present:
                op, key = "insert", rng.choice(everything)
            elif draw < 0.14:
                op, key = "delete", rng.choice(missing) if missing else rng.choice(present)
            elif load < target and missing:
                op, key = "insert", rng.choice(missing)
            else:
                op, key = "delete", rng.choice(present)
            saved = (copy.deepcopy(script.models), len(script.lines))
            try:
                if op == "insert":
                    script.insert(key)
                else:
                    script.delete(key)
                break
            except Ambiguous:
                script.models, length = saved
                del script.lines[length:]
        else:
            raise AssertionError("random: no unambiguous command found")
        if number % 40 == 39:
            script.check()
    script.check()
    return script


RUNS = {
    "workload": run_workload,
    "lookup": run_lookup,
    "commands": run_commands,
    "stash": run_stash,
    "reprobe": run_reprobe,
    "reset": run_reset,
    "random": run_random,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the shard testbench inputs into tests/cases.")
    parser.add_argument("runs", nargs="*", default=list(RUNS), help="run names (default: all)")
    args = parser.parse_args(argv)

    unknown = [name for name in args.runs if name not in RUNS]
    if unknown:
        parser.error(f"unknown run {', '.join(unknown)}")

    depth = stash_depth()
    CASES_DIR.mkdir(parents=True, exist_ok=True)
    for name in args.runs:
        script = RUNS[name](depth)
        keys, lines = script.write()
        statuses = [line.split()[3 if line.startswith("insert") else 2] for line in script.lines
                    if line.startswith(("insert", "delete"))]
        counts = ", ".join(f"{status} {statuses.count(status)}" for status in sorted(set(statuses)))
        print(f"wrote shard_{name}.txt: {keys} keys, {lines} steps ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
