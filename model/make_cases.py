#!/usr/bin/env python3
# ============================================================================
# make_cases.py : stimulus and expected results for the testbench
# ============================================================================

import argparse
import os
import random
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ipsg_model import (  # noqa: E402
    ADDR_COMMAND, ADDR_DENY_COUNT, ADDR_ENTRY_W0_LO, ADDR_ID, ADDR_PARAMS, ADDR_PARITY_STATUS,
    ADDR_PORT_ENABLE_HI, ADDR_PORT_ENABLE_LO, ADDR_READ_W0_LO, ADDR_STATUS, BAD_COMMAND,
    BAD_ENTRY, BUCKETS, COMMAND_MASK, DEFAULT_STASH_DEPTH, DELETE, DELETED, DONE, FULL, INSERT, INSERTED,
    MASK32, NO_OPERANDS, PORT_ENABLE_HI_RESET, PORT_ENABLE_LO_RESET, PORTS, RAW_WRITE, READ_STASH,
    READ_WAY, RESULT_NAMES, STASHED, STATUS_PARITY_SEEN, UPDATED, Entry, IpsgModel, Key, canonical,
    hash0, hash1, make_entry, masked_match,
)

TESTS = ["workload", "capacity", "parity", "review", "core_reset", "reg_reset", "counters", "random",
         "near_miss", "stash_rank"]

# ----------------------------------------------------------------------------
# File formats
# ----------------------------------------------------------------------------

# NAME.steps.hex holds one 192-bit step a line: [191:184] operation,
# [183:172] flags, [171:160] address, [159:128] write data or the other
# accepted read value, [127:96] expected read value, [95:64] read mask,
# [63:40] first key line and [39:24] key count of the group, [23:0] argument.
# A register-port reset with FLAG_DECOY holds the decoy's data in [127:96]
# and its address in [75:64]. The first step is a header (data: steps,
# expect: key lines, argument: STASH_DEPTH) and the last one ends the run.
#
# NAME.keys.hex holds one 272-bit key line a line: [271:160] the key with a
# zero tag, then eight 20-bit verdict options. An option is [17] allowed
# before the group, [16] allowed after it, [15:8] allowed sources, [7:4]
# priority, [3] parity_error, [2] hit, [1] permit, [0] present. Every
# option is allowed while the group runs.

# Step operations
OP_WRITE = 0x01
OP_READ = 0x02
OP_IDLE = 0x03
OP_CORE_RESET = 0x04
OP_REG_RESET = 0x05
OP_BURST = 0x06
OP_COLLIDE = 0x07
OP_CHECK_TALLY = 0x08
OP_STREAM = 0x09
OP_HEADER = 0xFE
OP_END = 0xFF

# Step flags
FLAG_START = 0x01
FLAG_END = 0x02
FLAG_ALT = 0x04
FLAG_QUIET = 0x10
FLAG_IMMEDIATE = 0x20
FLAG_WRITE = 0x40
FLAG_NO_ACCESS = 0x80
FLAG_DECOY = 0x100

# Reset points
POINT_TRAFFIC = 0
POINT_AFTER_REQUEST = 1
POINT_AFTER_ACK = 2

# Stream modes
STREAM_OFF = 0
STREAM_FULL = 1
STREAM_GAPS = 2

STATUS_MOVES = 0xF0
KEY_SLOTS = 8
MAX_GROUP_KEYS = 32


# ----------------------------------------------------------------------------
# Expected verdict options
# ----------------------------------------------------------------------------

def contents(verdict):
    parities = (0, 1) if verdict.parity_free else (verdict.parity_error,)
    return [(verdict.permit, verdict.hit, parity, verdict.priority) for parity in parities]


def source_masks(key, states):
    masks = defaultdict(int)
    for state in states:
        verdict = state.lookup(key)
        for content in contents(verdict):
            masks[content] |= 1 << verdict.source
    return masks


def option_word(content, mask, in_pre, in_post):
    permit, hit, parity_error, priority = content
    return (in_pre << 17) | (in_post << 16) | (mask << 8) | (priority << 4) | \
        (parity_error << 3) | (hit << 2) | (permit << 1) | 1


def key_options(key, pre_states, post_states, all_states):
    pre = source_masks(key, pre_states)
    post = source_masks(key, post_states)
    every = source_masks(key, all_states)
    slots = []
    for content in sorted(every):
        pre_mask = pre.get(content, 0)
        post_mask = post.get(content, 0)
        if pre_mask:
            slots.append(option_word(content, pre_mask, 1, int(post_mask == pre_mask)))
        if post_mask and post_mask != pre_mask:
            slots.append(option_word(content, post_mask, 0, 1))
        rest = every[content] & ~(pre_mask | post_mask)
        if rest:
            slots.append(option_word(content, rest, 0, 0))
    if len(slots) > KEY_SLOTS:
        raise RuntimeError("key %r needs %d verdict options" % (key, len(slots)))
    return slots + [0] * (KEY_SLOTS - len(slots))


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, state, carried):
        self.states = [state.copy()]
        self.before = carried
        self.alternatives = []
        self.focus = []
        self.events = []
        self.steps = []


class CaseBuilder:
    def __init__(self, name, stash_depth, seed):
        self.name = name
        self.model = IpsgModel(stash_depth)
        self.rng = random.Random(seed)
        self.steps = []
        self.key_lines = []
        self.group = None
        self.carried = []
        self.results = defaultdict(int)
        self.move_counts = defaultdict(int)
        self.coverage = None

    # Records ---------------------------------------------------------------

    def _step(self, op, flags=0, address=0, data=0, expect=0, mask=0, arg=0):
        step = {"op": op, "flags": flags, "address": address, "data": data & MASK32,
                "expect": expect & MASK32, "mask": mask & MASK32, "arg": arg,
                "key_start": 0, "key_count": 0}
        if self.group is not None:
            self.group.steps.append(step)
        else:
            self.steps.append(step)
        return step

    def _record_states(self, trace):
        if self.group is not None:
            self.group.states.extend(trace)

    # Groups ----------------------------------------------------------------

    def open(self):
        """A group of accesses; states left open by the last group also count before it."""
        assert self.group is None
        self.group = Group(self.model.state, self.carried)
        self.carried = []

    def focus(self, *entries):
        self.group.focus.extend(entries)

    def close(self, keys=None, extra_keys=()):
        group = self.group
        self.group = None
        if not group.steps:
            return
        if keys is None:
            keys = self.keys_for(group)
        keys = list(keys) + list(extra_keys)
        pre_states = [group.states[0]] + group.before
        post_states = [group.states[-1]] + group.alternatives
        all_states = group.states + group.before + group.alternatives
        self.carried = list(group.alternatives)
        start = len(self.key_lines)
        for key in keys:
            slots = key_options(key, pre_states, post_states, all_states)
            line = key.pack()
            for slot in slots:
                line = (line << 20) | slot
            self.key_lines.append(line)
        group.steps[0]["flags"] |= FLAG_START
        group.steps[0]["key_start"] = start
        group.steps[0]["key_count"] = len(keys)
        group.steps[-1]["flags"] |= FLAG_END
        self.steps.extend(group.steps)

    # Keys ------------------------------------------------------------------

    def key_for(self, entry):
        rng = self.rng
        host_bits = 32 - entry.prefix_bits
        ipv4 = entry.ipv4 | (rng.getrandbits(host_bits) if host_bits else 0)
        vlan = entry.vlan if entry.vlan_care else rng.getrandbits(12)
        mac = entry.mac if entry.mac_care else rng.getrandbits(48)
        return Key(ipv4, mac, vlan, entry.port)

    def miss_key(self, high_port=False):
        rng = self.rng
        port = rng.randrange(PORTS, 64) if high_port else rng.randrange(PORTS)
        return Key(rng.getrandbits(32), rng.getrandbits(48), rng.getrandbits(12), port)

    def keys_for(self, group):
        entries = list(group.focus)
        for state in group.states[1:]:
            if state.in_flight.valid:
                entries.append(state.in_flight)
        for event in group.events:
            entries.extend(item for item in event if isinstance(item, Entry))
        valid = [entry for entry, _ in self.model.state.valid_entries()]
        if valid:
            entries.extend(self.rng.sample(valid, min(4, len(valid))))
        unique = []
        for entry in entries:
            if entry.valid and entry not in unique:
                unique.append(entry)
        keys = [self.key_for(entry) for entry in unique[:MAX_GROUP_KEYS - 3]]
        keys.append(self.miss_key())
        keys.append(self.miss_key())
        keys.append(self.miss_key(high_port=True))
        self.rng.shuffle(keys)
        return keys

    # Register accesses -----------------------------------------------------

    def write(self, address, data, flags=0):
        trace = self.model.write(address, data)
        self._record_states(trace)
        if self.group is not None:
            self.group.events.extend(self.model.events)
        return self._step(OP_WRITE, flags, address, data)

    def read(self, address, mask=MASK32, flags=0, expect=None, alternative=None):
        value = self.model.read(address) if expect is None else expect
        if alternative is not None and (alternative & mask) != (value & mask):
            flags |= FLAG_ALT
            return self._step(OP_READ, flags, address, alternative, value, mask)
        return self._step(OP_READ, flags, address, 0, value, mask)

    def status_mask(self):
        mask = MASK32 & ~STATUS_MOVES
        if self.model.result in (INSERTED, DELETED):
            mask |= STATUS_MOVES
        return mask

    def read_status(self, flags=0):
        return self.read(ADDR_STATUS, self.status_mask(), flags)

    def set_operand(self, word0, word1):
        words = [word0 & MASK32, word0 >> 32, word1 & MASK32, word1 >> 32]
        for index, word in enumerate(words):
            if not self.model.operand_written[index] or self.model.operands[index] != word:
                self.write(ADDR_ENTRY_W0_LO + index, word)

    def command(self, code, way=0, bucket=0):
        self.write(ADDR_COMMAND, code | (way << 4) | (bucket << 8))
        self.results[RESULT_NAMES[self.model.result]] += 1
        if self.model.result == INSERTED:
            self.move_counts[self.model.moves] += 1
        return self.model.result, self.model.moves

    # Composite operations, each one group ----------------------------------

    def run_command(self, code, entry=None, way=0, bucket=0, expect_result=None, keys=None,
                    extra_keys=(), focus=()):
        self.open()
        self.focus(*focus)
        if entry is not None:
            self.set_operand(entry.word0, entry.word1)
        result = self.command(code, way, bucket)
        if expect_result is not None and result[0] not in expect_result:
            raise RuntimeError("%s: command %d gave %s, expected %s" % (
                self.name, code, RESULT_NAMES[result[0]],
                [RESULT_NAMES[code] for code in expect_result]))
        self.read_status()
        if code in (READ_WAY, READ_STASH):
            for index in range(4):
                self.read(ADDR_READ_W0_LO + index)
        self.close(keys, extra_keys)
        return result

    def insert(self, entry, expect=None, **options):
        return self.run_command(INSERT, entry, expect_result=expect, **options)

    def delete(self, entry, expect=None, **options):
        return self.run_command(DELETE, entry, expect_result=expect, **options)

    def raw_write(self, way, bucket, entry, **options):
        return self.run_command(RAW_WRITE, entry, way, bucket, expect_result=(9,), **options)

    def read_way(self, way, bucket, **options):
        return self.run_command(READ_WAY, None, way, bucket, **options)

    def read_stash(self, index, **options):
        return self.run_command(READ_STASH, None, 0, index, **options)

    def register_write(self, address, data, keys=None, extra_keys=()):
        self.open()
        self.write(address, data)
        self.close(keys, extra_keys)

    def register_read(self, address, mask=MASK32, keys=None):
        self.open()
        self.read(address, mask)
        self.close(keys)

    def idle(self, cycles, keys=None):
        self.open()
        self._step(OP_IDLE, arg=cycles)
        self.close(keys)

    def stream(self, mode):
        self._step(OP_STREAM, arg=mode)

    def burst(self, keys):
        """Each key once, with the engine idle; deny verdicts count in the model."""
        self.open()
        self._step(OP_BURST, FLAG_QUIET)
        for key in keys:
            self.model.count(key, self.model.lookup(key))
        self.close(keys=keys)

    def command_group(self, commands, status_each=True, keys=()):
        """Several commands in one group: (code, entry, way, bucket, expected results).
        Keys of None are picked from the group, as close() does."""
        self.open()
        for count, (code, entry, way, bucket, expect) in enumerate(commands):
            if entry is not None:
                self.set_operand(entry.word0, entry.word1)
            result, _ = self.command(code, way, bucket)
            if expect is not None and result not in expect:
                raise RuntimeError("%s: command %d gave %s, expected %s" % (
                    self.name, code, RESULT_NAMES[result], [RESULT_NAMES[item] for item in expect]))
            if status_each or count == len(commands) - 1:
                self.read_status()
        self.close(keys=None if keys is None else list(keys))

    def identity_checks(self):
        self.open()
        self.read(ADDR_ID)
        self.read(ADDR_PARAMS)
        self.read(ADDR_PARITY_STATUS)
        self.read(0x002)
        self.read(0x0FF)
        self.read(ADDR_DENY_COUNT + PORTS)
        self.read(0xFFF)
        for address in list(range(ADDR_ENTRY_W0_LO, ADDR_STATUS + 1)) + list(range(ADDR_READ_W0_LO, ADDR_READ_W0_LO + 4)):
            self.read(address)
        self.close()

    def decode_checks(self):
        """Writes to read-only and unlisted addresses, some of them aliases of real registers."""
        for address in (ADDR_ID, ADDR_PARAMS, ADDR_PARITY_STATUS, 0x003, 0x014, 0x204, 0x805, 0x10C, 0x80C,
                        ADDR_DENY_COUNT + PORTS, 0x1FF, ADDR_READ_W0_LO):
            self.register_write(address, 0)
        self.open()
        for address in (ADDR_ID, ADDR_PARAMS, ADDR_PARITY_STATUS, ADDR_PORT_ENABLE_LO, ADDR_PORT_ENABLE_HI,
                        ADDR_COMMAND, 0x204, 0x10C):
            self.read(address)
        self.read_status()
        self.close()

    # Family helpers --------------------------------------------------------

    def family(self, buckets0=None, buckets1=None, port=None):
        """A port and /24 whose two buckets lie in the given sets, or else are empty."""
        state = self.model.state
        for _ in range(200000):
            family_port = self.rng.randrange(PORTS) if port is None else port
            network = self.rng.getrandbits(24) << 8
            if buckets0 is None and buckets1 is None:
                places = state.candidates(family_port, network)
                if not all(state.ways[way][bucket].free for way, bucket in places):
                    continue
            if buckets0 is not None and hash0(family_port, network) not in buckets0:
                continue
            if buckets1 is not None and hash1(family_port, network) not in buckets1:
                continue
            return family_port, network
        raise RuntimeError("no family found")

    def random_entry(self, family, prefix_length=None):
        rng = self.rng
        port, network = family
        if prefix_length is None:
            prefix_length = rng.choice([32, 32, 32, 32, 30, 28, 24])
        ipv4 = network | rng.getrandbits(8)
        return make_entry(ipv4, port, prefix_length,
                          vlan=rng.getrandbits(12) if rng.random() < 0.5 else None,
                          mac=rng.getrandbits(48) if rng.random() < 0.5 else None,
                          priority=rng.randrange(16), permit=rng.random() < 0.7)

    def where(self, entry):
        """Places of every entry exactly equal in value and masks."""
        state = self.model.state
        return [place for stored, place in state.valid_entries()
                if (stored.word0 & ((1 << 63) - 1)) == (entry.word0 & ((1 << 63) - 1))
                and (stored.word1 & ((1 << 49) - 1)) == (entry.word1 & ((1 << 49) - 1))]

    def fill_family(self, family, count, expect=None):
        entries = []
        for _ in range(count):
            entry = self.random_entry(family, 32)
            while self.where(entry):
                entry = self.random_entry(family, 32)
            self.insert(entry, expect)
            entries.append(entry)
        return entries

    # Output ----------------------------------------------------------------

    def finish(self):
        self._step(OP_END)

    def write_files(self, folder, command_line):
        os.makedirs(folder, exist_ok=True)
        header = "// Generated by %s, do not edit\n" % command_line
        steps = [{"op": OP_HEADER, "flags": 0, "address": 0, "data": len(self.steps) + 1,
                  "expect": len(self.key_lines), "mask": 0, "arg": self.model.stash_depth,
                  "key_start": 0, "key_count": 0}] + self.steps
        with open(os.path.join(folder, self.name + ".steps.hex"), "w") as handle:
            handle.write(header)
            for step in steps:
                value = (step["op"] << 184) | (step["flags"] << 172) | (step["address"] << 160) | \
                    (step["data"] << 128) | (step["expect"] << 96) | (step["mask"] << 64) | \
                    (step["key_start"] << 40) | (step["key_count"] << 24) | (step["arg"] & 0xFFFFFF)
                handle.write("%048x\n" % value)
        with open(os.path.join(folder, self.name + ".keys.hex"), "w") as handle:
            handle.write(header)
            for line in self.key_lines or [0]:
                handle.write("%068x\n" % line)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def region(rng, size):
    return set(rng.sample(range(BUCKETS), size))


def case_workload(case):
    rng = case.rng
    case.stream(STREAM_FULL)
    case.identity_checks()

    # Preload a region of the table to about three quarters
    buckets0 = region(rng, 24)
    buckets1 = region(rng, 24)
    families = [case.family(buckets0, buckets1) for _ in range(80)]
    members = defaultdict(int)
    live = []

    def candidate():
        for _ in range(100):
            family = rng.choice(families)
            if members[family] >= 2:
                continue
            entry = case.random_entry(family)
            if not case.where(entry):
                return family, entry
        return None, None

    while len(live) < 76:
        family, entry = candidate()
        result, _ = case.insert(entry)
        if result in (INSERTED, STASHED):
            live.append(entry)
            members[family] += 1

    # Inserts that move entries, with deletes and updates
    for _ in range(64):
        choice = rng.random()
        if case.model.stash_in_use() >= case.model.stash_depth - 3 and live:
            entry = live.pop(rng.randrange(len(live)))
            case.delete(entry, (DELETED,))
            members[(entry.port, entry.ipv4 & 0xFFFFFF00)] -= 1
        elif choice < 0.75:
            best = None
            for _ in range(48):
                family, entry = candidate()
                if entry is None:
                    continue
                trial = case.model.clone()
                trial.operands = [entry.word0 & MASK32, entry.word0 >> 32, entry.word1 & MASK32, entry.word1 >> 32]
                trial.operand_written = [True] * 4
                result, moves = trial.execute(INSERT)
                score = {INSERTED: moves, STASHED: 0.5}.get(result, -1) + rng.random() * 0.1
                if best is None or score > best[0]:
                    best = (score, family, entry)
            if best is None:
                continue
            result, _ = case.insert(best[2])
            if result in (INSERTED, STASHED):
                live.append(best[2])
                members[best[1]] += 1
        elif choice < 0.88 and live:
            entry = live.pop(rng.randrange(len(live)))
            case.delete(entry, (DELETED,))
            members[(entry.port, entry.ipv4 & 0xFFFFFF00)] -= 1
        elif live:
            entry = rng.choice(live)
            changed = Entry(entry.word0, entry.word1 ^ (1 << 53) ^ (rng.randrange(1, 16) << 49))
            case.insert(canonical(changed), (UPDATED,))
            live[live.index(entry)] = canonical(changed)
    case.read(ADDR_STATUS, case.status_mask(), FLAG_QUIET | FLAG_START | FLAG_END)
    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)


def case_capacity(case):
    rng = case.rng
    case.stream(STREAM_FULL)
    case.identity_checks()
    case.decode_checks()
    depth = case.model.stash_depth

    # Equal hits in several places report the lowest source
    twins_family = case.family()
    port, network = twins_family
    plain = make_entry(network | 0x31, port, 32, priority=7, permit=False)
    tagged = make_entry(network | 0x31, port, 32, vlan=0x123, priority=7, permit=False)
    other = make_entry(network | 0x32, port, 32, priority=3, permit=True)
    twin_keys = [Key(network | 0x31, rng.getrandbits(48), 0x123, port) for _ in range(3)]
    for entry in (plain, tagged, other):
        case.insert(entry, (INSERTED,), extra_keys=twin_keys)
    extra = case.random_entry(twins_family, 32)
    case.insert(extra, (INSERTED,), extra_keys=twin_keys)
    for _ in range(2):
        entry = case.random_entry(twins_family, 32)
        case.insert(entry, (STASHED,), extra_keys=twin_keys, focus=[plain, tagged, other, extra])

    # A raw copy of an entry is equal to it; delete removes both
    copy_place = case.where(other)
    if copy_place and copy_place[0][0] == "way":
        copy_way, copy_bucket = copy_place[0][1:]
        case.raw_write(copy_way, copy_bucket, plain, extra_keys=twin_keys)
        case.delete(plain, (DELETED,), extra_keys=twin_keys)
        case.read_way(copy_way, copy_bucket)
    case.register_read(ADDR_COMMAND, COMMAND_MASK)

    # One family overflows its four places into the stash until FULL
    family = case.family()
    members = case.fill_family(family, 4, (INSERTED,))
    stashed = case.fill_family(family, depth - case.model.stash_in_use(), (STASHED,))
    extra = case.random_entry(family, 32)
    while case.where(extra):
        extra = case.random_entry(family, 32)
    case.insert(extra, (FULL,))
    case.register_read(ADDR_STATUS, case.status_mask())
    for index in (0, depth - 1, depth, 31, 255):
        case.read_stash(index)

    # Duplicates update in place, in a way and in the stash
    in_way = [entry for entry in members + stashed if case.where(entry)[0][0] == "way"][0]
    in_stash = [entry for entry in members + stashed if case.where(entry)[0][0] == "stash"][0]
    for entry in (in_way, in_stash):
        case.insert(entry, (UPDATED,))
        changed = canonical(Entry(entry.word0, entry.word1 ^ (1 << 53) ^ (5 << 49)))
        case.insert(changed, (UPDATED,))
        case.insert(changed, (UPDATED,))

    # A full table elsewhere still refuses nothing outside the full buckets
    other = case.family()
    case.fill_family(other, 2, (INSERTED,))

    # Absent entries
    absent = [
        make_entry(family[1] | 0x11, family[0], 31),
        make_entry(family[1] | 0x12, family[0], 32, vlan=7),
        make_entry(family[1], family[0], 24),
        make_entry(rng.getrandbits(32), rng.randrange(PORTS), 32),
    ]
    for entry in absent:
        if not case.where(entry):
            case.delete(entry, (6,))

    # Ports 52 to 63 and prefixes 9 to 15
    for port in (52, 57, 63):
        entry = make_entry(rng.getrandbits(32), port, 32)
        case.insert(entry, (BAD_ENTRY,))
        case.delete(entry, (BAD_ENTRY,))
    wide = Entry(make_entry(family[1] | 3, family[0], 32).word0 | (0xF << 50), 0)
    case.insert(wide, (BAD_ENTRY,))
    wide = Entry((make_entry(family[1] | 3, family[0], 32).word0 & ~(0xF << 50)) | (9 << 50), 0)
    case.insert(wide, (BAD_ENTRY,))
    high_keys = [case.miss_key(high_port=True) for _ in range(6)]
    high_keys += [Key(key.ipv4, key.mac, key.vlan, 52 + index % 12)
                  for index, key in enumerate([case.key_for(entry) for entry in members])]
    case.idle(64, keys=high_keys)

    # Unknown command codes
    for code in (0, 6, 7, 15):
        case.run_command(code, expect_result=(BAD_COMMAND,))

    # Delete frees a place, the stash drains into it
    victim = [entry for entry in members + stashed if case.where(entry)[0][0] == "way"][1]
    case.delete(victim, (DELETED,))
    case.register_read(ADDR_STATUS, case.status_mask())
    for index in range(depth):
        case.read_stash(index)
    for entry in members[:2]:
        place = case.where(entry)
        if place and place[0][0] == "way":
            case.read_way(place[0][1], place[0][2])

    # The refused insert above picked no victim, so the pointer has not moved.
    # Each victim below has a free alternate place, and the read-back keeps
    # the last READ_WAY through every other command.
    port, network = case.family()
    places = family_places(port, network)
    case.command_group([(RAW_WRITE, movable_entry(case, way, bucket), way, bucket, (DONE,))
                        for way, bucket in places], keys=None)
    for _ in range(2):
        operand = case.random_entry((port, network), 32)
        while case.where(operand):
            operand = case.random_entry((port, network), 32)
        victim_way = case.model.pointer
        _, moves = case.insert(operand, (INSERTED,))
        if moves != 1 or case.where(operand)[0][1] != victim_way:
            raise RuntimeError("capacity: insert after FULL took way %r" % (case.where(operand),))
        read_back_after(case)
        for way, bucket in places:
            case.read_way(way, bucket)
    read_back_after(case, INSERT)
    read_back_after(case, RAW_WRITE, *places[3])
    read_back_after(case, DELETE)
    read_back_after(case, 0)
    read_back_after(case, READ_STASH, 0, depth)
    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)


def corrupt(entry, word, bit):
    if word == 0:
        return Entry(entry.word0 ^ (1 << bit), entry.word1)
    return Entry(entry.word0, entry.word1 ^ (1 << bit))


def case_parity(case):
    case.stream(STREAM_FULL)

    # A bad word in one way never hits and is reported
    family = case.family()
    members = case.fill_family(family, 2, (INSERTED,))
    target = members[0]
    way, bucket = case.where(target)[0][1:]
    bad = corrupt(target, 0, 8)
    case.raw_write(way, bucket, bad, focus=[target])
    case.read_way(way, bucket)
    case.register_read(ADDR_STATUS, case.status_mask())
    case.idle(48, keys=[case.key_for(target), case.key_for(target), case.key_for(members[1])])
    case.delete(target, (6,))
    case.insert(members[1], (UPDATED,))
    case.register_read(ADDR_STATUS, case.status_mask())
    parity_seen_kept(case)
    case.register_write(ADDR_STATUS, STATUS_PARITY_SEEN)
    case.register_read(ADDR_STATUS, case.status_mask())

    # Bad word 1 only, in a second way
    second = members[1]
    way2, bucket2 = case.where(second)[0][1:]
    case.raw_write(way2, bucket2, corrupt(second, 1, 49), focus=[second])
    case.idle(48, keys=[case.key_for(second)] * 3)

    # Repair by raw write
    case.raw_write(way, bucket, target, focus=[target])
    case.idle(32, keys=[case.key_for(target)] * 2)
    case.raw_write(way2, bucket2, second, focus=[second])

    # A full bucket pair with a bad word that the pointer would pick
    family = case.family()
    members = case.fill_family(family, 4, (INSERTED,))
    places = [case.where(entry)[0] for entry in members]
    pointer_way = case.model.pointer
    spoiled = [entry for entry, place in zip(members, places) if place[1] == pointer_way][0]
    spoiled_way, spoiled_bucket = case.where(spoiled)[0][1:]
    spoiled_bad = corrupt(spoiled, 0, 3)
    case.raw_write(spoiled_way, spoiled_bucket, spoiled_bad, focus=[spoiled])
    for _ in range(3):
        entry = case.random_entry(family, 32)
        case.insert(entry, (STASHED, INSERTED), focus=[spoiled, entry])
        case.read_way(spoiled_way, spoiled_bucket, focus=[spoiled])
    case.register_read(ADDR_STATUS, case.status_mask())

    # Several ways bad, then all four candidates bad
    family = case.family()
    members = case.fill_family(family, 4, (INSERTED,))
    for count, entry in enumerate(members):
        place = case.where(entry)[0]
        case.raw_write(place[1], place[2], corrupt(entry, count % 2, 60 if count % 2 else 12),
                       focus=[entry])
        if count == 1:
            case.idle(40, keys=[case.key_for(member) for member in members])
    newcomer = case.random_entry(family, 32)
    case.insert(newcomer, (STASHED,), focus=[newcomer] + members)
    case.read_stash(case.where(newcomer)[0][1])
    case.delete(members[0], (6,))
    case.delete(newcomer, (DELETED,))
    case.register_read(ADDR_STATUS, case.status_mask())

    # A bad invalid word is not free
    family = case.family()
    bucket0 = hash0(family[0], family[1])
    case.raw_write(0, bucket0, Entry(1 << 63, 0))
    entry = case.random_entry(family, 32)
    case.insert(entry, (INSERTED,), focus=[entry])
    case.read_way(0, bucket0)
    parity_seen_kept(case)
    case.register_write(ADDR_STATUS, STATUS_PARITY_SEEN)
    case.register_read(ADDR_STATUS, case.status_mask())

    # Victim pick from every pointer position over every set of bad
    # candidates. Each victim's alternate places are free, so an insert
    # moves it once and the next one finds the pointer one way on.
    port, network = case.family()
    places = [(0, hash0(port, network)), (1, hash0(port, network)),
              (2, hash1(port, network)), (3, hash1(port, network))]
    for bad_ways in range(15):
        case.command_group([(RAW_WRITE, POISON if (bad_ways >> way) & 1 else movable_entry(case, way, bucket),
                             way, bucket, (DONE,)) for way, bucket in places], keys=None)
        for _ in range(4):
            operand = case.random_entry((port, network), 32)
            while case.where(operand):
                operand = case.random_entry((port, network), 32)
            result, moves = case.insert(operand, (INSERTED,))
            if moves != 1:
                raise RuntimeError("parity: victim pick made %d moves" % moves)
            way, bucket = case.where(operand)[0][1:]
            case.command_group([(RAW_WRITE, movable_entry(case, way, bucket), way, bucket, (DONE,))], keys=None)
    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)


def movable_entry(case, way, bucket):
    """A /32 entry at home in the bucket of the way, with both places in the other group free."""
    rng = case.rng
    state = case.model.state
    home, other = (hash0, hash1) if way < 2 else (hash1, hash0)
    other_ways = (2, 3) if way < 2 else (0, 1)
    while True:
        port = rng.randrange(PORTS)
        network = rng.getrandbits(24) << 8
        if home(port, network) != bucket:
            continue
        alternate = other(port, network)
        if all(state.ways[other_way][alternate].free for other_way in other_ways):
            return make_entry(network | rng.getrandbits(8), port, 32, priority=rng.randrange(16),
                              permit=rng.random() < 0.5)


def case_review(case):
    rng = case.rng
    depth = case.model.stash_depth

    # First request after reset is an insert without operands
    case.open()
    case._step(OP_CORE_RESET, FLAG_NO_ACCESS, arg=POINT_TRAFFIC << 20 | 20)
    case.model.reset()
    case.group.states.append(case.model.state.copy())
    case.write(ADDR_COMMAND, INSERT, FLAG_IMMEDIATE)
    case.read_status()
    case.close()
    if case.model.result != NO_OPERANDS:
        raise RuntimeError("review: first insert did not see NO_OPERANDS")
    case.stream(STREAM_FULL)

    # Equal priorities across a move: deny wins before and after
    family = case.family()
    port, network = family
    host = network | 0x21
    permit_long = make_entry(host, port, 32, priority=6, permit=True)
    deny_short = make_entry(network, port, 24, priority=6, permit=False)
    permit_short = make_entry(network | 0x20, port, 28, priority=6, permit=True,
                              mac=rng.getrandbits(48))
    tie_keys = [Key(host, rng.getrandbits(48), rng.getrandbits(12), port) for _ in range(4)]
    for entry in (permit_long, deny_short, permit_short):
        case.insert(entry, (INSERTED,), extra_keys=tie_keys)
    case.fill_family(family, 1)
    for _ in range(3):
        entry = case.random_entry(family, 32)
        case.insert(entry, (INSERTED, STASHED), extra_keys=tie_keys,
                    focus=[permit_long, deny_short, permit_short])

    # An entry forced into the stash, then updated
    stashed = [entry for entry, place in case.model.state.valid_entries() if place[0] == "stash"]
    target = stashed[0]
    changed = canonical(Entry(target.word0, target.word1 ^ (1 << 53) ^ (3 << 49)))
    count_before = case.model.stash_in_use()
    case.insert(changed, (UPDATED,), focus=[changed], extra_keys=[case.key_for(target)] * 2)
    if case.model.stash_in_use() != count_before or len(case.where(changed)) != 1:
        raise RuntimeError("review: stash update duplicated the entry")
    case.read_stash(case.where(changed)[0][1])

    # Moves of a decisive deny entry over a wider permit entry
    family = case.family()
    port, network = family
    wide_permit = make_entry(network, port, 24, priority=1, permit=True)
    case.stream(STREAM_FULL)
    decisive = [make_entry(network | (0x40 + index), port, 32, priority=9, permit=False)
                for index in range(4)]
    case.insert(wide_permit, (INSERTED,))
    for entry in decisive:
        case.insert(entry, (INSERTED, STASHED))
    watch = [case.key_for(entry) for entry in decisive] * 2

    # Eight-move insert, then a delete of an entry in motion and an insert back to back
    case.open()
    newcomer = make_entry(network | 0x99, port, 32, priority=9, permit=False)
    case.set_operand(newcomer.word0, newcomer.word1)
    case.command(INSERT)
    if case.model.moves != 8:
        raise RuntimeError("review: long insert made %d moves" % case.model.moves)
    moved = [event[3] for event in case.model.events if event[0] == "move"]
    case.read_status()
    in_motion = moved[3]
    case.set_operand(in_motion.word0, in_motion.word1)
    case.command(DELETE)
    if case.model.result != DELETED:
        raise RuntimeError("review: delete of a moved entry failed")
    case.read_status()
    late = make_entry(network | 0x77, port, 32, priority=2, permit=True)
    case.set_operand(late.word0, late.word1)
    case.command(INSERT)
    case.read_status()
    case.close(extra_keys=watch + [case.key_for(entry) for entry in moved + [newcomer, late]])

    # A stash entry drains after a delete frees a place
    while case.model.stash_in_use() < 2:
        entry = case.random_entry(family, 32)
        case.insert(entry, (INSERTED, STASHED))
    in_way = [entry for entry, place in case.model.state.valid_entries()
              if place[0] == "way" and entry.port == port and (entry.ipv4 >> 8) == (network >> 8)]
    result, drained = case.delete(in_way[0], (DELETED,))
    if drained < 1:
        raise RuntimeError("review: nothing drained")
    for index in range(depth):
        case.read_stash(index)

    # A bad word in a full bucket that the pointer would pick
    family = case.family()
    members = case.fill_family(family, 4, (INSERTED,))
    pointer_way = case.model.pointer
    spoiled = [entry for entry in members if case.where(entry)[0][1] == pointer_way][0]
    spoiled_way, spoiled_bucket = case.where(spoiled)[0][1:]
    case.raw_write(spoiled_way, spoiled_bucket, corrupt(spoiled, 0, 40), focus=[spoiled])
    for _ in range(2):
        entry = case.random_entry(family, 32)
        case.insert(entry, (INSERTED, STASHED), focus=[spoiled, entry])
    case.read_way(spoiled_way, spoiled_bucket, focus=[spoiled])
    case.register_read(ADDR_STATUS, case.status_mask())

    # Management reset alone in traffic
    case.open()
    case._step(OP_REG_RESET, FLAG_NO_ACCESS, arg=POINT_TRAFFIC << 20 | 40)
    case.close()

    # Management reset during a long insert, then a new write at once
    family = case.family()
    case.fill_family(family, 4, (INSERTED,))
    port, network = family
    disabled = case.model.read(ADDR_PORT_ENABLE_LO if port < 32 else ADDR_PORT_ENABLE_HI)
    long_entry = case.random_entry(family, 32)
    while case.where(long_entry):
        long_entry = case.random_entry(family, 32)
    case.open()
    case.set_operand(long_entry.word0, long_entry.word1)
    trace = case.model.write(ADDR_COMMAND, INSERT)
    case._record_states(trace)
    case._step(OP_REG_RESET, FLAG_WRITE, ADDR_COMMAND, INSERT, arg=(POINT_AFTER_REQUEST << 20) | 300)
    address = ADDR_PORT_ENABLE_LO if port < 32 else ADDR_PORT_ENABLE_HI
    value = disabled & ~(1 << (port % 32))
    case.write(address, value, FLAG_IMMEDIATE)
    case.read(address, 0xFFFFF if address == ADDR_PORT_ENABLE_HI else MASK32)
    case.read_status()
    case.close(extra_keys=[case.key_for(entry) for entry, _ in case.model.state.valid_entries()
                           if entry.port == port][:8])
    if case.model.result != STASHED:
        raise RuntimeError("review: long insert gave %s" % RESULT_NAMES[case.model.result])
    case.register_write(address, disabled)
    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)


def reset_step(case, op, point, delay, access=None, hold=0):
    """One reset of either domain with an optional access; returns its step."""
    flags = 0
    address = data = expect = mask = 0
    if access is None:
        flags |= FLAG_NO_ACCESS
    else:
        kind, address, data = access
        if kind == "write":
            flags |= FLAG_WRITE
        else:
            expect, mask = data
            data = 0
    return case._step(op, flags, address, data, expect, mask,
                      (point << 20) | ((hold & 0xF) << 16) | (delay & 0xFFFF))


def case_core_reset(case):
    rng = case.rng
    case.stream(STREAM_FULL)
    case.identity_checks()

    def populate():
        family = case.family()
        entries = case.fill_family(family, 3, (INSERTED,))
        case.register_write(ADDR_PORT_ENABLE_LO, 0xFFFFFFFF & ~(1 << 3) & ~(1 << entries[0].port % 32))
        return entries

    def core_reset(point, delay, access=None, hold=0):
        """Opens a group with the reset; the access may also have run before the reset."""
        case.open()
        reset_step(case, OP_CORE_RESET, point, delay, access, hold=hold)
        if access is not None and access[0] == "write":
            trial = case.model.clone()
            trial.write(access[1], access[2])
            case.group.states.extend(trial.trace)
        case.model.reset()
        case.group.states.append(case.model.state.copy())

    # Reset in traffic, then a read at once
    entries = populate()
    core_reset(POINT_TRAFFIC, 30)
    case.read(ADDR_ID, flags=FLAG_IMMEDIATE)
    case.close(extra_keys=[case.key_for(entry) for entry in entries])
    case.register_read(ADDR_PORT_ENABLE_LO)
    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)

    # An insert as the first request after the reset
    entries = populate()
    core_reset(POINT_TRAFFIC, 7)
    case.write(ADDR_COMMAND, INSERT, FLAG_IMMEDIATE)
    case.read_status()
    case.close(extra_keys=[case.key_for(entry) for entry in entries])
    if case.model.result != NO_OPERANDS:
        raise RuntimeError("core_reset: first insert gave %s" % RESULT_NAMES[case.model.result])

    # A core reset around the end of a command, with STATUS and the
    # read-back read at once after it: STATUS holds NONE, or the result of
    # the command's own run after the clear, and the read-back is zero
    for delay in list(range(40, 320, 20)) + [None]:
        entries = populate()
        way, bucket = case.where(entries[1])[0][1:]
        command = READ_WAY | (way << 4) | (bucket << 8)
        point = POINT_AFTER_ACK if delay is None else POINT_AFTER_REQUEST
        core_reset(point, delay or 0, ("write", ADDR_COMMAND, command), hold=2)
        trial = case.model.clone()
        trial.write(ADDR_COMMAND, command)
        again = None if delay is None else trial.status()
        case.read(ADDR_STATUS, MASK32 & ~STATUS_MOVES, FLAG_IMMEDIATE, alternative=again)
        for index in range(4):
            case.read(ADDR_READ_W0_LO + index)
        case.close(extra_keys=[case.key_for(entry) for entry in entries])

    # Other commands without operands, also with three of the four written
    for code in (DELETE, RAW_WRITE):
        core_reset(POINT_TRAFFIC, 5)
        case.write(ADDR_COMMAND, code | (1 << 4) | (7 << 8), FLAG_IMMEDIATE)
        case.read_status()
        case.close()
    core_reset(POINT_TRAFFIC, 9)
    for index in (0, 1, 3):
        case.write(ADDR_ENTRY_W0_LO + index, rng.getrandbits(32), FLAG_IMMEDIATE if index == 0 else 0)
    case.write(ADDR_COMMAND, INSERT)
    case.read_status()
    case.close()
    if case.model.result != NO_OPERANDS:
        raise RuntimeError("core_reset: three operand words gave %s" % RESULT_NAMES[case.model.result])

    # Reset at points of a write; before the core can have seen it the write runs after the clear
    written = 0x5A5AF00F
    for point, delay, sure in ((POINT_AFTER_REQUEST, 1, True), (POINT_AFTER_REQUEST, 12, True),
                               (POINT_AFTER_REQUEST, 45, False), (POINT_AFTER_REQUEST, 90, False),
                               (POINT_AFTER_ACK, 0, False)):
        entries = populate()
        keys = [case.key_for(entry) for entry in entries]
        core_reset(point, delay, ("write", ADDR_PORT_ENABLE_LO, written), hold=3)
        reset_state = case.model.state.copy()
        case.model.write(ADDR_PORT_ENABLE_LO, written)
        case.group.states.append(case.model.state.copy())
        if not sure:
            case.group.alternatives.append(reset_state)
        case.read(ADDR_PORT_ENABLE_LO, alternative=None if sure else PORT_ENABLE_LO_RESET)
        case.close(extra_keys=keys + [Key(0, 0, 0, port) for port in (0, 2, 5, 13)])
        case.register_write(ADDR_PORT_ENABLE_LO, written)
        case.register_read(ADDR_PORT_ENABLE_LO)

    # Reset at points of a read
    for point, delay, sure in ((POINT_AFTER_REQUEST, 1, True), (POINT_AFTER_REQUEST, 15, True),
                               (POINT_AFTER_REQUEST, 60, False), (POINT_AFTER_ACK, 0, False)):
        populate()
        value = case.model.read(ADDR_PORT_ENABLE_LO)
        expect = PORT_ENABLE_LO_RESET if sure else value
        core_reset(point, delay, ("read", ADDR_PORT_ENABLE_LO, (expect, MASK32)), hold=2)
        if not sure:
            step = case.group.steps[-1]
            step["flags"] |= FLAG_ALT
            step["data"] = PORT_ENABLE_LO_RESET
        case.read(ADDR_PORT_ENABLE_LO)
        case.close()

    # Reset during a long insert: the command runs again after the clear without operands
    family = case.family()
    case.fill_family(family, 4, (INSERTED,))
    entry = case.random_entry(family, 32)
    while case.where(entry):
        entry = case.random_entry(family, 32)
    case.open()
    case.set_operand(entry.word0, entry.word1)
    case.close()
    core_reset(POINT_AFTER_REQUEST, 400, ("write", ADDR_COMMAND, INSERT))
    case.model.write(ADDR_COMMAND, INSERT)
    case.read_status()
    case.close()
    if case.model.result != NO_OPERANDS:
        raise RuntimeError("core_reset: command after the clear gave %s" % RESULT_NAMES[case.model.result])

    # Counters start from zero after the reset
    case.stream(STREAM_OFF)
    case.open()
    case._step(OP_BURST, FLAG_QUIET)
    burst = [Key(rng.getrandbits(32), 0, 0, port) for port in (1, 1, 9, 30, 51)]
    case.close(keys=burst)
    for key in burst:
        case.model.count(key, case.model.lookup(key))
    for port in (1, 9, 30, 51, 0):
        case.register_read(ADDR_DENY_COUNT + port)
    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)

    # Every operand word has been written by now. After each reset below a
    # different word is left out, so each word's written flag must have
    # been cleared by the reset.
    case.stream(STREAM_FULL)
    for missing in (0, 1, 3):
        core_reset(POINT_TRAFFIC, 9)
        written = [index for index in range(4) if index != missing]
        for index in written:
            flags = FLAG_IMMEDIATE if index == written[0] else 0
            case.write(ADDR_ENTRY_W0_LO + index, rng.getrandbits(32), flags)
        case.write(ADDR_COMMAND, INSERT)
        case.read_status()
        case.close()
        if case.model.result != NO_OPERANDS:
            raise RuntimeError("core_reset: three operand words gave %s" % RESULT_NAMES[case.model.result])


def case_reg_reset(case):
    rng = case.rng
    case.stream(STREAM_FULL)
    case.identity_checks()
    family = case.family()
    entries = case.fill_family(family, 4, (INSERTED,))
    keys = [case.key_for(entry) for entry in entries]

    def reg_reset(point, delay, access=None, hold=0):
        case.open()
        return reset_step(case, OP_REG_RESET, point, delay, access, hold=hold)

    # In traffic with the engine idle, then an access at once
    reg_reset(POINT_TRAFFIC, 25)
    case.read(ADDR_ID, flags=FLAG_IMMEDIATE)
    case.close(extra_keys=keys)

    # At points of a write to an operand register
    for point, delay, sure in ((POINT_AFTER_REQUEST, 1, "old"), (POINT_AFTER_REQUEST, 30, None),
                               (POINT_AFTER_REQUEST, 70, None), (POINT_AFTER_ACK, 0, "new")):
        old = case.model.read(ADDR_ENTRY_W0_LO + 3)
        new = rng.getrandbits(32)
        reg_reset(point, delay, ("write", ADDR_ENTRY_W0_LO + 3, new))
        case.close(extra_keys=keys)
        if sure == "old":
            case.register_read(ADDR_ENTRY_W0_LO + 3)
        elif sure == "new":
            case.model.write(ADDR_ENTRY_W0_LO + 3, new)
            case.register_read(ADDR_ENTRY_W0_LO + 3)
        else:
            case.open()
            case.read(ADDR_ENTRY_W0_LO + 3, expect=new, alternative=old, flags=FLAG_IMMEDIATE)
            case.close()
            case.register_write(ADDR_ENTRY_W0_LO + 3, new)

    # At points of a read, then a read at once
    for point, delay in ((POINT_AFTER_REQUEST, 1), (POINT_AFTER_REQUEST, 40), (POINT_AFTER_ACK, 0)):
        reg_reset(point, delay, ("read", ADDR_ID, (0, 0)))
        case.read(ADDR_PARAMS, flags=FLAG_IMMEDIATE)
        case.close(extra_keys=keys)

    # A sweep of points through a read
    for delay in range(4, 84, 5):
        reg_reset(POINT_AFTER_REQUEST, delay, ("read", ADDR_PORT_ENABLE_LO, (0, 0)))
        case.read(ADDR_STATUS, case.status_mask(), flags=FLAG_IMMEDIATE)
        case.close(extra_keys=keys[:2])

    # Around the edge at which the core captures a write, the master turns
    # the dropped request into a write of other data, to another operand
    # register or to the same one. The captured write may land, the other
    # one never. Rising edges of reg_clk come 10 ns after a request rises
    # and then every 20 ns, so no reset lands on one.
    target = ADDR_ENTRY_W0_LO + 1
    for delay in [value for value in range(26, 56) if value % 20 != 10] * 2:
        decoy = ADDR_ENTRY_W0_LO + 2 if delay % 2 else target
        old = case.model.read(target)
        new = rng.getrandbits(32)
        case.open()
        step = reset_step(case, OP_REG_RESET, POINT_AFTER_REQUEST, delay, ("write", target, new))
        step["flags"] |= FLAG_DECOY
        step["expect"] = rng.getrandbits(32)
        step["mask"] = decoy
        case.close(keys=keys)
        case.open()
        case.read(target, expect=new, alternative=old, flags=FLAG_IMMEDIATE)
        if decoy != target:
            case.read(decoy)
        case.close(keys=keys)
        case.register_write(target, new, keys=keys)

    # During a write that the core has not seen: nothing happens
    case.register_write(ADDR_PORT_ENABLE_LO, PORT_ENABLE_LO_RESET)
    reg_reset(POINT_AFTER_REQUEST, 1, ("write", ADDR_PORT_ENABLE_LO, 0))
    case.close(extra_keys=keys)
    case.register_read(ADDR_PORT_ENABLE_LO)

    # During a long insert, then a new write at once
    port, network = family
    long_entry = case.random_entry(family, 32)
    while case.where(long_entry):
        long_entry = case.random_entry(family, 32)
    case.open()
    case.set_operand(long_entry.word0, long_entry.word1)
    case.close()
    case.open()
    case._record_states(case.model.write(ADDR_COMMAND, INSERT))
    reset_step(case, OP_REG_RESET, POINT_AFTER_REQUEST, 250, ("write", ADDR_COMMAND, INSERT))
    address = ADDR_PORT_ENABLE_LO if port < 32 else ADDR_PORT_ENABLE_HI
    value = case.model.read(address) & ~(1 << (port % 32))
    case.write(address, value, FLAG_IMMEDIATE)
    case.read_status()
    case.close(extra_keys=keys + [case.key_for(long_entry)])
    if case.model.result not in (STASHED, INSERTED) or case.model.moves < 8:
        raise RuntimeError("reg_reset: long insert gave %s" % RESULT_NAMES[case.model.result])

    # During a long insert in traffic: lookups go on at full rate
    case.register_write(address, case.model.read(address) | (1 << (port % 32)))
    long_entry = case.random_entry(family, 32)
    while case.where(long_entry):
        long_entry = case.random_entry(family, 32)
    case.open()
    case.set_operand(long_entry.word0, long_entry.word1)
    case.close()
    case.open()
    case._record_states(case.model.write(ADDR_COMMAND, INSERT))
    reset_step(case, OP_REG_RESET, POINT_AFTER_REQUEST, 600, ("write", ADDR_COMMAND, INSERT))
    case.read_status(FLAG_IMMEDIATE)
    case.close(extra_keys=keys)
    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)

    # Only READ_WAY and READ_STASH load the read-back registers, so an
    # insert after a READ_WAY leaves the entry that it read
    way, bucket = case.where(entries[0])[0][1:]
    case.read_way(way, bucket)
    case.insert(case.random_entry(case.family(), 32), (INSERTED,))
    for index in range(4):
        case.register_read(ADDR_READ_W0_LO + index)

    # A denied key of every port in port order, which the testbench streams
    # one port at a time around a read of that port's counter
    case.stream(STREAM_OFF)
    denied = []
    for port in range(PORTS):
        key = Key(rng.getrandbits(32), rng.getrandbits(48), rng.getrandbits(12), port)
        while case.model.lookup(key).permit:
            key = Key(rng.getrandbits(32), rng.getrandbits(48), rng.getrandbits(12), port)
        denied.append(key)
    case.idle(1, keys=denied)


def case_counters(case):
    rng = case.rng
    case.stream(STREAM_OFF)
    family = case.family()
    entries = case.fill_family(family, 3, (INSERTED,))
    deny = make_entry(family[1] | 0x80, family[0], 32, priority=15, permit=False)
    case.insert(deny, (INSERTED,))

    def burst(keys):
        case.open()
        case._step(OP_BURST, FLAG_QUIET)
        for key in keys:
            verdict = case.model.lookup(key)
            case.model.count(key, verdict)
        case.close(keys=keys)

    ports = [0, 7, 31, 32, 45, 51]
    keys = []
    for port in ports:
        keys += [Key(rng.getrandbits(32), rng.getrandbits(48), 0, port) for _ in range(port % 5 + 1)]
    keys += [case.key_for(entry) for entry in entries + [deny]]
    keys += [case.miss_key(high_port=True) for _ in range(4)]
    burst(keys)
    for port in sorted(set(ports + [family[0], 3])):
        case.register_read(ADDR_DENY_COUNT + port)

    # A write clears a counter, ports above 51 have none
    case.register_write(ADDR_DENY_COUNT + 7, 0x1234)
    case.register_read(ADDR_DENY_COUNT + 7)
    case.register_read(ADDR_DENY_COUNT + 52)
    case.register_read(ADDR_DENY_COUNT + 63)

    # A disabled port is permitted and counts nothing
    case.register_write(ADDR_PORT_ENABLE_LO, PORT_ENABLE_LO_RESET & ~(1 << 7) & ~(1 << 0))
    case.register_write(ADDR_PORT_ENABLE_HI, PORT_ENABLE_HI_RESET & ~(1 << (45 - 32)))
    case.register_read(ADDR_PORT_ENABLE_HI, 0xFFFFF)
    burst(keys)
    for port in ports:
        case.register_read(ADDR_DENY_COUNT + port)
    case.stream(STREAM_FULL)
    case.register_write(ADDR_PORT_ENABLE_LO, PORT_ENABLE_LO_RESET,
                        extra_keys=[Key(rng.getrandbits(32), 0, 0, port) for port in (0, 7, 8)])
    case.register_write(ADDR_PORT_ENABLE_HI, PORT_ENABLE_HI_RESET,
                        extra_keys=[Key(rng.getrandbits(32), 0, 0, 45)])
    case.stream(STREAM_OFF)

    # A clear in the same cycle as an increment leaves one
    for port in (12, 40):
        case.open()
        case._step(OP_COLLIDE, FLAG_QUIET, ADDR_DENY_COUNT + port, arg=port)
        case.close(keys=[Key(rng.getrandbits(32), rng.getrandbits(48), 0, port) for _ in range(8)])
    case.stream(STREAM_FULL)
    case.idle(200)
    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)

    # With every counter above zero, a clear of one leaves the other 51
    # alone, and a clear of each in turn reads back as zero
    case.stream(STREAM_OFF)
    keys = [Key(rng.getrandbits(32), rng.getrandbits(48), rng.getrandbits(12), port)
            for port in range(PORTS) for _ in range(1 + port % 3)]
    rng.shuffle(keys)
    case.burst(keys)
    order = rng.sample(range(PORTS), PORTS)
    case.register_write(ADDR_DENY_COUNT + order[0], rng.getrandbits(32))
    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)
    for port in order[1:]:
        case.open()
        case.write(ADDR_DENY_COUNT + port, rng.getrandbits(32))
        case.read(ADDR_DENY_COUNT + port)
        case.close(keys=[])
    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)

    # A read leaves the counter selected while its port denies and idles,
    # which must neither clear it nor restart its count
    keys = [Key(rng.getrandbits(32), rng.getrandbits(48), rng.getrandbits(12), port)
            for port in range(PORTS) for _ in range(1 + port % 2)]
    rng.shuffle(keys)
    case.burst(keys)
    for port in range(PORTS):
        case.register_read(ADDR_DENY_COUNT + port)
        case.burst([Key(rng.getrandbits(32), rng.getrandbits(48), 0, port) for _ in range(2)])
        case.register_read(ADDR_DENY_COUNT + port)
    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)


def case_random(case):
    rng = case.rng
    case.stream(STREAM_GAPS)
    buckets0 = region(rng, 20)
    buckets1 = region(rng, 20)
    families = [case.family(buckets0, buckets1) for _ in range(60)]
    live = []
    for _ in range(220):
        choice = rng.random()
        if choice < 0.08 and live:
            entry = rng.choice(live)
            changed = canonical(Entry(entry.word0, entry.word1 ^ (rng.randrange(1, 32) << 49)))
            case.insert(changed, (UPDATED,))
            live[live.index(entry)] = changed
        elif choice < 0.55:
            entry = case.random_entry(rng.choice(families))
            result, _ = case.insert(entry)
            if result in (INSERTED, STASHED) and entry not in live:
                live.append(entry)
        elif choice < 0.70 and live:
            entry = live.pop(rng.randrange(len(live)))
            case.delete(entry)
        elif choice < 0.75:
            case.delete(case.random_entry(rng.choice(families)))
        elif choice < 0.80 and live:
            entry = rng.choice(live)
            place = case.where(entry)
            if place and place[0][0] == "way":
                case.read_way(place[0][1], place[0][2])
        elif choice < 0.83:
            case.read_stash(rng.randrange(case.model.stash_depth + 2))
        elif choice < 0.86 and live:
            entry = rng.choice(live)
            place = case.where(entry)
            if place and place[0][0] == "way":
                case.raw_write(place[0][1], place[0][2], corrupt(entry, rng.randrange(2), rng.randrange(63)),
                               focus=[entry])
                live.remove(entry)
        elif choice < 0.90:
            address = rng.choice([ADDR_PORT_ENABLE_LO, ADDR_PORT_ENABLE_HI])
            case.register_write(address, rng.getrandbits(32) | rng.getrandbits(32))
        elif choice < 0.93:
            case.register_write(ADDR_STATUS, STATUS_PARITY_SEEN)
        elif choice < 0.96:
            case.run_command(rng.choice([0, 6, 9, 12]))
        else:
            case.idle(rng.randrange(20, 80))
    case.register_write(ADDR_PORT_ENABLE_LO, PORT_ENABLE_LO_RESET)
    case.register_write(ADDR_PORT_ENABLE_HI, PORT_ENABLE_HI_RESET)
    case.read(ADDR_STATUS, case.status_mask(), FLAG_QUIET | FLAG_START | FLAG_END)
    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)


def read_back_after(case, code=None, way=0, bucket=0):
    """The read-back registers after one more command, or as they stand."""
    case.open()
    if code is not None:
        case.command(code, way, bucket)
        case.read_status()
    for index in range(4):
        case.read(ADDR_READ_W0_LO + index)
    case.close()


# Addresses one bit away from STATUS
STATUS_ALIASES = [0x00F, 0x01D, 0x02D, 0x04D, 0x08D, 0x10D, 0x20D, 0x40D, 0x80D]

# Keys for a group that must leave the generator's random sequence as it was
FIXED_KEYS = [Key(0, 0, 0, 0), Key(MASK32, 0, 0, 51)]


def parity_seen_kept(case):
    """PARITY_SEEN is set, and writes elsewhere or of 0 in bit 16 keep it."""
    if not case.model.parity_seen:
        raise RuntimeError("%s: PARITY_SEEN is not set before its clear" % case.name)
    case.open()
    for address in STATUS_ALIASES:
        case.write(address, STATUS_PARITY_SEEN)
    case.write(ADDR_STATUS, MASK32 & ~STATUS_PARITY_SEEN)
    case.read(ADDR_STATUS, STATUS_PARITY_SEEN)
    case.close(keys=FIXED_KEYS)


def coded_entry(ipv4, port, code, priority, permit):
    """A /32 entry whose prefix field holds a code from 9 to 15, with good parity."""
    entry = make_entry(ipv4, port, 32, priority=priority, permit=permit)
    return Entry((entry.word0 & ~(0xF << 50)) | (code << 50), entry.word1).with_parity()


def family_places(port, network):
    return [(0, hash0(port, network)), (1, hash0(port, network)),
            (2, hash1(port, network)), (3, hash1(port, network))]


def in_flight_ranks(case):
    """Each stash index in turn holds a wide entry while an insert moves the
    members of its family, whose keys it also hits, through the in-flight
    register. Members rank both above and below the stash entry."""
    rng = case.rng
    depth = case.model.stash_depth
    stashed = []
    for index in range(depth):
        port, network = case.family()
        places = family_places(port, network)
        code = rng.randrange(6)
        level = rng.randrange(2, 14)
        wide_permit = index % 2 == 1
        wide = make_entry(network | rng.getrandbits(8), port, 24 + code, priority=level, permit=wide_permit)

        # Four bad words send the wide entry to the lowest free stash index
        case.command_group([(RAW_WRITE, POISON, way, bucket, (DONE,)) for way, bucket in places],
                           status_each=False, keys=())
        case.run_command(INSERT, wide, expect_result=(STASHED,), keys=[])
        if case.where(wide) != [("stash", index)]:
            raise RuntimeError("stash_rank: wide entry %d landed at %r" % (index, case.where(wide)))
        stashed.append(wide)

        # Members inside the wide entry's range, a priority below, equal to or
        # above it, until both kinds pass the in-flight register
        hosts = rng.sample(range(1 << (8 - code)), 5)
        for _ in range(100):
            members = []
            for host in hosts:
                members.append(make_entry(wide.ipv4 | host, port, 32, priority=level + rng.choice((-1, 0, 1)),
                                          permit=rng.random() < 0.5))
            trial = case.model.clone()
            for (way, bucket), member in zip(places, members):
                trial.state.ways[way][bucket] = member
            if index == depth - 1:
                trial.state.stash[0] = Entry(0, 0)
            operand = members[4]
            trial.operands = [operand.word0 & MASK32, operand.word0 >> 32, operand.word1 & MASK32,
                              operand.word1 >> 32]
            trial.operand_written = [True] * 4
            trial.execute(INSERT)
            kinds = set()
            for state in trial.trace:
                if state.in_flight.valid:
                    member = state.in_flight
                    kinds.add((member.priority, 1 - member.action, 8) > (level, 1 - wide.action, code))
            if kinds == {False, True}:
                break
        else:
            raise RuntimeError("stash_rank: no members rank on both sides of stash index %d" % index)
        case.command_group([(RAW_WRITE, member, way, bucket, (DONE,))
                            for (way, bucket), member in zip(places, members)], status_each=False, keys=())

        # The last index is taken, so the first one is freed for the chain
        if index == depth - 1:
            case.run_command(DELETE, stashed[0], expect_result=(DELETED,), keys=[])
        keys = [case.key_for(member) for member in members] * 2 + [case.key_for(wide)]
        case.stream(STREAM_FULL)
        case.run_command(INSERT, operand, expect_result=(STASHED,), keys=keys)
        case.stream(STREAM_OFF)
        case.run_command(DELETE, operand, expect_result=(DELETED,), keys=[])
    for wide in stashed[1:]:
        case.run_command(DELETE, wide, expect_result=(DELETED,), keys=[])


def long_prefix_ranks(case):
    """Prefix codes 9 to 15 rank as /32. An insert moves an entry of such a code
    into each stash index in turn, where it ties with entries in the ways."""
    rng = case.rng
    depth = case.model.stash_depth
    for index in range(depth):
        port, network = case.family()
        places = family_places(port, network)
        host = network | rng.getrandbits(8)
        level = rng.randrange(16)
        permit = rng.random() < 0.5
        coded = coded_entry(host, port, 9 + index % 7, level, permit)
        plain = make_entry(host, port, 32, priority=level, permit=permit)

        # The pointer picks the coded entry, whose alternate places hold bad
        # words, so it goes on to the stash after one move
        coded_way = case.model.pointer if case.model.pointer < 2 else 0
        case.command_group([(RAW_WRITE, coded, coded_way, places[0][1], (DONE,)),
                            (RAW_WRITE, plain, 1 - coded_way, places[0][1], (DONE,)),
                            (RAW_WRITE, POISON, 2, places[2][1], (DONE,)),
                            (RAW_WRITE, POISON, 3, places[3][1], (DONE,))], status_each=False, keys=())
        keys = [Key(host, rng.getrandbits(48), rng.getrandbits(12), port) for _ in range(3)]
        operand = make_entry(host ^ 1, port, 32, priority=rng.randrange(16))
        case.stream(STREAM_FULL)
        case.run_command(INSERT, operand, expect_result=(STASHED,), keys=keys)
        case.stream(STREAM_OFF)
        if case.where(coded) != [("stash", index)]:
            raise RuntimeError("stash_rank: coded entry %d landed at %r" % (index, case.where(coded)))

        # A /32 entry in way 0, another coded entry in a later way
        later = 1 + index % 3
        other = coded_entry(host, port, 9 + (index + 3) % 7, level, permit)
        writes = []
        for way, bucket in places:
            entry = plain if way == 0 else other if way == later else Entry(0, 0)
            writes.append((RAW_WRITE, entry, way, bucket, (DONE,)))
        case.command_group(writes, status_each=False, keys=())
        case.burst(keys)


def foreign_ports(case):
    """Entries written into the bucket that a key of another port reads, one port
    bit away, in every way. They never hit that key and never equal its entry."""
    rng = case.rng
    for way in range(4):
        writes = []
        keys = []
        operands = []
        for bit in range(6):
            while True:
                port = rng.randrange(PORTS)
                other = port ^ (1 << bit)
                ipv4 = rng.getrandbits(32)
                bucket = hash0(other, ipv4) if way < 2 else hash1(other, ipv4)
                if other < PORTS and case.model.state.ways[way][bucket].free:
                    break
            entry = make_entry(ipv4, port, 32, priority=rng.randrange(16), permit=True)
            writes.append((RAW_WRITE, entry, way, bucket, (DONE,)))
            keys.append(Key(ipv4, rng.getrandbits(48), rng.getrandbits(12), other))
            operands.append(make_entry(ipv4, other, 32, priority=rng.randrange(16)))
        case.command_group(writes, status_each=False, keys=())
        case.burst(keys * 2)
        case.command_group([(DELETE, operands[0], 0, 0, (6,)),
                            (INSERT, operands[1], 0, 0, (INSERTED,)),
                            (DELETE, operands[1], 0, 0, (DELETED,))], keys=())


def bucket_bits(case):
    """Each way holds entries at a bucket and at the eight buckets one address
    bit away from it, so that no two of them may share a word."""
    state = case.model.state
    for base in range(BUCKETS):
        targets = [base] + [base ^ (1 << bit) for bit in range(8)]
        if all(state.ways[way][bucket].free for way in range(4) for bucket in targets):
            break
    else:
        raise RuntimeError("%s: no free buckets for the address bits" % case.name)
    entries = []
    for way in range(4):
        placed = [movable_entry(case, way, bucket) for bucket in targets]
        case.command_group([(RAW_WRITE, entry, way, bucket, (DONE,)) for entry, bucket in zip(placed, targets)],
                           status_each=False, keys=())
        entries += placed
    case.burst([case.key_for(entry) for entry in entries])


def near_misses(case, entry):
    """The entry's own key and every key one bit away from it."""
    rng = case.rng
    base = case.key_for(entry)
    keys = [base]
    for bit in range(32):
        keys.append(Key(base.ipv4 ^ (1 << bit), base.mac, base.vlan, base.port))
    for bit in range(6):
        keys.append(Key(base.ipv4, base.mac, base.vlan, base.port ^ (1 << bit)))
    vlan_bits = range(12) if entry.vlan_care else rng.sample(range(12), 3)
    for bit in vlan_bits:
        keys.append(Key(base.ipv4, base.mac, base.vlan ^ (1 << bit), base.port))
    mac_bits = range(48) if entry.mac_care else rng.sample(range(48), 4)
    for bit in mac_bits:
        keys.append(Key(base.ipv4, base.mac ^ (1 << bit), base.vlan, base.port))
    return keys


# VLAN and MAC care bits, taken in turn
CARES = [(True, True), (False, False), (True, False), (False, True)]


def masked_entry(case, port, network, code, cares):
    """A random entry of prefix length /24+code with the given care bits."""
    rng = case.rng
    vlan_care, mac_care = cares
    return make_entry(network | rng.getrandbits(8), port, 24 + code,
                      vlan=rng.getrandbits(12) if vlan_care else None,
                      mac=rng.getrandbits(48) if mac_care else None,
                      priority=rng.randrange(1, 16), permit=rng.random() < 0.5)


def shared_buckets(case, bucket0, bucket1, count):
    """Ports and /24 networks that all hash to bucket0 and bucket1, two bits or more apart."""
    rng = case.rng
    found = []
    while len(found) < count:
        port = rng.randrange(PORTS)
        top = rng.getrandbits(8)
        for middle in range(256):
            network = (top << 24) | (middle << 16) | ((bucket0 ^ middle ^ top ^ port) << 8)
            if hash1(port, network) != bucket1:
                continue
            vector = (port << 24) | (network >> 8)
            if all(bin(vector ^ ((other << 24) | (other_network >> 8))).count("1") >= 2
                   for other, other_network in found):
                found.append((port, network))
            break
    assert all(hash0(port, network) == bucket0 for port, network in found)
    return found


POISON = Entry(1 << 63, 0)
STASH_ROUNDS = 10


def case_near_miss(case):
    depth = case.model.stash_depth
    case.stream(STREAM_OFF)

    # One entry of every prefix length in every way, each in a family of its own
    for way in range(4):
        placed = []
        for code in range(9):
            port, network = case.family()
            entry = masked_entry(case, port, network, code, CARES[(code + way) % 4])
            bucket = hash0(port, network) if way < 2 else hash1(port, network)
            case.command_group([(RAW_WRITE, entry, way, bucket, (DONE,))])
            placed.append(entry)
        keys = []
        for entry in placed:
            keys += near_misses(case, entry)
        case.burst(keys)

    # Stash entries in families that share two buckets, whose four places
    # hold bad words so that every insert goes straight to the stash
    port, network = case.family()
    bucket0, bucket1 = hash0(port, network), hash1(port, network)
    places = [(0, bucket0), (1, bucket0), (2, bucket1), (3, bucket1)]
    case.command_group([(RAW_WRITE, POISON, way, bucket, (DONE,)) for way, bucket in places])
    families = shared_buckets(case, bucket0, bucket1, depth)
    stored = []
    for shift in (0, 4):
        if stored:
            case.command_group([(DELETE, entry, 0, 0, (DELETED,)) for entry in stored])
        stored = []
        for index, (port, network) in enumerate(families):
            entry = masked_entry(case, port, network, (index + shift) % 9, CARES[index % 4])
            case.command_group([(INSERT, entry, 0, 0, (STASHED,))])
            if case.where(entry) != [("stash", index)]:
                raise RuntimeError("near_miss: stash entry %d landed at %r" % (index, case.where(entry)))
            stored.append(entry)
        keys = []
        for entry in stored:
            keys += near_misses(case, entry)
        case.burst(keys)

    # Entries of other ports in a key's bucket, and the address bits of each way
    foreign_ports(case)
    bucket_bits(case)
    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)


def stash_best(stash, key):
    """Index and entry of the best stash hit, as the resolve orders them."""
    hits = [(index, entry) for index, entry in enumerate(stash) if masked_match(entry, key)]
    if not hits:
        return None
    return min(hits, key=lambda hit: (-hit[1].priority, hit[1].action, -hit[1].prefix_bits, hit[0]))


def rank_items(classes, codes):
    """Prefix compares that one flipped rank bit would decide otherwise, between
    stash entries of different classes, and the prefix bits of every entry."""
    items = set()
    for index, code in enumerate(codes):
        for bit in range(4):
            items.add(("entry", index, bit, (code >> bit) & 1))
    for lower in range(len(codes)):
        for higher in range(lower + 1, len(codes)):
            if classes[lower] == classes[higher] or codes[lower] == codes[higher]:
                continue
            ahead = codes[lower] >= codes[higher]
            for bit in range(4):
                if (codes[lower] >= (codes[higher] ^ (1 << bit))) != ahead:
                    items.add(("higher", lower, higher, bit))
                if ((codes[lower] ^ (1 << bit)) >= codes[higher]) != ahead:
                    items.add(("lower", lower, higher, bit))
    return items


def case_stash_rank(case):
    rng = case.rng
    depth = case.model.stash_depth
    case.stream(STREAM_OFF)

    # One family whose four places hold bad words, so inserts go to the stash in index order
    port, network = case.family()
    bucket0, bucket1 = hash0(port, network), hash1(port, network)
    places = [(0, bucket0), (1, bucket0), (2, bucket1), (3, bucket1)]
    host = network | rng.getrandbits(8)
    vlans = rng.sample(range(1, 4096), depth + 1)
    macs = rng.sample(range(1, 1 << 24), depth + 1)
    macs = [(value << 24) | rng.getrandbits(24) for value in macs]
    spare_vlan, spare_mac = vlans[depth], macs[depth]

    # Entries of one class compare the VLAN, the others the MAC, so a key
    # with one VLAN and one MAC hits exactly one entry of each class
    def stash_entry(index, kind, code, priority, permit):
        if kind == 0:
            return make_entry(host, port, 24 + code, vlan=vlans[index], priority=priority, permit=permit)
        return make_entry(host, port, 24 + code, mac=macs[index], priority=priority, permit=permit)

    def probe_keys(classes):
        first = [index for index in range(depth) if classes[index] == 0]
        second = [index for index in range(depth) if classes[index] == 1]
        keys = [Key(host, macs[b], vlans[a], port) for a in first for b in second]
        keys += [Key(host, spare_mac, vlans[a], port) for a in first]
        keys += [Key(host, macs[b], spare_vlan, port) for b in second]
        keys.append(Key(host, spare_mac, spare_vlan, port))
        return keys

    # A way entry that hits every key, with the priority and action of the
    # stash's best hit, sets a threshold on that hit's prefix: the way wins a
    # tie and the stash a longer prefix. A threshold at the best prefix and
    # one below it show any other prefix.
    def thresholds(keys, place):
        way, bucket = places[place]
        ranks = defaultdict(list)
        for key in keys:
            best = stash_best(case.model.state.stash, key)
            if best is not None:
                ranks[(best[1].priority, best[1].action)].append((key, best[1].prefix))
        for (priority, action), hits in sorted(ranks.items()):
            group = [key for key, _ in hits]
            lowest = min(prefix for _, prefix in hits)
            highest = max(prefix for _, prefix in hits)
            for code in range(max(lowest - 1, 0), highest + 1):
                way_entry = make_entry(host, port, 24 + code, priority=priority, permit=action == 1)
                case.command_group([(RAW_WRITE, way_entry, way, bucket, (DONE,))], status_each=False)
                case.burst(group)
        case.command_group([(RAW_WRITE, POISON, way, bucket, (DONE,))])

    # Every pair of entries lies in different classes in one of the first
    # rounds, which split the indexes by one bit each; later rounds split
    # them at random. Prefix lengths lie in a window of four, so that one
    # flipped bit of a rank often decides a compare otherwise. Of several
    # draws, each round takes the one that reaches most new compares.
    index_bits = (depth - 1).bit_length()
    case.command_group([(RAW_WRITE, POISON, way, bucket, (DONE,)) for way, bucket in places])
    stored = []
    covered = set()
    for round_index in range(STASH_ROUNDS):
        best = None
        for _ in range(64):
            if round_index < index_bits:
                classes = [(index >> round_index) & 1 for index in range(depth)]
            else:
                order = rng.sample(range(depth), depth)
                classes = [int(order.index(index) < depth // 2) for index in range(depth)]
            low = rng.randrange(6)
            codes = [low + rng.randrange(4) for _ in range(depth)]
            gain = len(rank_items(classes, codes) - covered)
            if best is None or gain > best[0]:
                best = (gain, classes, codes)
        _, classes, codes = best
        covered |= rank_items(classes, codes)

        # Spread priorities, the same reversed, then one priority with one
        # action and with both
        spread = [rng.randrange(1, 16) for _ in range(depth)]
        level = rng.randrange(1, 16)
        level_permit = rng.random() < 0.5
        configurations = [
            ([spread[index] for index in range(depth)], [rng.random() < 0.5 for _ in range(depth)], False),
            ([16 - spread[index] for index in range(depth)], [rng.random() < 0.5 for _ in range(depth)], False),
            ([level] * depth, [level_permit] * depth, True),
            ([level] * depth, [rng.random() < 0.5 for _ in range(depth)], True),
        ]

        # Reload the stash with this partition
        if stored:
            case.command_group([(DELETE, entry, 0, 0, (DELETED,)) for entry in stored])
        priorities, permits, _ = configurations[0]
        stored = []
        for index in range(depth):
            entry = stash_entry(index, classes[index], codes[index], priorities[index], permits[index])
            case.command_group([(INSERT, entry, 0, 0, (STASHED,))])
            if case.where(entry) != [("stash", index)]:
                raise RuntimeError("stash_rank: entry %d landed at %r" % (index, case.where(entry)))
            stored.append(entry)

        # Each configuration rewrites priorities and actions in place
        keys = probe_keys(classes)
        for priorities, permits, with_thresholds in configurations:
            updates = []
            for index in range(depth):
                entry = stash_entry(index, classes[index], codes[index], priorities[index], permits[index])
                if entry != stored[index]:
                    updates.append((INSERT, entry, 0, 0, (UPDATED,)))
                    stored[index] = entry
            if updates:
                case.command_group(updates)
            case.burst(keys)
            if with_thresholds:
                thresholds(keys, round_index % 4)

    # The in-flight register against each stash index, then prefix codes 9 to 15
    case.command_group([(DELETE, entry, 0, 0, (DELETED,)) for entry in stored])
    in_flight_ranks(case)
    long_prefix_ranks(case)
    case.coverage = "%d prefix compares and bits reached" % len(covered)
    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)


def self_check(stash_depth, seed, operations=3000):
    """Random commands against a plain set of bindings; returns the number of faults."""
    rng = random.Random(seed)
    model = IpsgModel(stash_depth)
    bindings = {}
    faults = 0

    def identity(entry):
        return (entry.word0 & ((1 << 63) - 1), entry.word1 & ((1 << 49) - 1))

    def placed(state):
        found = defaultdict(int)
        for entry, place in state.valid_entries():
            if place[0] == "way":
                bucket0, bucket1 = entry.buckets
                if place[2] != (bucket0 if place[1] < 2 else bucket1):
                    return None
            found[identity(entry)] += 1
        return found

    families = [(rng.randrange(PORTS), rng.getrandbits(24) << 8) for _ in range(120)]
    for count in range(operations):
        port, network = rng.choice(families)
        entry = make_entry(network | rng.getrandbits(8), port, rng.choice([24, 28, 32]),
                           vlan=rng.choice([None, 5]), priority=rng.randrange(16),
                           permit=rng.random() < 0.5)
        before = dict(bindings)
        code = INSERT if rng.random() < 0.7 else DELETE
        model.operands = [entry.word0 & MASK32, entry.word0 >> 32, entry.word1 & MASK32, entry.word1 >> 32]
        model.operand_written = [True] * 4
        result, _ = model.execute(code)
        if code == INSERT and result in (INSERTED, STASHED, UPDATED):
            bindings[identity(entry)] = entry
        elif code == DELETE and result == DELETED:
            del bindings[identity(entry)]

        # Every binding stays in exactly one searched place in every state
        for state in model.trace + [model.state]:
            found = placed(state)
            kept = set(before) & set(bindings)
            if found is None or any(found.get(item, 0) != 1 for item in kept) or \
                    any(value != 1 for value in found.values()):
                if faults < 10:
                    print("self-check: operation %d (%s) broke placement" % (count, RESULT_NAMES[result]))
                faults += 1
                break
        if set(placed(model.state) or {}) != set(bindings):
            if faults < 10:
                print("self-check: operation %d left the table unlike the bindings" % count)
            faults += 1

        # Lookups agree with a plain search of the bindings
        for _ in range(3):
            target = rng.choice(list(bindings.values())) if bindings else entry
            key = Key(target.ipv4 | rng.getrandbits(8), rng.getrandbits(48), rng.choice([5, 6]), target.port)
            matching = [item for item in bindings.values() if masked_match(item, key)]
            verdict = model.lookup(key)
            if matching:
                best = min(matching, key=lambda item: (-item.priority, item.action, -item.prefix_bits))
                expected = (best.action, 1, best.priority)
            else:
                expected = (0, 0, 0)
            if (verdict.permit, verdict.hit, verdict.priority) != expected:
                if faults < 10:
                    print("self-check: operation %d lookup %r gave %r, expected %r" % (count, key, verdict, expected))
                faults += 1
    return faults


BUILDERS = {
    "workload": case_workload, "capacity": case_capacity, "parity": case_parity,
    "review": case_review, "core_reset": case_core_reset, "reg_reset": case_reg_reset,
    "counters": case_counters, "random": case_random, "near_miss": case_near_miss,
    "stash_rank": case_stash_rank,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stash-depth", type=int, default=DEFAULT_STASH_DEPTH)
    parser.add_argument("--output", default=None, help="folder, default tests/cases/depthN")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-check", action="store_true", help="check the model and write nothing")
    parser.add_argument("tests", nargs="*", default=TESTS)
    arguments = parser.parse_args()

    if arguments.self_check:
        faults = self_check(arguments.stash_depth, arguments.seed)
        print("model self-check: %d faults" % faults)
        sys.exit(1 if faults else 0)

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = arguments.output or os.path.join(root, "tests", "cases", "depth%d" % arguments.stash_depth)
    command_line = "model/make_cases.py --stash-depth %d --seed %d" % (arguments.stash_depth, arguments.seed)
    for index, name in enumerate(arguments.tests):
        case = CaseBuilder(name, arguments.stash_depth, arguments.seed * 1000 + TESTS.index(name))
        BUILDERS[name](case)
        case.finish()
        case.write_files(folder, command_line)
        results = ", ".join("%s %d" % item for item in sorted(case.results.items()))
        moves = ", ".join("%d:%d" % item for item in sorted(case.move_counts.items()))
        print("%-11s %5d steps %6d keys  results: %s  moves: %s%s" % (
            name, len(case.steps), len(case.key_lines), results, moves,
            "  (%s)" % case.coverage if case.coverage else ""))


if __name__ == "__main__":
    main()
