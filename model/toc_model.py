#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

MASK48 = (1 << 48) - 1
PORTS = 4
COUNTERS = 512

OP_IDLE = 0
OP_SUCCESS = 1
OP_FAILURE = 2
OP_ARM = 3
OP_CONFIG = 4

SUB_WRITE = 0
SUB_DISARM = 1
SUB_READ = 2
SUB_REGWRITE = 3
SUB_READ_CLEAR = 4

REG_CONFIG_DROPPED = 0
REG_RESERVED_DROPPED = 1
REG_NO_CREDIT = 2
REG_SEQUENCE = 6

# bench command words: [95:88] command, [87:80] a, [79:64] b, [63:0] data
CMD_END = 0x00
CMD_SEND = 0x01
CMD_DRAIN = 0x02
CMD_EXPECT = 0x03
CMD_READREG = 0x04
CMD_SEQCHECK = 0x05
CMD_MODE = 0x06
CMD_WAIT = 0x07
CMD_RESET = 0x08
CMD_POKE = 0x09
CMD_MEASURE = 0x0A
CMD_PCLK = 0x0B
CMD_ORDER = 0x0C
CMD_VALID = 0x0D
CMD_REPEAT = 0x0E
CMD_CAPTURE = 0x0F
CMD_CAPTURE_CLEAR = 0x10
CMD_STOPPED_RESET = 0x11
CMD_CREDIT_EDGE = 0x12
CMD_BUSY_RESET = 0x13

SEND_PROBE = 0x10
SEND_NO_CREDIT = 0x20

EXPECT_AT_MOST = 0x10
EXPECT_ALIKE = 0x20

READ_RELATIVE = 0x10
READ_CAPTURE = 0x20
READ_CLEAR = 0x40

# in the upper half of b, beside the upper ID bits
READ_TALLY = 0x100
READ_LOST = 0x200
READ_AT_MOST = 0x400
READ_SENT_NO_CREDIT = 0x800

CREDIT_SAME_CYCLE = 0x10

MODE_READY = 0
MODE_GAP = 1
MODE_HOLD = 2

RESET_CORE = 1
RESET_PORT = 2
RESET_BOTH = 3
RESET_RELATIVE = 1 << 32

MEASURE_UPDATE_RATE = 1
MEASURE_FIRE_RATE = 2
MEASURE_LATENCY = 3
MEASURE_STALLS = 4

ORDER_CONSECUTIVE = 1
ORDER_FORGET = 2

MIN_RESET_PCLK = 8


def record(opcode, counter, field=0, operand=0):
    return (opcode << 61) | ((counter & 0x1FF) << 52) | ((field & 0xF) << 48) | (operand & MASK48)


def success(counter, amount):
    return record(OP_SUCCESS, counter, 0, amount)


def failure(counter, amount):
    return record(OP_FAILURE, counter, 0, amount)


def arm(counter, threshold, mask):
    return record(OP_ARM, counter, mask, threshold)


def counter_write(counter, value):
    return record(OP_CONFIG, counter, SUB_WRITE, value)


def disarm(counter):
    return record(OP_CONFIG, counter, SUB_DISARM, 0)


def register_read(address, upper=0):
    return record(OP_CONFIG, (upper << 4) | (address & 0xF), SUB_READ, 0)


def register_write(address, value, upper=0):
    return record(OP_CONFIG, (upper << 4) | (address & 0xF), SUB_REGWRITE, value)


def register_read_clear(address, upper=0):
    return record(OP_CONFIG, (upper << 4) | (address & 0xF), SUB_READ_CLEAR, 0)


def counter_id(bank, row):
    return (row << 2) | bank


def fields(rec):
    return rec >> 61, (rec >> 52) & 0x1FF, (rec >> 48) & 0xF, rec & MASK48


class Block:
    def __init__(self):
        self.counters = [[0, 0, 0, 0, False] for _ in range(COUNTERS)]
        self.config_dropped = 0
        self.reserved_dropped = 0
        self.no_credit = [0] * PORTS
        self.sequence = 0
        self.firings = []

    def copy(self):
        other = Block.__new__(Block)
        other.counters = [c[:] for c in self.counters]
        other.config_dropped = self.config_dropped
        other.reserved_dropped = self.reserved_dropped
        other.no_credit = self.no_credit[:]
        other.sequence = self.sequence
        other.firings = []
        return other

    def core_reset(self):
        self.counters = [[0, 0, 0, 0, False] for _ in range(COUNTERS)]
        self.config_dropped = 0
        self.reserved_dropped = 0
        self.sequence = 0

    def port_reset(self):
        self.no_credit = [0] * PORTS

    def cross(self, counter, mask):
        self.firings.append((counter, mask, self.sequence))
        self.sequence = (self.sequence + 1) & 0xFFFF

    def increment(self, counter, success_sum, failure_sum):
        state = self.counters[counter]
        old = state[0]
        if state[4] and old < state[2] and old + success_sum >= state[2]:
            self.cross(counter, state[3])
            state[4] = False
            state[3] = 0
        state[0] = (old + success_sum) & MASK48
        state[1] = min(0xFFFF, state[1] + failure_sum)

    def no_credit_drop(self, port):
        self.no_credit[port] = (self.no_credit[port] + 1) & 0xFF

    def apply(self, port, rec):
        opcode, counter, field, operand = fields(rec)
        if opcode == OP_IDLE:
            return None
        if opcode == OP_SUCCESS:
            self.increment(counter, operand, 0)
            return None
        if opcode == OP_FAILURE:
            self.increment(counter, 0, min(operand, 0xFFFF))
            return None
        if opcode == OP_ARM:
            state = self.counters[counter]
            state[2] = operand
            state[3] = (state[3] | field) if state[4] else field
            state[4] = True
            if state[0] >= state[2]:
                self.cross(counter, state[3])
                state[4] = False
                state[3] = 0
            return None
        if opcode == OP_CONFIG:
            if port != 0:
                # the register table counts such a record in both registers when its sub-opcode is reserved
                self.config_dropped = min(0xFFFFFF, self.config_dropped + 1)
                if field > SUB_READ_CLEAR:
                    self.reserved_dropped = min(0xFFFFFF, self.reserved_dropped + 1)
                return None
            if field == SUB_WRITE:
                state = self.counters[counter]
                state[0] = operand
                state[1] = 0
                if state[4] and operand >= state[2]:
                    self.cross(counter, state[3])
                    state[4] = False
                    state[3] = 0
                return None
            if field == SUB_DISARM:
                state = self.counters[counter]
                state[4] = False
                state[3] = 0
                return None
            if field == SUB_READ:
                return (counter & 0xF, self.read(counter & 0xF))
            if field == SUB_READ_CLEAR:
                return (counter & 0xF, self.read_clear(counter & 0xF))
            if field == SUB_REGWRITE:
                address = counter & 0xF
                if address == REG_CONFIG_DROPPED:
                    self.config_dropped = operand & 0xFFFFFF
                elif address == REG_RESERVED_DROPPED:
                    self.reserved_dropped = operand & 0xFFFFFF
                return None
        self.reserved_dropped = min(0xFFFFFF, self.reserved_dropped + 1)
        return None

    def read(self, address):
        if address == REG_CONFIG_DROPPED:
            return self.config_dropped
        if address == REG_RESERVED_DROPPED:
            return self.reserved_dropped
        if REG_NO_CREDIT <= address < REG_NO_CREDIT + PORTS:
            return self.no_credit[address - REG_NO_CREDIT]
        if address == REG_SEQUENCE:
            return self.sequence
        return 0

    # landing is the number of drop events of the register in the request's own cycle
    def read_clear(self, address, landing=0):
        value = self.read(address)
        if address == REG_CONFIG_DROPPED:
            self.config_dropped = landing
        elif address == REG_RESERVED_DROPPED:
            self.reserved_dropped = landing
        return value


def interleave(lists, rng):
    heads = [0] * len(lists)
    remaining = sum(len(x) for x in lists)
    while remaining:
        pick = rng.randrange(remaining)
        for index, items in enumerate(lists):
            left = len(items) - heads[index]
            if pick < left:
                yield index, items[heads[index]]
                heads[index] += 1
                break
            pick -= left
        remaining -= 1


def outcome(block, order, touched):
    trial = block.copy()
    for port, (rec, flags) in order:
        if flags & SEND_NO_CREDIT:
            trial.no_credit_drop(port)
        else:
            trial.apply(port, rec)
    counts = {}
    visible = 0
    for counter, mask, _ in trial.firings:
        if mask:
            visible += 1
        for port in range(PORTS):
            if mask >> port & 1:
                counts[(port, counter)] = counts.get((port, counter), 0) + 1
    signature = (
        tuple(sorted(counts.items())),
        len(trial.firings),
        visible,
        tuple(tuple(trial.counters[c]) for c in sorted(touched)),
        trial.config_dropped,
        trial.reserved_dropped,
        tuple(trial.no_credit),
        trial.sequence,
    )
    return trial, signature, counts, visible


class Case:
    def __init__(self, name, seed, pclk_ps=None):
        self.name = name
        self.rng = random.Random(seed)
        self.words = []
        self.block = Block()
        self.phase = [[] for _ in range(PORTS)]
        self.loose = False
        self.loose_resets = []
        self.seq_known = True
        self.window_total = 0
        self.window_visible = 0
        self.tainted = set()
        self.used = set()
        self.shadow = Block()
        self.tally = [False, False]
        self.firing_count = 0
        if pclk_ps:
            self.emit(CMD_PCLK, data=int(round(pclk_ps * 1000)))
        self.phase_start = len(self.words)

    def expect(self, mask, count, counter):
        # expectations go ahead of their phase, so the bench can judge each firing as it arrives
        word = (CMD_EXPECT << 88) | (mask << 80) | (count << 64) | counter
        self.words.insert(self.phase_start, word)
        self.phase_start += 1

    def emit(self, command, a=0, b=0, data=0):
        assert 0 <= a < 256 and 0 <= b < 65536 and 0 <= data < (1 << 64)
        self.words.append((command << 88) | (a << 80) | (b << 64) | data)

    def send(self, port, rec, probe=False, no_credit=False):
        flags = (SEND_PROBE if probe else 0) | (SEND_NO_CREDIT if no_credit else 0)
        self.phase[port].append((rec, flags))
        if no_credit:
            self.shadow.no_credit_drop(port)
        else:
            self.shadow.apply(port, rec)
        self.emit(CMD_SEND, port | flags, 0, rec)

    # only for a record whose every allowed effect leaves the checked results unchanged
    def send_unmodeled(self, port, rec):
        self.emit(CMD_SEND, port, 0, rec)

    def level(self, counter):
        return self.shadow.counters[counter][0]

    def send_repeat(self, port, rec, count):
        for _ in range(count):
            self.phase[port].append((rec, 0))
            self.shadow.apply(port, rec)
        self.emit(CMD_REPEAT, port, count, rec)

    def poke(self, ports, rec):
        self.emit(CMD_POKE, ports, 0, rec)

    def order(self, consecutive, forget=False):
        self.emit(CMD_ORDER, (ORDER_CONSECUTIVE if consecutive else 0) | (ORDER_FORGET if forget else 0))

    # a port whose egress is empty must load a waiting firing without fire_ready
    def valid_check(self, ports):
        self.emit(CMD_VALID, ports)

    # one pclk capture in test mode moves each port in ports on by two firings
    def capture(self, ports):
        self.emit(CMD_CAPTURE, ports)

    # two core resets, the second with cclk captures during its memory clear
    def capture_clear(self, captures):
        assert not self.loose and not any(self.phase)
        self.emit(CMD_CAPTURE_CLEAR, 0, captures)
        self.apply_reset(RESET_CORE)

    # a port reset asserted and released in pclk captures, with the cclk tree stopped
    def stopped_port_reset(self):
        assert not self.loose and not any(self.phase)
        self.emit(CMD_STOPPED_RESET)
        self.apply_reset(RESET_PORT)

    # the bench drives the port itself: increments of 0 on filler to spend credits, arms of victim
    # with no credit held, which the block drops, and on each credit edge one arm of legal at
    # threshold 0, which fires at once
    def credit_edge(self, port, victim, legal, filler, trials, same_cycle=False):
        assert self.block.counters[legal][:2] == [0, 0] and not self.block.counters[legal][4]
        self.used |= {victim, legal, filler}
        flags = CREDIT_SAME_CYCLE if same_cycle else 0
        self.emit(CMD_CREDIT_EDGE, port | flags, trials, (filler << 32) | (legal << 16) | victim)
        for block in (self.block, self.shadow):
            before = len(block.firings)
            for _ in range(trials):
                block.apply(port, arm(legal, 0, 0xF))
            assert len(block.firings) - before == trials
        self.window_total += trials
        self.window_visible += trials
        self.firing_count += trials
        self.expect(0xF | EXPECT_ALIKE, trials, legal)

    # judged against the records that the bench sent without credit, which only it can count
    def read_no_credit_sent(self, port):
        assert not any(self.phase)
        self.emit(CMD_READREG, REG_NO_CREDIT + port, READ_SENT_NO_CREDIT)

    # a core reset under traffic on every port, timed by the bench against pclk. the bench sets the
    # expectations of its own records, whose firings after the reset take sequence numbers unseen here
    def busy_core_reset(self, phase_ps, length_ps, lead, records):
        assert not self.loose and not any(self.phase)
        assert 0 < phase_ps < 1280 and length_ps >= MIN_RESET_PCLK * 1280 and lead + 2 <= records <= 32
        self.emit(CMD_BUSY_RESET, 0, length_ps, (lead << 24) | (records << 16) | phase_ps)
        self.apply_reset(RESET_CORE)
        self.seq_known = False

    def mode(self, which, value, ports=0xF):
        self.emit(CMD_MODE, which, value, ports)

    def ready(self, percent, ports=0xF):
        self.mode(MODE_READY, percent, ports)

    def gap(self, percent, ports=0xF):
        self.mode(MODE_GAP, percent, ports)

    def hold(self, on):
        self.mode(MODE_HOLD, 1 if on else 0)

    def wait(self, cycles):
        self.emit(CMD_WAIT, 0, 0, cycles)

    def measure(self, kind, warmup=0, window=0):
        self.emit(CMD_MEASURE, kind, 0, (window << 16) | warmup)

    def begin_loose(self):
        assert not any(self.phase)
        self.loose = True
        self.loose_resets = []

    def reset(self, kind, length=MIN_RESET_PCLK, offset=None):
        data = 0 if offset is None else (RESET_RELATIVE | offset)
        self.emit(CMD_RESET, kind, length, data)
        if not self.loose:
            assert not any(self.phase), "a reset outside a loose phase needs a drained block"
            self.apply_reset(kind)
        elif offset is not None and kind & RESET_CORE:
            # the probe was taken before the reset, so a core reset ends its phase
            touched = {fields(r)[1] for port in self.phase for r, _ in port}
            self.close_loose(touched, alike=True)
            self.apply_reset(kind)
            self.tainted -= touched
            self.phase_start = len(self.words)
        else:
            self.loose_resets.append(kind)

    def apply_reset(self, kind):
        if kind & RESET_CORE:
            self.block.core_reset()
            self.tainted = set()
            self.seq_known = True
            self.window_total = 0
            self.window_visible = 0
            self.tally = [False, False]
        if kind & RESET_PORT:
            self.block.port_reset()
        self.shadow = self.block.copy()

    def drain(self, quiet=40, alike=False):
        records = [r for port in self.phase for r in port]
        touched = {fields(r)[1] for r, _ in records}
        if self.loose or self.loose_resets:
            self.drain_loose(touched, alike)
        else:
            self.drain_exact(touched)
        self.phase = [[] for _ in range(PORTS)]
        self.shadow = self.block.copy()
        self.emit(CMD_DRAIN, 0, quiet)
        if self.seq_known:
            self.emit(CMD_SEQCHECK, 0, 0, (self.window_total << 16) | self.window_visible)
        self.phase_start = len(self.words)

    def drain_exact(self, touched):
        assert not touched & self.tainted, f"{self.name}: a tainted counter is reused"
        orders = [[(p, r) for p in range(PORTS) for r in self.phase[p]]]
        for _ in range(5):
            orders.append(list(interleave(self.phase, self.rng)))
        results = [outcome(self.block, order, touched) for order in orders]
        first = results[0][1]
        for _, signature, _, _ in results[1:]:
            assert signature == first, f"{self.name}: a phase depends on the order between ports"
        trial, _, counts, visible = results[0]
        self.block = trial
        self.window_total += len(trial.firings)
        self.window_visible += visible
        self.firing_count += len(trial.firings)
        for (port, counter), count in sorted(counts.items()):
            self.expect(1 << port, count, counter)

    def close_loose(self, touched, alike):
        # every firing needs an arm, so a counter fires at most once per arm plus once if armed before
        bounds = {}
        for counter in touched:
            state = self.block.counters[counter]
            bounds[counter] = [1, state[3]] if state[4] else [0, 0]
        for port in range(PORTS):
            for rec, _ in self.phase[port]:
                opcode, counter, field, _ = fields(rec)
                assert opcode in (OP_SUCCESS, OP_FAILURE, OP_ARM, OP_IDLE), "loose traffic holds no configuration"
                if opcode == OP_ARM:
                    bounds[counter][0] += 1
                    bounds[counter][1] |= field
        flags = EXPECT_AT_MOST | (EXPECT_ALIKE if alike else 0)
        for counter, (count, mask) in sorted(bounds.items()):
            if count and mask:
                self.expect(mask | flags, count, counter)
        self.phase = [[] for _ in range(PORTS)]
        self.loose = False
        self.seq_known = False

    def drain_loose(self, touched, alike):
        if self.loose:
            self.close_loose(touched, alike)
        for kind in self.loose_resets:
            self.apply_reset(kind)
        self.loose_resets = []
        self.tainted |= touched
        self.seq_known = False

    def read(self, address, upper=0, care=0xFFFFFF, stalled=False):
        assert stalled or not any(self.phase), "registers are read on a drained block"
        assert not stalled or address in (REG_CONFIG_DROPPED, REG_RESERVED_DROPPED)
        value = self.block.read(address)
        counted = address in (REG_CONFIG_DROPPED, REG_RESERVED_DROPPED)
        flags = READ_RELATIVE if counted and self.tally[address] else 0
        self.emit(CMD_READREG, address | flags, upper, (care << 24) | value)

    # tally: a read and clear among drops of its register in flight, whose response the bench
    # adds up. the model counts on through such clears, so the next plain read or read and clear
    # of the register is judged on the sum of the responses and the register
    def read_clear(self, address, upper=0, stalled=False, tally=False, lost=False, at_most=None):
        counted = address in (REG_CONFIG_DROPPED, REG_RESERVED_DROPPED)
        assert stalled or tally or not any(self.phase), "registers are read on a drained block"
        assert counted or not (tally or at_most is not None)
        if tally:
            self.tally[address] = True
            self.emit(CMD_READREG, address | READ_CLEAR, upper | READ_TALLY)
            return
        # a stalled read and clear must not meet drops of its register, unless it is saturated
        assert not (stalled and counted) or self.shadow.read(address) == self.block.read(address)
        value = self.block.read_clear(address)
        self.shadow.read_clear(address)
        flags = READ_CLEAR
        if counted and self.tally[address]:
            assert not lost and at_most is None
            self.tally[address] = False
            flags |= READ_RELATIVE
        upper |= READ_LOST if lost else 0
        if at_most is not None:
            upper |= READ_AT_MOST
            value = at_most
        self.emit(CMD_READREG, address | flags, upper, (0xFFFFFF << 24) | value)

    def read_sequence_relative(self):
        assert not any(self.phase) and self.seq_known
        self.emit(CMD_READREG, REG_SEQUENCE | READ_RELATIVE, 0, (0xFFFF << 24) | (self.window_total & 0xFFFF))

    def capture_sequence(self):
        assert not any(self.phase)
        self.emit(CMD_READREG, REG_SEQUENCE | READ_CAPTURE, 0, 0)
        self.emit(CMD_DRAIN, 0, 8)
        self.phase_start = len(self.words)
        self.seq_known = True
        self.window_total = 0
        self.window_visible = 0

    def fresh(self, count, banks=(0, 1, 2, 3)):
        used = self.tainted | self.used
        free = [c for c in range(COUNTERS) if c not in used and (c & 3) in banks]
        assert len(free) >= count, f"{self.name}: out of fresh counters"
        picked = self.rng.sample(free, count)
        self.used |= set(picked)
        for counter in picked:
            assert self.block.counters[counter] == [0, 0, 0, 0, False]
        return picked

    def finish(self):
        assert not any(self.phase)
        self.emit(CMD_END)

    def write(self, folder):
        path = pathlib.Path(folder) / f"{self.name}.hex"
        with open(path, "w") as handle:
            handle.write("// generated by model/toc_model.py (python3 model/toc_model.py --write tests/cases), do not edit\n")
            for word in self.words:
                handle.write(f"{word:024x}\n")
        return path


def start(case, ready=100, gap=0):
    case.ready(ready)
    case.gap(gap)
    case.drain()


def run_workload(seed=11):
    case = Case("workload", seed)
    rng = case.rng
    start(case, ready=85, gap=10)
    shared = case.fresh(48)
    private = [case.fresh(40) for _ in range(PORTS)]

    for counter in shared:
        case.send(0, counter_write(counter, rng.randrange(1 << 20)))
    case.drain()

    for _ in range(6):
        for counter in shared:
            threshold = case.level(counter) + rng.randrange(8, 120)
            case.send(rng.randrange(PORTS), arm(counter, threshold, rng.randrange(1, 16)))
        case.drain()

        for _ in range(900):
            port = rng.randrange(PORTS)
            choice = rng.random()
            if choice < 0.55:
                case.send(port, success(rng.choice(shared), rng.randrange(1, 9)))
                continue
            if choice < 0.65:
                case.send(port, failure(rng.choice(shared), rng.randrange(0x30000)))
                continue
            counter = rng.choice(private[port])
            kind = rng.random()
            if kind < 0.45:
                case.send(port, success(counter, rng.randrange(1, 20)))
            elif kind < 0.75:
                case.send(port, arm(counter, case.level(counter) + rng.randrange(30), rng.randrange(16)))
            elif kind < 0.85:
                case.send(port, failure(counter, rng.randrange(0x20000)))
            elif port == 0 and kind < 0.93:
                case.send(port, counter_write(counter, rng.randrange(200)))
            elif port == 0:
                case.send(port, disarm(counter))
            else:
                case.send(port, record(OP_IDLE, counter))
        case.drain()
        case.read(REG_SEQUENCE)
        case.read(REG_CONFIG_DROPPED)
        case.drain()

    case.finish()
    return case


def run_capacity(seed=12):
    case = Case("capacity", seed, pclk_ps=640)
    rng = case.rng
    start(case)
    rows = 128
    hot = 40

    for bank in range(PORTS):
        for row in range(hot):
            case.send(bank, arm(counter_id(bank, row), 2 + row % 7, 1 | 1 << rng.randrange(PORTS)))
    case.drain()

    # port p feeds bank p only, so every bank issues its own port's records back to back
    case.measure(MEASURE_UPDATE_RATE, warmup=400, window=4096)
    for bank in range(PORTS):
        sent = 0
        while sent < 4800:
            pick = rng.random()
            if pick < 0.25:
                base = rng.randrange(hot - 4)
                for row in (base, base + 1, base + 2, base + 3, base):
                    case.send(bank, success(counter_id(bank, row), 1))
                sent += 5
            elif pick < 0.5:
                distance = rng.randrange(1, 6)
                row = rng.randrange(hot)
                case.send(bank, success(counter_id(bank, row), 1))
                for other in rng.sample(range(hot, rows), distance - 1):
                    case.send(bank, success(counter_id(bank, other), rng.randrange(1, 4)))
                case.send(bank, success(counter_id(bank, row), 1))
                sent += distance + 1
            elif pick < 0.56:
                counter = counter_id(bank, rng.randrange(hot))
                case.send(bank, arm(counter, case.level(counter) + rng.randrange(1, 5), 1 << bank))
                sent += 1
            elif pick < 0.58 and bank == 0:
                case.send(bank, counter_write(counter_id(bank, rng.randrange(hot)), 0))
                sent += 1
            else:
                case.send(bank, success(counter_id(bank, rng.randrange(hot, rows)), rng.randrange(1, 4)))
                sent += 1
    case.drain(quiet=60)
    case.read(REG_SEQUENCE)
    case.drain()
    case.finish()
    return case


def run_fire_rate(seed=13):
    case = Case("fire_rate", seed)
    rng = case.rng
    start(case)
    case.order(consecutive=True)
    owned = [case.fresh(64) for _ in range(PORTS)]

    # one firing to every port per record pair or fire-at-once arm, from all four ports
    case.measure(MEASURE_FIRE_RATE, warmup=300, window=3000)
    for index in range(1000):
        for port in range(PORTS):
            counter = owned[port][index % len(owned[port])]
            count = case.level(counter)
            if index % 3 == 2:
                case.send(port, arm(counter, count, 0xF))
            else:
                case.send(port, arm(counter, count + 1, 0xF))
                case.send(port, success(counter, 1))
    case.drain(quiet=60)
    case.read(REG_SEQUENCE)
    case.drain()

    # an empty egress loads while fire_ready is low, and random ready never loses a firing
    for ready in (0, 0, 35):
        case.ready(ready)
        for index in range(12):
            counter = owned[index % PORTS][index]
            case.send(index % PORTS, arm(counter, case.level(counter), 0xF))
        case.wait(300)
        if ready == 0:
            case.valid_check(0xF)
        case.ready(rng.randrange(20, 80))
        case.drain()
    case.ready(100)

    # mask-zero crossings take numbers unseen, up to just short of the wrap
    case.order(consecutive=False)
    silent = [case.fresh(1, banks=(bank,))[0] for bank in range(PORTS)]
    left = (65536 - 40 - case.block.sequence) % 65536
    while left:
        for port in range(PORTS):
            chunk = min(left, 1024)
            case.send_repeat(port, arm(silent[port], 0, 0), chunk)
            left -= chunk
            if not left:
                break
    case.drain()
    case.read(REG_SEQUENCE)
    case.drain()

    # every port sees consecutive numbers across the wrap
    case.order(consecutive=True, forget=True)
    case.ready(60)
    for index in range(80):
        counter = owned[index % PORTS][index % 64]
        case.send(index % PORTS, arm(counter, case.level(counter), 0xF))
    case.drain()
    case.read(REG_SEQUENCE)
    case.read_sequence_relative()
    case.drain()
    case.ready(100)
    case.finish()
    return case


def run_latency(seed=14):
    case = Case("latency", seed)
    rng = case.rng
    start(case)
    case.order(consecutive=True)
    for index, counter in enumerate(case.fresh(48)):
        port = index % PORTS
        case.send((port + 1) % PORTS, arm(counter, 5, 0xF))
        case.drain()
        case.send(port, success(counter, 4))
        case.drain()
        case.wait(rng.randrange(1, 9))
        case.send(port, success(counter, 1), probe=True)
        case.drain()
    case.measure(MEASURE_LATENCY)
    case.read(REG_SEQUENCE)
    case.drain()
    case.finish()
    return case


def run_random(seed=15):
    case = Case("random", seed)
    rng = case.rng
    start(case)
    for counter in case.fresh(160):
        case.send(rng.randrange(PORTS), arm(counter, rng.randrange(20, 60), rng.randrange(1, 16)))
    case.drain()

    case.measure(MEASURE_STALLS, warmup=100, window=2500)
    for _ in range(2800):
        for port in range(PORTS):
            counter = rng.randrange(COUNTERS)
            if rng.random() < 0.8:
                case.send(port, success(counter, rng.randrange(1, 3)))
            else:
                case.send(port, failure(counter, rng.randrange(1, 0x100)))
    case.drain(quiet=60)
    case.read(REG_SEQUENCE)
    case.drain()
    case.finish()
    return case


def run_merge(seed=16):
    case = Case("merge", seed)
    rng = case.rng
    start(case, ready=60)
    half = 1 << 47
    top = MASK48

    def aligned(records, drain=True):
        case.hold(True)
        for port, rec in records:
            case.send(port, rec)
        case.hold(False)
        if drain:
            case.drain()

    def serial(port, records):
        for rec in records:
            case.send(port, rec)
        case.drain()

    def arm_both(pair, threshold, mask, port=0):
        for counter in pair:
            case.send(port, arm(counter, threshold, mask))
        case.drain()

    def add_both(pair, amount, port):
        for counter in pair:
            case.send(port, success(counter, amount))
        case.drain()

    for _ in range(3):
        # two halves of 2^48 into an armed counter
        pair = case.fresh(2)
        arm_both(pair, 1, 0xF)
        aligned([(0, success(pair[0], half)), (1, success(pair[0], half))])
        serial(2, [success(pair[1], half), success(pair[1], half)])
        arm_both(pair, 1, 0x5, port=3)
        add_both(pair, 1, 1)

        # failure sums saturate and never carry into the success count
        pair = case.fresh(2)
        arm_both(pair, 1, 0xF)
        aligned([(0, failure(pair[0], 0x8000)), (1, failure(pair[0], 0x8000)),
                 (2, failure(pair[0], 0x10000)), (3, failure(pair[0], MASK48))])
        serial(1, [failure(pair[1], 0x8000), failure(pair[1], 0x8000),
                   failure(pair[1], 0x10000), failure(pair[1], MASK48)])
        aligned([(p, failure(pair[0], 0xFFFF)) for p in range(PORTS)])
        serial(3, [failure(pair[1], 0xFFFF)] * 4)
        add_both(pair, 1, 2)

        # four near-full operands cross on 51 bits and wrap the stored count
        pair = case.fresh(2)
        for counter in pair:
            case.send(0, counter_write(counter, top - 1))
            case.send(0, arm(counter, top, 0xF))
        case.drain()
        aligned([(p, success(pair[0], top)) for p in range(PORTS)])
        serial(0, [success(pair[1], top)] * 4)
        arm_both(pair, ((top - 1 + 4 * top) & MASK48) + 1, 0xF, port=1)
        add_both(pair, 1, 2)

        # success and failure merged together
        pair = case.fresh(2)
        arm_both(pair, 10, 0xF)
        aligned([(0, success(pair[0], 4)), (1, failure(pair[0], 3)), (2, success(pair[0], 6)), (3, failure(pair[0], 9))])
        serial(0, [success(pair[1], 4), failure(pair[1], 3), success(pair[1], 6), failure(pair[1], 9)])

        # an arm at one head beside increments, threshold beyond their sum
        lone = case.fresh(1)[0]
        aligned([(0, arm(lone, 100, 0x3)), (1, success(lone, 30)), (2, success(lone, 30)), (3, success(lone, 30))])
        aligned([(1, success(lone, 10))])

        # an armed count stays below its threshold, so a merge past 2^48 equals its records in order
        pair = case.fresh(2)
        quarter = 1 << 46
        arm_both(pair, quarter, 0xF)
        for counter in pair:
            case.send(0, counter_write(counter, quarter - 1))
        case.drain()
        aligned([(0, success(pair[0], quarter)), (1, success(pair[0], quarter))])
        serial(2, [success(pair[1], quarter)] * 2)
        for counter in pair:
            case.send(0, counter_write(counter, 0))
            case.send(0, arm(counter, quarter, 0x3))
            case.send(0, counter_write(counter, 3 * quarter))
        case.drain()
        aligned([(2, success(pair[0], quarter)), (3, success(pair[0], quarter))])
        serial(1, [success(pair[1], quarter)] * 2)
        arm_both(pair, quarter + 1, 0xC, port=2)
        add_both(pair, 1, 3)

        # a merge that crosses part way through its sum fires once
        pair = case.fresh(2)
        arm_both(pair, 3, 0xF)
        aligned([(p, success(pair[0], 2)) for p in range(PORTS)])
        serial(1, [success(pair[1], 2)] * 4)
        arm_both(pair, 9, 0xF, port=3)
        add_both(pair, 1, 2)

    # random aligned merges on a few counters
    pool = case.fresh(8)
    for counter in pool:
        case.send(0, arm(counter, rng.randrange(50, 300), rng.randrange(1, 16)))
    case.drain()
    for _ in range(60):
        records = []
        for port in range(PORTS):
            counter = rng.choice(pool[:3])
            if rng.random() < 0.7:
                records.append((port, success(counter, rng.randrange(1, 20))))
            else:
                records.append((port, failure(counter, rng.randrange(0x20000))))
        aligned(records, drain=False)
        case.wait(rng.randrange(4))
    case.drain()
    case.read(REG_SEQUENCE)
    case.drain()
    case.finish()
    return case


def run_forward(seed=17):
    case = Case("forward", seed)
    rng = case.rng
    start(case)

    for bank in range(PORTS):
        picked = case.fresh(13, banks=(bank,))
        rows_a, rows_b, filler = picked[:4], picked[4:7], picked[7:]

        # four ports saturate one bank, so same-row updates meet at every distance
        burst = [[] for _ in range(PORTS)]
        totals = {c: 0 for c in rows_a}
        for port in range(PORTS):
            for _ in range(90):
                pick = rng.random()
                if pick < 0.7:
                    counter, amount = rng.choice(rows_a), rng.randrange(1, 4)
                    burst[port].append(success(counter, amount))
                    totals[counter] += amount
                elif pick < 0.8:
                    burst[port].append(failure(rng.choice(rows_a + filler), rng.randrange(0x18000)))
                else:
                    burst[port].append(success(rng.choice(filler), 1))

        for counter in rows_a:
            case.send(0, arm(counter, max(1, totals[counter] // 2), 0xF))
        case.drain()
        for port in range(PORTS):
            for rec in burst[port]:
                case.send(port, rec)
        for counter in rows_b:
            case.send(0, arm(counter, 10_000, 0x9))
        for port in range(1, PORTS):
            for counter in rows_b:
                for _ in range(5):
                    case.send(port, success(counter, 7))
        case.drain()

        # exact totals, one short and then the last unit
        for counter in rows_a:
            case.send(1, arm(counter, totals[counter] + 1, 0x6))
        for counter in rows_b:
            case.send(0, arm(counter, case.level(counter) + 3, 0x2))
        case.drain()
        for counter in rows_a + rows_b:
            case.send(2, success(counter, 1))
        case.drain()
        for counter in rows_b:
            case.send(3, success(counter, 2))
        case.drain()

        # a clear behind a crossing, then counting again must not fire
        for counter in rows_a:
            case.send(0, counter_write(counter, 0))
        case.drain()
        for port in range(PORTS):
            for counter in rows_a:
                case.send(port, success(counter, 5))
        case.drain()

        # counter writes and disarms in line with increments to the same counters
        for counter in rows_a:
            case.send(0, arm(counter, 40, 0x1))
            case.send(0, success(counter, 10))
            case.send(0, counter_write(counter, 35))
            case.send(0, success(counter, 4))
            case.send(0, success(counter, 1))
            case.send(0, arm(counter, 50, 0x3))
            case.send(0, disarm(counter))
            case.send(0, success(counter, 20))
            case.send(0, arm(counter, 60, 0x4))
        for port in range(1, PORTS):
            for counter in filler:
                for _ in range(6):
                    case.send(port, success(counter, 1))
        case.drain()
        case.read_sequence_relative()
        case.drain()

    for bank in (0, 2):
        exact_distances(case, bank)
    case.read_sequence_relative()
    case.drain()
    case.finish()
    return case


def backlog(case, stall, lead, pattern):
    # port 3 fills its firing queue while fire_ready is low, so the sequencer stops and the first
    # register read of port 0 keeps its response. the later reads wait at the head of the port 0 FIFO
    # and hold its records there. after the release, port 0 records 3 to 30 or so issue in
    # consecutive cycles, so the pattern sits between leading and trailing fillers. the 36 arms
    # stall a queue of 32 entries as well. at the default depth of 16 they also fill the collector
    # and stop issue, but it drains while the three reads are answered.
    case.ready(0, ports=0x8)
    case.send_repeat(3, arm(stall, 0, 0x8), 36)
    case.wait(200)
    for _ in range(3):
        case.read(REG_CONFIG_DROPPED, stalled=True)
    for index in range(13):
        case.send(0, success(lead[index % len(lead)], 1))
    for rec in pattern:
        case.send(0, rec)
    for index in range(12):
        case.send(0, success(lead[index % len(lead)], 1))
    case.wait(250)
    case.ready(100, ports=0x8)
    case.drain()


def exact_distances(case, bank):
    stall = case.fresh(1, banks=((bank + 1) % PORTS,))[0]
    rows = case.fresh(42, banks=(bank,))
    lead, fillers, rows = rows[:8], rows[8:12], rows[12:]

    def spaced(first, second, distance):
        return [first] + [success(fillers[i], 1) for i in range(distance - 1)] + [second]

    def episodes(build):
        for distances in ((1, 2, 3), (4, 5)):
            pattern = []
            for distance in distances:
                pattern += build(distance)
            backlog(case, stall, lead, pattern)

    # increment then increment, threshold 2
    pairs = rows[:5]
    for counter in pairs:
        case.send(0, arm(counter, 2, 0x1))
    case.drain()
    episodes(lambda d: spaced(success(pairs[d - 1], 1), success(pairs[d - 1], 1), d))

    # arm then increment
    armed = rows[5:10]
    episodes(lambda d: spaced(arm(armed[d - 1], 1, 0x1), success(armed[d - 1], 1), d))

    # increment then an arm that fires at once
    counted = rows[10:15]
    episodes(lambda d: spaced(success(counted[d - 1], 3), arm(counted[d - 1], 3, 0x2), d))

    # an arm behind a fire at once writes its own mask and fires at once again
    twice = rows[15:20]
    episodes(lambda d: spaced(arm(twice[d - 1], 0, 0x2), arm(twice[d - 1], 0, 0x1), d))

    # a fire at once leaves no mask for the next arm, so the later crossing reaches port 1 alone
    narrowed = rows[20:25]
    episodes(lambda d: spaced(arm(narrowed[d - 1], 0, 0x1), arm(narrowed[d - 1], 2, 0x2), d))
    for counter in narrowed:
        case.send(0, success(counter, 2))
    case.drain()

    # two +1 one cycle apart across threshold 10, a clear, and counting again
    crossing, written, late, climbed = rows[25:27], rows[27], rows[28], rows[29]
    for counter in crossing + [written]:
        case.send(0, counter_write(counter, 9))
        case.send(0, arm(counter, 10, 0x1))
    case.send(0, arm(climbed, 10, 0x1))
    case.drain()
    pattern = []
    for counter in crossing:
        pattern += [success(counter, 1), success(counter, 1), counter_write(counter, 0), success(counter, 10)]
    pattern += [counter_write(written, 12), success(written, 1), counter_write(written, 0), success(written, 10)]
    backlog(case, stall, lead, pattern)

    # the same from a count of 0, one firing for each arm
    backlog(case, stall, lead, [success(climbed, 1)] * 12 + [counter_write(climbed, 0), success(climbed, 10)])
    case.send(0, arm(climbed, case.level(climbed) + 10, 0x1))
    for _ in range(12):
        case.send(0, success(climbed, 1))
    case.drain()

    # increment then a counter write, and an arm at the written level
    episodes(lambda d: spaced(success(late, 5), counter_write(late, 100 * d), d) + [arm(late, 100 * d, 0x1)])

    # every count exactly, by arms that fire at once only at the exact level
    for counter in rows[:30]:
        case.send(0, arm(counter, case.level(counter) + 1, 0x4))
        case.send(0, arm(counter, case.level(counter), 0x4))
    case.drain()


def run_arm(seed=18):
    case = Case("arm", seed)
    rng = case.rng
    start(case, ready=60)

    def step(port, rec):
        case.send(port, rec)
        case.drain()

    for _ in range(4):
        first, second = rng.sample(range(PORTS), 2)
        anyone = rng.randrange(PORTS)
        event = case.fresh(1)[0]

        # re-arm by another port after a firing gets only its own mask
        step(first, arm(event, 3, 1 << first))
        step(anyone, success(event, 3))
        step(second, arm(event, 5, 1 << second))
        step(anyone, success(event, 2))

        # two arms that fire at once
        step(first, arm(event, 2, 1 << first))
        step(second, arm(event, 4, 1 << second))

        # arms while armed OR their masks, the latest threshold holds
        step(first, arm(event, 20, 1 << first))
        step(second, arm(event, 9, 1 << second))
        step(first, success(event, 3))
        step(second, success(event, 1))

        # a disarm clears the mask, and a later arm brings only its own
        step(first, arm(event, 30, 0xF))
        step(0, disarm(event))
        step(second, success(event, 30))
        step(second, arm(event, 40, 1 << second))
        step(first, success(event, 5))

        # a counter write below an armed threshold keeps the arm
        step(0, counter_write(event, 0))
        step(first, arm(event, 100, 1 << first))
        step(0, counter_write(event, 99))
        step(second, success(event, 1))

        # at or above the threshold it fires at once and clears armed and mask
        step(first, arm(event, 300, 1 << first))
        step(anyone, failure(event, 7))
        step(0, counter_write(event, 300))
        step(second, arm(event, 400, 1 << second))
        step(0, counter_write(event, 1 << 40))
        step(anyone, success(event, 1000))
        step(0, counter_write(event, 5000))

        # armed below the top of the count, then wrapped by an increment
        step(0, counter_write(event, MASK48 - 1))
        step(first, arm(event, MASK48, 0xF))
        step(first, success(event, 2))
        step(first, arm(event, 50, 1 << second))
        step(first, success(event, 49))
        step(first, success(event, 1))

        # a crossing with mask zero still takes a sequence number
        step(second, arm(event, case.level(event) + 1, 0))
        step(first, success(event, 1))
        step(first, arm(event, case.level(event), 1 << first))

        # an arm with mask zero while armed keeps the stored mask
        step(first, arm(event, case.level(event) + 2, 0x3))
        step(second, arm(event, case.level(event) + 1, 0))
        step(second, success(event, 1))
        case.read_sequence_relative()
        case.drain()

    # one port, arms, increments and on port 0 counter writes, on its own counters in a row
    for port in range(PORTS):
        events = case.fresh(6)
        for _ in range(60):
            event = rng.choice(events)
            pick = rng.random()
            if pick < 0.4:
                case.send(port, arm(event, case.level(event) + rng.randrange(6), rng.randrange(16)))
            elif pick < 0.75 or port != 0:
                case.send(port, success(event, rng.randrange(1, 4)))
            else:
                case.send(port, counter_write(event, max(0, case.level(event) + rng.randrange(-2, 6))))
            if rng.random() < 0.1:
                case.drain()
        case.drain()
    case.read_sequence_relative()
    case.drain()
    case.finish()
    return case


def check_after(case, rng):
    counters = case.fresh(8)
    for index, counter in enumerate(counters):
        case.send(index % PORTS, arm(counter, 3, rng.randrange(1, 16)))
    case.drain()
    for index, counter in enumerate(counters):
        case.send((index + 1) % PORTS, success(counter, 2))
        case.send((index + 2) % PORTS, success(counter, 1))
    case.drain()
    case.read_sequence_relative()
    case.drain()


def reset_traffic(case, kind, rng):
    busy = case.fresh(40)
    case.begin_loose()
    for _ in range(300):
        for port in range(PORTS):
            counter = rng.choice(busy)
            pick = rng.random()
            if pick < 0.2:
                case.send(port, arm(counter, rng.randrange(12), 0xF))
            elif pick < 0.85:
                case.send(port, success(counter, 1))
            else:
                case.send(port, failure(counter, 5))
    case.wait(rng.randrange(150, 400))
    case.reset(kind)
    case.drain(quiet=60)
    case.capture_sequence()


def reset_sweep(case, kind, offsets):
    spare = case.fresh(1)[0]
    for offset in offsets:
        port = offset % PORTS
        probe = case.fresh(1)[0]
        case.send((port + 1) % PORTS, arm(probe, 1, 0xF))
        case.drain()

        # the reset falls a given number of cclk cycles after the probe's transfer
        case.begin_loose()
        case.send(port, success(probe, 1), probe=True)
        case.reset(kind, offset=offset)
        if kind & RESET_PORT:
            case.poke(0xF, arm(spare, 0, 0xF))

        if kind & RESET_CORE:
            follow = case.fresh(1)[0]
            case.send(port, arm(follow, 1, 0xF))
            case.drain()
            case.send((port + 2) % PORTS, success(follow, 1))
            case.drain()
            case.read(REG_SEQUENCE)
            case.read(REG_CONFIG_DROPPED)
            case.drain()
        else:
            # a replayed probe would leave a count of 2 and fire this arm at once
            case.drain(alike=True)
            case.capture_sequence()
            case.send_unmodeled(port, arm(probe, 2, 0xF))
            case.drain()
            case.read_sequence_relative()
        for p in range(PORTS):
            case.read(REG_NO_CREDIT + p)
        case.drain()


def run_reset(name, kind, seed):
    case = Case(name, seed)
    rng = case.rng
    start(case)

    # registers and an armed counter before any reset
    case.send(0, register_write(REG_CONFIG_DROPPED, 0x123))
    survivor = case.fresh(1)[0]
    case.send(1, arm(survivor, 6, 0xF))
    case.drain()
    case.send(2, success(survivor, 4))
    case.drain()

    # a quiet reset at minimum length, then accesses right after it
    case.reset(kind)
    case.read(REG_CONFIG_DROPPED)
    for port in range(PORTS):
        case.read(REG_NO_CREDIT + port)
    case.read(REG_SEQUENCE)
    case.drain()
    case.send(3, success(survivor, 2))
    case.drain()
    check_after(case, rng)

    # the same reset in test mode, with only one domain clocked for a while
    if kind == RESET_CORE:
        case.capture_clear(20)
        case.read(REG_SEQUENCE)
        case.drain()
        check_after(case, rng)
    if kind == RESET_PORT:
        case.stopped_port_reset()
        for port in range(PORTS):
            case.read(REG_NO_CREDIT + port)
        case.drain()
        check_after(case, rng)

    # mid-traffic with slow receivers, then known traffic again
    for _ in range(2):
        case.ready(70)
        reset_traffic(case, kind, rng)
        case.ready(100)
        check_after(case, rng)

    reset_sweep(case, kind, range(0, 30))
    check_after(case, rng)
    case.read(REG_CONFIG_DROPPED)
    case.drain()

    # core resets under traffic on every port, from a drained block
    if kind == RESET_CORE:
        start(case)
        busy_core_resets(case, rng)
    case.finish()
    return case


def run_errors(seed=19):
    case = Case("errors", seed)
    rng = case.rng
    start(case)

    # configuration is taken on port 0 only, and drops in one cycle all count
    events = case.fresh(6)
    for port in range(1, PORTS):
        case.send(port, counter_write(events[0], 77))
        case.send(port, disarm(events[1]))
        case.send(port, register_write(REG_CONFIG_DROPPED, 5))
        case.send(port, register_read(REG_SEQUENCE))
    case.send(0, arm(events[1], 4, 0xF))
    case.drain()
    case.hold(True)
    for port in range(1, PORTS):
        case.send(port, record(OP_CONFIG, events[2], rng.randrange(16), 1))
    case.hold(False)
    case.drain()
    case.read(REG_CONFIG_DROPPED)
    case.read(REG_RESERVED_DROPPED)
    case.drain()
    case.send(2, success(events[1], 4))
    case.drain()

    # reserved opcodes and sub-opcodes, and idle records
    for port in range(PORTS):
        for opcode in (5, 6, 7):
            case.send(port, record(opcode, events[3], 0xF, 5))
    for sub in range(SUB_READ_CLEAR + 1, 16):
        case.send(0, record(OP_CONFIG, events[3], sub, 9))
    case.send(1, record(OP_IDLE, events[3], 0xF, 1))
    case.drain()
    case.read(REG_RESERVED_DROPPED)
    case.read(REG_CONFIG_DROPPED)
    case.read_clear(events[3] & 0xF, upper=events[3] >> 4)
    case.drain()
    case.send(0, arm(events[3], 1, 0xF))
    case.drain()

    # register writes, read-only and unused addresses, upper ID bits ignored
    case.send(0, register_write(REG_CONFIG_DROPPED, 0xFFFFFE))
    case.send(0, register_write(REG_RESERVED_DROPPED, 0xFFFFFD))
    for address in range(2, 16):
        case.send(0, register_write(address, 0xABCDEF))
    case.drain()
    for address in range(16):
        case.read(address)
    case.read(REG_SEQUENCE, upper=0x1B)
    case.drain()
    for port in range(1, PORTS):
        case.send(port, disarm(events[4]))
    for _ in range(3):
        case.send(2, record(5, events[4]))
    case.drain()
    case.read(REG_CONFIG_DROPPED)
    case.read(REG_RESERVED_DROPPED)
    case.drain()
    case.send(0, register_write(REG_CONFIG_DROPPED, 0))
    case.send(0, register_write(REG_RESERVED_DROPPED, 0))
    case.drain()

    # reads behind a stalled sequencer get their responses one at a time, in order
    case.send(0, register_write(REG_CONFIG_DROPPED, 0x5A5A5A))
    case.drain()
    stall = case.fresh(1, banks=(1,))[0]
    case.ready(0, ports=0x8)
    case.send_repeat(3, arm(stall, 0, 0x8), 50)
    case.wait(300)
    for address in (REG_CONFIG_DROPPED, REG_RESERVED_DROPPED, REG_CONFIG_DROPPED):
        case.read(address, stalled=True)
    case.wait(300)
    case.ready(100, ports=0x8)
    case.drain()
    case.send(0, register_write(REG_CONFIG_DROPPED, 0))
    case.drain()

    # back-pressure until a port holds no credit, then records without one
    for round_index, port in enumerate((1, 3, 0, 2)):
        case.ready(0)
        stall = case.fresh(40, banks=(round_index,))
        for _ in range(4):
            for counter in stall:
                case.send(port, arm(counter, 0, 0xF))
        victim = case.fresh(1)[0]
        for _ in range(1 if round_index < 3 else 258):
            case.send(port, arm(victim, 0, 0xF), no_credit=True)
        for counter in case.fresh(4):
            case.send(port, arm(counter, 0, 0xF))
        case.wait(2500)
        case.valid_check(0xF)
        case.ready(100 if round_index % 2 == 0 else 40)
        case.drain()
        case.read(REG_NO_CREDIT + port)
        case.read(REG_SEQUENCE)
        case.drain()

    # a pclk capture in test mode takes exactly two firings from each waiting egress
    case.ready(0, ports=0x5)
    for counter in case.fresh(6):
        case.send(1, arm(counter, 0, 0x5))
    case.wait(300)
    case.capture(0x5)
    case.ready(100)
    case.drain()

    # slow receivers with firings on every mask
    case.ready(15)
    pool = case.fresh(40)
    for index in range(400):
        counter = pool[index % len(pool)]
        port = index % PORTS
        case.send(port, arm(counter, case.level(counter) + 1, rng.randrange(16)))
        case.send(port, success(counter, 1))
    case.drain()
    case.ready(100)
    case.read_sequence_relative()
    case.drain()

    read_clear_cases(case, events[3])

    # records on either side of a credit pulse. counters 389 and 105 of the directed case were used
    # earlier in this run, and the core resets of the read and clear cases have cleared them since
    start(case)
    credit_edge_cases(case)
    case.finish()
    return case


def reserved_drop(rng, port, counter):
    if port == 0 or rng.random() < 0.5:
        return record(rng.choice((5, 6, 7)), counter, rng.randrange(16), rng.randrange(1 << 48))
    return record(OP_CONFIG, counter, rng.randrange(SUB_READ_CLEAR + 1, 16), rng.randrange(1 << 48))


def config_drop(rng, counter):
    return record(OP_CONFIG, counter, rng.randrange(16), rng.randrange(1 << 48))


def drop_of(address):
    if address == REG_CONFIG_DROPPED:
        return (1, 2, 3), lambda rng, port, counter: config_drop(rng, counter)
    return (0, 1, 2, 3), reserved_drop


def aligned_drops(case, address, counter, subset, offsets, bursts, placement, clear):
    # port 0 leads with idle records and the read and clear goes out in slot 4. each other port
    # sends its burst from slot 3 + offset, so offset 0 meets a port 0 drop directly ahead of the
    # request. the pins do not show which cclk cycle each lands in, so the sweep covers them
    rng = case.rng
    ports, drop = drop_of(address)
    subset &= sum(1 << p for p in ports)
    case.hold(True)
    lead = [record(OP_IDLE, counter)] * 4
    if subset & 1 and placement < 0:
        lead[4 + placement] = drop(rng, 0, counter)
    for rec in lead:
        case.send(0, rec)
    clear()
    if subset & 1 and placement > 0:
        case.send(0, drop(rng, 0, counter))
    for port in ports:
        if port and subset >> port & 1:
            for _ in range(3 + offsets[port]):
                case.send(port, record(OP_IDLE, counter))
            for _ in range(bursts[port]):
                case.send(port, drop(rng, port, counter))
    case.hold(False)
    return sum(bursts[p] if p else 1 for p in ports if subset >> p & 1)


def clear_sweep(case, address, counter):
    rng = case.rng
    ports, _ = drop_of(address)
    subsets = [s for s in range(16) if not s & ~sum(1 << p for p in ports)]
    trials = []
    # aligned drops meet the request's own cycle in about one trial of three
    for subset in subsets:
        for offset in (-2, -1, 0, 0, 0, 0, 1, 2):
            trials.append((subset, [offset] * PORTS, [1] * PORTS, -1))
    for _ in range(6):
        for offset in (-1, 0, 1):
            trials.append((subsets[-1], [offset] * PORTS, [1] * PORTS, -1))
    for _ in range(3 * len(subsets)):
        trials.append((rng.choice(subsets), [rng.randrange(-3, 4) for _ in range(PORTS)],
                       [rng.choice((1, 1, 2, 3)) for _ in range(PORTS)], rng.choice((-3, -2, -1, -1, 1))))
    for subset, offsets, bursts, placement in trials:
        aligned_drops(case, address, counter, subset, offsets, bursts, placement,
                      lambda: case.read_clear(address, tally=True))
        case.wait(rng.randrange(20, 28))
    case.drain()

    # conservation: the responses and the register add up to every drop sent
    case.read(address)
    case.read_clear(address)
    case.read(address)
    case.drain()


def read_clear_cases(case, counter):
    rng = case.rng

    # sub-opcode 4 on ports 1 to 3 is a configuration drop only, 5 to 15 also a reserved one
    for port in range(1, PORTS):
        case.send(port, register_read_clear(REG_CONFIG_DROPPED))
        case.send(port, register_read_clear(REG_RESERVED_DROPPED, upper=port))
        case.drain()
        case.read(REG_CONFIG_DROPPED)
        case.read(REG_RESERVED_DROPPED)
        case.drain()
        for sub in range(SUB_READ_CLEAR, 16):
            case.send(port, record(OP_CONFIG, counter, sub, sub))
        case.drain()
        case.read(REG_CONFIG_DROPPED)
        case.read(REG_RESERVED_DROPPED)
        case.drain()
    case.hold(True)
    for port in range(1, PORTS):
        case.send(port, register_read_clear(port % 2, upper=port))
    case.hold(False)
    case.drain()
    case.read(REG_CONFIG_DROPPED)
    case.read(REG_RESERVED_DROPPED)
    case.drain()

    # read and clear of each drop count on a quiet block, also through the upper ID bits
    for address in (REG_CONFIG_DROPPED, REG_RESERVED_DROPPED):
        case.read_clear(address)
        case.read(address)
        case.read(address ^ 1)
        case.drain()
    case.send(0, register_write(REG_CONFIG_DROPPED, 0x00ABCD))
    case.send(0, register_write(REG_RESERVED_DROPPED, 0x001234))
    case.drain()
    case.read_clear(REG_RESERVED_DROPPED, upper=0x15)
    case.read(REG_RESERVED_DROPPED)
    case.read(REG_CONFIG_DROPPED)
    case.read_clear(REG_CONFIG_DROPPED, upper=0x0A)
    case.read_clear(REG_CONFIG_DROPPED)
    case.drain()

    # addresses 2 to 15 read as before and clear nothing
    case.send(0, register_write(REG_CONFIG_DROPPED, 0x00C0DE))
    case.send(0, register_write(REG_RESERVED_DROPPED, 0x00FEED))
    case.drain()
    for address in range(2, 16):
        case.read_clear(address)
    case.read_clear(REG_SEQUENCE, upper=0x1F)
    case.drain()
    for address in range(16):
        case.read(address)
    case.drain()

    # a read and clear behind a stalled sequencer answers in order between plain reads
    stall = case.fresh(1, banks=(1,))[0]
    case.ready(0, ports=0x8)
    case.send_repeat(3, arm(stall, 0, 0x8), 50)
    case.wait(300)
    for address in (REG_CONFIG_DROPPED, REG_RESERVED_DROPPED):
        case.read(address, stalled=True)
        case.read_clear(address, stalled=True)
        case.read(address, stalled=True)
    case.wait(300)
    case.ready(100, ports=0x8)
    case.drain()

    # each number of drop events in the request's cycle, and drops a cycle either side
    for address in (REG_CONFIG_DROPPED, REG_RESERVED_DROPPED):
        clear_sweep(case, address, counter)

    # saturated counts answer 0xFFFFFF, and the clear keeps only the drops of its own cycle
    for address in (REG_CONFIG_DROPPED, REG_RESERVED_DROPPED):
        ports, drop = drop_of(address)
        case.send(0, register_write(address, 0xFFFFFD))
        case.drain()
        for index in range(5):
            port = ports[index % len(ports)]
            case.send(port, drop(rng, port, counter))
        case.drain()
        case.read_clear(address)
        case.read(address)
        case.drain()
        for offset in range(-1, 2):
            case.send(0, register_write(address, 0xFFFFFF))
            case.drain()
            sent = aligned_drops(case, address, counter, 0xF, [offset] * PORTS, [1] * PORTS, -1,
                                 lambda: case.read_clear(address, stalled=True))
            case.drain()
            case.read_clear(address, at_most=sent)
            case.read(address)
            case.drain()

    # a read and clear whose response a port reset takes has still cleared its register
    for address in (REG_RESERVED_DROPPED, REG_CONFIG_DROPPED):
        ports, drop = drop_of(address)
        case.send(0, register_write(REG_CONFIG_DROPPED, 0x000123))
        case.send(0, register_write(REG_RESERVED_DROPPED, 0x000321))
        case.drain()
        case.ready(0, ports=0x1)
        case.read_clear(address, lost=True)
        case.wait(300)
        case.reset(RESET_PORT)
        case.ready(100, ports=0x1)
        for port in ports[-2:]:
            case.send(port, drop(rng, port, counter))
        case.drain()
        case.read(REG_CONFIG_DROPPED)
        case.read(REG_RESERVED_DROPPED)
        case.drain()

    # a read and clear as port 0's first record after each reset, among drops on ports 1 to 3
    for kind in (RESET_CORE, RESET_PORT, RESET_BOTH):
        case.send(0, register_write(REG_CONFIG_DROPPED, 0x004455))
        case.send(0, register_write(REG_RESERVED_DROPPED, 0x006677))
        case.drain()
        case.reset(kind)
        case.read_clear(REG_RESERVED_DROPPED)
        case.read_clear(REG_CONFIG_DROPPED, tally=True)
        for port in range(1, PORTS):
            case.send(port, record(OP_CONFIG, counter, rng.randrange(SUB_READ_CLEAR + 1), port))
        case.drain()
        case.read(REG_CONFIG_DROPPED)
        case.read_clear(REG_CONFIG_DROPPED)
        case.read(REG_CONFIG_DROPPED)
        case.read(REG_RESERVED_DROPPED)
        case.drain()


def credit_edge_cases(case):
    case.used |= {389, 105}

    # port 2 first, with the counters of the directed case, then every other port
    for port in (2, 0, 1, 3):
        if port == 2:
            victim, legal = 389, 105
        else:
            victim, legal = case.fresh(2, banks=(1,))
        filler = case.fresh(1, banks=(1,))[0]
        load = {other: case.fresh(1, banks=(1,))[0] for other in range(PORTS) if other != port}
        for burst in range(4):
            for other, counter in load.items():
                case.send_repeat(other, success(counter, 1), 120)
            case.credit_edge(port, victim, legal, filler, 8, same_cycle=burst % 2 == 1)
            case.drain()
            case.read_no_credit_sent(port)
            case.read(REG_SEQUENCE)
            case.drain()
    case.read_sequence_relative()
    for port in range(PORTS):
        case.read_no_credit_sent(port)
    case.drain()


def busy_core_resets(case, rng):
    # the fall swept across the pclk period, each reset at or above the minimum length
    resets = 40
    for index in range(resets):
        phase = 30 + (index * 1220) // (resets - 1)
        length = MIN_RESET_PCLK * 1280 if index % 4 == 0 else rng.randrange(MIN_RESET_PCLK * 1280, 16000)
        lead = rng.randrange(1, 13)
        case.busy_core_reset(phase, length, lead, lead + rng.randrange(2, 10))
        case.drain()
        if index % 8 == 7:
            for port in range(PORTS):
                case.read_no_credit_sent(port)
            case.drain()

    case.capture_sequence()
    check_after(case, rng)
    case.read(REG_CONFIG_DROPPED)
    case.drain()


def build_all():
    return [
        run_workload(),
        run_capacity(),
        run_fire_rate(),
        run_latency(),
        run_random(),
        run_merge(),
        run_forward(),
        run_arm(),
        run_reset("reset_core", RESET_CORE, 21),
        run_reset("reset_port", RESET_PORT, 22),
        run_reset("reset_both", RESET_BOTH, 23),
        run_errors(),
    ]


NAMES = {CMD_END: "end", CMD_SEND: "send", CMD_DRAIN: "drain", CMD_EXPECT: "expect", CMD_READREG: "read",
         CMD_SEQCHECK: "sequence check", CMD_MODE: "mode", CMD_WAIT: "wait", CMD_RESET: "reset",
         CMD_POKE: "poke", CMD_MEASURE: "measure", CMD_PCLK: "pclk", CMD_ORDER: "order",
         CMD_VALID: "valid check", CMD_REPEAT: "repeat", CMD_CAPTURE: "capture",
         CMD_CAPTURE_CLEAR: "capture clear", CMD_STOPPED_RESET: "stopped reset",
         CMD_CREDIT_EDGE: "credit edge", CMD_BUSY_RESET: "busy reset"}
OPCODES = {OP_IDLE: "idle", OP_SUCCESS: "success", OP_FAILURE: "failure", OP_ARM: "arm", OP_CONFIG: "config"}


def describe(word):
    command, a, b, data = word >> 88, (word >> 80) & 0xFF, (word >> 64) & 0xFFFF, word & ((1 << 64) - 1)
    text = f"{NAMES.get(command, hex(command)):14s} a={a:02x} b={b:<5d}"
    if command in (CMD_SEND, CMD_POKE, CMD_REPEAT):
        opcode, counter, field, operand = fields(data)
        text += f" port/mask {a & 0xF:x} {OPCODES.get(opcode, 'reserved ' + str(opcode))} counter {counter}"
        text += f" field {field:x} operand {operand:#x}"
    elif command == CMD_EXPECT:
        text += f" counter {data & 0x1FF} ports {a & 0xF:04b} count {b}" + (" at most" if a & EXPECT_AT_MOST else "")
    else:
        text += f" data {data:#x}"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", metavar="FOLDER")
    parser.add_argument("--list", metavar="RUN", help="print a run's commands with their word numbers")
    parser.add_argument("--around", type=int, default=None, metavar="WORD")
    args = parser.parse_args()
    cases = build_all()
    if args.list:
        case = next(c for c in cases if c.name == args.list)
        low, high = 0, len(case.words)
        if args.around is not None:
            low, high = max(0, args.around - 30), min(high, args.around + 5)
        for index in range(low, high):
            print(f"{index:6d} {describe(case.words[index])}")
        return 0
    for case in cases:
        line = f"{case.name:12s} {len(case.words):6d} words {case.firing_count:6d} crossings"
        if args.write:
            line += f"  {case.write(args.write)}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
