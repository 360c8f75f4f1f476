#!/usr/bin/env python3
import argparse
import random
import sys

from flc_model import H3_0_MASK, H3_1_MASK, KEY_BITS, h3_0, h3_1


def _equations(shard=None, bucket0=None, bucket1=None):
    rows = []
    if shard is not None:
        if not 0 <= shard < 8:
            raise ValueError(f"shard {shard} out of range")
        rows += [(H3_0_MASK[8 + j], (shard >> j) & 1) for j in range(3)]
    if bucket0 is not None:
        if not 0 <= bucket0 < 256:
            raise ValueError(f"bucket0 {bucket0} out of range")
        rows += [(H3_0_MASK[j], (bucket0 >> j) & 1) for j in range(8)]
    if bucket1 is not None:
        if not 0 <= bucket1 < 256:
            raise ValueError(f"bucket1 {bucket1} out of range")
        rows += [(H3_1_MASK[j], (bucket1 >> j) & 1) for j in range(8)]
    return rows


def _reduce(rows):
    # Gauss-Jordan over GF(2). Each row is (mask, rhs) and its pivot is the lowest set bit of the mask.
    reduced = []
    for mask, rhs in rows:
        for pivot_mask, pivot_rhs, pivot in reduced:
            if (mask >> pivot) & 1:
                mask ^= pivot_mask
                rhs ^= pivot_rhs
        if mask == 0:
            if rhs:
                raise ValueError("hash constraints are inconsistent")
            continue
        pivot = (mask & -mask).bit_length() - 1
        for index, (other_mask, other_rhs, other_pivot) in enumerate(reduced):
            if (other_mask >> pivot) & 1:
                reduced[index] = (other_mask ^ mask, other_rhs ^ rhs, other_pivot)
        reduced.append((mask, rhs, pivot))
    return reduced


def _correction(reduced, key):
    # Flip pivot bits only. Every pivot appears in exactly one reduced row, so the flips are independent.
    flips = 0
    for mask, rhs, pivot in reduced:
        if ((key & mask).bit_count() & 1) != rhs:
            flips |= 1 << pivot
    return key ^ flips


def key_matches(key, shard=None, bucket0=None, bucket1=None):
    hash0 = h3_0(key)
    if shard is not None and hash0 >> 8 != shard:
        return False
    if bucket0 is not None and hash0 & 0xFF != bucket0:
        return False
    if bucket1 is not None and h3_1(key) != bucket1:
        return False
    return True


class KeySolver:
    """Draws distinct keys with chosen hash fields from one seeded generator."""

    def __init__(self, seed=0, exclude=()):
        self.rng = random.Random(seed)
        self.used = set(exclude)

    def keys(self, count=1, shard=None, bucket0=None, bucket1=None):
        reduced = _reduce(_equations(shard, bucket0, bucket1))
        result = []
        while len(result) < count:
            key = _correction(reduced, self.rng.getrandbits(KEY_BITS))
            if key in self.used:
                continue
            if not key_matches(key, shard, bucket0, bucket1):
                raise AssertionError(f"solver produced {key:032x}, which misses the constraints")
            self.used.add(key)
            result.append(key)
        return result

    def key(self, shard=None, bucket0=None, bucket1=None):
        return self.keys(1, shard, bucket0, bucket1)[0]


def solve_keys(count=1, shard=None, bucket0=None, bucket1=None, seed=0, exclude=()):
    return KeySolver(seed, exclude).keys(count, shard, bucket0, bucket1)


# DIRECTED CASES
# Each case is a list of commands ("insert", key, action) or ("delete", key, 0) for one shard,
# plus the keys a check needs. The model gives the expected statuses.

class CaseBuilder:
    def __init__(self, seed=0, shard=None):
        self.solver = KeySolver(seed)
        self.shard = shard
        self.commands = []

    def insert(self, bucket0, bucket1, action=None):
        key = self.solver.key(self.shard, bucket0, bucket1)
        self.commands.append(("insert", key, 0x100 + len(self.commands) if action is None else action))
        return key

    def new_key(self, bucket0, bucket1):
        return self.solver.key(self.shard, bucket0, bucket1)


def cycle_case(way0_buckets, way1_buckets, spare_bucket, seed=0, shard=None):
    """A closed ring of victims behind way-0 bucket way0_buckets[0], and a new key that walks into it.

    Kickout 2i of the new key's walk takes slot i & 1 of way-0 bucket way0_buckets[i], whose key has its
    way-1 bucket at way1_buckets[i]. Kickout 2i + 1 takes the same slot of way1_buckets[i], whose key has its
    way-0 bucket at way0_buckets[i + 1], wrapping. With an even number of way-0 buckets the walk comes back
    to its first slot. The other slot of every way-0 bucket holds a key whose way-1 bucket is spare_bucket,
    which stays empty.
    Returns (commands, new_key, ring) with the ring keys in walk order.
    """
    length = len(way0_buckets)
    if length % 2 or len(way1_buckets) != length:
        raise ValueError("the ring needs an even number of way-0 buckets and as many way-1 buckets")
    case = CaseBuilder(seed, shard)
    ring = [None] * (2 * length)

    # way 0 first, so the later keys find their way-0 bucket full
    for index in range(length):
        for slot in range(2):
            if slot == index & 1:
                ring[2 * index] = case.insert(way0_buckets[index], way1_buckets[index])
            else:
                case.insert(way0_buckets[index], spare_bucket)

    for index in range(length):
        next_bucket = way0_buckets[(index + 1) % length]
        for slot in range(2):
            key = case.insert(next_bucket, way1_buckets[index])
            if slot == index & 1:
                ring[2 * index + 1] = key

    return case.commands, case.new_key(way0_buckets[0], way1_buckets[0]), ring


def stash_case(stash_depth=8, seed=0, shard=None):
    """A closed group of five buckets that fills the stash, then a key that needs one kickout.

    Way-0 buckets 1 and 98 and way-1 buckets 1, 97 and 99 hold ten keys whose buckets all lie in the
    group, so every further key of the group goes through the stash. The first of them walks from way-0
    bucket 1 through buckets 99, 98 and 97 and leaves a key of buckets 98 and 97 in stash entry 0. Every
    later walk stays in the two buckets numbered 1, which then hold only keys of that pair.
    Returns (commands, keys) where keys names the groups: "closed" (the ten), "extra" (stash_depth keys
    that stash, then one that fails), "kickout" (P, Q, R, S that fill way-0 bucket 40 and way-1 bucket 41,
    then N, whose walk moves P to the empty way-1 bucket 50) and "opener" (the key of buckets 1 and 99,
    which the first walk moves to way-1 bucket 99; its DELETE frees a slot that the drain of stash
    entry 0 reaches in three kickouts).
    """
    case = CaseBuilder(seed, shard)
    keys = {}

    closed = [case.insert(98, 97) for _ in range(4)]
    closed += [case.insert(98, 99) for _ in range(2)]
    closed.append(case.insert(1, 99))
    closed += [case.insert(1, 1) for _ in range(3)]
    keys["closed"] = closed
    keys["opener"] = closed[6]

    keys["extra"] = [case.insert(1, 1) for _ in range(stash_depth + 1)]

    keys["kickout"] = [case.insert(40, 50), case.insert(40, 51), case.insert(40, 41), case.insert(40, 41),
                       case.insert(40, 41)]
    return case.commands, keys


def stashed_key_case(seed=0, shard=None):
    """Five keys of one bucket pair, so the fifth INSERT leaves one of them in the stash."""
    case = CaseBuilder(seed, shard)
    keys = [case.insert(3, 4) for _ in range(5)]
    return case.commands, keys


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print flow keys with a chosen shard and buckets.")
    parser.add_argument("--shard", type=int)
    parser.add_argument("--bucket0", type=int)
    parser.add_argument("--bucket1", type=int)
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--hash", action="store_true", help="also print H3_0 and H3_1 of each key")
    args = parser.parse_args(argv)

    for key in solve_keys(args.count, args.shard, args.bucket0, args.bucket1, args.seed):
        if args.hash:
            print(f"{key:032x} {h3_0(key):03x} {h3_1(key):02x}")
        else:
            print(f"{key:032x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
