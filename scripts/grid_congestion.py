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


def overlaps(box, x0, y0, x1, y1):
    return x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1


def main(heat_dir, dump_path):
    core, macros = read_areas(dump_path)
    for layer in ("all", "metal2", "metal3", "metal4", "metal5"):
        values = []
        with open(f"{heat_dir}/congestion_{layer}.csv") as heat:
            for row in csv.DictReader(heat):
                x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
                inside = core[0] <= x0 and x1 <= core[2] and core[1] <= y0 and y1 <= core[3]
                if inside and not any(overlaps(macro, x0, y0, x1, y1) for macro in macros):
                    values.append(float(row["value (%)"]))
        values.sort()
        count = len(values)
        print(f"{layer:7s} logic gcells {count}: median {values[count // 2]:.1f}%, "
              f"90th percentile {values[int(0.9 * count)]:.1f}%, "
              f"over 80% {sum(value > 80 for value in values)}, max {values[-1]:.1f}%")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
