#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from flc_keys import KeySolver  # noqa: E402
from flc_model import (ST_DELETED, ST_INSERTED, ST_NOT_FOUND, ST_STASHED, ST_UPDATED,  # noqa: E402
                       Shard, shard_of)

CASES_DIR = ROOT / "tests" / "cases"
ANY = 0xF          # status decided by the testbench at run time


class Case:
    """Commands and lookup keys of one run, checked against the reference model as they are added."""

    def __init__(self, seed):
        self.solver = KeySolver(seed)
        self.rng = random.Random(seed)
        self.lines = []
        self.shards = {}
        self.free = {}

    def shard(self, number):
        if number not in self.shards:
            self.shards[number] = Shard()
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

def chain(case, section, shard, length, spare):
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
    if probe.insert(new_key, 1) != ST_INSERTED or len(probe.last_path) != length:
        raise AssertionError(f"chain of {length} gives a walk of {len(probe.last_path)}")
    return new_key, keys, buckets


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


# STASH AND WALK CASES

def stash_cases(seed):
    case = Case(seed)

    # walk that comes back to bucket a in its other slot, then ends in the empty bucket c
    shard = 1
    a, b, c = case.bucket(shard, 0), case.bucket(shard, 1), case.bucket(shard, 1)
    for pair in [(a, b), (a, c), (a, b), (a, b)]:
        case.insert("revisit", case.key(shard, *pair), code=ST_INSERTED)
    new_key = case.key(shard, a, b)
    case.insert("revisit", new_key, code=ST_INSERTED)
    if len(case.shard(shard).last_path) != 3:
        raise AssertionError("revisit walk is not three kickouts long")

    # ring A0, B0, A1, B1 back to A0, where the walk finds its preferred slot on its path and
    # takes the other, whose key moves to the empty bucket S
    a0, a1 = case.bucket(shard, 0), case.bucket(shard, 0)
    b0, b1, spare = case.bucket(shard, 1), case.bucket(shard, 1), case.bucket(shard, 1)
    for pair in [(a0, b0), (a0, spare), (a1, spare), (a1, b1), (a1, b0), (a1, b0), (a0, b1), (a0, b1)]:
        case.insert("ring", case.key(shard, *pair), code=ST_INSERTED)
    case.insert("ring", case.key(shard, a0, b0), code=ST_INSERTED)
    path = case.shard(shard).last_path
    if len(path) != 5 or path[4][:3] != (0, a0, 1):
        raise AssertionError("ring walk does not come back to bucket A0 in its other slot")

    # closed bucket pair: four keys in slots, then the stash fills, then FULL
    shard = 3
    a, b = case.bucket(shard, 0), case.bucket(shard, 1)
    for _ in range(4):
        case.insert("fill", case.key(shard, a, b), code=ST_INSERTED)
    for _ in range(13):
        case.emit("fill", "insert", case.key(shard, a, b), case.action(), ANY)

    # one kickout into a slot that a DELETE has just freed, with the stash full
    c, d, e, f = case.bucket(shard, 0), case.bucket(shard, 1), case.bucket(shard, 1), case.bucket(shard, 1)
    case.insert("kickout", case.key(shard, c, e), code=ST_INSERTED)
    case.insert("kickout", case.key(shard, c, f), code=ST_INSERTED)
    case.insert("kickout", case.key(shard, c, d), code=ST_INSERTED)
    case.insert("kickout", case.key(shard, c, d), code=ST_INSERTED)
    opener = case.insert("kickout", case.key(shard, c, e), code=ST_INSERTED)
    case.insert("kickout", case.key(shard, c, e), code=ST_INSERTED)
    for _ in range(8):
        case.shard(shard).insert(case.key(shard, a, b), 1)  # the model's own stash, full as on the chip
    case.delete("kickout", opener, code=ST_DELETED)
    if case.shard(shard).drain_all():
        raise AssertionError("kickout case lets the stash drain")
    case.insert("kickout", case.key(shard, c, d), code=ST_INSERTED)

    # stashed key, DELETE of a neighbour, INSERT of the stashed key, then one copy only
    shard = 6
    a, b = case.bucket(shard, 0), case.bucket(shard, 1)
    keys = [case.insert("stashed", case.key(shard, a, b), code=ST_INSERTED) for _ in range(4)]
    keys.append(case.insert("stashed", case.key(shard, a, b), code=ST_STASHED))
    stashed = [key for key, _, place in case.shard(shard).entries() if place[0] == "stash"]
    if len(stashed) != 1:
        raise AssertionError("stashed-key case leaves no single key in the stash")
    neighbour = next(key for key in keys if key != stashed[0])
    case.delete("update", neighbour, code=ST_DELETED)
    case.insert("update", stashed[0], code=ST_UPDATED)
    case.delete("update", stashed[0], code=ST_DELETED)
    case.delete("update", stashed[0], code=ST_NOT_FOUND)

    for _ in range(6):
        case.lookup("miss", case.key(1))
        case.lookup("miss", case.key(3))
        case.lookup("miss", case.key(6))
    case.write("top_stash.txt", "Walk, stash and stashed-key cases in shards 1, 3 and 6.")


def reset_cases(name, seed, shard, length, description):
    case = Case(seed)
    spare = case.bucket(shard, 1)
    new_key, _, _ = chain(case, "setup", shard, length, spare)
    case.insert("long", new_key, code=ST_INSERTED)
    case.write(name, description)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the top testbench's input files into tests/cases.")
    parser.parse_args(argv)
    CASES_DIR.mkdir(parents=True, exist_ok=True)

    hot_traffic("top_workload.txt", 0x574B, 5, [7, 9, 7, 9, 7], 4,
                "Kickout chains in hot shard 5 and absent flows on the buckets they write.")
    hot_traffic("top_reprobe.txt", 0x5250, 2, [5, 5, 5], 6,
                "Kickout chains in shard 2 and hot absent flows on the buckets they write.")
    stash_cases(0x5354)
    reset_cases("top_core_reset.txt", 0x4352, 4, 9, "A kickout chain in shard 4 for an INSERT cut by rst_n.")
    reset_cases("top_fabric_reset.txt", 0x4652, 7, 15, "A 15-kickout chain in shard 7 for an INSERT cut by hresetn.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
