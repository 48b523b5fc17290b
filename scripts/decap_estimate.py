#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

EPSILON_0 = 8.854e-12
SILICON_DIOXIDE = 3.9
SUPPLY = 1.2

# Thin gate oxide of the SG13G2 process specification, section Layer Thickness Values: TGOXPW under
# NMOS in the p-well, TGOXNW under PMOS in the n-well (nm, target)
OXIDE_NM = {"nmos": 2.65, "pmos": 2.45}

REGISTER = re.compile(r"^sg13g2_s?df")
GROUPS = [("SRAMs", "macro_power_mw"), ("clock", "clock_power_mw"), ("registers", "sequential_power_mw"),
          ("logic", "combinational_power_mw"), ("pads", "pad_power_mw")]


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    return path


# DECAP CELLS
def count_cells(def_path, cells):
    counts = Counter()
    inside = False
    with open(need(def_path)) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) > 2 and words[0] == "-" and words[2] in cells:
                    counts[words[2]] += 1
    return counts


def gate_areas(spice_path, cells):
    areas = {}
    cell = None
    with open(need(spice_path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0].lower() == ".subckt":
                cell = words[1] if words[1] in cells else None
                if cell:
                    areas[cell] = {"nmos": 0.0, "pmos": 0.0}
            elif words[0].lower() == ".ends":
                cell = None
            elif cell and words[0][0] in "XxMm":
                kind = "nmos" if "nmos" in line else "pmos" if "pmos" in line else None
                values = dict(re.findall(r"(\w+)=([0-9.eE+-]+[unp]?)", line))
                if kind is None or "w" not in values or "l" not in values:
                    raise Failure(f"{spice_path}: device of {cell} not understood: {line.strip()}")
                area = metres(values["w"]) * metres(values["l"]) * float(values.get("m", 1)) * 1e12
                areas[cell][kind] += area
    for name in cells:
        if name not in areas:
            raise Failure(f"{spice_path}: no subcircuit {name}")
    return areas


def metres(text):
    scale = {"u": 1e-6, "n": 1e-9, "p": 1e-12}
    return float(text[:-1]) * scale[text[-1]] if text[-1] in scale else float(text)


# POWER
def register_data_power(path):
    # A register's internal power is its clock pin's share plus its data's. The commonest value of
    # each register cell is that of a clk_core register whose data holds, so only what lies above it
    # is counted as data.
    powers = defaultdict(list)
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "internal_w"]:
            raise Failure(f"{path}: header not understood: {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: line not understood")
            if REGISTER.match(fields[1]):
                powers[fields[1]].append(float(fields[2]) * 1000.0)
    if not powers:
        raise Failure(f"{path}: no register")
    data = 0.0
    floors = {}
    for cell, values in powers.items():
        floor = Counter(round(value, 5) for value in values).most_common(1)[0][0]
        floors[cell] = (floor, len(values))
        data += sum(value - floor for value in values if value > floor)
    return data, floors


def sweep_share(path, pin):
    pattern = re.compile(r'set "::so::activity\(' + re.escape(pin) + r'\)" \{([0-9.eE+-]+) ([0-9.eE+-]+)\}')
    with open(need(path)) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                return float(match.group(2))
    raise Failure(f"{path}: no activity of {pin}")


def main():
    parser = argparse.ArgumentParser(description="decap capacitance, current step and first droop")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spice", required=True)
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_8", "sg13g2_decap_4"])
    parser.add_argument("--sweep-pin", default="u_core.u_mf.hyp_valid_reg.Q")
    parser.add_argument("--period-ns", type=float, default=8.51)
    args = parser.parse_args()

    try:
        counts = count_cells(args.def_file, set(args.cells))
        areas = gate_areas(args.spice, set(args.cells))
        report = json.load(open(need(os.path.join(args.signoff, "report.json"))))
        figures = report.get("figures", {})
        missing = [key for _, key in GROUPS if key not in figures] + \
            [key for key in ("power_mw", "leakage_power_mw", "workload_ns") if key not in figures]
        if missing:
            raise Failure(f"report.json: no {', '.join(missing)}")
        data_registers, floors = register_data_power(os.path.join(args.signoff, "power", "instances.tsv"))
        share = sweep_share(os.path.join(args.signoff, "activity", "activity.tcl"), args.sweep_pin)
    except (Failure, ValueError, OSError) as failure:
        print(f"FAIL decap-estimate: {failure}")
        return 1
    if not counts or share <= 0:
        print("FAIL decap-estimate: no decap cell placed, or no sweep in the workload")
        return 1

    # CAPACITANCE
    oxide = {kind: SILICON_DIOXIDE * EPSILON_0 / (nm * 1e-9) * 1e3 for kind, nm in OXIDE_NM.items()}
    print("Decap between VDD and VSS (gate area times thin-oxide capacitance)")
    print(f"{'cell':<16} {'placed':>8} {'NMOS um2':>9} {'PMOS um2':>9} {'fF each':>8} {'nF':>8}")
    total = 0.0
    for cell in args.cells:
        each = sum(areas[cell][kind] * oxide[kind] for kind in oxide)
        total += counts[cell] * each * 1e-6
        print(f"{cell:<16} {counts[cell]:>8} {areas[cell]['nmos']:>9.3f} {areas[cell]['pmos']:>9.3f} "
              f"{each:>8.2f} {counts[cell] * each * 1e-6:>8.3f}")
    print(f"{'total':<16} {sum(counts.values()):>8} {'':>9} {'':>9} {'':>8} {total:>8.3f}")
    print(f"oxide: NMOS {OXIDE_NM['nmos']} nm, {oxide['nmos']:.2f} fF/um2; "
          f"PMOS {OXIDE_NM['pmos']} nm, {oxide['pmos']:.2f} fF/um2")

    # POWER BY GROUP
    print()
    print(f"Power by group, sign-off power check over the workload ({figures['workload_ns'] / 1000:.1f} us)")
    print(f"{'group':<16} {'mW':>8}")
    for name, key in GROUPS:
        print(f"{name:<16} {figures[key]:>8.2f}")
    print(f"{'total':<16} {figures['power_mw']:>8.2f}")
    print(f"{'of it leakage':<16} {figures['leakage_power_mw']:>8.3f}")

    # CURRENT STEP
    # The sign-off check gives one window, the whole workload. The idle core keeps its clock tree and the
    # clock pins of its registers; the sweep adds logic, SRAMs and the registers' data, all of which are
    # put into the sweep windows (hyp_valid high), which overstates the step
    core = figures["power_mw"] - figures["pad_power_mw"]
    data = figures["combinational_power_mw"] + figures["macro_power_mw"] + data_registers
    idle = core - data
    sweep = idle + data / share
    step = (sweep - idle) / SUPPLY
    start = core / SUPPLY
    print()
    print("Current step, estimate (typical corner, 1.2 V)")
    print(f"{'item':<40} {'value':>10}")
    print(f"{'core power over the workload':<40} {core:>7.2f} mW")
    print(f"{'registers data power, above clock floor':<40} {data_registers:>7.2f} mW")
    print(f"{'sweep share of the workload':<40} {100 * share:>8.1f} %")
    print(f"{'idle core, clocks running':<40} {idle:>7.2f} mW")
    print(f"{'core during a sweep':<40} {sweep:>7.2f} mW")
    print(f"{'step, idle to sweep':<40} {step:>7.2f} mA")
    print(f"{'clock start, core from rest':<40} {start:>7.2f} mA")
    for cell, (floor, number) in sorted(floors.items()):
        print(f"register floor {cell}: {floor * 1000:.2f} uW over {number} registers")

    # FIRST DROOP
    # The documents give no package inductance, so the I t / C form is used over one core period, with
    # the I sqrt(L / C) form per square root of a nanohenry beside it
    per_period = step * 1e-3 * args.period_ns * 1e-9 / (total * 1e-9) * 1000
    per_ns = step * 1e-3 * 1e-9 / (total * 1e-9) * 1000
    per_root_nh = step * 1e-3 * math.sqrt(1e-9 / (total * 1e-9)) * 1000
    print()
    print("First droop, estimate")
    print(f"{'form':<40} {'mV':>8} {'% of 1.2 V':>10}")
    print(f"{'I t / C, t one core period':<40} {per_period:>8.2f} {100 * per_period / 1000 / SUPPLY:>10.2f}")
    print(f"{'I t / C, per ns':<40} {per_ns:>8.2f} {100 * per_ns / 1000 / SUPPLY:>10.2f}")
    print(f"{'I sqrt(L / C), per sqrt(nH)':<40} {per_root_nh:>8.2f} {100 * per_root_nh / 1000 / SUPPLY:>10.2f}")
    print(f"{'clock start, I t / C over one period':<40} "
          f"{start * 1e-3 * args.period_ns / total * 1000:>8.2f} "
          f"{100 * start * 1e-3 * args.period_ns / total / SUPPLY:>10.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
