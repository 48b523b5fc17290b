"""Nets whose extracted wire falls into pieces, or that lost their driver (RCX-0114)."""
import sys

if len(sys.argv) != 3:
    sys.exit("usage: spef_opens.py SPEF OUT")
spef, out = sys.argv[1], sys.argv[2]

names = {}
opens = []
nets = 0


def find(parent, x):
    while parent.setdefault(x, x) != x:
        parent[x] = parent[parent[x]]
        x = parent[x]
    return x


def close_net(net, pins, parent, driven):
    roots = {find(parent, p) for p in pins}
    if len(roots) > 1 or not driven:
        opens.append(names.get(net, net))


section = None
net = None
with open(spef) as f:
    for line in f:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*PORTS"):
            section = "ports"
        elif line.startswith("*D_NET"):
            net = line.split()[1]
            pins, parent, driven = [], {}, False
            section = "net"
            nets += 1
        elif line.startswith("*CONN"):
            section = "conn"
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            close_net(net, pins, parent, driven)
            net = None
            section = None
        elif section == "map" and line.startswith("*"):
            key, name = line.split()[:2]
            names[key] = name.replace("\\", "")
        elif section == "conn" and line.startswith(("*I", "*P")):
            fields = line.split()
            if len(fields) < 3:
                sys.exit(f"unparsed pin line in {net}: {line.strip()}")
            pins.append(fields[1])
            # Cell outputs and input ports drive
            driven |= fields[2] == "B" or fields[2] == ("O" if fields[0] == "*I" else "I")
        elif section == "res" and line.strip():
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"unparsed resistor line in {net}: {line.strip()}")
            a, b = find(parent, fields[1]), find(parent, fields[2])
            parent[a] = b

if net is not None:
    sys.exit(f"{spef} ends inside {net}")
if nets == 0:
    sys.exit(f"no net in {spef}")
with open(out, "w") as f:
    f.writelines(name + "\n" for name in opens)
print(f"spef_opens: {nets} nets, {len(opens)} open: {' '.join(opens)}")
