#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : flush test of every scan chain
# ============================================================================

import argparse
import gzip
import os
import random
import re
import subprocess
import sys

CHAINS = 16
SHIFT_PERIOD_NS = 10
VT_SUFFIX = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


class CheckError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

def liberty_files(flow_home, vt):
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    if not os.path.isdir(lib_dir):
        raise CheckError(f"no ASAP7 Liberty folder at {lib_dir}")
    names = os.listdir(lib_dir)
    files = []
    for group in LIBERTY_GROUPS:
        pattern = re.compile(rf"asap7sc7p5t_{group}_{vt}_SS_nldm_\d+\.lib(\.gz)?$")
        found = sorted(name for name in names if pattern.match(name))
        if not found:
            raise CheckError(f"no {group} {vt} SS Liberty in {lib_dir}")
        files.append(os.path.join(lib_dir, found[-1]))
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def split_groups(body):
    """Top-level attributes and groups of a Liberty group body."""
    attributes = {}
    groups = []
    depth = 0
    quoted = False
    statement = []
    group_start = 0
    header = ""
    for index, char in enumerate(body):
        if char == '"':
            quoted = not quoted
        if quoted:
            if depth == 0:
                statement.append(char)
            continue
        if char == "{":
            if depth == 0:
                header = "".join(statement).strip()
                statement = []
                group_start = index + 1
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                match = re.match(r"(\w+)\s*\((.*)\)\s*$", header, re.S)
                if match is None:
                    raise CheckError(f"unparsed Liberty group header '{header[:60]}'")
                arguments = [item.strip().strip('"') for item in match.group(2).split(",")]
                groups.append((match.group(1), arguments, body[group_start:index]))
                statement = []
        elif depth == 0:
            # A simple attribute may end at the line end without a semicolon.
            text = "".join(statement).strip()
            ends = char == ";" or (char == "\n" and re.fullmatch(r"\w+\s*:\s*[^\\]+", text))
            if ends:
                statement = []
                match = re.match(r"(\w+)\s*:\s*(.*)$", text, re.S)
                if match:
                    attributes[match.group(1)] = match.group(2).strip().strip('"')
            else:
                statement.append(char)
    return attributes, groups


class LibertyCell:
    def __init__(self, name, body):
        self.name = name
        attributes, groups = split_groups(body)
        self.clock_gate = attributes.get("clock_gating_integrated_cell")
        self.pins = {}
        self.sequential = []
        self.statetable = False
        for kind, arguments, group_body in groups:
            if kind == "pin":
                pin_attributes, _ = split_groups(group_body)
                direction = pin_attributes.get("direction")
                if direction in ("input", "output", "inout"):
                    self.pins[arguments[0]] = {
                        "direction": direction,
                        "function": pin_attributes.get("function"),
                    }
            elif kind in ("ff", "latch"):
                group_attributes, _ = split_groups(group_body)
                self.sequential.append((kind, arguments, group_attributes))
            elif kind == "statetable":
                self.statetable = True
            elif kind in ("bus", "bundle"):
                raise CheckError(f"{name}: Liberty {kind} groups are not modelled")

    def inputs(self):
        return [pin for pin, data in self.pins.items() if data["direction"] == "input"]

    def outputs(self):
        return [pin for pin, data in self.pins.items() if data["direction"] != "input"]


def load_cells(flow_home, names):
    cells = {}
    by_vt = {}
    for name in names:
        match = re.search(r"_ASAP7_75t(_SL|_L|_R)$", name)
        if match is None:
            raise CheckError(f"cell {name} is neither an ASAP7 standard cell nor a known macro")
        by_vt.setdefault(VT_SUFFIX[match.group(1)], set()).add(name)
    for vt, wanted in sorted(by_vt.items()):
        for path in liberty_files(flow_home, vt):
            text = read_text(path)
            for name in sorted(wanted - set(cells)):
                start = text.find(f"cell ({name})")
                if start < 0:
                    continue
                open_brace = text.index("{", start)
                depth = 0
                for index in range(open_brace, len(text)):
                    if text[index] == "{":
                        depth += 1
                    elif text[index] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                body = re.sub(r"/\*.*?\*/", " ", text[open_brace + 1:index], flags=re.S)
                cells[name] = LibertyCell(name, body)
    missing = sorted(set(names) - set(cells))
    if missing:
        raise CheckError(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


# ============================================================================
# Boolean functions
# ============================================================================

def parse_function(text):
    """Liberty expression to a nested tuple tree."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"unparsed Liberty function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"unparsed Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def and_term():
        node = xor_term()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def expression():
        node = and_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise CheckError(f"unparsed Liberty function '{text}'")
    return tree


def to_verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"(~{to_verilog(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# ============================================================================
# Cell models
# ============================================================================

def cell_model(cell):
    ports = cell.inputs() + cell.outputs()
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in cell.inputs()]
    lines += [f"  output {pin};" for pin in cell.outputs()]

    # clock gate
    if cell.clock_gate is not None:
        if cell.clock_gate != "latch_posedge_precontrol" or set(ports) != {"CLK", "ENA", "SE", "GCLK"}:
            raise CheckError(f"{cell.name}: clock gate type {cell.clock_gate} is not modelled")
        lines += [
            "  reg IQ;",
            "  always @(CLK or ENA or SE)",
            "    if (!CLK)",
            "      IQ = ENA | SE;",
            "  assign GCLK = CLK & IQ;",
            "endmodule",
        ]
        return "\n".join(lines)
    if cell.statetable:
        raise CheckError(f"{cell.name}: statetable cells other than clock gates are not modelled")

    # flip-flops and latches
    for kind, (state, state_bar), attributes in cell.sequential:
        lines += [f"  reg {state};", f"  wire {state_bar};"]
        clear = to_verilog(parse_function(attributes["clear"])) if "clear" in attributes else "1'b0"
        preset = to_verilog(parse_function(attributes["preset"])) if "preset" in attributes else "1'b0"
        both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}
        first = both.get(attributes.get("clear_preset_var1", "X"), "1'bx")
        second = both.get(attributes.get("clear_preset_var2", "X"), "1'bx")
        lines += [
            f"  wire {state}_clear = {clear};",
            f"  wire {state}_preset = {preset};",
            f"  assign {state_bar} = ({state}_clear & {state}_preset) ? {second} : ~{state};",
        ]
        if kind == "ff":
            clock = to_verilog(parse_function(attributes["clocked_on"]))
            next_state = to_verilog(parse_function(attributes["next_state"]))
            lines += [
                f"  wire {state}_clock = {clock};",
                f"  always @(posedge {state}_clock or posedge {state}_clear or posedge {state}_preset)",
                f"    if ({state}_clear & {state}_preset) {state} <= #0.01 {first};",
                f"    else if ({state}_clear) {state} <= #0.01 1'b0;",
                f"    else if ({state}_preset) {state} <= #0.01 1'b1;",
                f"    else {state} <= #0.01 {next_state};",
            ]
        else:
            enable = to_verilog(parse_function(attributes["enable"]))
            data = to_verilog(parse_function(attributes["data_in"]))
            lines += [
                f"  always @*",
                f"    if ({state}_clear & {state}_preset) {state} <= #0.01 {first};",
                f"    else if ({state}_clear) {state} <= #0.01 1'b0;",
                f"    else if ({state}_preset) {state} <= #0.01 1'b1;",
                f"    else if ({enable}) {state} <= #0.01 {data};",
            ]

    # outputs
    for pin in cell.outputs():
        function = cell.pins[pin]["function"]
        if function is None:
            raise CheckError(f"{cell.name}/{pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(parse_function(function))};")
    lines.append("endmodule")
    return "\n".join(lines)


def classify(cell):
    """buffer, inverter, scan flop, flop, latch, clock gate or logic"""
    if cell.clock_gate is not None:
        return "clock_gate"
    if cell.sequential:
        kind = cell.sequential[0][0]
        if kind == "ff" and {"SI", "SE"} <= set(cell.pins):
            return "scan_flop"
        return "flop" if kind == "ff" else "latch"
    inputs = cell.inputs()
    outputs = cell.outputs()
    if len(inputs) == 1 and len(outputs) == 1 and cell.pins[outputs[0]]["function"]:
        tree = parse_function(cell.pins[outputs[0]]["function"])
        if tree == ("var", inputs[0]):
            return "buffer"
        if tree == ("not", ("var", inputs[0])):
            return "inverter"
    return "logic"


def scan_polarity(cell, pin):
    """0 when output pin follows SI in shift, 1 when it is inverted"""
    kind, (state, state_bar), attributes = cell.sequential[0]
    if kind != "ff" or "clocked_on" not in attributes or attributes["clocked_on"].strip() != "CLK":
        raise CheckError(f"{cell.name}: only rising-edge scan flops are modelled")
    next_state = parse_function(attributes["next_state"])
    output = parse_function(cell.pins[pin]["function"])
    result = set()
    for scan_in in (0, 1):
        for data in (0, 1):
            stored = evaluate(next_state, {"SE": 1, "SI": scan_in, "D": data})
            value = evaluate(output, {state: stored, state_bar: 1 - stored})
            result.add((scan_in, value))
    if result == {(0, 0), (1, 1)}:
        return 0
    if result == {(0, 1), (1, 0)}:
        return 1
    raise CheckError(f"{cell.name}/{pin} does not follow SI in shift")


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]|\S")


class Netlist:
    def __init__(self, path, macro_ports):
        try:
            text = read_text(path)
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one flat module, found {len(modules)}")
        self.top = modules[0]
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}
        self.macro_ports = macro_ports
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        tokens = TOKEN.findall(body)
        statement = []
        for token in tokens:
            if token == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)
        if statement:
            raise CheckError(f"{path}: unterminated statement '{' '.join(statement[:8])}'")

    def statement(self, tokens):
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire"):
            index = 1
            width = None
            if tokens[1] == "[":
                high, low = int(tokens[2]), int(tokens[4])
                width = (high, low)
                index = 6
            for name in tokens[index:]:
                if name == ",":
                    continue
                name = name.lstrip("\\") if name.startswith("\\") else name
                if keyword != "wire":
                    self.ports[name] = keyword
                if width:
                    self.widths[name] = width
            return
        if keyword == "assign":
            equal = tokens.index("=")
            left = self.references(tokens[1:equal])
            right = self.references(tokens[equal + 1:])
            if len(left) != len(right):
                raise CheckError(f"assign width mismatch in '{' '.join(tokens)}'")
            for target, source in zip(left, right):
                self.alias[target] = source
            return
        cell, name = tokens[0], tokens[1]
        name = name[1:] if name.startswith("\\") else name
        if tokens[2] != "(" or tokens[-1] != ")":
            raise CheckError(f"unparsed netlist statement '{' '.join(tokens[:8])}'")
        connections = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise CheckError(f"unparsed connection in instance {name}")
            pin = tokens[index + 1]
            depth = 1
            end = index + 3
            while depth:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                end += 1
            connections[pin] = tokens[index + 3:end - 1]
            index = end
        self.instances[name] = (cell, connections)

    def references(self, tokens):
        """Bit-level net names, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            group = []
            depth = 0
            for token in tokens[1:-1]:
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                if token == "," and depth == 0:
                    bits += self.references(group)
                    group = []
                else:
                    group.append(token)
            return bits + self.references(group)
        match = re.match(r"(\d+)'([bB])([01xXzZ_]+)$", tokens[0])
        if match and len(tokens) == 1:
            value = match.group(3).replace("_", "").rjust(int(match.group(1)), "0")
            return [f"1'b{bit}" for bit in value]
        name = tokens[0][1:] if tokens[0].startswith("\\") else tokens[0]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 1:
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        raise CheckError(f"unparsed net reference '{' '.join(tokens)}'")

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def connect(self, cells):
        """Driver and loads of every net."""
        self.driver = {}
        self.loads = {}
        for name, direction in self.ports.items():
            for bit in self.references([name]):
                net = self.resolve(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for name, (cell, connections) in self.instances.items():
            if not connections:
                continue
            if cell in self.macro_ports:
                directions = self.macro_ports[cell]
            elif cell in cells:
                directions = {pin: data["direction"] for pin, data in cells[cell].pins.items()}
            else:
                raise CheckError(f"no model for cell {cell} of {name}")
            for pin, expression in connections.items():
                if pin not in directions:
                    raise CheckError(f"{cell} has no pin {pin} ({name})")
                bits = self.references(expression)
                pin_bits = [pin] if len(bits) <= 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.resolve(bit)
                    if directions[pin] == "input":
                        self.loads.setdefault(net, []).append((name, pin_bit))
                    else:
                        if net in self.driver:
                            first = "/".join(self.driver[net])
                            raise CheckError(f"net {net} has two drivers, {first} and {name}/{pin_bit}")
                        self.driver[net] = (name, pin_bit)

    def net_of(self, instance, pin):
        expression = self.instances[instance][1].get(pin)
        if not expression:
            return None
        bits = self.references(expression)
        return self.resolve(bits[0]) if len(bits) == 1 else None


def macro_port_directions(paths):
    ports = {}
    for path in paths:
        text = read_text(path)
        for module, body in re.findall(r"module\s+(\w+)\s*\((.*?)\);", text, re.S):
            directions = {}
            for direction, name in re.findall(r"\b(input|output)\s+(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", body):
                directions[name] = direction
            ports[module] = directions
    return ports


# ============================================================================
# Chain tracing
# ============================================================================

def trace_back(netlist, cells, net, what):
    """Follow buffers and inverters back from a net to its source."""
    inversions = 0
    steps = 0
    while True:
        source = netlist.driver.get(net)
        if net.startswith("1'b"):
            return ("constant", net), inversions
        if source is None:
            return ("undriven", net), inversions
        instance, pin = source
        if instance == "port":
            return ("port", pin), inversions
        cell = netlist.instances[instance][0]
        kind = classify(cells[cell]) if cell in cells else "macro"
        if kind in ("buffer", "inverter"):
            inversions += kind == "inverter"
            net = netlist.net_of(instance, cells[cell].inputs()[0])
            steps += 1
            if net is None or steps > 10000:
                return ("undriven", instance), inversions
            continue
        if kind == "clock_gate" and what == "clock":
            net = netlist.net_of(instance, "CLK")
            continue
        return (kind, instance, pin), inversions


def trace_chains(netlist, cells):
    chains = []
    chained = set()
    for chain in range(CHAINS):
        out_port = f"scan_out[{chain}]"
        net = netlist.resolve(out_port)
        flops = []
        parity = 0
        error = None
        while True:
            source, inversions = trace_back(netlist, cells, net, "scan")
            parity ^= inversions & 1
            if source[0] == "port":
                if source[1] != f"scan_in[{chain}]":
                    error = f"reaches port {source[1]}"
                break
            if source[0] == "scan_flop":
                instance, pin = source[1], source[2]
                if instance in chained:
                    error = f"meets {instance} a second time"
                    break
                chained.add(instance)
                cell = cells[netlist.instances[instance][0]]
                parity ^= scan_polarity(cell, pin)
                flops.append(instance)
                net = netlist.net_of(instance, "SI")
                if net is None:
                    error = f"{instance}/SI is unconnected"
                    break
                continue
            if source[0] == "latch":
                error = f"lockup latch {source[1]} is not modelled in the trace"
            elif source[0] == "constant":
                error = f"is tied to {source[1]}" if not flops else f"SI tied to {source[1]} after {len(flops)} flops"
            elif source[0] == "undriven":
                error = f"net {source[1]} is undriven"
            else:
                error = f"passes {source[0]} cell {source[1]}"
            break
        flops.reverse()
        domains = set()
        for instance in flops:
            clock_net = netlist.net_of(instance, "CLK")
            if clock_net is None:
                domains.add("unconnected")
                continue
            clock_source, _ = trace_back(netlist, cells, clock_net, "clock")
            domains.add(clock_source[1] if clock_source[0] == "port" else f"{clock_source[0]}:{clock_source[1]}")
        chains.append({"chain": chain, "flops": flops, "length": len(flops), "parity": parity,
                       "error": error, "domains": sorted(domains)})
    scan_flops = [name for name, (cell, _) in netlist.instances.items()
                  if cell in cells and classify(cells[cell]) == "scan_flop"]
    unchained = sorted(set(scan_flops) - chained)
    return chains, scan_flops, unchained


# ============================================================================
# Simulation
# ============================================================================

def patterns(length):
    """One unique pseudo-random bit sequence per chain."""
    rows = []
    sequences = []
    for chain in range(CHAINS):
        generator = random.Random(0x5CA7 + 7919 * chain)
        sequences.append([generator.getrandbits(1) for _ in range(length)])
    for cycle in range(length):
        word = 0
        for chain in range(CHAINS):
            word |= sequences[chain][cycle] << chain
        rows.append(f"{word:04x}")
    return sequences, rows


def simulate(args, netlist_path, models_path, cycles, work):
    pattern_path = os.path.join(work, "scan_in.hex")
    result_path = os.path.join(work, "scan_out.txt")
    sequences, rows = patterns(cycles)
    if os.path.exists(result_path):
        os.remove(result_path)
    with open(pattern_path, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    image = os.path.join(work, "scan_shift.vvp")
    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    compile_command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb",
                       f"-Pscan_shift_tb.CYCLES={cycles}", f"-Pscan_shift_tb.PERIOD={SHIFT_PERIOD_NS}",
                       models_path, *args.macro_models, netlist_path, testbench]
    run(compile_command, os.path.join(work, "iverilog.log"), args.timeout)
    run(["vvp", "-n", image, f"+patterns={pattern_path}", f"+result={result_path}"],
        os.path.join(work, "vvp.log"), args.timeout)
    try:
        with open(result_path) as handle:
            lines = handle.read().split()
    except OSError as error:
        raise CheckError(f"no simulation result: {error}")
    if len(lines) != cycles or any(not re.fullmatch(r"[01xz]{16}", line) for line in lines):
        raise CheckError(f"{result_path}: expected {cycles} lines of 16 bits, got {len(lines)}")
    return sequences, lines


def run(command, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {log_path})")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed (log {log_path}):\n  " + "\n  ".join(tail))


def compare(chain, sequence, lines):
    length = chain["length"]
    bit = CHAINS - 1 - chain["chain"]
    mismatches = 0
    unknown = 0
    first = None
    for cycle in range(length, len(lines)):
        seen = lines[cycle][bit]
        expected = sequence[cycle - length] ^ chain["parity"]
        if seen in "xz":
            unknown += 1
        elif int(seen) != expected:
            mismatches += 1
        else:
            continue
        if first is None:
            first = cycle
    return len(lines) - length, mismatches, unknown, first


# ============================================================================
# Broken copies for the selftest
# ============================================================================

def break_netlist(netlist_path, netlist, cells, kind, work):
    """Cut chain 3 in the middle, or hold one of its flops out of shift."""
    chains, _, _ = trace_chains(netlist, cells)
    flops = chains[3]["flops"]
    if not flops:
        raise CheckError("selftest: chain 3 has no flop to break")
    victim = flops[len(flops) // 2]
    pin, value = {"cut": ("SI", "1'b0"), "enable": ("SE", "1'b0")}[kind]
    text = read_text(netlist_path)
    name = f"\\{victim} " if re.search(r"[^A-Za-z0-9_$]", victim) else victim
    match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if match is None:
        raise CheckError(f"selftest: instance {victim} not found in {netlist_path}")
    end = text.index(";", match.end())
    statement = re.sub(r"\." + pin + r"\s*\([^)]*\)", f".{pin}({value})", text[match.end():end], count=1)
    broken_path = os.path.join(work, f"broken_{kind}.v")
    with open(broken_path, "w") as handle:
        handle.write(text[:match.end()] + statement + text[end:])
    print(f"scan-sim selftest: {victim}/{pin} of chain 3 tied to {value} in {broken_path}")
    return broken_path


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--macro-models", nargs="+", default=None)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--break", dest="break_kind", choices=("cut", "enable"), default=None)
    args = parser.parse_args()

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("FLOW_HOME is not set")
        if args.macro_models is None:
            macro_dir = "rtl/macros"
            args.macro_models = sorted(os.path.join(macro_dir, name) for name in os.listdir(macro_dir)
                                       if name.endswith(".v"))
        if not args.macro_models:
            raise CheckError("no macro models")
        os.makedirs(args.work, exist_ok=True)

        # netlist and cells
        macro_ports = macro_port_directions(args.macro_models)
        netlist = Netlist(args.netlist, macro_ports)
        used = sorted({cell for cell, _ in netlist.instances.values()} - set(macro_ports))
        connected = {cell for cell, connections in netlist.instances.values() if connections}
        physical = [name for name in used if name not in connected]
        used = [name for name in used if name in connected]
        cells = load_cells(flow_home, used)
        netlist.connect(cells)
        if args.break_kind:
            args.netlist = break_netlist(args.netlist, netlist, cells, args.break_kind, args.work)
            netlist = Netlist(args.netlist, macro_ports)
            netlist.connect(cells)
        models_path = os.path.join(args.work, "cell_models.v")
        with open(models_path, "w") as handle:
            handle.write("`timescale 1ns/1ps\n\n")
            handle.write("\n\n".join(cell_model(cells[name]) for name in used) + "\n\n")
            handle.write("\n".join(f"module {name} ();\nendmodule" for name in physical) + "\n")

        # chains from the netlist
        chains, scan_flops, unchained = trace_chains(netlist, cells)
        print(f"scan-sim: {args.netlist}: {len(netlist.instances)} instances, {len(scan_flops)} scan flops")
        broken = [chain for chain in chains if chain["error"] or chain["length"] == 0]
        for chain in chains:
            if chain["error"] or chain["length"] == 0:
                reason = chain["error"] or "has no flop"
                print(f"scan-sim chain {chain['chain']:2d} scan_out[{chain['chain']}] {reason} FAIL")
        longest = max(chain["length"] for chain in chains)

        # shift simulation
        results = {}
        if longest > 0:
            cycles = 2 * longest + 64
            sequences, lines = simulate(args, args.netlist, models_path, cycles, args.work)
            for chain in chains:
                if not chain["error"] and chain["length"] > 0:
                    results[chain["chain"]] = compare(chain, sequences[chain["chain"]], lines)

        # report
        failed = len(broken)
        for chain in chains:
            if chain["chain"] not in results:
                continue
            compared, mismatches, unknown, first = results[chain["chain"]]
            domains = ",".join(chain["domains"])
            mixed = len(chain["domains"]) != 1 or not chain["domains"][0] in ("core_clk", "apb_clk")
            verdict = "PASS" if mismatches == 0 and unknown == 0 and not mixed else "FAIL"
            failed += verdict == "FAIL"
            detail = f" first miss at cycle {first}" if first is not None else ""
            print(f"scan-sim chain {chain['chain']:2d} length {chain['length']:5d} "
                  f"{'inverting' if chain['parity'] else 'in phase'} clock {domains} "
                  f"compared {compared} mismatches {mismatches} unknown {unknown}{detail} {verdict}")
        if unchained:
            failed += 1
            print(f"scan-sim: {len(unchained)} scan flops are on no chain, e.g. {', '.join(unchained[:5])} FAIL")
        lengths = [chain["length"] for chain in chains]
        verdict = "FAIL" if failed else "PASS"
        print(f"scan-sim {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
              f"{failed} failing {verdict}")
        return 1 if failed else 0
    except CheckError as error:
        print(f"scan-sim: {error}")
        print("scan-sim FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
