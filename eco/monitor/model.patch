diff -ruN a/model/ipsg_model.py b/model/ipsg_model.py
--- a/model/ipsg_model.py
+++ b/model/ipsg_model.py
@@ -2,7 +2,7 @@
 # ipsg_model.py : transaction-level reference model of Arabis-IPSG
 # ============================================================================
 
-from dataclasses import dataclass
+from dataclasses import dataclass, replace
 
 WAYS = 4
 BUCKETS = 256
@@ -46,6 +46,7 @@
 ADDR_PARAMS = 0x001
 ADDR_PORT_ENABLE_LO = 0x004
 ADDR_PORT_ENABLE_HI = 0x005
+ADDR_CONTROL = 0x006
 ADDR_ENTRY_W0_LO = 0x008
 ADDR_ENTRY_W0_HI = 0x009
 ADDR_ENTRY_W1_LO = 0x00A
@@ -63,6 +64,7 @@
 COMMAND_MASK = 0x0000FF3F
 STATUS_PARITY_SEEN = 1 << 16
 PARITY_STATUS_VALID = 1 << 10
+PARAMS_MONITOR = 1 << 5
 
 MASK32 = 0xFFFFFFFF
 MASK64 = (1 << 64) - 1
@@ -237,6 +239,7 @@
     source: int
     priority: int
     parity_free: bool = False     # the override rules leave parity_error open
+    counted: bool = False         # the port's deny counter counts it
 
     def pack(self, tag=0):
         return ((tag & 0x3FFF) << 10) | ((self.priority & 0xF) << 6) | ((self.source & 7) << 3) | \
@@ -253,6 +256,7 @@
         self.stash = [EMPTY] * stash_depth
         self.in_flight = EMPTY
         self.port_enable = (1 << PORTS) - 1
+        self.monitor = 0
 
     def copy(self):
         other = TableState.__new__(TableState)
@@ -260,6 +264,7 @@
         other.stash = list(self.stash)
         other.in_flight = self.in_flight
         other.port_enable = self.port_enable
+        other.monitor = self.monitor
         return other
 
     def candidates(self, port, ipv4):
@@ -274,6 +279,16 @@
         return 0
 
     def lookup(self, key, fail_closed=True):
+        """Verdict as it leaves the block, and whether it counts as a deny. MONITOR
+        lets every guarded key through, and the counters still see the deny."""
+        verdict = self.judge(key, fail_closed)
+        guarded = key.port < PORTS and (self.port_enable >> key.port) & 1
+        counted = bool(guarded and not verdict.permit)
+        if self.monitor and guarded:
+            return replace(verdict, permit=1, counted=counted)
+        return replace(verdict, counted=counted)
+
+    def judge(self, key, fail_closed=True):
         """Verdict of the revised revision, or with fail_closed False that of the base."""
         places = self.candidates(key.port, key.ipv4)
         read = [self.ways[way][bucket] for way, bucket in places]
@@ -560,6 +575,9 @@
         elif address == ADDR_PORT_ENABLE_HI:
             self.state.port_enable = (self.state.port_enable & MASK32) | ((data & 0xFFFFF) << 32)
             self._snapshot()
+        elif address == ADDR_CONTROL:
+            self.state.monitor = data & 1
+            self._snapshot()
         elif ADDR_ENTRY_W0_LO <= address <= ADDR_ENTRY_W1_HI:
             self.operands[address - ADDR_ENTRY_W0_LO] = data
             self.operand_written[address - ADDR_ENTRY_W0_LO] = True
@@ -584,11 +602,13 @@
         if address == ADDR_ID:
             return ID_VALUE
         if address == ADDR_PARAMS:
-            return (self.stash_depth & 0x1F) | (WAYS << 8) | (BUCKETS << 16)
+            return (self.stash_depth & 0x1F) | PARAMS_MONITOR | (WAYS << 8) | (BUCKETS << 16)
         if address == ADDR_PORT_ENABLE_LO:
             return self.state.port_enable & MASK32
         if address == ADDR_PORT_ENABLE_HI:
             return (self.state.port_enable >> 32) & 0xFFFFF
+        if address == ADDR_CONTROL:
+            return self.state.monitor
         if ADDR_ENTRY_W0_LO <= address <= ADDR_ENTRY_W1_HI:
             return self.operands[address - ADDR_ENTRY_W0_LO]
         if address == ADDR_COMMAND:
@@ -611,7 +631,7 @@
     def count(self, key, verdict):
         """Deny counter of the key's port, one edge after its verdict, and the
         parity status, which keeps the first failure of any port after a clear."""
-        if key.port < PORTS and not verdict.permit:
+        if verdict.counted:
             self.counters[key.port] = (self.counters[key.port] + 1) & MASK32
         if not self.parity_status & PARITY_STATUS_VALID:
             self.parity_status = self.state.parity_failure(key)
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -12,7 +12,7 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from ipsg_model import (  # noqa: E402
-    ADDR_COMMAND, ADDR_DENY_COUNT, ADDR_ENTRY_W0_LO, ADDR_ID, ADDR_PARAMS, ADDR_PARITY_STATUS,
+    ADDR_COMMAND, ADDR_CONTROL, ADDR_DENY_COUNT, ADDR_ENTRY_W0_LO, ADDR_ID, ADDR_PARAMS, ADDR_PARITY_STATUS,
     ADDR_PORT_ENABLE_HI, ADDR_PORT_ENABLE_LO, ADDR_READ_W0_LO, ADDR_STATUS, BAD_COMMAND,
     BAD_ENTRY, BUCKETS, COMMAND_MASK, DEFAULT_STASH_DEPTH, DELETE, DELETED, DONE, FULL, INSERT, INSERTED,
     MASK32, NO_OPERANDS, PARITY_STATUS_VALID, PORT_ENABLE_HI_RESET, PORT_ENABLE_LO_RESET, PORTS,
@@ -22,7 +22,7 @@
 )
 
 TESTS = ["workload", "capacity", "parity", "review", "core_reset", "reg_reset", "counters", "random",
-         "near_miss", "stash_rank", "fail_closed"]
+         "near_miss", "stash_rank", "fail_closed", "monitor"]
 
 # ----------------------------------------------------------------------------
 # File formats
@@ -36,14 +36,18 @@
 # and its address in [75:64]. A clear race holds the parity status of key
 # line 0 in [159:128] and that of line 2 in [127:96], and in its argument
 # the offset [15:0], line 0 on every cycle [16] and the sweep's end [17].
+# A CONTROL write with FLAG_SWITCH holds the old MONITOR in [96], and the
+# bench checks that the deny verdicts around it change to the new value once.
+# A core reset with FLAG_SETTLE judges the keys accepted after it by the
+# state at the end of its group alone.
 # The first step is a header (data: steps,
 # expect: key lines, argument: STASH_DEPTH) and the last one ends the run.
 #
 # NAME.keys.hex holds one 272-bit key line a line: [271:160] the key with a
-# zero tag, then eight 20-bit verdict options. An option is [17] allowed
-# before the group, [16] allowed after it, [15:8] allowed sources, [7:4]
-# priority, [3] parity_error, [2] hit, [1] permit, [0] present. Every
-# option is allowed while the group runs.
+# zero tag, then eight 20-bit verdict options. An option is [18] counted by
+# the deny counter, [17] allowed before the group, [16] allowed after it,
+# [15:8] allowed sources, [7:4] priority, [3] parity_error, [2] hit, [1]
+# permit, [0] present. Every option is allowed while the group runs.
 
 # Step operations
 OP_WRITE = 0x01
@@ -68,6 +72,8 @@
 FLAG_WRITE = 0x40
 FLAG_NO_ACCESS = 0x80
 FLAG_DECOY = 0x100
+FLAG_SWITCH = 0x200
+FLAG_SETTLE = 0x400
 
 # Reset points
 POINT_TRAFFIC = 0
@@ -93,7 +99,8 @@
 
 def contents(verdict):
     parities = (0, 1) if verdict.parity_free else (verdict.parity_error,)
-    return [(verdict.permit, verdict.hit, parity, verdict.priority) for parity in parities]
+    return [(verdict.permit, verdict.hit, parity, verdict.priority, int(verdict.counted))
+            for parity in parities]
 
 
 def source_masks(key, states):
@@ -106,8 +113,8 @@
 
 
 def option_word(content, mask, in_pre, in_post):
-    permit, hit, parity_error, priority = content
-    return (in_pre << 17) | (in_post << 16) | (mask << 8) | (priority << 4) | \
+    permit, hit, parity_error, priority, counted = content
+    return (counted << 18) | (in_pre << 17) | (in_post << 16) | (mask << 8) | (priority << 4) | \
         (parity_error << 3) | (hit << 2) | (permit << 1) | 1
 
 
@@ -115,6 +122,13 @@
     pre = source_masks(key, pre_states)
     post = source_masks(key, post_states)
     every = source_masks(key, all_states)
+
+    # With MONITOR set a deny hit and a permit hit of one priority look alike
+    # at the ports, and the bench could not tell which one to count
+    seen = {}
+    for content in every:
+        if seen.setdefault(content[:4], content[4]) != content[4]:
+            raise RuntimeError("key %r has verdicts that differ only in the count" % (key,))
     slots = []
     for content in sorted(every):
         pre_mask = pre.get(content, 0)
@@ -1956,6 +1970,290 @@
     case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)
 
 
+# Unlisted addresses one bit away from CONTROL's
+CONTROL_ALIASES = [0x002, 0x007, 0x016, 0x026, 0x046, 0x086, 0x206, 0x406, 0x806]
+
+
+def port_enable_address(port):
+    return ADDR_PORT_ENABLE_LO if port < 32 else ADDR_PORT_ENABLE_HI
+
+
+def set_ports(case, ports, enable):
+    """Sets or clears the PORT_ENABLE bits of the ports, one write per half, with
+    no keys, since a miss of a port that changes would look alike both ways."""
+    for address in (ADDR_PORT_ENABLE_LO, ADDR_PORT_ENABLE_HI):
+        value = case.model.read(address)
+        for port in ports:
+            if port_enable_address(port) == address:
+                value = (value | (1 << (port % 32))) if enable else (value & ~(1 << (port % 32)))
+        if value != case.model.read(address):
+            case.register_write(address, value, keys=[])
+
+
+def other_family(case, taken):
+    family = case.family()
+    while family[0] in taken:
+        family = case.family()
+    return family
+
+
+def free_bucket_key(case, port, way, avoid):
+    """A random key of the port whose bucket in the way is free and not in avoid."""
+    rng = case.rng
+    while True:
+        key = Key(rng.getrandbits(32), rng.getrandbits(48), rng.getrandbits(12), port)
+        bucket = hash0(port, key.ipv4) if way < 2 else hash1(port, key.ipv4)
+        if case.model.state.ways[way][bucket].free and bucket not in avoid:
+            return key, bucket
+
+
+def case_monitor(case):
+    rng = case.rng
+    case.stream(STREAM_OFF)
+    case.identity_checks()
+
+    # CONTROL keeps bit 0 of the data, and no neighbouring address reaches it
+    case.open()
+    case.read(ADDR_CONTROL)
+    for value in (0xFFFFFFFE, 0x00000001, 0xFFFFFFFF, 0x00000002, 0x80000000, 0x7FFFFFFF,
+                  rng.getrandbits(32) | 1, rng.getrandbits(32) & ~1):
+        case.write(ADDR_CONTROL, value)
+        case.read(ADDR_CONTROL)
+    case.read(ADDR_PARAMS)
+    case.close()
+    for held in (1, 0):
+        case.register_write(ADDR_CONTROL, held)
+        case.open()
+        for address in CONTROL_ALIASES:
+            case.write(address, MASK32 if held == 0 else rng.getrandbits(32) & ~1)
+        case.read(ADDR_CONTROL)
+        for address in CONTROL_ALIASES:
+            case.read(address)
+        case.close()
+
+    # One family holds a deny and a permit hit in the ways, a permit /32
+    # over a deny /24, and two more entries that the moves push into the stash
+    port, network = case.family()
+    deny_way = make_entry(network | 0x11, port, 32, priority=9, permit=False)
+    permit_way = make_entry(network | 0x22, port, 32, priority=5, permit=True)
+    wide_deny = make_entry(network, port, 24, priority=3, permit=False)
+    over = make_entry(network | 0x33, port, 32, priority=12, permit=True)
+    deny_late = make_entry(network | 0x44, port, 32, mac=rng.getrandbits(48), priority=10, permit=False)
+    permit_late = make_entry(network | 0x55, port, 32, vlan=rng.getrandbits(12), priority=11, permit=True)
+    for entry in (deny_way, permit_way, wide_deny, over):
+        case.insert(entry, (INSERTED,))
+    for entry in (deny_late, permit_late):
+        case.insert(entry, (STASHED,))
+    family_entries = [deny_way, permit_way, over, deny_late, permit_late]
+    stashed = [entry for entry in family_entries if case.where(entry)[0][0] == "stash"]
+    if not any(entry.action == 0 for entry in stashed) or not any(entry.action == 1 for entry in stashed):
+        raise RuntimeError("monitor: the stash holds %r, not a deny and a permit hit" % stashed)
+    hit_keys = {entry: case.key_for(entry) for entry in family_entries}
+    wide_key = Key(network | 0x99, rng.getrandbits(48), rng.getrandbits(12), port)
+
+    # A family with a bad word, in a way read by both of its keys
+    spoiled_port, spoiled_network = other_family(case, {port})
+    spoiled = case.fill_family((spoiled_port, spoiled_network), 2, (INSERTED,))
+    way, bucket = case.where(spoiled[0])[0][1:]
+    case.raw_write(way, bucket, corrupt(spoiled[0], 1, 50), focus=[spoiled[0]])
+    parity_keys = [case.key_for(spoiled[1]), case.key_for(spoiled[0])]
+
+    # Ports 52 to 63: a miss, a bad word, and an entry written raw that can never decide
+    used = {hash0(port, network), hash0(spoiled_port, spoiled_network)}
+    high_miss = case.miss_key(high_port=True)
+    high_parity, high_bucket = free_bucket_key(case, 57, 1, used)
+    case.raw_write(1, high_bucket, POISON)
+    high_hit, raw_bucket = free_bucket_key(case, 61, 2, used)
+    case.raw_write(2, raw_bucket, make_entry(high_hit.ipv4, 61, 32, priority=15, permit=True))
+
+    # Two disabled ports: one with a deny and a permit binding, one with a bad word
+    disabled_port, disabled_network = other_family(case, {port, spoiled_port})
+    disabled_deny = make_entry(disabled_network | 0x66, disabled_port, 32, priority=7, permit=False)
+    disabled_permit = make_entry(disabled_network | 0x77, disabled_port, 28, priority=2, permit=True)
+    for entry in (disabled_deny, disabled_permit):
+        case.insert(entry, (INSERTED,))
+    bad_port = rng.choice([item for item in range(PORTS) if item not in (port, spoiled_port, disabled_port)])
+    disabled_parity, bad_bucket = free_bucket_key(case, bad_port, 0, used)
+    case.raw_write(0, bad_bucket, POISON)
+    set_ports(case, [disabled_port, bad_port], False)
+    disabled_keys = [case.key_for(disabled_deny), case.key_for(disabled_permit),
+                     Key(rng.getrandbits(32), 0, 0, disabled_port), disabled_parity]
+
+    taken = {port, spoiled_port, disabled_port, bad_port}
+    miss_ports = rng.sample([item for item in range(PORTS) if item not in taken], 3)
+    miss_keys = [Key(rng.getrandbits(32), rng.getrandbits(48), rng.getrandbits(12), item)
+                 for item in miss_ports]
+
+    # Every kind of verdict in bursts, with MONITOR 0 and 1, and each kind
+    # of failing key first once, so that PARITY_STATUS latches it
+    denied = [hit_keys[deny_way], wide_key, hit_keys[deny_late]] + miss_keys
+    permitted = [hit_keys[permit_way], hit_keys[over], hit_keys[permit_late]]
+    others = [high_miss, high_hit] + disabled_keys[:3]
+    for monitor in (0, 1):
+        case.register_write(ADDR_CONTROL, monitor)
+        for first in (parity_keys[0], high_parity, disabled_parity):
+            failing = [first] + [key for key in parity_keys + [high_parity, disabled_parity] if key != first]
+            keys = denied + permitted + others
+            rng.shuffle(keys)
+            case.register_write(ADDR_PARITY_STATUS, rng.getrandbits(32))
+            case.burst(failing[:1] + keys + failing[1:])
+            case.register_read(ADDR_PARITY_STATUS)
+        for item in sorted(taken | set(miss_ports)):
+            case.register_read(ADDR_DENY_COUNT + item)
+    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)
+
+    # Deny counters under MONITOR: keys of every port, with the ports at
+    # both ends of each PORT_ENABLE half disabled as well
+    edges = [0, 31, 32, 51]
+    set_ports(case, edges, False)
+    keys = [Key(rng.getrandbits(32), rng.getrandbits(48), rng.getrandbits(12), item)
+            for item in range(64) for _ in range(1 + item % 3)]
+    keys += denied + permitted + parity_keys
+    rng.shuffle(keys)
+    case.burst(keys)
+    for item in edges + miss_ports + [port, spoiled_port, disabled_port]:
+        case.register_read(ADDR_DENY_COUNT + item)
+    case.register_read(ADDR_DENY_COUNT + PORTS)
+    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)
+    set_ports(case, edges, True)
+
+    # A counter cleared in the cycle of an increment that MONITOR let through
+    collide_port = miss_ports[0]
+    case.open()
+    case._step(OP_COLLIDE, FLAG_QUIET, ADDR_DENY_COUNT + collide_port, arg=collide_port)
+    case.close(keys=[Key(rng.getrandbits(32), rng.getrandbits(48), 0, collide_port) for _ in range(8)])
+
+    # CONTROL writes in traffic, with only keys that the revised revision
+    # denies or with every kind, from 0 to 1, 1 to 0, and to the same value
+    case.register_write(ADDR_CONTROL, 0)
+    case.stream(STREAM_FULL)
+    changing = denied[:4] + parity_keys[:1]
+    mixed = changing + permitted + [high_miss, high_hit, disabled_keys[0]]
+
+    def switch(value, keys, flags=0):
+        old = case.model.state.monitor
+        step = case.write(ADDR_CONTROL, value, FLAG_SWITCH | flags)
+        step["expect"] = old
+
+    values = [0x00000001, 0xFFFFFFFF, 0xFFFFFFFE, 0x00000002, rng.getrandbits(32) | 1, 0x00000000,
+              0x00000001, rng.getrandbits(32) & ~1, 0x00000001, 0x80000000, 0x7FFFFFFF, 0xFFFFFFFE]
+    for index, value in enumerate(values):
+        keys = changing if index % 2 == 0 else mixed
+        case.open()
+        switch(value, keys)
+        case.close(keys=keys)
+    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)
+
+    # PORT_ENABLE written in traffic while MONITOR is set
+    case.register_write(ADDR_CONTROL, 1)
+    address = port_enable_address(port)
+    enabled = case.model.read(address)
+    family_keys = [hit_keys[entry] for entry in family_entries] + [wide_key]
+    case.register_write(address, enabled & ~(1 << (port % 32)), keys=family_keys + miss_keys)
+    case.register_write(address, enabled, keys=family_keys + miss_keys)
+
+    # Commands while MONITOR is set: an insert of eight moves into the stash,
+    # and a delete that drains it
+    third = other_family(case, taken)
+    members = case.fill_family(third, 4, (INSERTED,))
+    newcomer = case.random_entry(third, 32)
+    while case.where(newcomer):
+        newcomer = case.random_entry(third, 32)
+    result, moves = case.insert(newcomer, (STASHED,), extra_keys=changing)
+    if moves != 8:
+        raise RuntimeError("monitor: the insert made %d moves" % moves)
+    case.delete(members[0], (DELETED,), extra_keys=changing)
+    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)
+
+    # A core reset in traffic clears MONITOR, and CONTROL is read at once
+    reset_keys = family_keys + miss_keys + parity_keys[:1] + [high_miss] + disabled_keys[:3]
+    case.open()
+    case._step(OP_CORE_RESET, FLAG_NO_ACCESS | FLAG_SETTLE, arg=POINT_TRAFFIC << 20 | 25)
+    case.model.reset()
+    case.bad_since_clear = case.bad_present = False
+    case.group.states.append(case.model.state.copy())
+    case.read(ADDR_CONTROL, flags=FLAG_IMMEDIATE)
+    case.close(keys=reset_keys)
+    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)
+
+    def populate():
+        family = case.family()
+        bindings = [make_entry(family[1] | 0x10, family[0], 32, priority=4, permit=False),
+                    make_entry(family[1] | 0x20, family[0], 32, priority=6, permit=True)]
+        for entry in bindings:
+            case.insert(entry, (INSERTED,))
+        return [case.key_for(entry) for entry in bindings] + miss_keys + [high_miss]
+
+    # A core reset with MONITOR set, then a CONTROL write at once, which runs
+    # after the table clear
+    keys = populate()
+    case.register_write(ADDR_CONTROL, 1)
+    case.open()
+    case._step(OP_CORE_RESET, FLAG_NO_ACCESS, arg=POINT_TRAFFIC << 20 | 18)
+    case.model.reset()
+    case.group.states.append(case.model.state.copy())
+    switch(1, keys, FLAG_IMMEDIATE)
+    case.read(ADDR_CONTROL)
+    case.close(keys=keys)
+
+    # A CONTROL write that waits through a core reset runs after the clear;
+    # one acknowledged before it is undone
+    for point, delay in ((POINT_AFTER_REQUEST, 1), (POINT_AFTER_ACK, 0)):
+        keys = populate()
+        case.register_write(ADDR_CONTROL, 0)
+        case.open()
+        reset_step(case, OP_CORE_RESET, point, delay, ("write", ADDR_CONTROL, 1), hold=2)
+        if point == POINT_AFTER_ACK:
+            trial = case.model.clone()
+            trial.write(ADDR_CONTROL, 1)
+            case.group.states.extend(trial.trace)
+        case.model.reset()
+        case.group.states.append(case.model.state.copy())
+        if point == POINT_AFTER_REQUEST:
+            case._record_states(case.model.write(ADDR_CONTROL, 1))
+        case.read(ADDR_CONTROL, flags=FLAG_IMMEDIATE)
+        case.close(keys=keys)
+    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)
+
+    # A register-port reset in traffic keeps MONITOR, then CONTROL is read at once
+    keys = populate()
+    case.register_write(ADDR_CONTROL, 1)
+    case.open()
+    case._step(OP_REG_RESET, FLAG_NO_ACCESS, arg=POINT_TRAFFIC << 20 | 30)
+    case.read(ADDR_CONTROL, flags=FLAG_IMMEDIATE)
+    case.close(keys=keys)
+
+    # The same, then a write of 0 at once
+    case.open()
+    case._step(OP_REG_RESET, FLAG_NO_ACCESS, arg=POINT_TRAFFIC << 20 | 22)
+    switch(0, keys, FLAG_IMMEDIATE)
+    case.read(ADDR_CONTROL)
+    case.close(keys=keys)
+
+    # A write of 0 cut by a register-port reset: before the core sees it, at
+    # a point where it may or may not run, and after its acknowledge
+    for point, delay, sure in ((POINT_AFTER_REQUEST, 1, "old"), (POINT_AFTER_REQUEST, 45, None),
+                               (POINT_AFTER_ACK, 0, "new")):
+        case.register_write(ADDR_CONTROL, 1)
+        case.open()
+        reset_step(case, OP_REG_RESET, point, delay, ("write", ADDR_CONTROL, 0))
+        if sure == "old":
+            case.read(ADDR_CONTROL, flags=FLAG_IMMEDIATE)
+        else:
+            kept = case.model.state.copy()
+            case._record_states(case.model.write(ADDR_CONTROL, 0))
+            if sure is None:
+                case.group.alternatives.append(kept)
+                case.read(ADDR_CONTROL, flags=FLAG_IMMEDIATE, expect=0, alternative=1)
+            else:
+                case.read(ADDR_CONTROL, flags=FLAG_IMMEDIATE)
+        case.close(keys=keys)
+        if sure is None:
+            case.register_write(ADDR_CONTROL, 0, keys=keys)
+            case.register_read(ADDR_CONTROL, keys=keys)
+    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)
+
+
 def self_check(stash_depth, seed, operations=3000):
     """Random commands against a plain set of bindings; returns the number of faults."""
     rng = random.Random(seed)
@@ -2029,7 +2327,7 @@
     "workload": case_workload, "capacity": case_capacity, "parity": case_parity,
     "review": case_review, "core_reset": case_core_reset, "reg_reset": case_reg_reset,
     "counters": case_counters, "random": case_random, "near_miss": case_near_miss,
-    "stash_rank": case_stash_rank, "fail_closed": case_fail_closed,
+    "stash_rank": case_stash_rank, "fail_closed": case_fail_closed, "monitor": case_monitor,
 }
 
 
