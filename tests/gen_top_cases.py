#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from flc_keys import KeySolver  # noqa: E402
from flc_model import (BUCKET_BITS, MAX_KICKOUTS, SHARDS, ST_DELETED, ST_FULL, ST_INSERTED,  # noqa: E402
                       ST_NOT_FOUND, ST_STASHED, ST_UPDATED, Shard, shard_of)

CASES_DIR = ROOT / "tests" / "cases"
ANY = 0xF          # status decided by the testbench at run time
STASH_DEPTH = 12   # the specification's depth


class Case:
    """Commands and lookup keys of one run, checked against the reference model as they are added."""

    def __init__(self, seed):
        self.solver = KeySolver(seed)
        self.rng = random.Random(seed)
        self.lines = []
        self.shards = {}
        self.free = {}
        self.closed = {}

    def shard(self, number):
        if number not in self.shards:
            self.shards[number] = Shard(STASH_DEPTH)
            self.free[number] = [list(range(256)), list(range(256))]
            for way in (0, 1):
                self.rng.shuffle(self.free[number][way])
        return self.shards[number]

    def bucket(self, shard, way):
        self.shard(shard)
        return self.free[shard][way].pop()

    def key(self, shard, bucket0=None, bucket1=None):
        return self.solver.key(shard, bucket0, bucket1)

    def action(self):
        return self.rng.randrange(1, 1 << 24)

    def emit(self, section, op, key, action=0, code=ANY):
        self.lines.append(f"{section} {op} {key:032x} {action:06x} {code:x}")

    def insert(self, section, key, action=None, code=None):
        action = self.action() if action is None else action
        result = self.shard(shard_of(key)).insert(key, action)
        if code is not None and code != ANY and result != code:
            raise AssertionError(f"{section}: INSERT {key:032x} gives {result}, expected {code}")
        self.emit(section, "insert", key, action, result if code is None else code)
        return key

    def delete(self, section, key, code=None):
        result = self.shard(shard_of(key)).delete(key)
        if code is not None and result != code:
            raise AssertionError(f"{section}: DELETE {key:032x} gives {result}, expected {code}")
        self.emit(section, "delete", key, 0, result)

    def lookup(self, section, key):
        self.emit(section, "lookup", key)

    def write(self, name, description):
        text = [f"// Written by tests/gen_top_cases.py. {description}",
                "// Each line: section, operation, key, action, expected status (f: decided by the testbench)."]
        (CASES_DIR / name).write_text("\n".join(text + self.lines) + "\n")
        print(f"wrote tests/cases/{name}")


# KICKOUT CHAINS

def chain(case, section, shard, length, spare, check=True):
    """Full buckets X0..X(length-1) behind a new key N, whose walk kicks exactly length victims.

    Kickout k reads bucket X(k) in way k % 2 and prefers slot (k >> 1) % 2, so X(k) holds there the
    victim whose other bucket is X(k+1). Fillers take the other slots, and way-1 keys are inserted after
    their way-0 buckets are full. The odd length puts the free end X(length) in way 1, which stays empty.
    Returns N, the keys of the chain and the buckets.
    """
    if length % 2 == 0:
        raise ValueError("chain length must be odd")
    buckets = [case.bucket(shard, j & 1) for j in range(length + 1)]
    keys = []

    for way in (0, 1):
        for j in range(way, length, 2):
            if way == 0:
                victim = case.key(shard, buckets[j], buckets[j + 1])
                filler = case.key(shard, buckets[j], spare)
            else:
                victim = case.key(shard, buckets[j + 1], buckets[j])
                filler = case.key(shard, buckets[j + 1], buckets[j])
            # the first key inserted takes slot 0
            order = [victim, filler] if (j >> 1) & 1 == 0 else [filler, victim]
            for key in order:
                keys.append(case.insert(section, key, code=ST_INSERTED))

    new_key = case.key(shard, buckets[0], buckets[1])
    probe = Shard()
    for key, action, _ in case.shard(shard).entries():
        probe.insert(key, action)
    if check and (probe.insert(new_key, 1) != ST_INSERTED or len(probe.last_path) != length):
        raise AssertionError(f"chain of {length} gives a walk of {len(probe.last_path)}")
    return new_key, keys, buckets


def stash_one(case, shard, section):
    """Fills one bucket pair of the shard, pushes one more key into its stash and returns that key."""
    a, b = case.bucket(shard, 0), case.bucket(shard, 1)
    before = {key for key, _, place in case.shard(shard).entries() if place[0] == "stash"}
    for _ in range(4):
        case.insert(section, case.key(shard, a, b), code=ST_INSERTED)
    case.insert(section, case.key(shard, a, b), code=ST_STASHED)
    stashed = [key for key, _, place in case.shard(shard).entries() if place[0] == "stash" and key not in before]
    if len(stashed) != 1:
        raise AssertionError(f"{section} leaves no single key in the stash of shard {shard}")
    return stashed[0]


def hot_traffic(name, seed, shard, lengths, hot_misses, description):
    case = Case(seed)
    spare = case.bucket(shard, 1)
    new_keys = []
    misses = []
    for length in lengths:
        new_key, _, buckets = chain(case, "setup", shard, length, spare)
        new_keys.append(new_key)
        # absent flows on the buckets that the walk writes, so their lookups go stale and re-probe
        misses += [case.key(shard, buckets[j], buckets[j + 1]) for j in range(0, length, 2)]
        misses += [case.key(shard, buckets[j + 1], buckets[j]) for j in range(1, length, 2)]

    for new_key in new_keys:
        case.insert("traffic", new_key, code=ST_INSERTED)
    for key in misses[:hot_misses]:
        case.lookup("hot", key)
    for key in misses[hot_misses:]:
        case.lookup("miss", key)
    for _ in range(8):
        case.lookup("miss", case.key(shard))
    case.write(name, description)


# RE-PROBE CASES

REPROBE_CHAINS = [(5, 7), (7, 5), (5, 5), (9, 3), (3, 9), (5, 7), (7, 3), (3, 7)]
PAIR_SHARDS = (1, 7)
PAIR_UPDATES = 24
SOLO_UPDATES = 64


def near_writes(case, shard):
    """One DELETE in each way for each bucket bit, with a clean key in the bucket that differs in that bit.

    The key of way 1 is stored there because its way-0 bucket holds two fillers.
    """
    full = case.bucket(shard, 0)
    spare = case.bucket(shard, 1)
    for _ in range(2):
        case.insert("nearset", case.key(shard, full, spare), code=ST_INSERTED)
    for way in (0, 1):
        for bit in range(BUCKET_BITS):
            bucket, neighbour = hash_pair(case, shard, way, bit)
            if way == 0:
                stored = case.key(shard, bucket, case.bucket(shard, 1))
                near = case.key(shard, neighbour, case.bucket(shard, 1))
            else:
                stored = case.key(shard, full, bucket)
                near = case.key(shard, case.bucket(shard, 0), neighbour)
            case.insert("nearset", stored, code=ST_INSERTED)
            case.delete("near", stored, code=ST_DELETED)
            case.lookup("near", near)


def reprobe_cases(seed):
    """Two kickout chains in every shard, each shard in turn the hot one.

    The first chain runs among absent flows and stored keys on the buckets that its walk writes, so
    lookups go stale and are probed again, and others hit while the engine writes. The second runs among
    its own stored keys and clean keys only. Clean keys are absent and lie in buckets that no command
    writes, many of them one bit away from a written bucket, so none of their lookups may be probed again.
    """
    case = Case(seed)
    for shard in range(SHARDS):
        spare = case.bucket(shard, 1)
        chains = []
        written = []
        for length in REPROBE_CHAINS[shard]:
            new_key, keys, buckets = chain(case, "setup", shard, length, spare)
            chains.append((new_key, keys, buckets))
            written += [(j & 1, bucket) for j, bucket in enumerate(buckets)]

        (first, first_keys, buckets), (second, second_keys, _) = chains
        for j in range(len(buckets) - 1):
            pair = (buckets[j], buckets[j + 1]) if j % 2 == 0 else (buckets[j + 1], buckets[j])
            case.lookup("hot", case.key(shard, *pair))
        case.insert("traffic", first, code=ST_INSERTED)
        for key in first_keys[:3]:
            case.delete("traffic", key, code=ST_DELETED)
        for key in first_keys[:3]:
            case.insert("traffic", key)
            case.lookup("hot", key)
        for key in first_keys[3:]:
            case.lookup("hit", key)

        case.insert("quiet", second, code=ST_INSERTED)
        for key in second_keys[:4]:
            case.delete("quiet", key, code=ST_DELETED)
        for key in second_keys[2:4]:
            case.insert("quiet", key)
        for key in second_keys[4:]:
            case.lookup("steady", key)

        for way, bucket in written:
            free = case.free[shard][way]
            for bit in range(BUCKET_BITS):
                neighbour = bucket ^ (1 << bit)
                if neighbour in free and case.rng.random() < 0.25:
                    free.remove(neighbour)
                    other = case.bucket(shard, 1 - way)
                    pair = (neighbour, other) if way == 0 else (other, neighbour)
                    case.lookup("clean", case.key(shard, *pair))
        for _ in range(8):
            case.lookup("clean", case.key(shard, case.bucket(shard, 0), case.bucket(shard, 1)))
        for _ in range(4):
            case.lookup("miss", case.key(shard))
        near_writes(case, shard)

    # stashed keys in two shards, updated back to back
    for shard in PAIR_SHARDS:
        stashed = stash_one(case, shard, "pairset")
        for _ in range(PAIR_UPDATES):
            case.insert("pair", stashed, code=ST_UPDATED)
        for _ in range(16):
            case.lookup("pairhot", case.key(shard))
        if shard == PAIR_SHARDS[0]:
            solo = stashed
    for _ in range(SOLO_UPDATES):
        case.insert("solo", solo, code=ST_UPDATED)
    case.write("top_reprobe.txt", "Kickout chains in every shard with stale, hit and clean lookups around them.")


# STASH AND WALK CASES

def revisit(case, shard):
    """Walk that comes back to bucket a in its other slot, then ends in the empty bucket c."""
    a, b, c = case.bucket(shard, 0), case.bucket(shard, 1), case.bucket(shard, 1)
    for pair in [(a, b), (a, c), (a, b), (a, b)]:
        case.insert("revisit", case.key(shard, *pair), code=ST_INSERTED)
    case.insert("revisit", case.key(shard, a, b), code=ST_INSERTED)
    if len(case.shard(shard).last_path) != 3:
        raise AssertionError("revisit walk is not three kickouts long")


def ring(case, shard):
    """Ring A0, B0, A1, B1 back to A0, where the walk finds its preferred slot on its path and takes the
    other, whose key moves to the empty bucket S."""
    a0, a1 = case.bucket(shard, 0), case.bucket(shard, 0)
    b0, b1, spare = case.bucket(shard, 1), case.bucket(shard, 1), case.bucket(shard, 1)
    for pair in [(a0, b0), (a0, spare), (a1, spare), (a1, b1), (a1, b0), (a1, b0), (a0, b1), (a0, b1)]:
        case.insert("ring", case.key(shard, *pair), code=ST_INSERTED)
    case.insert("ring", case.key(shard, a0, b0), code=ST_INSERTED)
    path = case.shard(shard).last_path
    if len(path) != 5 or path[4][:3] != (0, a0, 1):
        raise AssertionError("ring walk does not come back to bucket A0 in its other slot")


def limit(case, shard):
    """A chain one kickout longer than the walk may go, so the victim of kickout 16 goes to the stash.

    The idle engine then drains that entry with one kickout into the free end of the chain.
    """
    spare = case.bucket(shard, 1)
    new_key, _, _ = chain(case, "limit", shard, MAX_KICKOUTS + 1, spare, check=False)
    case.insert("limit", new_key, code=ST_STASHED)
    if len(case.shard(shard).last_path) != MAX_KICKOUTS:
        raise AssertionError("limit walk does not stop at the last kickout")
    if case.shard(shard).drain_all() != [0] or case.shard(shard).stash_count() != 0:
        raise AssertionError("limit case leaves its stash entry in the stash")


def stashed_update(case, shard):
    """Stashed key, DELETE of a neighbour, INSERT of the stashed key, then one copy only."""
    a, b = case.bucket(shard, 0), case.bucket(shard, 1)
    keys = [case.insert("stashed", case.key(shard, a, b), code=ST_INSERTED) for _ in range(4)]
    keys.append(case.insert("stashed", case.key(shard, a, b), code=ST_STASHED))
    stashed = [key for key, _, place in case.shard(shard).entries() if place[0] == "stash"]
    if len(stashed) != 1:
        raise AssertionError("stashed-key case leaves no single key in the stash")
    neighbour = next(key for key in keys if key != stashed[0])
    # issued back to back, so the stashed key may or may not have drained into the freed slot
    case.delete("update", neighbour, code=ST_DELETED)
    case.insert("update", stashed[0], code=ST_UPDATED)
    case.delete("gone", stashed[0], code=ST_DELETED)
    case.delete("gone", stashed[0], code=ST_NOT_FOUND)


def stash_fill(case, shard):
    """A closed bucket pair: four keys in slots, a full stash, FULL, then updates, deletes and a drain."""
    model = case.shard(shard)
    a, b = case.bucket(shard, 0), case.bucket(shard, 1)
    case.closed[shard] = (a, b)
    keys = [case.insert("fill", case.key(shard, a, b), code=ST_INSERTED) for _ in range(4)]
    keys += [case.insert("fill", case.key(shard, a, b), code=ST_STASHED) for _ in range(STASH_DEPTH)]
    refused = case.key(shard, a, b)
    case.insert("fill", refused, code=ST_FULL)
    if model.stash_count() != STASH_DEPTH:
        raise AssertionError("closed pair does not fill the stash")

    # new actions for every stash entry and for one slot
    for index in range(STASH_DEPTH):
        case.insert("renew", model.stash[index][0], code=ST_UPDATED)
    slot_keys = [key for key, _, place in model.entries() if place[:3] in (("slot", 0, a), ("slot", 1, b))]
    case.insert("renew", slot_keys[-1], code=ST_UPDATED)

    # two entries leave the stash and are taken again, one by a new key's walk
    for index in (4, STASH_DEPTH - 1):
        case.delete("unstash", model.stash[index][0], code=ST_DELETED)
    gone = [key for key in keys if model.find(key) is None]
    case.delete("unstash", gone[0], code=ST_NOT_FOUND)
    case.insert("unstash", case.key(shard, a, b), code=ST_STASHED)
    case.insert("unstash", gone[1], code=ST_STASHED)
    case.insert("unstash", case.key(shard, a, b), code=ST_FULL)

    # a freed slot lets the lowest stash entry drain, and the refused key then finds room
    freed = [key for key, _, place in model.entries() if place[:3] in (("slot", 0, a), ("slot", 1, b))][0]
    case.delete("drain", freed, code=ST_DELETED)
    if model.drain_all() != [0]:
        raise AssertionError("drain case does not move stash entry 0")
    case.insert("refill", refused, code=ST_STASHED)


def kickout(case, shard):
    """One kickout into a slot that a DELETE has just freed, with the stash full."""
    model = case.shard(shard)
    if model.stash_count() != STASH_DEPTH:
        raise AssertionError("kickout case needs a full stash")
    c, d, e, f = case.bucket(shard, 0), case.bucket(shard, 1), case.bucket(shard, 1), case.bucket(shard, 1)
    case.insert("kickout", case.key(shard, c, e), code=ST_INSERTED)
    case.insert("kickout", case.key(shard, c, f), code=ST_INSERTED)
    case.insert("kickout", case.key(shard, c, d), code=ST_INSERTED)
    case.insert("kickout", case.key(shard, c, d), code=ST_INSERTED)
    opener = case.insert("kickout", case.key(shard, c, e), code=ST_INSERTED)
    case.insert("kickout", case.key(shard, c, e), code=ST_INSERTED)
    case.delete("kickout", opener, code=ST_DELETED)
    if model.drain_all():
        raise AssertionError("kickout case lets the stash drain")
    case.insert("kickout", case.key(shard, c, d), code=ST_INSERTED)
    if len(model.last_path) != 1:
        raise AssertionError("kickout case takes more than one kickout")


def designed_walk(case, section, shard, steps, end_way):
    """Keys that make the walk of a new key take exactly the given (way, bucket, slot) steps.

    The victim at each step has its other bucket at the next step, and the walk ends in a bucket of
    end_way that is filled during the setup and then opened by a DELETE. Unused slots of the buckets on
    the path hold fillers. Returns the new key.
    """
    end = case.bucket(shard, end_way)
    spare = case.bucket(shard, 1)
    other = {}
    for index, (way, bucket, slot) in enumerate(steps):
        other[(way, bucket, slot)] = steps[index + 1][1] if index + 1 < len(steps) else end
    buckets = [sorted({bucket for way, bucket, _ in steps if way == w}) for w in (0, 1)]

    # way-0 slots first, in slot order, so that every way-1 key finds its way-0 bucket full
    opener = None
    if end_way == 0:
        opener = case.insert(section, case.key(shard, end, spare), code=ST_INSERTED)
        case.insert(section, case.key(shard, end, spare), code=ST_INSERTED)
    for bucket in buckets[0]:
        for slot in (0, 1):
            case.insert(section, case.key(shard, bucket, other.get((0, bucket, slot), spare)), code=ST_INSERTED)
    for bucket in buckets[1]:
        for slot in (0, 1):
            home = other.get((1, bucket, slot), buckets[0][0])
            case.insert(section, case.key(shard, home, bucket), code=ST_INSERTED)
    if end_way == 1:
        opener = case.insert(section, case.key(shard, buckets[0][0], end), code=ST_INSERTED)
        case.insert(section, case.key(shard, buckets[0][0], end), code=ST_INSERTED)
    case.delete(section, opener, code=ST_DELETED)

    new_key = case.key(shard, steps[0][1], steps[1][1])
    case.insert(section, new_key, code=ST_INSERTED)
    path = [entry[:3] for entry in case.shard(shard).last_path]
    if path != [tuple(step) for step in steps]:
        raise AssertionError(f"{section}: walk takes {path}")
    return new_key


def laps(case, shard):
    """Walks that go twice round a ring, so that each kickout of the second lap finds its preferred
    slot on the path and takes the other. The ring of eight buckets tests the first eight kickouts, and a
    ring of four behind a chain of eight the next four."""
    ring = [case.bucket(shard, k % 2) for k in range(8)]
    steps = [(k % 2, ring[k], (k >> 1) & 1) for k in range(8)]
    steps += [(k % 2, ring[k], 1 - ((k >> 1) & 1)) for k in range(8)]
    designed_walk(case, "laps", shard, steps, 0)

    tail = [case.bucket(shard, k % 2) for k in range(8)]
    ring = [case.bucket(shard, k % 2) for k in range(4)]
    steps = [(k % 2, tail[k], (k >> 1) & 1) for k in range(8)]
    steps += [(k % 2, ring[k], (k >> 1) & 1) for k in range(4)]
    steps += [(k % 2, ring[k], 1 - ((k >> 1) & 1)) for k in range(4)]
    designed_walk(case, "laps", shard, steps, 0)


def loop(case, shard):
    """A walk that comes back to bucket A with both its slots on the path and stops there.

    Had it gone on, through the second key of bucket C and the first of A, the second key of bucket B
    would have led it to the free slot of bucket E.
    """
    a, e = case.bucket(shard, 0), case.bucket(shard, 0)
    b, c, spare = case.bucket(shard, 1), case.bucket(shard, 1), case.bucket(shard, 1)
    case.insert("loop", case.key(shard, a, b), code=ST_INSERTED)
    case.insert("loop", case.key(shard, a, c), code=ST_INSERTED)
    opener = case.insert("loop", case.key(shard, e, spare), code=ST_INSERTED)
    case.insert("loop", case.key(shard, e, spare), code=ST_INSERTED)
    for pair in [(a, b), (e, b), (a, c), (a, c)]:
        case.insert("loop", case.key(shard, *pair), code=ST_INSERTED)
    case.delete("loop", opener, code=ST_DELETED)
    case.insert("loop", case.key(shard, a, b), code=ST_STASHED)
    if len(case.shard(shard).last_path) != 4:
        raise AssertionError("loop walk does not stop after four kickouts")
    if case.shard(shard).drain_all() != [0]:
        raise AssertionError("loop case leaves its stash entry in the stash")


def closed_writes(case, shard):
    """DELETE and INSERT of a slot key of the closed pair, eight times, among absent keys of the pair.

    The DELETE lets a stash entry drain into the freed slot, and the INSERT walks the full pair and
    stashes its last victim, so the engine writes both buckets and the stash in quick steps and every
    write makes the lookups of the pair in flight stale.
    """
    model = case.shard(shard)
    a, b = case.closed[shard]
    for _ in range(6):
        case.lookup("closed", case.key(shard, a, b))
    for _ in range(8):
        key = [key for key, _, place in model.entries() if place[:3] in (("slot", 0, a), ("slot", 1, b))][0]
        case.delete("closed", key, code=ST_DELETED)
        if len(model.drain_all()) != 1:
            raise AssertionError("closed pair: the DELETE does not let exactly one stash entry drain")
        case.insert("closed", key, code=ST_STASHED)


WINDOW_ROUNDS = 14


def drain_windows(case, shard, rounds):
    """A stored key outside the closed pair, deleted and inserted again, round after round.

    Every DELETE of a slot unblocks the twelve stash entries of the full pair, whose drains then fail one
    after another, and the next commands arrive among them.
    """
    model = case.shard(shard)
    stored = case.key(shard, case.bucket(shard, 0), case.bucket(shard, 1))
    case.insert("windowset", stored, code=ST_INSERTED)
    for _ in range(rounds):
        case.delete("window", stored, code=ST_DELETED)
        if model.drain_all() or model.stash_count() != STASH_DEPTH:
            raise AssertionError("window case: a stash entry of the closed pair drains")
        case.insert("window", stored, code=ST_INSERTED)


def stash_cases(seed):
    case = Case(seed)
    for shard in range(SHARDS):
        revisit(case, shard)
        ring(case, shard)
        laps(case, shard)
        loop(case, shard)
        limit(case, shard)
        stashed_update(case, shard)
        stash_fill(case, shard)
        kickout(case, shard)
        if case.shard(shard).errors():
            raise AssertionError(f"shard {shard}: {case.shard(shard).errors()}")
    for shard in range(SHARDS):
        for _ in range(4):
            case.lookup("miss", case.key(shard))
    for shard in range(SHARDS):
        closed_writes(case, shard)
    for shard in range(SHARDS):
        drain_windows(case, shard, WINDOW_ROUNDS)
    case.write("top_stash.txt", "Walk, walk limit, stash, drain and stashed-key cases in every shard, "
               "then writes and failing drains around each full pair.")


# HASH CASES

def hash_pair(case, shard, way, bit):
    """Two buckets of one way that differ only in the given hash bit, both unused so far."""
    case.shard(shard)
    free = case.free[shard][way]
    for bucket in list(free):
        partner = bucket ^ (1 << bit)
        if partner in free:
            free.remove(bucket)
            free.remove(partner)
            return bucket, partner
    raise AssertionError(f"no free bucket pair for bit {bit} of way {way}")


def hash_cases(seed):
    """Five keys for each bucket bit of each way, whose last INSERT finds a free slot only if that bit is right.

    Some of the first four keys lie in the bucket that differs from the others' in that bit. A bit stuck
    at either value puts them into the same bucket as the rest, so the fifth key meets four full slots and
    is stashed.
    """
    case = Case(seed)
    for bit in range(BUCKET_BITS):
        shard = bit
        first, second = hash_pair(case, shard, 0, bit)
        other = case.bucket(shard, 1)
        for pair in [(first, other), (first, other), (second, other), (second, other), (first, other)]:
            case.insert("hash0", case.key(shard, *pair), code=ST_INSERTED)

        home = case.bucket(shard, 0)
        first, second = hash_pair(case, shard, 1, bit)
        for pair in [(home, first), (home, first), (home, first), (home, second), (home, first)]:
            case.insert("hash1", case.key(shard, *pair), code=ST_INSERTED)
    case.write("top_shards.txt", "Keys whose statuses depend on each bucket bit of H3_0 and H3_1.")


# COMMAND CASES

BUNCH_SHARDS = (2, 3, 5, 6)
GRANT_UPDATES = 8


def command_cases(seed):
    """A full bucket pair and a stashed key in each of four shards, then an update of each stashed key.

    A stash write makes every miss of its shard in flight stale, whatever buckets the miss has. Every
    shard then gets one more full pair and stashed key, with updates of that key one at a time and
    absent keys of the shard.
    """
    case = Case(seed)
    for shard in BUNCH_SHARDS:
        case.insert("bunch", stash_one(case, shard, "bunchset"), code=ST_UPDATED)
    for shard in range(SHARDS):
        stashed = stash_one(case, shard, "grantset")
        for _ in range(GRANT_UPDATES):
            case.insert("grant", stashed, code=ST_UPDATED)
        for _ in range(4):
            case.lookup("grantmiss", case.key(shard))
    case.write("top_commands.txt", "Stashed keys in every shard, updated in bunches and one by one among misses.")


def reset_cases(name, seed, shard, length, description):
    case = Case(seed)
    spare = case.bucket(shard, 1)
    new_key, _, _ = chain(case, "setup", shard, length, spare)
    case.insert("long", new_key, code=ST_INSERTED)
    case.write(name, description)


def reset_transfer_cases(seed):
    """Stored keys, one INSERT cut by each of the six hresetn pulses, and the CMD_GOs taken right after them.

    A CMD_GO in the first cycle after hresetn meets CMD_KEY0 to CMD_ACTION at their reset values, so its
    key and action are 0. The cut INSERTs stay out of shard 0, which holds key 0.
    """
    if shard_of(0) != 0:
        raise AssertionError("key 0 is expected in shard 0")
    case = Case(seed)
    for shard in range(SHARDS):
        case.insert("setup", case.key(shard), code=ST_INSERTED)
    for pulse in range(6):
        case.insert("flight", case.key(1 + pulse), code=ANY)
    case.insert("short", 0, action=0, code=ST_INSERTED)
    case.delete("long", 0, code=ST_DELETED)
    case.write("top_fabric_reset_transfer.txt",
               "Commands around hresetn pulses, and the CMD_GOs in the first cycle after them.")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the top testbench's input files into tests/cases.")
    parser.parse_args(argv)
    CASES_DIR.mkdir(parents=True, exist_ok=True)

    hot_traffic("top_workload.txt", 0x574B, 5, [7, 9, 7, 9, 7], 4,
                "Kickout chains in hot shard 5 and absent flows on the buckets they write.")
    reprobe_cases(0x5250)
    stash_cases(0x5354)
    hash_cases(0x4833)
    command_cases(0x434D)
    reset_cases("top_core_reset.txt", 0x4352, 4, 9, "A kickout chain in shard 4 for an INSERT cut by rst_n.")
    reset_cases("top_fabric_reset.txt", 0x4652, 7, 15, "A 15-kickout chain in shard 7 for an INSERT cut by hresetn.")
    reset_transfer_cases(0x4654)
    return 0


if __name__ == "__main__":
    sys.exit(main())
