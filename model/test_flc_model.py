#!/usr/bin/env python3
import pickle
import random
import re
import subprocess
import sys
import traceback
from pathlib import Path

import flc_keys
import flc_model as model
from flc_keys import KeySolver, cycle_case, key_matches, solve_keys, stash_case, stashed_key_case

ROOT = Path(__file__).resolve().parent.parent


def snapshot(shard):
    return pickle.dumps((shard.key, shard.valid, shard.action, shard.version, shard.stash))


def copies(shard, key):
    return sum(entry[0] == key for entry in shard.entries())


def run_commands(shard, commands, drain=True):
    statuses = []
    for op, key, action in commands:
        statuses.append(shard.insert(key, action) if op == "insert" else shard.delete(key))
        if drain:
            shard.drain_all()
    return statuses


# HASH AND PACKAGE CONSTANTS

def test_hash_masks():
    assert len(model.H3_0_MASK) == 11 and len(model.H3_1_MASK) == 8
    assert model.H3_SEED == 0x4A484C4D

    package = (ROOT / "rtl" / "flc_h3_pkg.sv").read_text()
    for name, masks in (("h3_0_mask", model.H3_0_MASK), ("h3_1_mask", model.H3_1_MASK)):
        block = package[package.index(f"function automatic logic [127:0] {name}"):]
        block = block[:block.index("endfunction")]
        rows = {int(index): int(value, 16) for index, value in re.findall(r"(\d+): return 128'h([0-9a-fA-F]+)", block)}
        assert [rows.get(index) for index in range(len(masks))] == masks, f"{name} differs between flc_h3.json and flc_h3_pkg.sv"

    # single-bit keys pick out one column of the matrix
    for bit in range(model.KEY_BITS):
        key = 1 << bit
        assert model.h3_0(key) == sum(((mask >> bit) & 1) << j for j, mask in enumerate(model.H3_0_MASK))
        assert model.h3_1(key) == sum(((mask >> bit) & 1) << j for j, mask in enumerate(model.H3_1_MASK))

    rng = random.Random(1)
    for _ in range(500):
        first = rng.getrandbits(128)
        second = rng.getrandbits(128)
        assert model.h3_0(first ^ second) == model.h3_0(first) ^ model.h3_0(second)
        assert model.h3_1(first ^ second) == model.h3_1(first) ^ model.h3_1(second)
        assert model.shard_of(first) == model.h3_0(first) >> 8
        assert model.buckets(first) == (model.h3_0(first) & 0xFF, model.h3_1(first))
    assert model.h3_0(0) == 0 and model.h3_1(0) == 0

    vectors = ROOT / "tests" / "cases" / "h3_vectors.hex"
    if vectors.exists():
        for line in vectors.read_text().splitlines():
            if line.startswith("//") or not line.strip():
                continue
            key, hash0, hash1 = (int(field, 16) for field in line.split())
            assert (model.h3_0(key), model.h3_1(key)) == (hash0, hash1), f"stale vector {line}"


def test_package_constants():
    package = (ROOT / "rtl" / "flc_pkg.sv").read_text()
    values = {}
    for name, value in re.findall(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);", package):
        value = value.strip()
        if "'" in value:
            base = {"d": 10, "b": 2, "h": 16}[value.split("'")[1][0]]
            values[name] = int(value.split("'")[1][1:], base)
        else:
            values[name] = int(value)

    for name in ("KEY_BITS", "ACTION_BITS", "BUCKET_BITS", "SHARDS", "VERSION_BITS", "MAX_KICKOUTS",
                 "ST_INSERTED", "ST_UPDATED", "ST_STASHED", "ST_FULL", "ST_DELETED", "ST_NOT_FOUND",
                 "ST_ABORTED", "SRC_NONE", "SRC_EXACT", "SRC_WILDCARD", "SRC_BOTH"):
        assert values[name] == getattr(model, name), f"{name} differs from flc_pkg.sv"

    shard = model.Shard()
    shard._write(1, 17, 1, 5, 0xABCDEF)
    shard.action[1][17][0] = 0x123456
    shard.valid[1][17][0] = True
    word = shard.action_word(1, 17)
    assert (word >> values["WORD_ACTION0"]) & 0xFFFFFF == 0x123456
    assert (word >> values["WORD_VALID0"]) & 1 == 1
    assert (word >> values["WORD_ACTION1"]) & 0xFFFFFF == 0xABCDEF
    assert (word >> values["WORD_VALID1"]) & 1 == 1
    assert word >> values["WORD_VERSION"] == 1
    assert word < 1 << values["WORD_BITS"]


# KEY SOLVER

def test_key_solver():
    rng = random.Random(7)
    for trial in range(1000):
        shard = rng.choice([None, rng.randrange(8)])
        bucket0 = rng.choice([None, rng.randrange(256)])
        bucket1 = rng.choice([None, rng.randrange(256)])
        keys = solve_keys(4, shard, bucket0, bucket1, seed=trial)
        assert len(set(keys)) == 4
        for key in keys:
            hash0 = model.h3_0(key)
            assert shard is None or hash0 >> 8 == shard
            assert bucket0 is None or hash0 & 0xFF == bucket0
            assert bucket1 is None or model.h3_1(key) == bucket1
            assert 0 <= key < 1 << 128

    # one solver never repeats a key, even for a fully fixed hash
    solver = KeySolver(3)
    keys = solver.keys(300, 5, 200, 17)
    keys += solver.keys(300, 5, 200, 17)
    assert len(set(keys)) == 600 and all(key_matches(key, 5, 200, 17) for key in keys)

    # the free bits are spread, not stuck
    ones = [sum((key >> bit) & 1 for key in keys) for bit in range(128)]
    assert sum(1 for count in ones if 200 < count < 400) >= 100

    assert solve_keys(3, 1, 2, 3, seed=9) == solve_keys(3, 1, 2, 3, seed=9)
    assert solve_keys(3, 1, 2, 3, seed=9) != solve_keys(3, 1, 2, 3, seed=10)

    output = subprocess.run([sys.executable, str(ROOT / "model" / "flc_keys.py"), "--shard", "3", "--bucket0", "5",
                             "--bucket1", "9", "--count", "4", "--seed", "1", "--hash"],
                            capture_output=True, text=True, check=True).stdout.split("\n")
    lines = [line.split() for line in output if line]
    assert len(lines) == 4
    for key, hash0, hash1 in lines:
        assert len(key) == 32 and model.h3_0(int(key, 16)) == int(hash0, 16) == 0x305
        assert model.h3_1(int(key, 16)) == int(hash1, 16) == 9


# ENGINE RULES

def test_insert_order_and_versions():
    shard = model.Shard()
    keys = solve_keys(5, bucket0=10, bucket1=20, seed=4)
    places = []
    for index, key in enumerate(keys[:4]):
        assert shard.insert(key, index) == model.ST_INSERTED
        places.append(shard.find(key))
    assert places == [("slot", 0, 10, 0), ("slot", 0, 10, 1), ("slot", 1, 20, 0), ("slot", 1, 20, 1)]
    assert shard.version[0][10] == 2 and shard.version[1][20] == 2

    assert shard.insert(keys[1], 0x55) == model.ST_UPDATED
    assert shard.lookup(keys[1]) == (True, 0x55) and shard.version[0][10] == 3
    assert shard.insert(keys[1], 0x1ABCDEF) == model.ST_UPDATED
    assert shard.lookup(keys[1]) == (True, 0xABCDEF)

    assert shard.delete(keys[0]) == model.ST_DELETED
    assert shard.version[0][10] == 5 and shard.lookup(keys[0]) == (False, 0)
    assert shard.delete(keys[0]) == model.ST_NOT_FOUND
    assert shard.version[0][10] == 5

    # a freed slot 0 is filled before anything else
    assert shard.insert(keys[4], 9) == model.ST_INSERTED and shard.find(keys[4]) == ("slot", 0, 10, 0)

    shard.version[1][20] = model.VERSION_MASK
    shard.insert(keys[2], 1)
    assert shard.version[1][20] == 0


def test_merge():
    assert model.merge(False, 0x11, False, 0x22) == (0, model.SRC_NONE)
    assert model.merge(True, 0x11, False, 0x22) == (0x11, model.SRC_EXACT)
    assert model.merge(False, 0x11, True, 0x22) == (0x22, model.SRC_WILDCARD)
    assert model.merge(True, 0x11, True, 0x22) == (0x11, model.SRC_BOTH)

    cache = model.FlowCache()
    key = solve_keys(1, shard=6, seed=5)[0]
    assert cache.result(key, True, 0x333) == (0x333, model.SRC_WILDCARD)
    assert cache.insert(key, 0x444) == model.ST_INSERTED
    assert cache.shards[6].find(key) is not None
    assert cache.result(key, False, 0) == (0x444, model.SRC_EXACT)
    assert cache.result(key, True, 0x333) == (0x444, model.SRC_BOTH)
    assert model.status_word(0x2A, 6, model.ST_STASHED) == 0x8000_622A


# RANDOM TRAFFIC

def test_random_traffic():
    rng = random.Random(0x5EED)
    cache = model.FlowCache()
    present = {}
    absent = []
    capacity = model.SHARDS * model.WAYS * model.BUCKETS * model.SLOTS
    counts = dict.fromkeys(model.STATUS_NAMES.values(), 0)
    first_full = None

    def command(op, key, action=0):
        nonlocal first_full
        shard = cache.shard(key)
        if op == "delete":
            status = cache.delete(key)
            assert status == (model.ST_DELETED if key in present else model.ST_NOT_FOUND)
            if key in present:
                del present[key]
                absent.append(key)
        else:
            before = snapshot(shard)
            status = cache.insert(key, action)
            if key in present:
                assert status == model.ST_UPDATED
            else:
                assert status in (model.ST_INSERTED, model.ST_STASHED, model.ST_FULL)
            if status == model.ST_FULL:
                assert snapshot(shard) == before, "FULL changed the table"
                if first_full is None:
                    first_full = (len(present), shard.load())
            else:
                present[key] = action
        counts[model.STATUS_NAMES[status]] += 1
        shard.drain_all()

    def check_all():
        for key, action in present.items():
            assert cache.lookup(key) == (True, action), f"present key {key:032x} not found"
        for key in absent[-500:]:
            assert cache.lookup(key) == (False, 0), f"deleted key {key:032x} still found"
        assert not cache.errors(), cache.errors()[:4]
        assert sum(len(shard.entries()) for shard in cache.shards) == len(present)

    # grow to the first FULL and past it, with updates and deletes mixed in
    operations = 0
    while len(present) < 0.9 * capacity and operations < 20000:
        choice = rng.random()
        if choice < 0.75 or not present:
            command("insert", rng.getrandbits(128), rng.getrandbits(24))
        elif choice < 0.85:
            command("insert", rng.choice(list(present)), rng.getrandbits(24))
        elif choice < 0.95:
            command("delete", rng.choice(list(present)))
        else:
            command("delete", rng.getrandbits(128))
        operations += 1
        if operations % 1000 == 0:
            check_all()
    check_all()
    peak = len(present)

    # churn at the peak load
    for operations in range(1, 6001):
        if rng.random() < 0.5:
            command("insert", rng.getrandbits(128), rng.getrandbits(24))
        else:
            command("delete", rng.choice(list(present)))
        if operations % 1000 == 0:
            check_all()

    # age out and let the stashes drain
    for key in rng.sample(list(present), len(present) // 2):
        command("delete", key)
    check_all()
    stashed = sum(shard.stash_count() for shard in cache.shards)
    assert stashed == 0, f"{stashed} stash entries left at {len(present) / capacity:.0%} load"

    assert first_full is not None
    print(f"    first FULL at table load {first_full[0] / capacity:.1%} "
          f"(that shard {first_full[1] / (capacity // model.SHARDS):.1%}), peak {peak / capacity:.1%}")
    print("    statuses " + ", ".join(f"{name} {count}" for name, count in counts.items() if count))


def test_fill_until_full():
    loads = []
    for seed in range(8):
        rng = random.Random(seed)
        shard = model.Shard()
        while True:
            status = shard.insert(rng.getrandbits(128), 1)
            shard.drain_all()
            if status == model.ST_FULL:
                break
        assert shard.stash_count() == shard.stash_depth and not shard.errors()
        loads.append(shard.load() / (model.WAYS * model.BUCKETS * model.SLOTS))
    print(f"    insert-only shard, load at first FULL: min {min(loads):.1%}, mean {sum(loads) / len(loads):.1%}")


# DIRECTED CASES

def test_walk_revisit():
    # eight ring slots: without the path rule the walk goes round the ring twice and entries are lost
    commands, new_key, ring = cycle_case([5, 7, 11, 17], [9, 3, 13, 19], 100, seed=11)
    keys = [key for _, key, _ in commands] + [new_key]
    for path_rule in (True, False):
        shard = model.Shard(path_rule=path_rule)
        assert run_commands(shard, commands) == [model.ST_INSERTED] * len(commands)
        path = shard.walk(new_key)[0][:8]
        assert [entry[2] for entry in path] == [(kickout >> 1) & 1 for kickout in range(8)]
        assert [shard.key[way][bucket][slot] for way, bucket, slot, _ in path] == ring

        status = shard.insert(new_key, 0x777)
        places = [entry[:3] for entry in shard.last_path]
        lost = [key for key in keys if not shard.lookup(key)[0]]
        if path_rule:
            assert status == model.ST_INSERTED and len(places) == 9 and len(set(places)) == 9
            assert places[8] == (0, 5, 1) and shard.last_end == ("slot", 1, 100, 0)
            assert not lost and not shard.errors()
        else:
            assert status == model.ST_STASHED and len(places) == 16 and len(set(places)) == 8
            assert lost and shard.errors()
            print(f"    without the path rule: {len(lost)} of {len(keys)} keys lost")

    # four ring slots: the walk without the path rule revisits, goes to the stash and loses nothing
    commands, new_key, ring = cycle_case([5, 7], [9, 3], 100, seed=12)
    keys = [key for _, key, _ in commands] + [new_key]
    for path_rule in (True, False):
        shard = model.Shard(path_rule=path_rule)
        run_commands(shard, commands)
        status = shard.insert(new_key, 0x777)
        places = [entry[:3] for entry in shard.last_path]
        assert all(shard.lookup(key)[0] for key in keys) and not shard.errors()
        if path_rule:
            assert status == model.ST_INSERTED and len(places) == 5
        else:
            assert status == model.ST_STASHED and len(places) == 16 and len(set(places)) == 4


def test_stash_drain():
    commands, keys = stash_case(seed=21)
    shard = model.Shard()
    statuses = run_commands(shard, commands)

    closed = len(keys["closed"])
    depth = shard.stash_depth
    assert statuses[:closed] == [model.ST_INSERTED] * closed
    assert statuses[closed:closed + depth] == [model.ST_STASHED] * depth
    assert shard.stash_count() == depth and all(shard.drain_blocked)

    # full stash and closed group, so nothing changes
    assert statuses[closed + depth] == model.ST_FULL
    before = snapshot(shard)
    assert shard.insert(keys["extra"][-1], 1) == model.ST_FULL and snapshot(shard) == before

    # one kickout places N although the stash is full
    assert statuses[-5:] == [model.ST_INSERTED] * 5
    new_key = keys["kickout"][-1]
    moved_key = keys["kickout"][0]
    assert shard.find(new_key) == ("slot", 0, 40, 0) and shard.find(moved_key) == ("slot", 1, 50, 0)

    # a DELETE in the group lets the drain of entry 0 walk to the freed slot
    assert model.buckets(shard.stash[0][0]) == (98, 97)
    assert shard.find(keys["opener"]) == ("slot", 1, 99, 0)
    assert shard.delete(keys["opener"]) == model.ST_DELETED and not any(shard.drain_blocked)
    assert shard.drain() == 0 and len(shard.last_drain_path) == 3
    assert shard.drain() is None and shard.drain_blocked[1:] == [True] + [False] * (depth - 2)
    assert shard.drain_all() == [] and shard.stash_count() == depth - 1

    # flows age out of the table and the stash empties
    stored = [key for key in keys["closed"] + keys["extra"][:-1] if key != keys["opener"]]
    deleted = []
    while shard.stash_count():
        key = next(key for key in stored if key not in deleted and shard.find(key)[0] == "slot")
        assert shard.delete(key) == model.ST_DELETED
        deleted.append(key)
        shard.drain_all()
    for key in stored + keys["kickout"]:
        assert shard.lookup(key)[0] == (key not in deleted), f"key {key:032x} lost"
    assert not shard.errors()


def test_drain_retry():
    commands, keys = stash_case(seed=22)
    shard = model.Shard()
    run_commands(shard, commands)
    assert shard.stash_count() == shard.stash_depth and all(shard.drain_blocked)

    # a stash DELETE frees no table slot, so the other entries stay blocked
    assert shard.delete(shard.stash[3][0]) == model.ST_DELETED
    assert shard.drain_blocked == [index != 3 for index in range(shard.stash_depth)]
    assert not shard.drain_pending() and shard.drain() is None

    # a new entry starts unblocked and blocks after its own failed drain
    assert shard.insert(keys["extra"][-1], 1) == model.ST_STASHED and shard.stash[3] is not None
    assert not shard.drain_blocked[3] and shard.drain() is None and shard.drain_blocked[3]

    # a table DELETE unblocks every entry and one drain sequence takes the lowest
    table_key = next(key for key in keys["closed"] if shard.find(key)[0] == "slot")
    assert shard.delete(table_key) == model.ST_DELETED and not any(shard.drain_blocked)
    before = list(shard.stash)
    assert shard.drain() == 0 and shard.stash[1:] == before[1:] and not any(shard.drain_blocked)
    shard.drain_all()
    assert all(entry is None or blocked for entry, blocked in zip(shard.stash, shard.drain_blocked))
    assert not shard.errors()


def test_stashed_key():
    commands, keys = stashed_key_case(seed=31)

    for drain_first in (False, True):
        shard = model.Shard()
        assert run_commands(shard, commands) == [model.ST_INSERTED] * 4 + [model.ST_STASHED]
        stashed = shard.stash[0][0]
        other = shard.key[0][3][0]
        assert stashed in keys and other in keys and stashed != other

        # the INSERT arrives before or after the drain that the DELETE allows
        assert shard.delete(other) == model.ST_DELETED
        if drain_first:
            assert shard.drain_all() == [0] and shard.find(stashed) == ("slot", 0, 3, 0)
        assert shard.insert(stashed, 0xBEEF) == model.ST_UPDATED
        assert copies(shard, stashed) == 1 and shard.lookup(stashed) == (True, 0xBEEF)
        if not drain_first:
            assert shard.find(stashed) == ("stash", 0)
            shard.drain_all()
            assert shard.find(stashed)[0] == "slot" and copies(shard, stashed) == 1

        assert shard.delete(stashed) == model.ST_DELETED
        assert shard.lookup(stashed) == (False, 0) and copies(shard, stashed) == 0
        assert shard.delete(stashed) == model.ST_NOT_FOUND
        assert not shard.errors()


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            print(name)
            function()
            print("    pass")
        except Exception:
            failed += 1
            traceback.print_exc()
            print("    FAIL")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
