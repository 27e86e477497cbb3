diff -ruN a/model/ipsg_model.py b/model/ipsg_model.py
--- a/model/ipsg_model.py
+++ b/model/ipsg_model.py
@@ -62,6 +62,7 @@
 PORT_ENABLE_HI_RESET = 0x000FFFFF
 COMMAND_MASK = 0x0000FF3F
 STATUS_PARITY_SEEN = 1 << 16
+PARITY_STATUS_VALID = 1 << 10
 
 MASK32 = 0xFFFFFFFF
 MASK64 = (1 << 64) - 1
@@ -265,7 +266,15 @@
         bucket0, bucket1 = hash0(port, ipv4), hash1(port, ipv4)
         return [(0, bucket0), (1, bucket0), (2, bucket1), (3, bucket1)]
 
-    def lookup(self, key):
+    def parity_failure(self, key):
+        """Status value that a lookup of the key latches, or 0 when every way read is good."""
+        for way, bucket in self.candidates(key.port, key.ipv4):
+            if self.ways[way][bucket].bad:
+                return PARITY_STATUS_VALID | (way << 8) | bucket
+        return 0
+
+    def lookup(self, key, fail_closed=True):
+        """Verdict of the revised revision, or with fail_closed False that of the base."""
         places = self.candidates(key.port, key.ipv4)
         read = [self.ways[way][bucket] for way, bucket in places]
         parity_error = 1 if any(entry.bad for entry in read) else 0
@@ -275,6 +284,10 @@
         if not (self.port_enable >> key.port) & 1:
             return Verdict(1, 0, parity_error, SOURCE_NONE, 0, True)
 
+        # A bad word in any way read forces a deny over every hit
+        if parity_error and fail_closed:
+            return Verdict(0, 0, 1, SOURCE_NONE, 0)
+
         hits = []
         for source, entry in enumerate(read):
             if not entry.bad and masked_match(entry, key):
@@ -328,6 +341,8 @@
         self.result = NONE
         self.moves = 0
         self.parity_seen = 0
+        self.parity_status = 0
+        self.status_known = True
         self.read_back = [0, 0, 0, 0]
         self.counters = [0] * PORTS
         self.pointer = 0
@@ -554,6 +569,9 @@
         elif address == ADDR_STATUS:
             if data & STATUS_PARITY_SEEN:
                 self.parity_seen = 0
+        elif address == ADDR_PARITY_STATUS:
+            self.parity_status = 0
+            self.status_known = True
         elif ADDR_DENY_COUNT <= address < ADDR_DENY_COUNT + PORTS:
             self.counters[address - ADDR_DENY_COUNT] = 0
         return self.trace
@@ -578,7 +596,7 @@
         if address == ADDR_STATUS:
             return self.status()
         if address == ADDR_PARITY_STATUS:
-            return 0
+            return self.parity_status
         if ADDR_READ_W0_LO <= address <= ADDR_READ_W1_HI:
             return self.read_back[address - ADDR_READ_W0_LO]
         if ADDR_DENY_COUNT <= address < ADDR_DENY_COUNT + PORTS:
@@ -591,6 +609,9 @@
         return self.state.lookup(key)
 
     def count(self, key, verdict):
-        """Deny counter of the key's port, one edge after its verdict."""
+        """Deny counter of the key's port, one edge after its verdict, and the
+        parity status, which keeps the first failure of any port after a clear."""
         if key.port < PORTS and not verdict.permit:
             self.counters[key.port] = (self.counters[key.port] + 1) & MASK32
+        if not self.parity_status & PARITY_STATUS_VALID:
+            self.parity_status = self.state.parity_failure(key)
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -15,13 +15,14 @@
     ADDR_COMMAND, ADDR_DENY_COUNT, ADDR_ENTRY_W0_LO, ADDR_ID, ADDR_PARAMS, ADDR_PARITY_STATUS,
     ADDR_PORT_ENABLE_HI, ADDR_PORT_ENABLE_LO, ADDR_READ_W0_LO, ADDR_STATUS, BAD_COMMAND,
     BAD_ENTRY, BUCKETS, COMMAND_MASK, DEFAULT_STASH_DEPTH, DELETE, DELETED, DONE, FULL, INSERT, INSERTED,
-    MASK32, NO_OPERANDS, PORT_ENABLE_HI_RESET, PORT_ENABLE_LO_RESET, PORTS, RAW_WRITE, READ_STASH,
-    READ_WAY, RESULT_NAMES, STASHED, STATUS_PARITY_SEEN, UPDATED, Entry, IpsgModel, Key, canonical,
-    hash0, hash1, make_entry, masked_match,
+    MASK32, NO_OPERANDS, PARITY_STATUS_VALID, PORT_ENABLE_HI_RESET, PORT_ENABLE_LO_RESET, PORTS,
+    RAW_WRITE, READ_STASH, READ_WAY, RESULT_NAMES, SOURCE_IN_FLIGHT, SOURCE_STASH, STASHED,
+    STATUS_PARITY_SEEN, UPDATED, Entry, IpsgModel, Key, canonical, hash0, hash1, make_entry,
+    masked_match,
 )
 
 TESTS = ["workload", "capacity", "parity", "review", "core_reset", "reg_reset", "counters", "random",
-         "near_miss", "stash_rank"]
+         "near_miss", "stash_rank", "fail_closed"]
 
 # ----------------------------------------------------------------------------
 # File formats
@@ -32,7 +33,10 @@
 # accepted read value, [127:96] expected read value, [95:64] read mask,
 # [63:40] first key line and [39:24] key count of the group, [23:0] argument.
 # A register-port reset with FLAG_DECOY holds the decoy's data in [127:96]
-# and its address in [75:64]. The first step is a header (data: steps,
+# and its address in [75:64]. A clear race holds the parity status of key
+# line 0 in [159:128] and that of line 2 in [127:96], and in its argument
+# the offset [15:0], line 0 on every cycle [16] and the sweep's end [17].
+# The first step is a header (data: steps,
 # expect: key lines, argument: STASH_DEPTH) and the last one ends the run.
 #
 # NAME.keys.hex holds one 272-bit key line a line: [271:160] the key with a
@@ -51,6 +55,7 @@
 OP_COLLIDE = 0x07
 OP_CHECK_TALLY = 0x08
 OP_STREAM = 0x09
+OP_RACE = 0x0A
 OP_HEADER = 0xFE
 OP_END = 0xFF
 
@@ -75,6 +80,9 @@
 STREAM_GAPS = 2
 
 STATUS_MOVES = 0xF0
+PARITY_STATUS_FIELDS = 0x7FF
+RACE_EVERY = 1 << 16
+RACE_LAST = 1 << 17
 KEY_SLOTS = 8
 MAX_GROUP_KEYS = 32
 
@@ -146,6 +154,7 @@
         self.key_lines = []
         self.group = None
         self.carried = []
+        self.stream_mode = STREAM_OFF
         self.results = defaultdict(int)
         self.move_counts = defaultdict(int)
         self.coverage = None
@@ -189,6 +198,12 @@
         post_states = [group.states[-1]] + group.alternatives
         all_states = group.states + group.before + group.alternatives
         self.carried = list(group.alternatives)
+
+        # Streamed keys that may read a bad word leave the parity status
+        # open until the next clear
+        if self.stream_mode != STREAM_OFF and keys and any(table_has_bad(state) for state in all_states):
+            if not self.model.parity_status & PARITY_STATUS_VALID:
+                self.model.status_known = False
         start = len(self.key_lines)
         for key in keys:
             slots = key_options(key, pre_states, post_states, all_states)
@@ -249,11 +264,21 @@
 
     def read(self, address, mask=MASK32, flags=0, expect=None, alternative=None):
         value = self.model.read(address) if expect is None else expect
+        if address == ADDR_PARITY_STATUS and not self.status_settled():
+            mask &= ~PARITY_STATUS_FIELDS
         if alternative is not None and (alternative & mask) != (value & mask):
             flags |= FLAG_ALT
             return self._step(OP_READ, flags, address, alternative, value, mask)
         return self._step(OP_READ, flags, address, 0, value, mask)
 
+    def status_settled(self):
+        """The parity status is known and no streamed key can change it."""
+        if not self.model.status_known:
+            return False
+        if self.model.parity_status & PARITY_STATUS_VALID:
+            return True
+        return self.stream_mode == STREAM_OFF or not table_has_bad(self.model.state)
+
     def status_mask(self):
         mask = MASK32 & ~STATUS_MOVES
         if self.model.result in (INSERTED, DELETED):
@@ -327,6 +352,7 @@
         self.close(keys)
 
     def stream(self, mode):
+        self.stream_mode = mode
         self._step(OP_STREAM, arg=mode)
 
     def burst(self, keys):
@@ -1575,6 +1601,19 @@
 POISON = Entry(1 << 63, 0)
 STASH_ROUNDS = 10
 
+# A good entry of port 63, which no key can hit. It takes the place of the
+# bad words that steer inserts into the stash while the stash is probed,
+# because a bad word in a way read would deny every probe.
+COVER = make_entry(0, 63, 32)
+
+
+def table_has_bad(state):
+    return any(entry.bad for way in state.ways for entry in way)
+
+
+def fill_places(case, places, entry):
+    case.command_group([(RAW_WRITE, entry, way, bucket, (DONE,)) for way, bucket in places])
+
 
 def case_near_miss(case):
     depth = case.model.stash_depth
@@ -1605,6 +1644,7 @@
     for shift in (0, 4):
         if stored:
             case.command_group([(DELETE, entry, 0, 0, (DELETED,)) for entry in stored])
+            fill_places(case, places, POISON)
         stored = []
         for index, (port, network) in enumerate(families):
             entry = masked_entry(case, port, network, (index + shift) % 9, CARES[index % 4])
@@ -1612,6 +1652,7 @@
             if case.where(entry) != [("stash", index)]:
                 raise RuntimeError("near_miss: stash entry %d landed at %r" % (index, case.where(entry)))
             stored.append(entry)
+        fill_places(case, places, COVER)
         keys = []
         for entry in stored:
             keys += near_misses(case, entry)
@@ -1701,7 +1742,7 @@
                 way_entry = make_entry(host, port, 24 + code, priority=priority, permit=action == 1)
                 case.command_group([(RAW_WRITE, way_entry, way, bucket, (DONE,))], status_each=False)
                 case.burst(group)
-        case.command_group([(RAW_WRITE, POISON, way, bucket, (DONE,))])
+        case.command_group([(RAW_WRITE, COVER, way, bucket, (DONE,))])
 
     # Every pair of entries lies in different classes in one of the first
     # rounds, which split the indexes by one bit each; later rounds split
@@ -1743,6 +1784,7 @@
         # Reload the stash with this partition
         if stored:
             case.command_group([(DELETE, entry, 0, 0, (DELETED,)) for entry in stored])
+            fill_places(case, places, POISON)
         priorities, permits, _ = configurations[0]
         stored = []
         for index in range(depth):
@@ -1751,6 +1793,7 @@
             if case.where(entry) != [("stash", index)]:
                 raise RuntimeError("stash_rank: entry %d landed at %r" % (index, case.where(entry)))
             stored.append(entry)
+        fill_places(case, places, COVER)
 
         # Each configuration rewrites priorities and actions in place
         keys = probe_keys(classes)
@@ -1775,6 +1818,144 @@
     case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)
 
 
+def forced_over(keys, states, counts):
+    """Counts the keys that some state denies by parity over a stash or in-flight hit."""
+    for key in keys:
+        sources = set()
+        for state in states:
+            base = state.lookup(key, fail_closed=False)
+            verdict = state.lookup(key)
+            if base.hit and base.source in (SOURCE_STASH, SOURCE_IN_FLIGHT) and verdict.parity_error \
+                    and not verdict.hit:
+                sources.add(base.source)
+        for source in sources:
+            counts[source] += 1
+
+
+def case_fail_closed(case):
+    rng = case.rng
+    case.stream(STREAM_OFF)
+    case.register_write(ADDR_PARITY_STATUS, rng.getrandbits(32))
+    case.register_read(ADDR_PARITY_STATUS)
+
+    def spoil(bad_ways):
+        """A full family whose words in the given ways go bad."""
+        family = case.family()
+        members = case.fill_family(family, 4, (INSERTED,))
+        places = {case.where(entry)[0][1]: (entry, case.where(entry)[0][2]) for entry in members}
+        for way in bad_ways:
+            entry, bucket = places[way]
+            case.raw_write(way, bucket, corrupt(entry, way % 2, 7 + 13 * way), focus=[entry])
+        return members
+
+    def clear():
+        case.register_write(ADDR_PARITY_STATUS, rng.getrandbits(32))
+        case.register_read(ADDR_PARITY_STATUS)
+
+    # A bad word in each way, and a family left good
+    good = [case.key_for(entry) for entry in case.fill_family(case.family(), 4, (INSERTED,))]
+    spoiled = [spoil([way]) for way in range(4)]
+    keys = [[case.key_for(entry) for entry in members] for members in spoiled]
+
+    # The first failure is kept, whichever way fails first
+    for first in range(4):
+        order = [(first + step) % 4 for step in range(4)]
+        case.burst([good[first]] + [keys[way][rng.randrange(4)] for way in order] + [good[3 - first]])
+        case.register_read(ADDR_PARITY_STATUS)
+        clear()
+
+    # Two bad ways in one bucket pair give the lowest
+    for bad_ways in ((1, 3), (2, 3), (0, 2)):
+        members = spoil(bad_ways)
+        case.burst([case.key_for(entry) for entry in members] + keys[0])
+        case.register_read(ADDR_PARITY_STATUS)
+        clear()
+
+    # Keys of ports 52 to 63 and of a disabled port latch as well
+    high = Key(rng.getrandbits(32), rng.getrandbits(48), rng.getrandbits(12), 57)
+    case.raw_write(1, hash0(high.port, high.ipv4), POISON)
+    case.burst([good[0], high] + keys[3])
+    case.register_read(ADDR_PARITY_STATUS)
+    clear()
+    port = spoiled[2][0].port
+    address = ADDR_PORT_ENABLE_LO if port < 32 else ADDR_PORT_ENABLE_HI
+    enabled = case.model.read(address)
+    case.register_write(address, enabled & ~(1 << (port % 32)))
+    case.burst(keys[2] + keys[1])
+    case.register_read(ADDR_PARITY_STATUS)
+    case.register_write(address, enabled)
+    case.burst(keys[1] + keys[2])
+    case.register_read(ADDR_PARITY_STATUS)
+    clear()
+
+    # Stash and in-flight hits under a bad word, streamed
+    counts = defaultdict(int)
+    case.stream(STREAM_FULL)
+    family = case.family()
+    members = case.fill_family(family, 4, (INSERTED,))
+    members += case.fill_family(family, 2, (STASHED,))
+    stashed = [entry for entry in members if case.where(entry)[0][0] == "stash"]
+    in_way = [entry for entry in members if case.where(entry)[0][0] == "way"]
+    target = in_way[rng.randrange(len(in_way))]
+    way, bucket = case.where(target)[0][1:]
+    case.raw_write(way, bucket, corrupt(target, 0, 33), focus=members)
+    watch = [case.key_for(entry) for entry in members for _ in range(2)]
+    forced_over(watch, [case.model.state], counts)
+    case.idle(64, keys=watch)
+    case.open()
+    case.focus(*members)
+    newcomer = case.random_entry(family, 32)
+    while case.where(newcomer):
+        newcomer = case.random_entry(family, 32)
+    case.set_operand(newcomer.word0, newcomer.word1)
+    result, moves = case.command(INSERT)
+    if result != STASHED or moves != 8:
+        raise RuntimeError("fail_closed: insert under a bad word gave %s" % RESULT_NAMES[result])
+    moving = [case.key_for(state.in_flight) for state in case.group.states if state.in_flight.valid]
+    forced_over(moving, case.group.states, counts)
+    case.read_status()
+    case.close(extra_keys=watch[:8] + moving[:16])
+    case.raw_write(way, bucket, target, focus=members + [newcomer])
+    case.idle(48, keys=[case.key_for(entry) for entry in stashed + [newcomer]])
+    case.coverage = "%d keys denied over a stash hit, %d over an in-flight hit" % (
+        counts[SOURCE_STASH], counts[SOURCE_IN_FLIGHT])
+    case.stream(STREAM_OFF)
+    clear()
+
+    # A clear raced against one failing lookup at every offset, then
+    # against a failing lookup on every cycle
+    taken_key, old_key = keys[2][0], keys[0][0]
+    taken = case.model.state.parity_failure(taken_key)
+    old = case.model.state.parity_failure(old_key)
+    quiet_key = [key for key in good if not case.model.state.parity_failure(key)][0]
+    for offset in list(range(16)) + [RACE_EVERY]:
+        case.open()
+        case._step(OP_RACE, 0, ADDR_PARITY_STATUS, taken, old, 0,
+                   offset | (RACE_LAST if offset == 15 else 0))
+        case.close(keys=[taken_key, quiet_key, old_key])
+        case.model.parity_status = taken if offset == RACE_EVERY else 0
+        case.model.status_known = offset == RACE_EVERY
+        for key in (taken_key, quiet_key, old_key):
+            case.model.count(key, case.model.lookup(key))
+    case.register_read(ADDR_PARITY_STATUS)
+    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)
+
+    # A register-port reset keeps the status, a core reset clears it
+    clear()
+    case.burst([quiet_key, old_key, taken_key])
+    case.open()
+    case._step(OP_REG_RESET, FLAG_NO_ACCESS, arg=POINT_TRAFFIC << 20 | 30)
+    case.read(ADDR_PARITY_STATUS, flags=FLAG_IMMEDIATE)
+    case.close()
+    case.open()
+    case._step(OP_CORE_RESET, FLAG_NO_ACCESS, arg=POINT_TRAFFIC << 20 | 20)
+    case.model.reset()
+    case.group.states.append(case.model.state.copy())
+    case.read(ADDR_PARITY_STATUS, flags=FLAG_IMMEDIATE)
+    case.close()
+    case._step(OP_CHECK_TALLY, FLAG_START | FLAG_END)
+
+
 def self_check(stash_depth, seed, operations=3000):
     """Random commands against a plain set of bindings; returns the number of faults."""
     rng = random.Random(seed)
@@ -1848,7 +2029,7 @@
     "workload": case_workload, "capacity": case_capacity, "parity": case_parity,
     "review": case_review, "core_reset": case_core_reset, "reg_reset": case_reg_reset,
     "counters": case_counters, "random": case_random, "near_miss": case_near_miss,
-    "stash_rank": case_stash_rank,
+    "stash_rank": case_stash_rank, "fail_closed": case_fail_closed,
 }
 
 
