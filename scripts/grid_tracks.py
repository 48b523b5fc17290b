import sys
from collections import defaultdict

# Track pitch, direction, signal width and spacing to a wide (0.39 um or more) and a narrow
# supply shape, from the technology LEF, in um
LAYERS = {
    "Metal2": (0.48, "V", 0.20, 0.24, 0.21),
    "Metal3": (0.42, "H", 0.20, 0.24, 0.21),
    "Metal4": (0.48, "V", 0.20, 0.24, 0.21),
    "Metal5": (0.42, "H", 0.20, 0.24, 0.21),
}


def merged_length(intervals):
    total = 0
    end = None
    start = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            if end is not None:
                total += end - start
            start, end = low, high
        else:
            end = max(end, high)
    if end is not None:
        total += end - start
    return total


# Closest pair of VDD and VSS shapes on a layer, searched within 1 um
def closest(shapes, dbu):
    reach = dbu
    bins = defaultdict(list)
    for box in shapes["VSS"]:
        for column in range(box[0] // reach, box[2] // reach + 1):
            for row in range(box[1] // reach, box[3] // reach + 1):
                bins[(column, row)].append(box)
    nearest = None
    for x0, y0, x1, y1 in shapes["VDD"]:
        for column in range((x0 - reach) // reach, (x1 + reach) // reach + 1):
            for row in range((y0 - reach) // reach, (y1 + reach) // reach + 1):
                for other in bins.get((column, row), ()):
                    dx = max(other[0] - x1, x0 - other[2], 0)
                    dy = max(other[1] - y1, y0 - other[3], 0)
                    gap = (dx * dx + dy * dy) ** 0.5
                    if nearest is None or gap < nearest:
                        nearest = gap
    if nearest is None or nearest > reach:
        return "over 1 um"
    return f"{nearest / dbu:.2f} um"


def main(dump_path):
    boxes = defaultdict(list)
    nets = defaultdict(lambda: defaultdict(list))
    macros = []
    with open(dump_path) as dump:
        for line in dump:
            fields = line.split()
            if fields[0] == "core":
                core = [int(v) for v in fields[1:5]]
                dbu = int(fields[5])
            elif fields[0] == "macro":
                macros.append([int(v) for v in fields[1:5]])
            elif fields[1] in LAYERS:
                box = [int(v) for v in fields[2:6]]
                boxes[fields[1]].append(box)
                nets[fields[1]][fields[0]].append(box)

    for layer, (pitch, direction, width, wide_space, space) in LAYERS.items():
        pitch = round(pitch * dbu)
        horizontal = direction == "H"
        # across: the coordinate that picks a track; along: the one a track runs in
        low_across, high_across = (core[1], core[3]) if horizontal else (core[0], core[2])
        low_along, high_along = (core[0], core[2]) if horizontal else (core[1], core[3])
        first = -(-low_across // pitch) * pitch
        tracks = range(first, high_across + 1, pitch)
        blocked = defaultdict(list)
        for box in boxes[layer]:
            x0, y0, x1, y1 = box
            a0, a1, l0, l1 = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
            gap = round((wide_space if min(x1 - x0, y1 - y0) >= 0.39 * dbu else space) * dbu)
            reach = gap + round(width * dbu / 2)
            start = -(-(a0 - reach + 1) // pitch) * pitch
            for track in range(start, a1 + reach, pitch):
                if low_across <= track <= high_across:
                    blocked[track].append((max(l0 - gap, low_along), min(l1 + gap, high_along)))
        macro_along = defaultdict(list)
        for x0, y0, x1, y1 in macros:
            a0, a1, l0, l1 = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
            for track in tracks:
                if a0 <= track <= a1:
                    macro_along[track].append((l0, l1))
        total = len(tracks) * (high_along - low_along)
        taken = sum(merged_length(intervals) for intervals in blocked.values())
        logic = total - sum(merged_length(intervals) for intervals in macro_along.values())
        logic_taken = sum(
            merged_length(blocked[track] + macro_along[track]) - merged_length(macro_along[track])
            for track in blocked)
        print(f"{layer} tracks {len(tracks)} taken {100.0 * taken / total:.2f}% of the core, "
              f"{100.0 * logic_taken / logic:.2f}% outside the SRAMs, "
              f"nearest VDD to VSS {closest(nets[layer], dbu)}")


if __name__ == "__main__":
    main(sys.argv[1])
