import json
from pathlib import Path

KEY_BITS = 128
ACTION_BITS = 24
BUCKET_BITS = 8
BUCKETS = 1 << BUCKET_BITS
WAYS = 2
SLOTS = 2
SHARDS = 8
VERSION_BITS = 14
MAX_KICKOUTS = 16
STASH_DEPTH = 8

KEY_MASK = (1 << KEY_BITS) - 1
ACTION_MASK = (1 << ACTION_BITS) - 1
VERSION_MASK = (1 << VERSION_BITS) - 1

# STATUS CODES
ST_INSERTED = 0
ST_UPDATED = 1
ST_STASHED = 2
ST_FULL = 3
ST_DELETED = 4
ST_NOT_FOUND = 5
ST_ABORTED = 6

STATUS_NAMES = {
    ST_INSERTED: "INSERTED",
    ST_UPDATED: "UPDATED",
    ST_STASHED: "STASHED",
    ST_FULL: "FULL",
    ST_DELETED: "DELETED",
    ST_NOT_FOUND: "NOT_FOUND",
    ST_ABORTED: "ABORTED",
}

# SOURCE CODES
SRC_NONE = 0
SRC_EXACT = 1
SRC_WILDCARD = 2
SRC_BOTH = 3


# HASHING

def _load_masks():
    table = json.loads((Path(__file__).resolve().parent / "flc_h3.json").read_text())
    return [int(m, 16) for m in table["h3_0_mask"]], [int(m, 16) for m in table["h3_1_mask"]], table["seed"]


H3_0_MASK, H3_1_MASK, H3_SEED = _load_masks()


def _h3(key, masks):
    value = 0
    for j, mask in enumerate(masks):
        value |= ((key & mask).bit_count() & 1) << j
    return value


def h3_0(key):
    return _h3(key, H3_0_MASK)


def h3_1(key):
    return _h3(key, H3_1_MASK)


def shard_of(key):
    return h3_0(key) >> 8


def bucket_hash(way, key):
    return h3_0(key) & 0xFF if way == 0 else h3_1(key)


def buckets(key):
    return bucket_hash(0, key), bucket_hash(1, key)


# SHARD

class Shard:
    """One shard: 2 ways x 256 buckets x 2 slots, a stash, and the insert engine rules."""

    def __init__(self, stash_depth=STASH_DEPTH, path_rule=True):
        self.stash_depth = stash_depth
        self.path_rule = path_rule
        self.key = [[[0] * SLOTS for _ in range(BUCKETS)] for _ in range(WAYS)]
        self.valid = [[[False] * SLOTS for _ in range(BUCKETS)] for _ in range(WAYS)]
        self.action = [[[0] * SLOTS for _ in range(BUCKETS)] for _ in range(WAYS)]
        self.version = [[0] * BUCKETS for _ in range(WAYS)]
        self.stash = [None] * stash_depth          # (key, action) or None
        self.drain_blocked = [False] * stash_depth
        self.last_path = []                         # walk of the last command, (way, bucket, slot, victim)
        self.last_end = None                        # place of the last command
        self.last_drain_path = []

    # TABLE ACCESS

    def action_word(self, way, bucket):
        valid = self.valid[way][bucket]
        action = self.action[way][bucket]
        return (self.version[way][bucket] << 50) | (int(valid[1]) << 49) | (action[1] << 25) \
            | (int(valid[0]) << 24) | action[0]

    def _write(self, way, bucket, slot, key, action):
        self.key[way][bucket][slot] = key
        self.valid[way][bucket][slot] = True
        self.action[way][bucket][slot] = action & ACTION_MASK
        self.version[way][bucket] = (self.version[way][bucket] + 1) & VERSION_MASK

    def _free_slot(self, way, bucket):
        for slot in range(SLOTS):
            if not self.valid[way][bucket][slot]:
                return slot
        return None

    def _free_stash(self):
        for index, entry in enumerate(self.stash):
            if entry is None:
                return index
        return None

    def find(self, key):
        """Place of a key in probe order, ("slot", way, bucket, slot), ("stash", index) or None."""
        for way, bucket in enumerate(buckets(key)):
            for slot in range(SLOTS):
                if self.valid[way][bucket][slot] and self.key[way][bucket][slot] == key:
                    return ("slot", way, bucket, slot)
        for index, entry in enumerate(self.stash):
            if entry is not None and entry[0] == key:
                return ("stash", index)
        return None

    def lookup(self, key):
        place = self.find(key)
        if place is None:
            return False, 0
        if place[0] == "stash":
            return True, self.stash[place[1]][1]
        _, way, bucket, slot = place
        return True, self.action[way][bucket][slot]

    # WALK

    def walk(self, key):
        """Read-only cuckoo walk for a key whose two buckets are full.

        Returns the path as (way, bucket, slot, victim) entries and the free slot at its end
        as (way, bucket, slot), or None when the walk found no free slot.
        """
        path = []
        on_path = set()
        way = 0
        bucket = bucket_hash(0, key)
        for kickout in range(MAX_KICKOUTS):
            # Bit 0 of the kickout index always equals the way, so bit 1 picks the slot to let a walk
            # reach both slots of a way.
            slot = (kickout >> 1) & 1
            if self.path_rule and (way, bucket, slot) in on_path:
                slot ^= 1
                if (way, bucket, slot) in on_path:
                    return path, None

            victim = self.key[way][bucket][slot]
            path.append((way, bucket, slot, victim))
            on_path.add((way, bucket, slot))

            way ^= 1
            bucket = bucket_hash(way, victim)
            free = self._free_slot(way, bucket)
            if free is not None:
                return path, (way, bucket, free)
        return path, None

    def _move(self, path, end, key, action):
        # Re-read each victim from its current place, as the engine does. This only matters for a path
        # that revisits a slot, which the path rule prevents.
        for index in reversed(range(len(path))):
            way, bucket, slot, _ = path[index]
            victim = self.key[way][bucket][slot]
            victim_action = self.action[way][bucket][slot]
            if index + 1 < len(path):
                self._write(*path[index + 1][:3], victim, victim_action)
            elif end[0] == "stash":
                self.stash[end[1]] = (victim, victim_action)
                self.drain_blocked[end[1]] = False
            else:
                self._write(*end[1:], victim, victim_action)

        way, bucket, slot, _ = path[0]
        self._write(way, bucket, slot, key, action)

    def _place(self, key, action, use_stash):
        """Free slot, then walk, then the stash if allowed.

        Returns (status, path, end), with status None when no place was found.
        """
        for way, bucket in enumerate(buckets(key)):
            slot = self._free_slot(way, bucket)
            if slot is not None:
                self._write(way, bucket, slot, key, action)
                return ST_INSERTED, [], ("slot", way, bucket, slot)

        path, end = self.walk(key)
        if end is not None:
            end = ("slot",) + end
            self._move(path, end, key, action)
            return ST_INSERTED, path, end

        index = self._free_stash() if use_stash else None
        if index is None:
            return None, path, None
        end = ("stash", index)
        self._move(path, end, key, action)
        return ST_STASHED, path, end

    # COMMANDS

    def insert(self, key, action):
        action &= ACTION_MASK
        place = self.find(key)
        if place is not None:
            self.last_path, self.last_end = [], place
            if place[0] == "stash":
                self.stash[place[1]] = (key, action)
            else:
                _, way, bucket, slot = place
                self._write(way, bucket, slot, key, action)
            return ST_UPDATED

        status, self.last_path, self.last_end = self._place(key, action, use_stash=True)
        return ST_FULL if status is None else status

    def delete(self, key):
        place = self.find(key)
        self.last_path, self.last_end = [], place
        if place is None:
            return ST_NOT_FOUND
        if place[0] == "stash":
            self.stash[place[1]] = None
            self.drain_blocked[place[1]] = False
            return ST_DELETED

        _, way, bucket, slot = place
        self.valid[way][bucket][slot] = False
        self.version[way][bucket] = (self.version[way][bucket] + 1) & VERSION_MASK
        self.drain_blocked = [False] * self.stash_depth
        return ST_DELETED

    # STASH DRAIN

    def drain_pending(self):
        return any(entry is not None and not blocked for entry, blocked in zip(self.stash, self.drain_blocked))

    def drain(self):
        """One drain sequence on the lowest valid stash entry that is not blocked.

        A failed walk blocks the entry until a DELETE frees a table slot. Returns the stash index that was
        moved to the table, or None when nothing moved.
        """
        for index, entry in enumerate(self.stash):
            if entry is None or self.drain_blocked[index]:
                continue
            status, path, _ = self._place(entry[0], entry[1], use_stash=False)
            if status is None:
                self.drain_blocked[index] = True
                return None
            self.stash[index] = None
            self.last_drain_path = path
            return index
        return None

    def drain_all(self):
        moved = []
        while self.drain_pending():
            index = self.drain()
            if index is not None:
                moved.append(index)
        return moved

    # CHECKS

    def entries(self):
        """Every stored entry as (key, action, place)."""
        result = []
        for way in range(WAYS):
            for bucket in range(BUCKETS):
                for slot in range(SLOTS):
                    if self.valid[way][bucket][slot]:
                        result.append((self.key[way][bucket][slot], self.action[way][bucket][slot],
                                       ("slot", way, bucket, slot)))
        for index, entry in enumerate(self.stash):
            if entry is not None:
                result.append((entry[0], entry[1], ("stash", index)))
        return result

    def stash_count(self):
        return sum(entry is not None for entry in self.stash)

    def load(self):
        return sum(sum(sum(slots) for slots in way) for way in self.valid)

    def errors(self):
        """Entries that sit in a bucket their key does not hash to, and keys stored twice."""
        problems = []
        seen = {}
        for key, _, place in self.entries():
            if place[0] == "slot" and bucket_hash(place[1], key) != place[2]:
                problems.append(f"key {key:032x} in way {place[1]} bucket {place[2]}, hashes elsewhere")
            if key in seen:
                problems.append(f"key {key:032x} stored at {seen[key]} and {place}")
            seen[key] = place
        return problems


# TOP

def merge(exact_hit, exact_action, wildcard_hit, wildcard_action):
    """Merged result as (action, res_src)."""
    if exact_hit and wildcard_hit:
        return exact_action, SRC_BOTH
    if exact_hit:
        return exact_action, SRC_EXACT
    if wildcard_hit:
        return wildcard_action, SRC_WILDCARD
    return 0, SRC_NONE


def status_word(sequence, shard, code):
    """STATUS register value of one command status."""
    return (1 << 31) | ((shard & 7) << 12) | ((code & 0xF) << 8) | (sequence & 0xFF)


class FlowCache:
    """Eight shards behind the top's hash, with the merger."""

    def __init__(self, stash_depth=STASH_DEPTH, path_rule=True):
        self.shards = [Shard(stash_depth, path_rule) for _ in range(SHARDS)]

    def shard(self, key):
        return self.shards[shard_of(key)]

    def lookup(self, key):
        return self.shard(key).lookup(key)

    def insert(self, key, action):
        return self.shard(key).insert(key, action)

    def delete(self, key):
        return self.shard(key).delete(key)

    def drain_all(self):
        return [shard.drain_all() for shard in self.shards]

    def result(self, key, wildcard_hit, wildcard_action):
        exact_hit, exact_action = self.lookup(key)
        return merge(exact_hit, exact_action, wildcard_hit, wildcard_action & ACTION_MASK)

    def errors(self):
        problems = []
        for index, shard in enumerate(self.shards):
            problems += [f"shard {index}: {text}" for text in shard.errors()]
            problems += [f"shard {index}: key {key:032x} belongs to shard {shard_of(key)}"
                         for key, _, _ in shard.entries() if shard_of(key) != index]
        return problems
