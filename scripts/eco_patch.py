#!/usr/bin/env python3
"""Netlist patch of a functional ECO, by matching nets by function.

Reads the netlist of the start layout and the netlist that synthesis gives for the changed RTL,
simulates both on the same random values of every register, port and register-file output,
and matches each net of the new netlist to a net of the start layout with the same function.
Every register input, register-file input and output port of the new netlist whose function the
start layout does not already give there is then rebuilt in the start layout: from matched nets
where they exist, with a copy of the new netlist's gate where none does. Gates of the start
layout that drive nothing afterwards are removed.

The patch is a Tcl file of three commands, which flow/eco_read_clear.tcl defines:
    eco_cell NAME MASTER {PIN NET ...}   new cell; a NET that the start lacks is created
    eco_connect INST PIN NET             pin of a start cell moved to another net
    eco_remove INST                      start cell that drives nothing once the pins have moved

usage: eco_patch.py --start final.v --new 1_synth.v --lib DIR --def final.def --out patch.tcl
       eco_patch.py --self-test          a wrong patch must fail the check of the patched netlist
"""

import argparse
import collections
import pathlib
import re
import subprocess
import sys
import tomllib
import zlib

import numpy as np

MACRO_OUTPUTS = {"rdata_out"}         # the register file's only output bus
INSERTED_OUTPUTS = ("scan_out",)      # outputs that only the layout drives
HELD = {"scan_en": 0, "test_mode": 0}   # the functional mode, as sign-off's [[inserted]] holds it


# ---------------------------------------------------------------- Liberty

def parse_liberty(folder):
    """cell -> (inputs, {output: function text}, sequential)"""
    cells = {}
    for path in sorted(pathlib.Path(folder).glob("*.lib*")):
        text = path.read_text()
        for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            i = start
            while depth:
                ch = text[i]
                depth += ch == "{"
                depth -= ch == "}"
                i += 1
            body = text[start:i]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable) \(", body))
            inputs, outputs = [], {}
            for pin in re.finditer(r"\n\s*pin \((\w+)\) \{", body):
                pbody = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction : (\w+);", pbody).group(1)
                if direction == "input":
                    inputs.append(pin.group(1))
                else:
                    function = re.search(r'function : "([^"]*)";', pbody)
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = (inputs, outputs, sequential)
    if not cells:
        raise SystemExit(f"eco_patch: no Liberty cell under {folder}")
    return cells


def compile_function(text):
    expr = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expr = re.sub(r"(\w+)'", r"(~\1)", expr)
    expr = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expr)
    return compile(expr, text, "eval")


# ---------------------------------------------------------------- Verilog

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def norm(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def parse_verilog(path):
    """returns (inputs, outputs, {inst: (master, {pin: net})})"""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");") + 2:]
    inputs, outputs = [], []
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = norm(name)
            if width:
                hi, lo = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{b}]" for b in range(min(hi, lo), max(hi, lo) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).extend(bits)
    if re.search(r"\bassign\b", body):
        raise SystemExit(f"eco_patch: {path} has assign statements, which this reader does not take")
    insts = {}
    pattern = re.compile(r"(\w+)\s+(" + NAME + r")\s*\((\s*\..*?)\);", re.S)
    for master, inst, conns in pattern.findall(body):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", conns):
            net = net.strip()
            if net.startswith("{"):
                # a bus pin, most significant bit first
                bits = [norm(bit) for bit in net.strip("{} \n").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = norm(net)
        insts[norm(inst)] = (master, pins)
    if not insts:
        raise SystemExit(f"eco_patch: no instance read from {path}")
    return inputs, outputs, insts


def read_locations(path):
    locations = {}
    text = pathlib.Path(path).read_text()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for inst, x, y in re.findall(r"- (\S+) \S+.*?\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        locations[inst.replace("\\", "")] = (int(x), int(y))
    return locations


# ---------------------------------------------------------------- simulation

class Netlist:
    def __init__(self, path, cells, parsed=None):
        self.inputs, self.outputs, self.insts = parsed or parse_verilog(path)
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for inst, (master, pins) in self.insts.items():
            if master not in cells:
                if not master.startswith("fakeregfile"):
                    raise SystemExit(f"eco_patch: {inst} is a {master}, which no Liberty file gives")
                for pin, net in pins.items():
                    if pin.split("[")[0] in MACRO_OUTPUTS:
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                continue
            inputs, outputs, _ = cells[master]
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def is_cut(self, inst):
        master = self.insts[inst][0]
        return master not in self.cells or self.cells[master][2]

    def simulate(self, seeds):
        """net -> uint64 array; seeds(key) gives the value of a cut point"""
        value = {}
        for name in self.inputs:
            value[name] = seeds(("port", name))
        for const, bit in (("1'b0", 0), ("1'b1", 1), ("1'h0", 0), ("1'h1", 1)):
            value[const] = np.full(WORDS, -bit, dtype=np.int64).view(np.uint64)
        for inst, (master, pins) in self.insts.items():
            if self.is_cut(inst):
                for pin, net in pins.items():
                    if net in self.driver and self.driver[net][0] == inst:
                        if master.startswith(("DFF", "SDF")) and pin == "QN":
                            value[net] = ~seeds(("reg", inst))
                        elif master.startswith(("DFF", "SDF")) and pin == "Q":
                            value[net] = seeds(("reg", inst))
                        else:
                            value[net] = seeds(("pin", inst, pin))
        compiled = {}
        order = []
        state = {}

        def visit(net):
            stack = [net]
            while stack:
                n = stack[-1]
                if n in value or state.get(n) == 2:
                    stack.pop()
                    continue
                if n not in self.driver:
                    value[n] = np.zeros(WORDS, dtype=np.uint64)   # undriven reads 0
                    stack.pop()
                    continue
                inst, pin = self.driver[n]
                master, pins = self.insts[inst]
                pending = [pins[p] for p in self.cells[master][0] if pins.get(p) not in value]
                if state.get(n) == 1 or not pending:
                    v = {p: value[pins[p]] for p in self.cells[master][0] if p in pins}
                    for p in self.cells[master][0]:
                        if p not in v:
                            raise SystemExit(f"eco_patch: {inst}/{p} is not connected")
                    key = (master, pin)
                    if key not in compiled:
                        compiled[key] = compile_function(self.cells[master][1][pin])
                    result = eval(compiled[key], {}, {"v": v})
                    if not isinstance(result, np.ndarray):      # a tie cell's constant
                        result = np.full(WORDS, -(int(result) & 1), dtype=np.int64).view(np.uint64)
                    value[n] = result
                    state[n] = 2
                    stack.pop()
                else:
                    if state.get(n) == 1:
                        raise SystemExit(f"eco_patch: combinational loop at {n}")
                    state[n] = 1
                    stack.extend(pending)
        for net in list(self.driver):
            visit(net)
        for net in list(self.loads):
            visit(net)
        return value


COUNTEREXAMPLES = []            # cut point -> value, from the equivalence checker, one word each
RANDOM_WORDS = 128
WORDS = RANDOM_WORDS + 64


def seed_source(seed):
    cache = {}
    rng = np.random.default_rng(seed)

    def seeds(key):
        if key[0] == "port" and key[1] in HELD:
            return np.full(WORDS, -HELD[key[1]], dtype=np.int64).view(np.uint64)
        if key not in cache:
            # a quarter of the patterns each with ones at 1/2, 1/8, 7/8 and 1/32 density, so
            # that wide conditions meet both values; then a word for each counterexample, in
            # which the cut points that it names take its values
            words = []
            quarter = RANDOM_WORDS // 4
            words.append(rng.integers(0, 2**63, quarter, dtype=np.uint64) * 2 + rng.integers(0, 2, quarter, dtype=np.uint64))
            for density in (1 / 8, 7 / 8, 1 / 32):
                bits = rng.random((quarter, 64)) < density
                words.append(np.packbits(bits, axis=1, bitorder="little").view(np.uint64).ravel())
            # bit 0 of the word is the counterexample, and the other bits flip each of its
            # values with a chance of 1/64, which reaches the conditions next to it
            extra = rng.integers(0, 2**63, WORDS - RANDOM_WORDS, dtype=np.uint64) * 2
            first = max(0, len(COUNTEREXAMPLES) - (WORDS - RANDOM_WORDS))
            for index, example in enumerate(COUNTEREXAMPLES[first:], first):
                if key in example:
                    own = np.random.default_rng(zlib.crc32(repr((index, key)).encode()))
                    flips = np.packbits(own.random(64) < 1 / 64, bitorder="little").view(np.uint64)[0]
                    flips &= np.uint64(0xFFFFFFFFFFFFFFFE)
                    value = np.uint64(0xFFFFFFFFFFFFFFFF) if example[key] else np.uint64(0)
                    extra[index - first] = value ^ flips
            words.append(extra)
            cache[key] = np.concatenate(words)
        return cache[key]
    return seeds


def key_of(array):
    return array.tobytes()


# ---------------------------------------------------------------- patch

def registers(netlist):
    return {inst for inst, (master, _) in netlist.insts.items() if master.startswith(("DFF", "SDF"))}


def match_registers(start, new, log):
    """new register name -> start register name

    Synthesis merges equal registers and names arrays of registers after a choice that changes
    with unrelated edits, so one name can stand for another register in each netlist. Pairs
    start from equal names and are kept only where both next-state functions agree with paired
    registers given equal values. With every unpaired register held at one constant in both
    netlists, the others pair by the signature of their next-state functions at both constants.
    """
    new_regs, start_regs = registers(new), registers(start)
    pairs = {name: name for name in new_regs & start_regs}
    for _ in range(6):
        base = seed_source(3)

        def seeds_for(netlist, held=None):
            back = {}
            if netlist is new:
                back = pairs

            def seeds(key):
                if key[0] == "reg":
                    name = back.get(key[1], key[1])
                    paired = name in pairs.values() if netlist is start else key[1] in pairs
                    if held is not None and not paired:
                        return np.full(WORDS, -held, dtype=np.int64).view(np.uint64)
                    if not paired:
                        return base(("unpaired", id(netlist), key[1]))
                    return base(("reg", name))
                return base(key)
            return seeds

        start_value = start.simulate(seeds_for(start))
        new_value = new.simulate(seeds_for(new))
        bad = [name for name, other in pairs.items()
               if key_of(new_value[new.insts[name][1]["D"]]) != key_of(start_value[start.insts[other][1]["D"]])]
        for name in bad:
            del pairs[name]
        only_new = sorted(new_regs - set(pairs))
        only_start = sorted(start_regs - set(pairs.values()))
        if not only_new and not only_start:
            break
        signatures = collections.defaultdict(bytes)
        for held in (0, 1):
            start_value = start.simulate(seeds_for(start, held))
            new_value = new.simulate(seeds_for(new, held))
            for name in only_start:
                signatures[("start", name)] += key_of(start_value[start.insts[name][1]["D"]])
            for name in only_new:
                signatures[("new", name)] += key_of(new_value[new.insts[name][1]["D"]])
        # an equal name with an equal signature pairs first; otherwise only a signature that
        # one register of each netlist has
        by_signature = collections.defaultdict(lambda: ([], []))
        for name in only_start:
            by_signature[signatures[("start", name)]][0].append(name)
        for name in only_new:
            by_signature[signatures[("new", name)]][1].append(name)
        added = 0
        for starts, news in by_signature.values():
            for name in [n for n in news if n in starts]:
                pairs[name] = name
                starts.remove(name)
                news.remove(name)
                added += 1
            if len(starts) == 1 and len(news) == 1:
                pairs[news[0]] = starts[0]
                added += 1
        if not added and not bad:
            break
    # registers whose next state the change alters keep their names
    only_start = set(start_regs - set(pairs.values()))
    changed = [name for name in sorted(new_regs - set(pairs)) if name in only_start]
    for name in changed:
        pairs[name] = name
    log.append(f"registers whose next state changes: {len(changed)}: {' '.join(changed)}")
    only_new = sorted(new_regs - set(pairs))
    only_start = sorted(start_regs - set(pairs.values()))
    if only_new:
        raise SystemExit(f"eco_patch: the new netlist adds {only_new[0]} and {len(only_new) - 1} more registers that pair with none of the start layout; a netlist patch cannot place a new register in a chain")
    if only_start:
        raise SystemExit(f"eco_patch: the new netlist lacks the register {only_start[0]} and {len(only_start) - 1} more")
    alias = {name: other for name, other in pairs.items() if name != other}
    log.append(f"registers paired by function under other names: {len(alias)}")
    return alias


def make_patch(start, new, locations, log, alias):
    seeds = seed_source(7)

    def new_seeds(key):
        if key[0] == "reg" and key[1] in alias:
            return seeds(("reg", alias[key[1]]))
        return seeds(key)
    start_value = start.simulate(seeds)
    new_value = new.simulate(new_seeds)

    by_function = collections.defaultdict(list)
    for net, array in start_value.items():
        if net.startswith("1'"):
            continue
        if net in start.driver:
            by_function[key_of(array)].append(net)

    # sinks: register, register-file and clock-gate inputs and output ports of the new netlist
    sinks = []
    for inst, (master, pins) in new.insts.items():
        if not new.is_cut(inst):
            continue
        start_inst = alias.get(inst, inst)
        if start_inst not in start.insts:
            raise SystemExit(f"eco_patch: the new netlist adds {inst}, which a netlist patch cannot place in a chain")
        for pin, net in pins.items():
            if pin in ("CLK", "clk") or (net in new.driver and new.driver[net][0] == inst):
                continue
            if master in new.cells and pin not in new.cells[master][0]:
                continue
            sinks.append((start_inst, pin, net))
    for port in new.outputs:
        if not port.startswith(INSERTED_OUTPUTS):
            sinks.append((None, port, port))

    cells, connects = [], []
    made = {}
    counter = [0]
    hints = {}

    def location(inst):
        return locations.get(inst, (0, 0))

    modified = set()      # start nets whose driver a reuse rewires, which no longer have their function
    used = set()          # start nets that the patch reads

    def choose(candidates, near):
        candidates = [net for net in candidates if net not in modified]
        if not candidates:
            return None

        def distance(net):
            inst = start.driver[net][0]
            x, y = location(inst)
            return abs(x - near[0]) + abs(y - near[1])
        chosen = min(candidates, key=lambda n: (distance(n), n))
        used.add(chosen)
        return chosen

    def realize(net, near):
        array = new_value[net]
        chosen = choose(by_function.get(key_of(array), []), near)
        if chosen:
            return chosen
        if net in made:
            return made[net]
        source = choose(by_function.get(key_of(~array), []), near)
        counter[0] += 1
        index = counter[0]
        name = f"eco_n{index}"
        made[net] = name
        if source:
            cells.append((f"eco_g{index}", "INVx1_ASAP7_75t_R", [("A", source), ("Y", name)]))
            return name
        inst, pin = new.driver[net]
        master, pins = new.insts[inst]
        if new.cells[master][1][pin] == "A":
            # a buffer of the new netlist is left to the repair
            made[net] = realize(pins["A"], near)
            return made[net]
        conns = []
        for p in new.cells[master][0]:
            conns.append((p, realize(pins[p], near)))
        conns.append((pin, name))
        cells.append((f"eco_g{index}", master, conns))
        hints[f"eco_g{index}"] = near
        return name

    def function(netlist, inst, pin):
        master = netlist.insts[inst][0]
        return netlist.cells[master][1].get(pin) if master in netlist.cells else None

    def reuse(start_net, net, near):
        """Where the start's driver of a changed sink is the new netlist's gate with other
        inputs (a select or an enable), its inputs are moved and no cell is added. Buffers
        with one load between that gate and the sink are passed through."""
        if start_net not in start.driver or net not in new.driver:
            return None
        gate, gate_pin = start.driver[start_net]
        chain = [start_net]
        while (not start.is_cut(gate) and len(start.loads[start_net]) == 1
               and function(start, gate, gate_pin) == "A" and start.insts[gate][1]["A"] in start.driver):
            start_net = start.insts[gate][1]["A"]
            gate, gate_pin = start.driver[start_net]
            chain.append(start_net)
        model, model_pin = new.driver[net]
        if (start.is_cut(gate) or new.is_cut(model) or len(start.loads[start_net]) != 1
                or any(n in used for n in chain)
                or start_net in start.outputs or gate_pin != model_pin
                or function(start, gate, gate_pin) != function(new, model, model_pin)
                or function(start, gate, gate_pin) in ("A", "!A")):
            return None
        modified.update(chain)
        for p in new.cells[new.insts[model][0]][0]:
            target = realize(new.insts[model][1][p], near)
            if target != start.insts[gate][1][p]:
                connects.append((gate, p, target))
        return gate

    def cost(net, counted):
        """cells that realize() would add for net, each counted once"""
        if net in counted or net in made:
            return 0
        array = new_value[net]
        if any(n not in modified for n in by_function.get(key_of(array), [])):
            return 0
        counted.add(net)
        if any(n not in modified for n in by_function.get(key_of(~array), [])):
            return 1
        inst, pin = new.driver[net]
        master, pins = new.insts[inst]
        if new.cells[master][1][pin] == "A":
            return cost(pins["A"], counted)
        return 1 + sum(cost(pins[p], counted) for p in new.cells[master][0])

    def cone(net, limit=600):
        seen, stack = [], [net]
        while stack and len(seen) < limit:
            n = stack.pop()
            if n in seen or n not in new.driver or n.startswith("1'"):
                continue
            seen.append(n)
            inst, _ = new.driver[n]
            if not new.is_cut(inst):
                master, pins = new.insts[inst]
                stack.extend(pins[p] for p in new.cells[master][0])
        return seen

    inverted_nets = {}

    def inverted(net, near):
        if net not in inverted_nets:
            counter[0] += 1
            name = f"eco_n{counter[0]}"
            cells.append((f"eco_g{counter[0]}", "INVx1_ASAP7_75t_R", [("A", net), ("Y", name)]))
            inverted_nets[net] = name
        return inverted_nets[net]

    def around_old(start_net, net, near):
        """The new function as the start's function at the sink combined with one or two nets
        of the new cone (an AND or OR with an enable, or a select between the old value and
        a new one), where that costs fewer cells than a copy of the cone."""
        if start_net not in start_value or start_net in modified or start_net not in start.driver:
            return None
        new_array, old_array = new_value[net], start_value[start_net]
        changes = new_array ^ old_array
        nets = cone(net)
        best = (cost(net, set()), None)
        selects = []
        for candidate in nets:
            for invert in (False, True):
                value = ~new_value[candidate] if invert else new_value[candidate]
                extra = cost(candidate, set()) + invert + 1
                if np.array_equal(old_array & value, new_array):
                    best = min(best, (extra, ("AND", candidate, invert, None)), key=lambda b: b[0])
                elif np.array_equal(old_array | value, new_array):
                    best = min(best, (extra, ("OR", candidate, invert, None)), key=lambda b: b[0])
                elif not np.any(changes & ~value):
                    selects.append((candidate, invert, value))
        for select, invert, value in selects[:8]:
            for other in nets:
                if not np.any((new_value[other] ^ new_array) & value):
                    extra = cost(select, set()) + cost(other, set()) + 2
                    best = min(best, (extra, ("MUX", select, invert, other)), key=lambda b: b[0])
        if best[1] is None:
            return None
        form, select, invert, other = best[1]
        used.add(start_net)
        control = realize(select, near)
        counter[0] += 1
        index = counter[0]
        name = f"eco_n{index}"
        if form == "MUX":
            data = realize(other, near)
            selected, held = (inverted(control, near), control) if invert else (control, inverted(control, near))
            cells.append((f"eco_g{index}", "AO22x1_ASAP7_75t_R",
                          [("A1", selected), ("A2", data), ("B1", held), ("B2", start_net), ("Y", name)]))
        else:
            if invert:
                control = inverted(control, near)
            master = "AND2x2_ASAP7_75t_R" if form == "AND" else "OR2x2_ASAP7_75t_R"
            cells.append((f"eco_g{index}", master, [("A", start_net), ("B", control), ("Y", name)]))
        return name

    changed_sinks = 0
    for inst, pin, net in sinks:
        if inst is None:
            start_net = pin
            if key_of(start_value.get(start_net, np.zeros(0))) == key_of(new_value[net]):
                continue
            raise SystemExit(f"eco_patch: output port {pin} changes function; this patch does not rewire ports")
        start_net = start.insts[inst][1].get(pin)
        if start_net is not None and key_of(start_value[start_net]) == key_of(new_value[net]):
            continue
        changed_sinks += 1
        reused = reuse(start_net, net, location(inst))
        if reused:
            log.append(f"sink {inst}/{pin}: {reused} rewired")
            continue
        target = around_old(start_net, net, location(inst)) or realize(net, location(inst))
        connects.append((inst, pin, target))
        log.append(f"sink {inst}/{pin}: {start_net} -> {target}")

    # A new net with many loads gets a buffer for each group of up to ten of them, by place:
    # the resizer in the ECO stage cannot buffer it where a start cell that dont_touch holds is
    # among its loads (RSZ-3006), and one new gate on 54 loads missed setup by 10 ps.
    def place_of(inst):
        if inst in locations:
            return locations[inst]
        return hints.get(inst, (0, 0))
    uses = collections.defaultdict(list)
    for position, (name, master, conns) in enumerate(cells):
        for p, net in conns[:-1]:
            uses[net].append(("cell", position, p, name))
    for position, (inst, pin, target) in enumerate(connects):
        uses[target].append(("pin", position, pin, inst))
    for net, loads in sorted(uses.items()):
        if not net.startswith("eco_n") or len(loads) <= 12:
            continue
        loads.sort(key=lambda load: (place_of(load[3])[0] // 20000, place_of(load[3])[1], load[3]))
        groups = [loads[i:i + 10] for i in range(0, len(loads), 10)]
        for number, group in enumerate(groups):
            counter[0] += 1
            branch = f"eco_n{counter[0]}"
            cells.append((f"eco_g{counter[0]}", "BUFx4f_ASAP7_75t_R", [("A", net), ("Y", branch)]))
            for kind, position, p, _ in group:
                if kind == "cell":
                    name, master, conns = cells[position]
                    cells[position] = (name, master, [(q, branch if (q == p and n == net) else n) for q, n in conns])
                else:
                    inst, pin, _ = connects[position]
                    connects[position] = (inst, pin, branch)
        log.append(f"net {net}: {len(loads)} loads on {len(groups)} buffers")

    # start cells that drive nothing once the pins have moved
    loads = collections.Counter()
    for net, pins in start.loads.items():
        loads[net] = len(pins)
    for port in start.outputs:
        loads[port] += 1
    for inst, pin, target in connects:
        old = start.insts[inst][1].get(pin)
        if old is not None:
            loads[old] -= 1
        loads[target] += 1
    for _, _, conns in cells:
        for p, net in conns[:-1]:
            loads[net] += 1
    removed = []
    queue = [net for net in list(loads) if loads[net] == 0]
    seen = set()
    while queue:
        net = queue.pop()
        if net not in start.driver:
            continue
        inst = start.driver[net][0]
        if inst in seen or start.is_cut(inst):
            continue
        master, pins = start.insts[inst]
        outs = [pins[p] for p in start.cells[master][1] if p in pins]
        if any(loads[o] > 0 for o in outs):
            continue
        seen.add(inst)
        removed.append(inst)
        for p in start.cells[master][0]:
            if p in pins:
                loads[pins[p]] -= 1
                if loads[pins[p]] == 0:
                    queue.append(pins[p])
    matched = sum(1 for n in new_value if n in new.driver and key_of(new_value[n]) in by_function)
    log.append(f"new netlist: {len(new.driver)} driven nets, {matched} matched by function in the start layout")
    log.append(f"sinks whose function changed: {changed_sinks}; cells added {len(cells)}, removed {len(removed)}")
    return cells, connects, removed, alias


def write_patch(path, cells, connects, removed, header):
    def quote(name):
        return "{" + name + "}"
    with open(path, "w") as out:
        out.write(f"# generated by scripts/eco_patch.py, do not edit\n# {header}\n")
        for name, master, conns in cells:
            pins = " ".join(f"{p} {quote(n)}" for p, n in conns)
            out.write(f"eco_cell {name} {master} {{{pins}}}\n")
        for inst, pin, net in connects:
            out.write(f"eco_connect {quote(inst)} {pin} {quote(net)}\n")
        for inst in removed:
            out.write(f"eco_remove {quote(inst)}\n")


def apply_patch(start, cells, connects, removed):
    """the start netlist with the patch applied, in memory"""
    insts = {k: (m, dict(p)) for k, (m, p) in start.insts.items()}
    for name, master, conns in cells:
        insts[name] = (master, dict(conns))
    for inst, pin, net in connects:
        insts[inst][1][pin] = net
    for inst in removed:
        del insts[inst]
    return insts


def truth_rows(cells, master, pin):
    inputs = cells[master][0]
    code = compile_function(cells[master][1][pin])
    rows = []
    for index in range(1 << len(inputs)):
        v = {p: (index >> k) & 1 for k, p in enumerate(inputs)}
        if eval(code, {}, {"v": v}) & 1:
            rows.append(("".join(str(v[p]) for p in inputs) + " 1").strip())
    return inputs, rows


def cut_key(netlist, alias, inst, pin):
    master = netlist.insts[inst][0]
    if master.startswith(("DFF", "SDF")) and pin in ("Q", "QN"):
        return ("reg", alias.get(inst, inst)), pin == "QN"
    return ("pin", inst, pin), False


def write_blif(path, netlist, alias, outputs, names, rows_cache):
    """netlist as a BLIF model; cut points are inputs named by names[key], outputs[i] = net"""
    lines = [".model m", ".inputs " + " ".join(sorted(names.values())),
             ".outputs " + " ".join(f"o{i}" for i in range(len(outputs)))]
    ident = {}

    def net_id(net):
        if net not in ident:
            ident[net] = f"n{len(ident)}"
        return ident[net]
    driven = set()
    for name in netlist.inputs:
        key = ("port", name)
        if name in HELD:
            lines.append(f".names {net_id(name)}" + ("\n1" if HELD[name] else ""))
        else:
            lines.append(f".names {names[key]} {net_id(name)}\n1 1")
        driven.add(name)
    for inst, (master, pins) in netlist.insts.items():
        if netlist.is_cut(inst):
            for pin, net in pins.items():
                if net in netlist.driver and netlist.driver[net][0] == inst:
                    key, inverted = cut_key(netlist, alias, inst, pin)
                    lines.append(f".names {names[key]} {net_id(net)}\n{'0' if inverted else '1'} 1")
                    driven.add(net)
            continue
        for pin, net in pins.items():
            if pin not in netlist.cells[master][1] or netlist.driver.get(net, (None,))[0] != inst:
                continue
            if (master, pin) not in rows_cache:
                rows_cache[(master, pin)] = truth_rows(netlist.cells, master, pin)
            inputs, rows = rows_cache[(master, pin)]
            lines.append(".names " + " ".join(net_id(pins[p]) for p in inputs) + f" {net_id(net)}")
            lines.extend(rows)
            driven.add(net)
    for const, bit in (("1'b0", 0), ("1'b1", 1)):
        lines.append(f".names {net_id(const)}" + ("\n1" if bit else ""))
        driven.add(const)
    for net in list(ident):
        if net not in driven:
            lines.append(f".names {ident[net]}")          # undriven reads 0
    for index, net in enumerate(outputs):
        lines.append(f".names {net_id(net)} o{index}\n1 1")
    lines.append(".end")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def prove(start, patched_insts, new, alias, folder):
    """ABC's combinational check of every sink of the patched start against the new netlist;
    returns None when equal, else the counterexample as cut point -> value"""
    patched = Netlist(None, start.cells, (start.inputs, start.outputs, patched_insts))
    pairs = []
    for inst, (master, pins) in new.insts.items():
        if not new.is_cut(inst):
            continue
        start_inst = alias.get(inst, inst)
        for pin, net in pins.items():
            if pin in ("CLK", "clk") or (master in new.cells and pin not in new.cells[master][0]):
                continue
            if net in new.driver and new.driver[net][0] == inst:
                continue
            pairs.append((patched_insts[start_inst][1][pin], net))
    for port in new.outputs:
        if not port.startswith(INSERTED_OUTPUTS):
            pairs.append((port, port))
    keys = set()
    for netlist, names in ((patched, {}), (new, alias)):
        for name in netlist.inputs:
            keys.add(("port", name))
        for inst, (master, pins) in netlist.insts.items():
            if netlist.is_cut(inst):
                for pin, net in pins.items():
                    if net in netlist.driver and netlist.driver[net][0] == inst:
                        keys.add(cut_key(netlist, names, inst, pin)[0])
    names = {key: f"i{index}" for index, key in enumerate(sorted(keys, key=str))}
    rows_cache = {}
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    write_blif(folder / "patched.blif", patched, {}, [a for a, _ in pairs], names, rows_cache)
    write_blif(folder / "new.blif", new, alias, [b for _, b in pairs], names, rows_cache)
    result = subprocess.run(["yosys-abc", "-c", f"cec -T 900 -C 1000000 {folder / 'patched.blif'} {folder / 'new.blif'}"],
                            capture_output=True, text=True, timeout=1800)
    text = result.stdout + result.stderr
    (folder / "cec.log").write_text(text)
    if "Networks are equivalent" in text:
        return None
    if "NOT EQUIVALENT" not in text:
        raise SystemExit(f"eco_patch: ABC's cec gave no verdict, see {folder / 'cec.log'}")
    match = re.search(r"^INPUT: (.*?)\.\s+OUTPUT:", text, re.M)
    if not match:
        raise SystemExit(f"eco_patch: ABC's cec gave no input pattern, see {folder / 'cec.log'}")
    back = {v: k for k, v in names.items()}
    example = {back[name]: int(value) for name, value in re.findall(r"(i\d+) = 1'h([01])", match.group(1))}
    if len(example) != len(names):
        raise SystemExit(f"eco_patch: ABC's counterexample gives {len(example)} of {len(names)} inputs, see {folder / 'cec.log'}")
    failed = re.search(r"Verification failed for at least \d+ outputs:\s*(\S+)", text)
    if not failed:
        raise SystemExit(f"eco_patch: ABC's cec named no failing output, see {folder / 'cec.log'}")
    pair = pairs[int(failed.group(1)[1:])]
    # Only the cut points that the failing input depends on keep the counterexample's values;
    # the others stay random, so that the inputs beside it that the same condition changes
    # show too.
    support = set()
    for netlist, names_of, net in ((patched, {}, pair[0]), (new, alias, pair[1])):
        seen, stack = set(), [net]
        while stack:
            n = stack.pop()
            if n in seen:
                continue
            seen.add(n)
            if n in netlist.inputs:
                support.add(("port", n))
            if n not in netlist.driver:
                continue
            inst, pin = netlist.driver[n]
            if netlist.is_cut(inst):
                support.add(cut_key(netlist, names_of, inst, pin)[0])
                continue
            master, pins = netlist.insts[inst]
            stack.extend(pins[p] for p in netlist.cells[master][0])
    return {key: value for key, value in example.items() if key in support}, pair


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start")
    parser.add_argument("--new")
    parser.add_argument("--lib")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--out")
    parser.add_argument("--log")
    parser.add_argument("--work", default="eco_patch_work", help="folder for the proof's files")
    parser.add_argument("--frozen", help="sign-off configuration whose [frozen] except must list the removed cells")
    parser.add_argument("--fault", action="store_true",
                        help="drop the patch's last rewired pin, which the check must reject")
    args = parser.parse_args()
    cells_lib = parse_liberty(args.lib)
    start = Netlist(args.start, cells_lib)
    new = Netlist(args.new, cells_lib)
    locations = read_locations(args.def_file) if args.def_file else {}
    log = []
    alias = match_registers(start, new, log)
    # Random values miss rare conditions, so the patch is proved by ABC, and each
    # counterexample joins the values of the next round.
    for round_ in range(1, 41):
        round_log = list(log)
        cells, connects, removed, _ = make_patch(start, new, locations, round_log, alias)
        patched = apply_patch(start, cells, connects, removed)
        outcome = prove(start, patched, new, alias, args.work)
        print(f"round {round_}: {round_log[-1]}; " + ("proved equal" if outcome is None else f"counterexample at {outcome[1]}"))
        if outcome is None:
            break
        COUNTEREXAMPLES.append(outcome[0])
    log = round_log
    if args.fault and outcome is None:
        connects = connects[:-1]
        outcome = prove(start, apply_patch(start, cells, connects, removed), new, alias, args.work)
        print("fault: the patch without its last moved pin " + ("proved equal" if outcome is None else f"gives a counterexample at {outcome[1]}"))
    bad = [] if outcome is None else [str(outcome[1])]
    for line in log:
        if not line.startswith("sink "):
            print(line[:300])
    counts = collections.Counter(m for _, m, _ in cells)
    print("added by master: " + ", ".join(f"{m} {c}" for m, c in sorted(counts.items())))
    removed_counts = collections.Counter(start.insts[i][0] for i in removed)
    print("removed by master: " + ", ".join(f"{m} {c}" for m, c in sorted(removed_counts.items())))
    if args.log:
        pathlib.Path(args.log).write_text("\n".join(log) + "\n")
    if bad:
        print(f"ECO PATCH FAIL: the patched netlist differs from the new netlist at {bad[0]}")
        return 1
    if args.out:
        write_patch(args.out, cells, connects, removed,
                    f"{len(cells)} cells added, {len(connects)} pins moved, {len(removed)} cells removed")
    if args.frozen:
        with open(args.frozen, "rb") as handle:
            listed = set(tomllib.load(handle).get("frozen", {}).get("except", []))
        if listed != set(removed):
            print(f"ECO PATCH FAIL: [frozen] except of {args.frozen} lists {len(listed)} cells, the patch removes "
                  f"{len(removed)}; not listed: {sorted(set(removed) - listed)[:5]}, listed but kept: {sorted(listed - set(removed))[:5]}")
            return 1
    print(f"ECO PATCH PASS: {len(cells)} cells added, {len(connects)} pins moved, {len(removed)} cells removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
