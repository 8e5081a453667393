#!/usr/bin/env python3
# ============================================================================
# scan_flush.py  Scan flush simulation of a stitched netlist
# ============================================================================

import argparse
import glob
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
HAND_MODELS = {"ICGx1_ASAP7_75t_R": os.path.join(ROOT, "tb", "scan", "asap7_icg.v")}
MACRO_MODELS = {"fakeram7_64x256": os.path.join(ROOT, "tb", "models", "fakeram7_64x256.v")}
BENCH_FILES = [os.path.join(ROOT, "tb", "scan", "scan_flush_checker.v")]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class FlushError(Exception):
    pass


def fail(message):
    raise FlushError(message)


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read()[-3000:]
        fail(f"{os.path.basename(command[0])} exited with {result.returncode} (log {log})\n{tail}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


# ============================================================================
# Liberty functions
# ============================================================================

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    """Parses a Liberty boolean function into nested tuples."""
    tokens = []
    for name, constant, symbol in EXPRESSION_TOKEN.findall(text.strip()):
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", operand())
        elif kind == "op" and value == "(":
            node = disjunction()
            if take() != ("op", ")"):
                fail(f"unbalanced function '{text}'")
        elif kind in ("var", "const"):
            node = (kind, value)
        else:
            fail(f"cannot read function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = operand()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, operand())
        return node

    def conjunction():
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
            elif not (kind in ("var", "const") or (kind == "op" and value in "!(")):
                return node
            node = ("and", node, exclusive())

    def disjunction():
        node = conjunction()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        fail(f"trailing text in function '{text}'")
    return tree


def verilog_of(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_of(tree[1])}"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_of(tree[1])} {symbol} {verilog_of(tree[2])})"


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
# Liberty cells
# ============================================================================

# The INVBUF libraries leave the semicolon off some area lines, so a simple
# attribute also ends at the end of its line.
LIBERTY_TOKEN = re.compile(r"""(?:\s|\\(?=\s))*(?:
      (?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{
    | (?P<close>\})\s*;?
    | (?P<simple>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n{}]*)[ \t]*;?
    | (?P<complex>\w+)\s*\((?P<complex_args>(?:"[^"]*"|[^)"])*)\)\s*;?
    )""", re.X | re.S)
COMMENT = re.compile(r"/\*.*?\*/", re.S)


def parse_group(text, start):
    """Reads the group that opens at start; returns it and the end offset."""
    stack = []
    position = start
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            fail(f"unreadable Liberty text: {text[position:position + 80]!r}")
        position = match.end()
        if match.group("group"):
            group = {"type": match.group("group"), "name": match.group("group_args").strip().strip('"'),
                     "attributes": {}, "groups": []}
            if stack:
                stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("close"):
            group = stack.pop()
            if not stack:
                return group, position
        elif match.group("simple"):
            stack[-1]["attributes"][match.group("simple")] = match.group("value").strip().strip('"')
        else:
            stack[-1]["attributes"][match.group("complex")] = match.group("complex_args")


def liberty_cells(names):
    """Finds each named cell in the typical-corner Liberty of its threshold."""
    found = {}
    wanted = {}
    for name in names:
        suffix = re.search(r"_ASAP7_75t_(\w+)$", name)
        vt = VT_NAMES.get(suffix.group(1)) if suffix else None
        if vt:
            wanted.setdefault(vt, set()).add(name)
    for vt, cells in sorted(wanted.items()):
        files = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_*_{vt}_TT_*.lib*")))
        if not files:
            fail(f"no {vt} Liberty under {LIB_DIR}")
        for path in files:
            missing = cells - set(found)
            if not missing:
                break
            text = read_text(path)
            for name in sorted(missing):
                index = text.find(f"cell ({name})")
                if index >= 0:
                    end = text.find("cell (", index + 5)
                    found[name], _ = parse_group(COMMENT.sub("", text[index:end if end > 0 else len(text)]), 0)
    return found


def describe_cell(group):
    """Reduces a Liberty cell to its pins, state and the role it plays in a chain."""
    pins = {}
    for pin in group["groups"]:
        if pin["type"] == "pin" and pin["attributes"].get("direction") in ("input", "output"):
            pins[pin["name"]] = pin["attributes"]
    cell = {"name": group["name"], "pins": pins,
            "inputs": sorted(p for p, a in pins.items() if a["direction"] == "input"),
            "outputs": sorted(p for p, a in pins.items() if a["direction"] == "output"),
            "state": [g for g in group["groups"] if g["type"] in ("ff", "latch", "statetable")],
            "gate": group["attributes"].get("clock_gating_integrated_cell")}
    cell["role"] = "logic"
    if cell["gate"]:
        cell["role"] = "clock gate"
        cell["clock_pin"] = next(p for p, a in pins.items() if a.get("clock_gate_clock_pin") == "true")
    elif not pins:
        cell["role"] = "physical"
    elif not cell["state"] and len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1:
        tree = parse_function(pins[cell["outputs"][0]]["function"])
        table = [evaluate(tree, {cell["inputs"][0]: value}) for value in (0, 1)]
        cell["role"] = {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(table), "logic")
    elif cell["state"] and cell["state"][0]["type"] == "ff":
        ff = cell["state"][0]
        cell["role"] = "flop"
        cell["clock_pin"] = ff["attributes"]["clocked_on"].strip("!() ")
        cell["asynchronous"] = [p for p in ("clear", "preset") if p in ff["attributes"]]
        if "SI" in pins and "SE" in pins and len(cell["outputs"]) == 1:
            cell["role"] = "scan flop"
            cell["scan_invert"] = scan_polarity(cell, ff)
    elif cell["state"]:
        cell["role"] = "latch"
    return cell


def scan_polarity(cell, ff):
    """1 when the output carries the inverse of SI in shift, from the Liberty."""
    state, complement = [name.strip() for name in ff["name"].split(",")]
    next_state = parse_function(ff["attributes"]["next_state"])
    output = parse_function(cell["pins"][cell["outputs"][0]]["function"])
    seen = set()
    for data in (0, 1):
        for scan in (0, 1):
            values = {pin: 0 for pin in cell["inputs"]}
            values.update({"SE": 1, "SI": scan, "D": data})
            stored = evaluate(next_state, values)
            values.update({state: stored, complement: 1 - stored})
            seen.add((scan, evaluate(output, values)))
    if seen == {(0, 0), (1, 1)}:
        return 0
    if seen == {(0, 1), (1, 0)}:
        return 1
    fail(f"{cell['name']} does not pass SI to its output in shift")


# ============================================================================
# Cell models
# ============================================================================

def model_of(cell):
    """Zero-delay Verilog model of one cell from its Liberty functions."""
    ports = cell["outputs"] + cell["inputs"]
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    lines += [f"    output {pin};" for pin in cell["outputs"]]
    lines += [f"    input  {pin};" for pin in cell["inputs"]]
    for group in cell["state"]:
        state, complement = [name.strip() for name in group["name"].split(",")]
        attributes = group["attributes"]
        lines += [f"    reg  {state};", f"    wire {complement} = ~{state};"]
        if group["type"] == "ff":
            clock = parse_function(attributes["clocked_on"])
            edge = "posedge" if clock[0] == "var" else "negedge"
            if clock[0] == "not" and clock[1][0] == "var":
                clock = clock[1]
            elif clock[0] != "var":
                fail(f"{cell['name']}: clock '{attributes['clocked_on']}' is not a pin")
            events = [f"{edge} {clock[1]}"]
            branches = []
            if "clear" in attributes and "preset" in attributes:
                both = {"L": "1'b0", "H": "1'b1"}.get(attributes.get("clear_preset_var1"), f"{state}")
                branches.append(f"(clear_{state} & preset_{state}) {state} <= {both};")
            for name, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if name in attributes:
                    lines.append(f"    wire {name}_{state} = {verilog_of(parse_function(attributes[name]))};")
                    events.append(f"posedge {name}_{state}")
                    branches.append(f"({name}_{state}) {state} <= {value};")
            lines.append(f"    always @({' or '.join(events)})")
            next_state = verilog_of(parse_function(attributes["next_state"]))
            if branches:
                for index, branch in enumerate(branches):
                    lines.append(f"        {'if' if index == 0 else 'else if'} {branch}")
                lines.append(f"        else {state} <= {next_state};")
            else:
                lines.append(f"        {state} <= {next_state};")
        elif group["type"] == "latch":
            enable = verilog_of(parse_function(attributes["enable"]))
            data = verilog_of(parse_function(attributes["data_in"]))
            lines.append("    always @*")
            lines.append(f"        if ({enable}) {state} = {data};")
        else:
            fail(f"{cell['name']} has a state table and no hand-written model")
    for pin in cell["outputs"]:
        function = cell["pins"][pin].get("function")
        if function is None:
            fail(f"{cell['name']}.{pin} has no function")
        lines.append(f"    assign {pin} = {verilog_of(parse_function(function))};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def cell_types(paths):
    """Cell and module names instantiated in structural netlists."""
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    defined = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
    used = set()
    modules = set()
    for path in paths:
        text = read_text(path)
        used |= {name for name in instance.findall(text) if name not in KEYWORDS}
        modules |= set(defined.findall(text))
    return used - modules, modules


def write_models(types, out):
    """Writes the cell models; returns the cell descriptions and the files to compile."""
    groups = liberty_cells(types - set(HAND_MODELS) - set(MACRO_MODELS))
    cells = {}
    text = ["// " + "=" * 76, "// cells.v  Cell models generated by scan_flush.py from Liberty", "// " + "=" * 76, ""]
    for name in sorted(types):
        if name in MACRO_MODELS:
            cells[name] = {"name": name, "role": "macro"}
            continue
        if name in HAND_MODELS:
            group = liberty_cells({name}).get(name)
            if group is None:
                fail(f"no Liberty for {name}")
            cells[name] = describe_cell(group)
            continue
        # Taps, fillers and decaps have no logic, and taps no Liberty
        if name not in groups:
            if re.match(r"(TAPCELL|FILLER|DECAP)", name):
                cells[name] = {"name": name, "role": "physical", "inputs": [], "outputs": []}
                text.append(f"module {name} ();\nendmodule\n")
                continue
            fail(f"no Liberty and no model for cell {name}")
        cells[name] = describe_cell(groups[name])
        text.append(model_of(cells[name]))
    path = os.path.join(out, "cells.v")
    with open(path, "w") as stream:
        stream.write("\n".join(text))
    files = [path] + sorted({HAND_MODELS[n] for n in types if n in HAND_MODELS})
    macros = [MACRO_MODELS[name] for name in sorted(types & set(MACRO_MODELS))]
    return cells, files, macros


def icarus_model(path, out):
    """Copy of a macro model that Icarus reads.

    Icarus 13 rejects assignments to package variables by scope name, so the
    copy imports the package instead and is otherwise unchanged."""
    text = read_text(path)
    packages = re.findall(r"^\s*package\s+(\w+)\s*;", text, re.M)
    for package in packages:
        text = text.replace(f"{package}::", "")
        text = re.sub(r"(module\s+\w+\s*\(.*?\);)", rf"\1\n    import {package}::*;", text, count=1, flags=re.S)
    copy = os.path.join(out, os.path.basename(path))
    with open(copy, "w") as stream:
        stream.write(f"// Copy of {os.path.relpath(path, ROOT)} made by scan_flush.py for Icarus\n" + text)
    return copy


# ============================================================================
# Netlist and chain tracing
# ============================================================================

class Module:
    def __init__(self, name, data):
        self.name = name
        self.ports = data.get("ports", {})
        self.cells = data.get("cells", {})
        self.driver = {}
        for port, info in self.ports.items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    self.driver[bit] = (None, port, index)
        for cell_name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if not isinstance(bit, str):
                            self.driver[bit] = (cell_name, pin, index)

    def port_bit(self, port, index):
        if port not in self.ports or index >= len(self.ports[port]["bits"]):
            fail(f"{self.name} has no port {port}[{index}]")
        return self.ports[port]["bits"][index]


class Netlist:
    def __init__(self, data, cells):
        self.modules = {n: Module(n, m) for n, m in data["modules"].items()
                        if not m.get("attributes", {}).get("blackbox")}
        self.cells = cells
        self.chain_cache = {}
        self.clock_cache = {}

    def role(self, cell_type):
        if cell_type in self.modules:
            return "block"
        if cell_type not in self.cells:
            fail(f"no description of cell {cell_type}")
        return self.cells[cell_type]["role"]

    def trace_clock(self, module, bit):
        """The input port that clocks a pin, through buffers, inverters and clock gates."""
        key = (module.name, bit)
        if key not in self.clock_cache:
            inverted = 0
            seen = set()
            while True:
                driver = None if isinstance(bit, str) else module.driver.get(bit)
                if driver is None or bit in seen:
                    result = (None, "clock pin on a constant, an undriven net or a loop")
                    break
                seen.add(bit)
                cell_name, pin, index = driver
                if cell_name is None:
                    result = (pin + (f"[{index}]" if len(module.ports[pin]["bits"]) > 1 else ""), inverted)
                    break
                cell = module.cells[cell_name]
                role = self.role(cell["type"])
                if role in ("buffer", "inverter"):
                    inverted ^= role == "inverter"
                    bit = cell["connections"][self.cells[cell["type"]]["inputs"][0]][0]
                elif role == "clock gate":
                    bit = cell["connections"][self.cells[cell["type"]]["clock_pin"]][0]
                else:
                    result = (None, f"clock passes through {cell['type']} {cell_name}")
                    break
            self.clock_cache[key] = result
        return self.clock_cache[key]

    def trace_chain(self, module, port, index):
        """Follows a scan output back to an input port of the module.

        Returns the stages from input to output, the number of inversions, the
        clock of each stage and the port reached, or the point of the break."""
        key = (module.name, port, index)
        if key in self.chain_cache:
            return self.chain_cache[key]
        stages = []
        clocks = []
        inversions = 0
        seen = set()
        bit = module.port_bit(port, index)
        result = None
        while result is None:
            if isinstance(bit, str):
                result = {"open": f"constant {bit} after {len(stages)} stages from the output"}
                break
            if bit in seen:
                result = {"open": "loop"}
                break
            seen.add(bit)
            driver = module.driver.get(bit)
            if driver is None:
                result = {"open": f"undriven net after {len(stages)} stages from the output"}
                break
            cell_name, pin, pin_index = driver
            if cell_name is None:
                result = {"start": (pin, pin_index)}
                break
            cell = module.cells[cell_name]
            role = self.role(cell["type"])
            info = self.cells.get(cell["type"], {})
            if role == "block":
                inner = self.trace_chain(self.modules[cell["type"]], pin, pin_index)
                stages.extend((cell_name,) + stage for stage in reversed(inner["stages"]))
                inversions += inner["inversions"]
                block = self.modules[cell["type"]]
                for clock in inner["clocks"]:
                    if clock[0] is None:
                        clocks.append(clock)
                    else:
                        name, clock_index = split_bit(clock[0])
                        outer = self.trace_clock(module, cell["connections"][name][clock_index])
                        clocks.append(outer if outer[0] is None else (outer[0], outer[1] ^ clock[1]))
                if "open" in inner:
                    result = {"open": f"in {cell_name}: {inner['open']}"}
                    break
                bit = cell["connections"][inner["start"][0]][inner["start"][1]]
            elif role in ("buffer", "inverter"):
                inversions += role == "inverter"
                bit = cell["connections"][info["inputs"][0]][0]
            elif role == "scan flop":
                stages.append((cell_name,))
                inversions += info["scan_invert"]
                clocks.append(self.trace_clock(module, cell["connections"][info["clock_pin"]][0]))
                bit = cell["connections"]["SI"][0]
            else:
                result = {"open": f"passes through {cell['type']} {cell_name}"}
        stages.reverse()
        clocks.reverse()
        result.update({"stages": stages, "inversions": inversions, "clocks": clocks})
        self.chain_cache[key] = result
        return result

    def sequential(self, module, prefix=""):
        """Every flip-flop and latch below the module, by hierarchical name."""
        found = []
        for cell_name, cell in module.cells.items():
            role = self.role(cell["type"])
            if role == "block":
                found.extend(self.sequential(self.modules[cell["type"]], f"{prefix}{cell_name}/"))
            elif role in ("scan flop", "flop", "latch"):
                found.append((prefix + cell_name, cell["type"], role))
        return found


def split_bit(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def read_netlist(top, files, model_files, out):
    script = os.path.join(out, "read_netlist.ys")
    macro_libs = [os.path.join(LIB_DIR, f"{name}.lib") for name in MACRO_MODELS]
    with open(script, "w") as stream:
        for path in model_files:
            stream.write(f"read_verilog -lib {path}\n")
        for path in macro_libs:
            stream.write(f"read_liberty -lib {path}\n")
        for path in files:
            stream.write(f"read_verilog {path}\n")
        stream.write(f"hierarchy -check -top {top}\n")
        stream.write(f"write_json {os.path.join(out, 'netlist.json')}\n")
    run(["yosys", "-q", "-s", script], os.path.join(out, "yosys.log"))
    with open(os.path.join(out, "netlist.json")) as stream:
        return json.load(stream)


# ============================================================================
# Netlist preparation
# ============================================================================

def verilog_netlist(path, out, name):
    """A copy of the netlist as Verilog; a database is written out by OpenROAD."""
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    verilog = os.path.join(out, f"{name}.v")
    if not path.endswith(".odb"):
        if os.path.abspath(path) != verilog:
            shutil.copyfile(path, verilog)
        return verilog
    if shutil.which("openroad") is None:
        fail("openroad not found")
    database = os.path.join(out, f"{name}.odb")
    shutil.copyfile(path, database)
    script = os.path.join(out, f"write_{name}.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {database}\nwrite_verilog {verilog}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(out, f"write_{name}.log"))
    return verilog


def plant_fault(path, stage, fault, out):
    """Copy of a netlist with one scan flip-flop's SI or SE tied low."""
    pin = {"open": "SI", "enable": "SE"}[fault]
    text = read_text(path)
    name = re.escape(stage)
    match = re.search(rf"(?:\\{name} |\b{name})\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"cannot find instance {stage} in {path}")
    connections, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}(1'b0)", match.group(1))
    if count != 1:
        fail(f"instance {stage} has {count} {pin} connections")
    copy = os.path.join(out, "faulted_" + os.path.basename(path))
    with open(copy, "w") as stream:
        stream.write(text[:match.start(1)] + connections + text[match.end(1):])
    return copy


def trace(top, files, out):
    types, _ = cell_types(files)
    cells, model_files, macro_files = write_models(types, out)
    netlist = Netlist(read_netlist(top, files, model_files, out), cells)
    if top not in netlist.modules:
        fail(f"no module {top} in the netlist")
    module = netlist.modules[top]
    if "scan_out" not in module.ports or "scan_in" not in module.ports:
        fail(f"{top} has no scan_in and scan_out ports")
    chains = []
    for index in range(len(module.ports["scan_out"]["bits"])):
        chain = dict(netlist.trace_chain(module, "scan_out", index))
        if "start" in chain and chain["start"] != ("scan_in", index):
            port, bit = chain.pop("start")
            chain["open"] = f"starts at input {port}[{bit}]"
        chains.append(chain)
    return netlist, module, chains, model_files, macro_files


# ============================================================================
# Flush
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True, choices=["acl_slice", "acl_engine"])
    parser.add_argument("--netlist", required=True, help="Verilog netlist or OpenROAD database of the top")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scan-chains", default="", help="chains stitched at this level and their clocks, "
                        "as SCAN_CHAINS of the flow sets them")
    parser.add_argument("--fault", choices=["open", "enable"], help="tie SI or SE of one stage low in a copy")
    parser.add_argument("--fault-chain", type=int, default=0)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator build threads")
    parser.add_argument("--timeout", type=int, default=1500, help="simulation limit in seconds")
    args = parser.parse_args()

    started = time.time()
    for tool in ["yosys"] + (["iverilog", "vvp"] if args.simulator == "icarus" else ["verilator"]):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    top_file = verilog_netlist(args.netlist, out, args.top)
    block_files = [verilog_netlist(path, out, f"block_{n}") for n, path in enumerate(args.block)]
    print(f"netlist   {args.netlist}")
    for path in args.block:
        print(f"block     {path}")

    # Planted fault
    if args.fault:
        _, _, chains, _, _ = trace(args.top, block_files + [top_file], out)
        if args.fault_chain >= len(chains) or "open" in chains[args.fault_chain]:
            fail(f"chain {args.fault_chain} is not intact before the fault is planted")
        own = [stage for stage in chains[args.fault_chain]["stages"] if len(stage) == 1]
        if not own:
            fail(f"chain {args.fault_chain} has no stage in the top netlist")
        stage = own[len(own) // 2][0]
        top_file = plant_fault(top_file, stage, args.fault, out)
        print(f"fault     {'SI' if args.fault == 'open' else 'SE'} of {stage} tied low, chain {args.fault_chain}")

    # Chains from the netlist
    netlist, module, chains, model_files, macro_files = trace(args.top, block_files + [top_file], out)
    problems = []
    flops = netlist.sequential(module)
    scan = {name for name, _, role in flops if role == "scan flop"}
    stitched = [("/".join(stage)) for chain in chains for stage in chain["stages"]]
    if len(stitched) != len(set(stitched)):
        problems.append(f"{len(stitched) - len(set(stitched))} scan flip-flops on two chains")
    orphans = scan - set(stitched)
    if orphans:
        problems.append(f"{len(orphans)} scan flip-flops on no chain, e.g. {sorted(orphans)[0]}")
    plain = [(name, cell_type) for name, cell_type, role in flops if role != "scan flop"]
    for name, cell_type in plain:
        if "sync" not in name.split("/")[-1].lower():
            problems.append(f"{name} ({cell_type}) is not a scan flip-flop and not a synchronizer")
    asynchronous = sorted({t for _, t in plain if netlist.cells[t].get("asynchronous")})
    scan_types = sorted({t for n, t, r in flops if r == "scan flop"})
    for cell_type in scan_types:
        if netlist.cells[cell_type].get("asynchronous"):
            problems.append(f"scan flip-flop {cell_type} has an asynchronous clear or preset")
    print(f"flip-flops {len(scan)} scan ({', '.join(scan_types)}), {len(plain)} synchronizer stages kept plain"
          + (f", asynchronous reset on {', '.join(asynchronous)} only" if asynchronous else ""))

    # Chain table for the bench
    table = os.path.join(out, "chains.hex")
    with open(table, "w") as stream:
        for chain in chains:
            stream.write(f"{(chain['inversions'] % 2) << 31 | len(chain['stages']):08x}\n")

    # Simulation
    traced = time.time()
    bench_top = f"{args.top}_scan_tb"
    sources = model_files + block_files + [top_file] + BENCH_FILES + [os.path.join(ROOT, "tb", "scan", f"{bench_top}.v")]
    include = os.path.join(ROOT, "rtl", "lib")
    if args.simulator == "icarus":
        binary = os.path.join(out, "flush.vvp")
        macros = [icarus_model(path, out) for path in macro_files]
        run(["iverilog", "-g2012", "-o", binary, "-s", bench_top, "-I", include] + macros + sources,
            os.path.join(out, "iverilog.log"))
        command = ["vvp", "-n", binary]
    else:
        # Each hardened block is verilated once as a model of its own rather
        # than flattened into the engine, which cuts the engine's build from
        # about seven minutes to under two. A flush runs for a few seconds at
        # most, so the C++ is compiled without optimization.
        objects = os.path.join(out, "verilator")
        shutil.rmtree(objects, ignore_errors=True)
        options = []
        if block_files:
            config = os.path.join(out, "blocks.vlt")
            with open(config, "w") as stream:
                stream.write("`verilator_config\n")
                for name in sorted(cell_types(block_files)[1]):
                    stream.write(f'hier_block -module "{name}"\n')
            options = ["--hierarchical", config]
        run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench_top, "-I" + include,
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-Mdir", objects]
            + options + macro_files + sources, os.path.join(out, "verilator.log"))
        command = [os.path.join(objects, f"V{bench_top}")]
    compiled = time.time()
    log = os.path.join(out, "flush.log")
    try:
        with open(log, "w") as stream:
            subprocess.run(command + [f"+chains={table}"], stdout=stream, stderr=subprocess.STDOUT,
                           timeout=args.timeout, check=False)
    except subprocess.TimeoutExpired:
        fail(f"simulation passed its limit of {args.timeout} s (log {log})")
    simulated = time.time()
    with open(log) as stream:
        lines = stream.read().splitlines()
    results = {}
    for line in lines:
        match = re.match(r"CHAIN (\d+) compared (\d+) mismatches (\d+) first (-?\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    errors = [line for line in lines if line.startswith(("SCAN FLUSH ERROR", "SCAN FLUSH FAIL watchdog"))]
    if errors:
        problems.append(f"the bench stopped: {errors[0]} (log {log})")
    elif not any(line.startswith(("SCAN FLUSH PASS", "SCAN FLUSH FAIL")) for line in lines):
        problems.append(f"the bench gave no verdict (log {log})")
    for line in lines:
        if line.startswith("SCAN FLUSH shifting"):
            print(f"shift     {line[len('SCAN FLUSH shifting '):]}")
    print(f"simulation {args.simulator}, netlist read and traced in {traced - started:.0f} s, "
          f"built in {compiled - traced:.0f} s, run in {simulated - compiled:.0f} s")

    # Report
    print()
    stitched_here = dict(zip(args.scan_chains.split()[0::2], args.scan_chains.split()[1::2]))
    print(f"{'chain':>5}  {'clock':<6} {'through':<9} {'length':>6}  {'inversions':>10}  {'output':<8}  pattern")
    for index, chain in enumerate(chains):
        blocks = sorted({stage[0] for stage in chain["stages"] if len(stage) > 1})
        clock_names = sorted({c[0] if c[0] is not None else "?" for c in chain["clocks"]})
        broken_clocks = sorted({c[1] for c in chain["clocks"] if c[0] is None})
        inverted_clock = any(c[0] is not None and c[1] for c in chain["clocks"])
        clock = ",".join(clock_names) if clock_names else "-"
        output = "inverted" if chain["inversions"] % 2 else "true"
        if index not in results:
            pattern = "no result"
            problems.append(f"chain {index}: no result from the bench")
        else:
            compared, mismatches, first = results[index]
            pattern = f"pass, {compared} bits" if mismatches == 0 and compared > 0 else \
                      f"FAIL, {mismatches} of {compared} bits wrong from cycle {first}"
            if mismatches or compared == 0:
                problems.append(f"chain {index}: pattern {pattern[6:]}")
        through = ",".join(blocks) if blocks else "-"
        print(f"{index:>5}  {clock:<6} {through:<9} {len(chain['stages']):>6}  {chain['inversions']:>10}  "
              f"{output:<8}  {pattern}")
        if "open" in chain:
            print(f"{'':>7}open: {chain['open']}")
            problems.append(f"chain {index} is open: {chain['open']}")
        if len(clock_names) != 1 or broken_clocks:
            problems.append(f"chain {index} has clocks {clock} {'; '.join(broken_clocks)}")
        if inverted_clock:
            problems.append(f"chain {index} has a stage on an inverted clock")
        if stitched_here:
            wanted = stitched_here.get(str(index))
            if wanted is not None and (blocks or clock != wanted):
                problems.append(f"chain {index} should hold {wanted} registers of {args.top} alone")
            if wanted is None and len(blocks) != 1:
                problems.append(f"chain {index} should run through one hardened block")
    print()
    total = sum(len(chain["stages"]) for chain in chains)
    elapsed = time.time() - started
    if problems:
        for problem in problems:
            print(f"error: {problem}")
        print(f"SCAN FLUSH FAIL  {args.top}  {len(problems)} problem{'s' if len(problems) != 1 else ''}  {elapsed:.0f} s")
        return 1
    print(f"SCAN FLUSH PASS  {args.top}  {len(chains)} chains  {total} scan flip-flops  {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except FlushError as error:
        print(f"error: {error}")
        print("SCAN FLUSH FAIL  could not run")
        sys.exit(1)
