"""Signal routing layers of a routed DEF: every signal wire on Metal1 to Metal5."""
import argparse
import re
import sys

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
LAYER_AFTER = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
    except OSError as error:
        print(f"ERROR {error}")
        return 1

    # NETS only: supplies are SPECIALNETS, ports are PINS
    match = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        print(f"ERROR {args.def_file}: no NETS section")
        return 1
    declared = int(match.group(1))
    nets = [entry for entry in match.group(2).split(";") if entry.strip().startswith("-")]
    if len(nets) != declared:
        print(f"ERROR {args.def_file}: {len(nets)} nets read, {declared} declared")
        return 1

    routed = 0
    above = []
    for net in nets:
        name = net.split()[1]
        layers = set(LAYER_AFTER.findall(net))
        if layers:
            routed += 1
        wrong = sorted(layers - SIGNAL_LAYERS)
        if wrong:
            above.append(f"{name} on {', '.join(wrong)}")

    if routed == 0:
        print(f"FAIL layers: no routed signal net in {args.def_file}")
        return 1
    if above:
        print(f"FAIL layers: {len(above)} of {routed} routed signal nets leave Metal1 to Metal5: "
              + "; ".join(above[:5]))
        return 1
    print(f"PASS layers: {routed} routed signal nets, every wire on Metal1 to Metal5 (ports aside)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
