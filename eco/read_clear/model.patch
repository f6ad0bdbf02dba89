--- a/model/toc_model.py
+++ b/model/toc_model.py
@@ -18,6 +18,7 @@
 SUB_DISARM = 1
 SUB_READ = 2
 SUB_REGWRITE = 3
+SUB_READ_CLEAR = 4
 
 REG_CONFIG_DROPPED = 0
 REG_RESERVED_DROPPED = 1
@@ -52,6 +53,12 @@
 
 READ_RELATIVE = 0x10
 READ_CAPTURE = 0x20
+READ_CLEAR = 0x40
+
+# in the upper half of b, beside the upper ID bits
+READ_TALLY = 0x100
+READ_LOST = 0x200
+READ_AT_MOST = 0x400
 
 MODE_READY = 0
 MODE_GAP = 1
@@ -105,6 +112,10 @@
     return record(OP_CONFIG, (upper << 4) | (address & 0xF), SUB_REGWRITE, value)
 
 
+def register_read_clear(address, upper=0):
+    return record(OP_CONFIG, (upper << 4) | (address & 0xF), SUB_READ_CLEAR, 0)
+
+
 def counter_id(bank, row):
     return (row << 2) | bank
 
@@ -182,7 +193,7 @@
             if port != 0:
                 # the register table counts such a record in both registers when its sub-opcode is reserved
                 self.config_dropped = min(0xFFFFFF, self.config_dropped + 1)
-                if field >= 4:
+                if field > SUB_READ_CLEAR:
                     self.reserved_dropped = min(0xFFFFFF, self.reserved_dropped + 1)
                 return None
             if field == SUB_WRITE:
@@ -201,6 +212,8 @@
                 return None
             if field == SUB_READ:
                 return (counter & 0xF, self.read(counter & 0xF))
+            if field == SUB_READ_CLEAR:
+                return (counter & 0xF, self.read_clear(counter & 0xF))
             if field == SUB_REGWRITE:
                 address = counter & 0xF
                 if address == REG_CONFIG_DROPPED:
@@ -222,6 +235,15 @@
             return self.sequence
         return 0
 
+    # landing is the number of drop events of the register in the request's own cycle
+    def read_clear(self, address, landing=0):
+        value = self.read(address)
+        if address == REG_CONFIG_DROPPED:
+            self.config_dropped = landing
+        elif address == REG_RESERVED_DROPPED:
+            self.reserved_dropped = landing
+        return value
+
 
 def interleave(lists, rng):
     heads = [0] * len(lists)
@@ -281,6 +303,7 @@
         self.tainted = set()
         self.used = set()
         self.shadow = Block()
+        self.tally = [False, False]
         self.firing_count = 0
         if pclk_ps:
             self.emit(CMD_PCLK, data=int(round(pclk_ps * 1000)))
@@ -390,6 +413,7 @@
             self.seq_known = True
             self.window_total = 0
             self.window_visible = 0
+            self.tally = [False, False]
         if kind & RESET_PORT:
             self.block.port_reset()
         self.shadow = self.block.copy()
@@ -459,7 +483,35 @@
         assert stalled or not any(self.phase), "registers are read on a drained block"
         assert not stalled or address in (REG_CONFIG_DROPPED, REG_RESERVED_DROPPED)
         value = self.block.read(address)
-        self.emit(CMD_READREG, address, upper, (care << 24) | value)
+        counted = address in (REG_CONFIG_DROPPED, REG_RESERVED_DROPPED)
+        flags = READ_RELATIVE if counted and self.tally[address] else 0
+        self.emit(CMD_READREG, address | flags, upper, (care << 24) | value)
+
+    # tally: a read and clear among drops of its register in flight, whose response the bench
+    # adds up. the model counts on through such clears, so the next plain read or read and clear
+    # of the register is judged on the sum of the responses and the register
+    def read_clear(self, address, upper=0, stalled=False, tally=False, lost=False, at_most=None):
+        counted = address in (REG_CONFIG_DROPPED, REG_RESERVED_DROPPED)
+        assert stalled or tally or not any(self.phase), "registers are read on a drained block"
+        assert counted or not (tally or at_most is not None)
+        if tally:
+            self.tally[address] = True
+            self.emit(CMD_READREG, address | READ_CLEAR, upper | READ_TALLY)
+            return
+        # a stalled read and clear must not meet drops of its register, unless it is saturated
+        assert not (stalled and counted) or self.shadow.read(address) == self.block.read(address)
+        value = self.block.read_clear(address)
+        self.shadow.read_clear(address)
+        flags = READ_CLEAR
+        if counted and self.tally[address]:
+            assert not lost and at_most is None
+            self.tally[address] = False
+            flags |= READ_RELATIVE
+        upper |= READ_LOST if lost else 0
+        if at_most is not None:
+            upper |= READ_AT_MOST
+            value = at_most
+        self.emit(CMD_READREG, address | flags, upper, (0xFFFFFF << 24) | value)
 
     def read_sequence_relative(self):
         assert not any(self.phase) and self.seq_known
@@ -1253,12 +1305,13 @@
     for port in range(PORTS):
         for opcode in (5, 6, 7):
             case.send(port, record(opcode, events[3], 0xF, 5))
-    for sub in range(4, 16):
+    for sub in range(SUB_READ_CLEAR + 1, 16):
         case.send(0, record(OP_CONFIG, events[3], sub, 9))
     case.send(1, record(OP_IDLE, events[3], 0xF, 1))
     case.drain()
     case.read(REG_RESERVED_DROPPED)
     case.read(REG_CONFIG_DROPPED)
+    case.read_clear(events[3] & 0xF, upper=events[3] >> 4)
     case.drain()
     case.send(0, arm(events[3], 1, 0xF))
     case.drain()
@@ -1341,10 +1394,211 @@
     case.ready(100)
     case.read_sequence_relative()
     case.drain()
+
+    read_clear_cases(case, events[3])
     case.finish()
     return case
 
 
+def reserved_drop(rng, port, counter):
+    if port == 0 or rng.random() < 0.5:
+        return record(rng.choice((5, 6, 7)), counter, rng.randrange(16), rng.randrange(1 << 48))
+    return record(OP_CONFIG, counter, rng.randrange(SUB_READ_CLEAR + 1, 16), rng.randrange(1 << 48))
+
+
+def config_drop(rng, counter):
+    return record(OP_CONFIG, counter, rng.randrange(16), rng.randrange(1 << 48))
+
+
+def drop_of(address):
+    if address == REG_CONFIG_DROPPED:
+        return (1, 2, 3), lambda rng, port, counter: config_drop(rng, counter)
+    return (0, 1, 2, 3), reserved_drop
+
+
+def aligned_drops(case, address, counter, subset, offsets, bursts, placement, clear):
+    # port 0 leads with idle records and the read and clear goes out in slot 4. each other port
+    # sends its burst from slot 3 + offset, so offset 0 meets a port 0 drop directly ahead of the
+    # request. the pins do not show which cclk cycle each lands in, so the sweep covers them
+    rng = case.rng
+    ports, drop = drop_of(address)
+    subset &= sum(1 << p for p in ports)
+    case.hold(True)
+    lead = [record(OP_IDLE, counter)] * 4
+    if subset & 1 and placement < 0:
+        lead[4 + placement] = drop(rng, 0, counter)
+    for rec in lead:
+        case.send(0, rec)
+    clear()
+    if subset & 1 and placement > 0:
+        case.send(0, drop(rng, 0, counter))
+    for port in ports:
+        if port and subset >> port & 1:
+            for _ in range(3 + offsets[port]):
+                case.send(port, record(OP_IDLE, counter))
+            for _ in range(bursts[port]):
+                case.send(port, drop(rng, port, counter))
+    case.hold(False)
+    return sum(bursts[p] if p else 1 for p in ports if subset >> p & 1)
+
+
+def clear_sweep(case, address, counter):
+    rng = case.rng
+    ports, _ = drop_of(address)
+    subsets = [s for s in range(16) if not s & ~sum(1 << p for p in ports)]
+    trials = []
+    # aligned drops meet the request's own cycle in about one trial of three
+    for subset in subsets:
+        for offset in (-2, -1, 0, 0, 0, 0, 1, 2):
+            trials.append((subset, [offset] * PORTS, [1] * PORTS, -1))
+    for _ in range(6):
+        for offset in (-1, 0, 1):
+            trials.append((subsets[-1], [offset] * PORTS, [1] * PORTS, -1))
+    for _ in range(3 * len(subsets)):
+        trials.append((rng.choice(subsets), [rng.randrange(-3, 4) for _ in range(PORTS)],
+                       [rng.choice((1, 1, 2, 3)) for _ in range(PORTS)], rng.choice((-3, -2, -1, -1, 1))))
+    for subset, offsets, bursts, placement in trials:
+        aligned_drops(case, address, counter, subset, offsets, bursts, placement,
+                      lambda: case.read_clear(address, tally=True))
+        case.wait(rng.randrange(20, 28))
+    case.drain()
+
+    # conservation: the responses and the register add up to every drop sent
+    case.read(address)
+    case.read_clear(address)
+    case.read(address)
+    case.drain()
+
+
+def read_clear_cases(case, counter):
+    rng = case.rng
+
+    # sub-opcode 4 on ports 1 to 3 is a configuration drop only, 5 to 15 also a reserved one
+    for port in range(1, PORTS):
+        case.send(port, register_read_clear(REG_CONFIG_DROPPED))
+        case.send(port, register_read_clear(REG_RESERVED_DROPPED, upper=port))
+        case.drain()
+        case.read(REG_CONFIG_DROPPED)
+        case.read(REG_RESERVED_DROPPED)
+        case.drain()
+        for sub in range(SUB_READ_CLEAR, 16):
+            case.send(port, record(OP_CONFIG, counter, sub, sub))
+        case.drain()
+        case.read(REG_CONFIG_DROPPED)
+        case.read(REG_RESERVED_DROPPED)
+        case.drain()
+    case.hold(True)
+    for port in range(1, PORTS):
+        case.send(port, register_read_clear(port % 2, upper=port))
+    case.hold(False)
+    case.drain()
+    case.read(REG_CONFIG_DROPPED)
+    case.read(REG_RESERVED_DROPPED)
+    case.drain()
+
+    # read and clear of each drop count on a quiet block, also through the upper ID bits
+    for address in (REG_CONFIG_DROPPED, REG_RESERVED_DROPPED):
+        case.read_clear(address)
+        case.read(address)
+        case.read(address ^ 1)
+        case.drain()
+    case.send(0, register_write(REG_CONFIG_DROPPED, 0x00ABCD))
+    case.send(0, register_write(REG_RESERVED_DROPPED, 0x001234))
+    case.drain()
+    case.read_clear(REG_RESERVED_DROPPED, upper=0x15)
+    case.read(REG_RESERVED_DROPPED)
+    case.read(REG_CONFIG_DROPPED)
+    case.read_clear(REG_CONFIG_DROPPED, upper=0x0A)
+    case.read_clear(REG_CONFIG_DROPPED)
+    case.drain()
+
+    # addresses 2 to 15 read as before and clear nothing
+    case.send(0, register_write(REG_CONFIG_DROPPED, 0x00C0DE))
+    case.send(0, register_write(REG_RESERVED_DROPPED, 0x00FEED))
+    case.drain()
+    for address in range(2, 16):
+        case.read_clear(address)
+    case.read_clear(REG_SEQUENCE, upper=0x1F)
+    case.drain()
+    for address in range(16):
+        case.read(address)
+    case.drain()
+
+    # a read and clear behind a stalled sequencer answers in order between plain reads
+    stall = case.fresh(1, banks=(1,))[0]
+    case.ready(0, ports=0x8)
+    case.send_repeat(3, arm(stall, 0, 0x8), 50)
+    case.wait(300)
+    for address in (REG_CONFIG_DROPPED, REG_RESERVED_DROPPED):
+        case.read(address, stalled=True)
+        case.read_clear(address, stalled=True)
+        case.read(address, stalled=True)
+    case.wait(300)
+    case.ready(100, ports=0x8)
+    case.drain()
+
+    # each number of drop events in the request's cycle, and drops a cycle either side
+    for address in (REG_CONFIG_DROPPED, REG_RESERVED_DROPPED):
+        clear_sweep(case, address, counter)
+
+    # saturated counts answer 0xFFFFFF, and the clear keeps only the drops of its own cycle
+    for address in (REG_CONFIG_DROPPED, REG_RESERVED_DROPPED):
+        ports, drop = drop_of(address)
+        case.send(0, register_write(address, 0xFFFFFD))
+        case.drain()
+        for index in range(5):
+            port = ports[index % len(ports)]
+            case.send(port, drop(rng, port, counter))
+        case.drain()
+        case.read_clear(address)
+        case.read(address)
+        case.drain()
+        for offset in range(-1, 2):
+            case.send(0, register_write(address, 0xFFFFFF))
+            case.drain()
+            sent = aligned_drops(case, address, counter, 0xF, [offset] * PORTS, [1] * PORTS, -1,
+                                 lambda: case.read_clear(address, stalled=True))
+            case.drain()
+            case.read_clear(address, at_most=sent)
+            case.read(address)
+            case.drain()
+
+    # a read and clear whose response a port reset takes has still cleared its register
+    for address in (REG_RESERVED_DROPPED, REG_CONFIG_DROPPED):
+        ports, drop = drop_of(address)
+        case.send(0, register_write(REG_CONFIG_DROPPED, 0x000123))
+        case.send(0, register_write(REG_RESERVED_DROPPED, 0x000321))
+        case.drain()
+        case.ready(0, ports=0x1)
+        case.read_clear(address, lost=True)
+        case.wait(300)
+        case.reset(RESET_PORT)
+        case.ready(100, ports=0x1)
+        for port in ports[-2:]:
+            case.send(port, drop(rng, port, counter))
+        case.drain()
+        case.read(REG_CONFIG_DROPPED)
+        case.read(REG_RESERVED_DROPPED)
+        case.drain()
+
+    # a read and clear as port 0's first record after each reset, among drops on ports 1 to 3
+    for kind in (RESET_CORE, RESET_PORT, RESET_BOTH):
+        case.send(0, register_write(REG_CONFIG_DROPPED, 0x004455))
+        case.send(0, register_write(REG_RESERVED_DROPPED, 0x006677))
+        case.drain()
+        case.reset(kind)
+        case.read_clear(REG_RESERVED_DROPPED)
+        case.read_clear(REG_CONFIG_DROPPED, tally=True)
+        for port in range(1, PORTS):
+            case.send(port, record(OP_CONFIG, counter, rng.randrange(SUB_READ_CLEAR + 1), port))
+        case.drain()
+        case.read(REG_CONFIG_DROPPED)
+        case.read_clear(REG_CONFIG_DROPPED)
+        case.read(REG_CONFIG_DROPPED)
+        case.read(REG_RESERVED_DROPPED)
+        case.drain()
+
+
 def build_all():
     return [
         run_workload(),
