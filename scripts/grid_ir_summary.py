import csv
import sys



def read_areas(dump_path):
    macros = []
    with open(dump_path) as dump:
        for line in dump:
            fields = line.split()
            if fields[0] == "core":
                dbu = int(fields[5])
                core = [int(v) / dbu for v in fields[1:5]]
            elif fields[0] == "macro":
                macros.append([int(v) / dbu for v in fields[1:5]])
    return core, macros


def inside(box, x, y):
    x0, y0, x1, y1 = box
    return x0 <= x <= x1 and y0 <= y <= y1


def main(ir_dir, dump_path, target_power):
    core, macros = read_areas(dump_path)
    with open(f"{ir_dir}/power.txt") as report:
        power = float(report.read().split()[1])
    scale = target_power / power
    print(f"scale {scale:.4f} ({target_power * 1e3:.1f} mW of {power * 1e3:.1f} mW)")
    for net, supply in (("vdd", 1.2), ("vss", 0.0)):
        drops = []
        with open(f"{ir_dir}/{net}_voltage.csv") as voltages:
            for row in csv.DictReader(voltages):
                drops.append((abs(float(row["Voltage"]) - supply), row["Instance"],
                              float(row["X location"]), float(row["Y location"])))
        drops.sort()
        worst, inst, x, y = drops[-1]
        median = drops[len(drops) // 2][0]
        high = drops[int(0.99 * len(drops))][0]
        print(f"{net.upper()} worst {1e3 * worst * scale:.2f} mV ({100 * worst * scale / 1.2:.3f}%) "
              f"at {inst} ({x:.0f}, {y:.0f}), 99th percentile {1e3 * high * scale:.2f} mV, "
              f"median {1e3 * median * scale:.2f} mV")
        strap = 0.0
        strap_at = None
        with open(f"{ir_dir}/{net}_em.csv") as segments:
            for row in csv.reader(segments):
                if row[0] != "Metal5" or row[3] != "Metal5":
                    continue
                x0, y0, x1, y1 = (float(row[i]) for i in (1, 2, 4, 5))
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                if not inside(core, x, y) or any(inside(macro, x, y) for macro in macros):
                    continue
                current = abs(float(row[6])) * scale
                if current > strap:
                    strap, strap_at = current, (x0, y0)
        if strap_at is not None:
            print(f"{net.upper()} largest Metal5 strap current {1e3 * strap:.3f} mA "
                  f"at ({strap_at[0]:.0f}, {strap_at[1]:.0f})")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]))
