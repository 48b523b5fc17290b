#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO_MODELS = KIT / "sg13g2_sram/verilog"

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LEADING_BITS = "0011010100001111"


def fail(message):
    print(f"FAIL {message}")
    print("scan_shift: FAIL")
    sys.exit(1)


def count(flops):
    return f"{flops} flop" + ("" if flops == 1 else "s")


def run(command, log, timeout):
    print("run: " + " ".join(str(part) for part in command).replace(f"{ROOT}/", ""))
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"time-out after {timeout} s: {Path(command[0]).name}")
    log.write_text(result.stdout + result.stderr)
    return result


# LIBERTY
def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);')
    cells = {}
    stack = []
    for match in token.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            if len(stack) == 2 and stack[1][0] == "cell":
                cell = {"pins": {}, "state": None}
                cells[stack[1][1]] = cell
            elif len(stack) == 3 and stack[1][0] == "cell":
                if stack[2][0] == "pin":
                    cell["pins"][stack[2][1]] = {}
                elif stack[2][0] in ("ff", "latch", "statetable"):
                    cell["state"] = stack[2][0]
        elif match.group(0) == "}":
            stack.pop()
        elif len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] == "pin":
            cell["pins"][stack[2][1]][match.group(3)] = match.group(4).strip().strip('"')
    return cells


def verilog_function(function):
    if "'" in function:
        fail(f"cannot read the Liberty function {function}")
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return {"0": "1'b0", "1": "1'b1"}.get(expression.strip(), expression)


# CELL MODELS
# Sequential cells, clock gates and pads are written by family; the rest come from their Liberty functions
def sequential_body(name, pins):
    family = re.sub(r"^sg13g2_|_\d+$", "", name)
    value = "SCE ? SCD : D" if "SCE" in pins else "D"
    lines = ["  reg state;"]
    if family.startswith(("df", "sdf")):
        edges = ["posedge CLK"] + ["negedge " + pin for pin in ("RESET_B", "SET_B") if pin in pins]
        lines.append(f"  always @({' or '.join(edges)}) begin")
        branch = "if"
        for pin, level in (("RESET_B", "1'b0"), ("SET_B", "1'b1")):
            if pin in pins:
                lines.append(f"    {branch} (!{pin}) state <= {level};")
                branch = "else if"
        lines.append(f"    {'else ' if branch != 'if' else ''}state <= {value};")
        lines.append("  end")
    elif family.startswith("dl"):
        enable = "GATE" if "GATE" in pins else "!GATE_N"
        lines.append("  always @(*) begin")
        if "RESET_B" in pins:
            lines.append(f"    if (!RESET_B) state = 1'b0;")
            lines.append(f"    else if ({enable}) state = D;")
        else:
            lines.append(f"    if ({enable}) state = D;")
        lines.append("  end")
    elif family in ("lgcp", "slgcp"):
        enable = "GATE | SCE" if "SCE" in pins else "GATE"
        lines.append("  always @(*) begin")
        lines.append(f"    if (!CLK) state = {enable};")
        lines.append("  end")
        lines.append("  assign GCLK = CLK & state;")
        return lines
    else:
        fail(f"no model for the sequential cell {name}")
    lines.append("  assign Q = state;")
    if "Q_N" in pins:
        lines.append("  assign Q_N = ~state;")
    return lines


def cell_model(name, cell):
    pins = {pin: attributes for pin, attributes in cell["pins"].items()
            if attributes.get("direction") in ("input", "output", "inout")}
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin, attributes in pins.items():
        lines.append(f"  {attributes['direction']} {pin};")
    if cell["state"]:
        lines += sequential_body(name, pins)
    else:
        for pin, attributes in pins.items():
            if attributes["direction"] == "output" and "function" in attributes:
                expression = verilog_function(attributes["function"])
                if "three_state" in attributes:
                    enable = verilog_function(attributes["three_state"])
                    expression = f"({enable}) ? 1'bz : ({expression})"
                lines.append(f"  assign {pin} = {expression};")
    lines.append("endmodule")
    return lines


def pad_model(name):
    supplies = ["iovdd", "iovss", "vdd", "vss"]
    if name == "sg13g2_IOPadIn":
        ports = {"pad": "input", "p2c": "output"}
        body = ["  assign p2c = pad;"]
    elif name.startswith("sg13g2_IOPadOut"):
        ports = {"pad": "output", "c2p": "input"}
        body = ["  assign pad = c2p;"]
    elif name.startswith("sg13g2_IOPadTriOut"):
        ports = {"pad": "output", "c2p": "input", "c2p_en": "input"}
        body = ["  assign pad = c2p_en ? c2p : 1'bz;"]
    elif name.startswith("sg13g2_IOPadInOut"):
        ports = {"pad": "inout", "c2p": "input", "c2p_en": "input", "p2c": "output"}
        body = ["  assign pad = c2p_en ? c2p : 1'bz;", "  assign p2c = pad;"]
    else:
        ports = {}
        body = []
    lines = [f"module {name} ({', '.join(supplies + list(ports))});"]
    lines += [f"  input {pin};" for pin in supplies]
    lines += [f"  {direction} {pin};" for pin, direction in ports.items()]
    return lines + body + ["endmodule"]


def macro_model(name):
    # Macros take no part in shift: the kit's port list with outputs held low
    path = MACRO_MODELS / f"{name}.v"
    if not path.is_file():
        fail(f"no model for the cell {name}")
    header = path.read_text(errors="replace").split("`ifdef")[0]
    declarations = re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;", header, re.M)
    lines = [f"module {name} ({', '.join(port for _, _, port in declarations)});"]
    for direction, width, port in declarations:
        lines.append(f"  {direction} {width} {port};")
        if direction == "output":
            lines.append(f"  assign {port} = 0;")
    return lines + ["endmodule"]


def pin_directions(name, library):
    if name in library:
        return {pin: attributes.get("direction") for pin, attributes in library[name]["pins"].items()}
    if name.startswith("sg13g2_IOPad"):
        return {"pad": "output" if "Out" in name else "input", "p2c": "output", "c2p": "input",
                "c2p_en": "input"}
    path = MACRO_MODELS / f"{name}.v"
    if path.is_file():
        header = path.read_text(errors="replace").split("`ifdef")[0]
        return {port: direction for direction, _, port in
                re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;", header, re.M)}
    fail(f"no model for the cell {name}; a hierarchical netlist must be flattened first")


# NETLIST
def read_netlist(path, top):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", "", path.read_text(errors="replace"), flags=re.S)
    modules = re.findall(r"\bmodule\s+\\?(\S+?)\s*[(;#]", text)
    if not modules:
        fail(f"no module in {path}")
    if top not in modules:
        if len(modules) != 1:
            fail(f"no module {top} in {path}")
        top = modules[0]
    body = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*[(;#].*?\bendmodule\b", text, re.S).group(0)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", body)
    netlist = {"top": top, "ports": [], "directions": {}, "ranges": {}, "assigns": [], "instances": {}}
    statement = []
    for token in tokens[tokens.index(";") + 1:]:
        if token != ";":
            statement.append(token)
            continue
        read_statement(statement, netlist)
        statement = []
    header = tokens[:tokens.index(";")]
    netlist["ports"] = [name(token) for token in header[2:] if token not in "(),#"]
    return netlist


def name(token):
    return token[1:] if token.startswith("\\") else token


def read_statement(tokens, netlist):
    if not tokens or tokens[0] == "endmodule":
        return
    keyword = tokens[0]
    if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
        rest = tokens[1:]
        span = None
        if rest and rest[0] == "[":
            span = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for token in rest:
            if token != ",":
                if span:
                    netlist["ranges"][name(token)] = span
                if keyword in ("input", "output", "inout"):
                    netlist["directions"][name(token)] = keyword
        return
    if keyword == "assign":
        split = tokens.index("=")
        netlist["assigns"].append((tokens[1:split], tokens[split + 1:]))
        return
    cell, rest = keyword, tokens[1:]
    if rest and rest[0] == "#":
        depth = 0
        for index, token in enumerate(rest[1:], 1):
            depth += (token == "(") - (token == ")")
            if depth == 0:
                rest = rest[index + 1:]
                break
    instance = name(rest[0])
    pins = {}
    index = 2
    while index < len(rest) - 1:
        if rest[index] == ".":
            pin = name(rest[index + 1])
            depth, start = 0, index + 2
            for end in range(start, len(rest)):
                depth += (rest[end] == "(") - (rest[end] == ")")
                if depth == 0:
                    break
            pins[pin] = rest[start + 1:end]
            index = end + 1
        elif rest[index] == ",":
            index += 1
        else:
            fail(f"cannot read the connections of {instance} (only named connections are read)")
    netlist["instances"][instance] = (cell, pins)


def bits(tokens, ranges):
    # Nets of an expression, most significant bit first
    result = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            result += [f"1'b{(number >> shift) & 1}" for shift in reversed(range(int(width)))]
            index += 1
            continue
        net = name(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            high = int(tokens[index + 2])
            if tokens[index + 3] == ":":
                low = int(tokens[index + 4])
                index += 6
            else:
                low = high
                index += 4
            step = -1 if high >= low else 1
            result += [f"{net}[{bit}]" for bit in range(high, low + step, step)]
            continue
        if net in ranges:
            high, low = ranges[net]
            step = -1 if high >= low else 1
            result += [f"{net}[{bit}]" for bit in range(high, low + step, step)]
        else:
            result.append(net)
        index += 1
    return result


def connectivity(netlist, library):
    ranges = netlist["ranges"]
    alias = {}
    for left, right in netlist["assigns"]:
        for target, source in zip(bits(left, ranges), bits(right, ranges)):
            alias[target] = source
    driver = {}
    pins_of = {}
    for instance, (cell, pins) in netlist["instances"].items():
        directions = pin_directions(cell, library)
        pins_of[instance] = {}
        for pin, tokens in pins.items():
            nets = bits(tokens, ranges)
            pins_of[instance][pin] = nets
            if directions.get(pin) == "output":
                for net in nets:
                    driver[net] = (instance, pin)
    return alias, driver, pins_of


# CHAINS
def trace_back(net, netlist, library, alias, driver, pins_of):
    # Walks back over buffers, inverters and pads to a scan flop or a port
    inverted = False
    for _ in range(10000):
        while net in alias:
            net = alias[net]
        if net.startswith("1'b"):
            return "constant", net, inverted
        if net not in driver:
            direction = netlist["directions"].get(net, netlist["directions"].get(net.split("[")[0]))
            if direction == "input":
                return "port", net, inverted
            return "undriven", net, inverted
        instance, pin = driver[net]
        cell = netlist["instances"][instance][0]
        if SCAN_FLOP.match(cell):
            return "flop", instance, inverted ^ (pin == "Q_N")
        if cell.startswith("sg13g2_IOPad") and pin in ("p2c", "pad"):
            net = pins_of[instance]["pad" if pin == "p2c" else "c2p"][0]
            continue
        function = library.get(cell, {}).get("pins", {}).get(pin, {}).get("function", "")
        single = function.replace("(", "").replace(")", "").replace(" ", "")
        if single in ("A", "!A") and "A" in pins_of[instance]:
            inverted ^= single == "!A"
            net = pins_of[instance]["A"][0]
            continue
        return "cell", f"{cell} {instance}", inverted
    fail(f"a loop of buffers behind {net}")


def falling_edge(instance, netlist, library, alias, driver, pins_of):
    # Counts inverters from the flop's clock pin back through buffers and clock gates
    net = pins_of[instance]["CLK"][0]
    inverted = False
    for _ in range(1000):
        while net in alias:
            net = alias[net]
        if net not in driver:
            return inverted
        source, pin = driver[net]
        cell = netlist["instances"][source][0]
        function = library.get(cell, {}).get("pins", {}).get(pin, {}).get("function", "")
        single = function.replace("(", "").replace(")", "").replace(" ", "")
        if single in ("A", "!A"):
            inverted ^= single == "!A"
            net = pins_of[source]["A"][0]
        elif pin == "GCLK":
            net = pins_of[source]["CLK"][0]
        else:
            return inverted
    return inverted


def trace_chains(netlist, library, chain_count):
    alias, driver, pins_of = connectivity(netlist, library)
    chains = {}
    problems = {}
    for index in range(chain_count):
        flops = []
        inversions = []
        kind, what, inverted = trace_back(f"scan_out[{index}]", netlist, library, alias, driver, pins_of)
        if kind != "flop":
            problems[index] = f"scan_out[{index}] is driven by {kind} {what}, not by a scan flop"
            continue
        while kind == "flop":
            if what in flops:
                problems[index] = f"the chain loops at {what}"
                break
            flops.append(what)
            if inverted:
                inversions.append(what)
            kind, what, inverted = trace_back(pins_of[what]["SCD"][0], netlist, library, alias, driver, pins_of)
        if index in problems:
            continue
        if kind != "port":
            problems[index] = f"SCD of {flops[-1]} is driven by {kind} {what}, {count(len(flops))} from scan_out"
        elif what != f"scan_in[{index}]":
            problems[index] = f"the chain starts at {what}, not at scan_in[{index}]"
        elif inverted:
            inversions.append(what)
        flops.reverse()
        falling = [falling_edge(flop, netlist, library, alias, driver, pins_of) for flop in flops]
        early = [flop for position, flop in enumerate(flops[:-1]) if falling[position] and not falling[position + 1]]
        chains[index] = {"flops": flops, "inversions": inversions, "early": early}
    return chains, problems


def read_chain_file(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if not fields[0].isdigit():
            fail(f"{path}:{number}: a line starts with the chain number")
        chains[int(fields[0])] = [field.lstrip("\\") for field in fields[1:]]
    return chains


# SIMULATION
def write_bench(netlist, width, cycles, pattern_file, path):
    values = {"rst_n": "1'b1", "test_mode": "1'b1", "scan_en": "1'b1", "spi_csn": "1'b1", "smp_rst_n": "1'b1"}
    signals = {}
    for port in netlist["ports"]:
        base = port.split("[")[0]
        high = int(port.split("[")[1].rstrip("]")) if "[" in port else netlist["ranges"].get(port, (0, 0))[0]
        signals[base] = max(signals.get(base, 0), high)
    lines = ["`timescale 1ns/1ps", "", "module tb_scan_shift;", ""]
    for base, high in signals.items():
        kind = "reg " if netlist["directions"].get(base, netlist["directions"].get(f"{base}[0]")) == "input" else "wire"
        span = f"[{high}:0] " if high or f"{base}[0]" in netlist["ports"] else ""
        lines.append(f"  {kind} {span}{base};")
    lines += ["", f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;", ""]
    connections = []
    for port in netlist["ports"]:
        escaped = f"\\{port} " if "[" in port else port
        connections.append(f"    .{escaped}({port})")
    lines += [f"  {netlist['top']} u_dut (", ",\n".join(connections), "  );", ""]
    lines += ["  initial clk_core = 1'b0;", "  always #25 clk_core = ~clk_core;", ""]
    lines += ["  initial begin", f'    $readmemb("{pattern_file}", pattern);']
    for base in signals:
        is_input = netlist["directions"].get(base, netlist["directions"].get(f"{base}[0]")) == "input"
        if is_input and base != "clk_core":
            lines.append(f"    {base} = {values.get(base, '0')};")
    lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(posedge clk_core);",
              "      #10;",
              '      $display("SHIFT %0d %b", cycle, scan_out);',
              "      scan_in = pattern[cycle];",
              "    end",
              '    $display("SHIFT done");',
              "    $finish;",
              "  end", "", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def judge(stream, pattern, length):
    # The output at cycle c carries the input of cycle c - length
    def matches(delay, invert):
        return all(stream[cycle] == (pattern[cycle - delay] ^ invert) for cycle in range(delay, len(stream)))
    if matches(length, 0):
        return True, f"pattern seen after {length} cycles"
    if matches(length, 1):
        return False, f"pattern seen inverted after {length} cycles"
    for delay in range(0, len(stream) - 16):
        for invert in (0, 1):
            if matches(delay, invert):
                return False, (f"pattern seen{' inverted' if invert else ''} after {delay} cycles, "
                               f"not {length}")
    return False, f"pattern not seen at any delay (first out bits {''.join(map(str, stream[:24]))})"


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist in Verilator.")
    parser.add_argument("netlist", help="stitched, flat gate-level netlist")
    parser.add_argument("--chains", help="chain file to cross-check; scan_chains.txt beside the netlist if present")
    parser.add_argument("--top", help="top module; the design's top, or the netlist's only module")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    parser.add_argument("--build", default="build/checks/scan", help="work folder")
    args = parser.parse_args()

    build = ROOT / args.build
    build.mkdir(parents=True, exist_ok=True)
    if shutil.which("verilator") is None:
        fail("tool verilator not found")
    netlist_path = Path(args.netlist).absolute()
    for path in [netlist_path, LIBERTY]:
        if not path.is_file():
            fail(f"missing file {path}")

    # STRUCTURE
    top = args.top or json.loads((ROOT / "design.json").read_text())["top"]
    try:
        netlist = read_netlist(netlist_path, top)
        library = read_liberty(LIBERTY)
    except (ValueError, IndexError, KeyError, AttributeError) as error:
        fail(f"cannot read {args.netlist} or the kit's Liberty: {error!r}")
    scan_flops = sorted(instance for instance, (cell, _) in netlist["instances"].items() if SCAN_FLOP.match(cell))
    width = len([port for port in netlist["ports"] if port.startswith("scan_out[")])
    if width == 0:
        width = netlist["ranges"].get("scan_out", (-1, 0))[0] + 1
    print(f"scan_shift: {args.netlist}, top {netlist['top']}, {len(netlist['instances'])} instances, "
          f"{len(scan_flops)} scan flops, {width} scan outputs")
    if width == 0:
        fail("the netlist has no scan_out port")
    if not scan_flops:
        fail("no scan flops in the netlist")

    chains, problems = trace_chains(netlist, library, width)
    chained = {flop for chain in chains.values() for flop in chain["flops"]}
    loose = [flop for flop in scan_flops if flop not in chained]

    differences = {}
    chain_file = Path(args.chains) if args.chains else netlist_path.parent / "scan_chains.txt"
    if chain_file.is_file():
        listed = read_chain_file(chain_file)
        print("scan_shift: cross-check with " + str(chain_file).replace(f"{ROOT}/", ""))
        for index in range(width):
            traced = chains.get(index, {}).get("flops", [])
            own = listed.get(index, [])
            if index not in problems and own != traced:
                position = next((at for at, pair in enumerate(zip(traced, own)) if pair[0] != pair[1]),
                                min(len(traced), len(own)))
                differences[index] = (f"{chain_file.name} lists {count(len(own))}, traced {len(traced)}, "
                                      f"first difference at position {position}")
    elif args.chains:
        fail(f"missing chain file {args.chains}")

    # SIMULATION
    results = {}
    if chains:
        longest = max(len(chain["flops"]) for chain in chains.values())
        cycles = longest + 64
        patterns = []
        for index in range(width):
            generator = random.Random(index)
            patterns.append([int(bit) for bit in LEADING_BITS] +
                            [generator.randint(0, 1) for _ in range(cycles - len(LEADING_BITS))])
        pattern_file = build / "pattern.mem"
        pattern_file.write_text("".join(
            "".join(str(patterns[index][cycle]) for index in reversed(range(width))) + "\n"
            for cycle in range(cycles)))

        library_used = {}
        for cell in sorted({cell for cell, _ in netlist["instances"].values()}):
            if cell.startswith("sg13g2_IOPad"):
                library_used[cell] = pad_model(cell)
            elif cell in library:
                library_used[cell] = cell_model(cell, library[cell])
            else:
                library_used[cell] = macro_model(cell)
        (build / "cells.v").write_text("\n\n".join("\n".join(lines) for lines in library_used.values()) + "\n")
        write_bench(netlist, width, cycles, pattern_file, build / "tb_scan_shift.v")

        objects = build / "obj"
        jobs = str(min(os.cpu_count() or 1, 8))
        command = ["verilator", "--binary", "--timing", "-j", jobs, "--top-module", "tb_scan_shift",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "-Wno-LATCH", "-Wno-COMBDLY", "--x-initial", "unique", "--Mdir", objects, "-o", "Vtb",
                   build / "tb_scan_shift.v", build / "cells.v", netlist_path]
        result = run(command, build / "compile.log", args.timeout)
        if result.returncode != 0:
            errors = [line for line in result.stderr.splitlines() if "%Error" in line]
            print("\n".join(errors[:20]))
            fail(f"compile error, log in {args.build}/compile.log")
        result = run([objects / "Vtb", "+verilator+rand+reset+2", "+verilator+seed+7"], build / "sim.log",
                     args.timeout)
        if result.returncode != 0 or "SHIFT done" not in result.stdout:
            print("\n".join((result.stdout + result.stderr).splitlines()[-10:]))
            fail(f"simulation did not finish, log in {args.build}/sim.log")
        streams = [[] for _ in range(width)]
        for cycle, value in re.findall(r"^SHIFT (\d+) ([01xz]+)$", result.stdout, re.M):
            for index in range(width):
                streams[index].append(int(value[width - 1 - index]) if value[width - 1 - index] in "01" else 2)
        for index, chain in chains.items():
            results[index] = judge(streams[index], patterns[index], len(chain["flops"]))

    # RESULTS
    passed = True
    for index in range(width):
        length = len(chains.get(index, {}).get("flops", []))
        if index in problems:
            print(f"FAIL chain {index}: {problems[index]}")
            passed = False
        elif index in results:
            good, detail = results[index]
            inversions = chains[index]["inversions"]
            note = f", inverter after {', '.join(inversions[:3])}" if inversions else ""
            early = chains[index]["early"]
            if early:
                note += f", falling-edge flops ahead of rising-edge ones: {', '.join(early[:3])}"
            print(f"{'PASS' if good else 'FAIL'} chain {index}: {count(length)}, {detail}{note}")
            passed = passed and good
        if index in differences:
            print(f"FAIL chain {index}: {differences[index]}")
            passed = False
    if loose:
        print(f"FAIL {len(loose)} scan flops on no chain: {', '.join(loose[:5])}"
              + (" ..." if len(loose) > 5 else ""))
        passed = False
    print("scan_shift: " + ("PASS" if passed else "FAIL"))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
