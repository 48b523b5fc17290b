import os
import re
import sys

# DEF WIRING
# A regular wire is a path of points on a layer, with vias at points and RECT patches around the
# last point; a segment extends by half its width past each end unless the point gives its own
# extension. Tech vias are named Via<n>_<shape> and join Metal<n> to the layer above.


def section(text, name):
    start = re.search(rf"^{name} (\d+) ;$", text, re.M)
    end = text.index(f"\nEND {name}\n", start.end())
    return start, end


def entries(body):
    return [entry for entry in re.split(r"\n(?=    - )", body.strip("\n")) if entry.strip()]


def net_name(entry):
    return entry.split()[1]


def wiring(entry):
    head, _, wires = entry.partition("+ ROUTED")
    return head, wires.rstrip().rstrip(";").split()


def paths(tokens, net):
    # yields (layer, items, taper); an item is ("point", x, y, ext), ("via", name) or ("rect", dx1, dy1, dx2, dy2)
    index = 0
    layer = None
    items = []
    taper = False
    last = [None, None]
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            if layer is not None:
                yield layer, items, taper
            layer = tokens[index + 1]
            items = []
            taper = False
            index += 2
        elif layer is None:
            layer = token
            index += 1
        elif token == "TAPER" and not items:
            taper = True
            index += 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise SystemExit(f"revb_wires: {net}: point {' '.join(values)} not understood")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 else None
            last = [x, y]
            items.append(("point", x, y, ext))
            index = close + 1
        elif token == "RECT":
            values = tokens[index + 2:index + 6]
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise SystemExit(f"revb_wires: {net}: RECT not understood")
            items.append(("rect", *map(int, values)))
            index += 7
        elif re.fullmatch(r"Via\d_\w+", token):
            items.append(("via", token))
            index += 1
        else:
            raise SystemExit(f"revb_wires: {net}: wiring token {token} not understood")
    if layer is not None:
        yield layer, items, taper


def via_layers(name):
    level = int(name[3])
    return f"Metal{level}", f"Metal{level + 1}"


def layer_widths(lef_text):
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", lef_text, re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
        if width:
            widths[match.group(1)] = width.group(1)
    return widths


def rule_widths(def_text):
    rules = {}
    if not re.search(r"^NONDEFAULTRULES", def_text, re.M):
        return rules
    start, end = section(def_text, "NONDEFAULTRULES")
    for entry in entries(def_text[start.end():end]):
        rules[net_name(entry)] = {layer: int(width) for layer, width in
                                  re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", entry)}
    return rules


# HELD NETS
# Every routed net but the changed ones becomes a special net whose shapes are these rectangles,
# so that the router sees them as fixed and routes only the changed nets.
def rectangles(layer, items, width, net):
    shapes = []
    last = None
    for item in items:
        if item[0] == "point":
            _, x, y, ext = item
            if last is not None and (last[0], last[1]) != (x, y):
                half = width(layer) // 2
                start = half if last[2] is None else last[2]
                end = half if ext is None else ext
                if last[1] == y:
                    low, high = sorted([(last[0], start), (x, end)])
                    shapes.append(("rect", layer, low[0] - low[1], y - half, high[0] + high[1], y + half))
                elif last[0] == x:
                    low, high = sorted([(last[1], start), (y, end)])
                    shapes.append(("rect", layer, x - half, low[0] - low[1], x + half, high[0] + high[1]))
                else:
                    raise SystemExit(f"revb_wires: {net}: diagonal segment")
            last = (x, y, ext)
        elif last is None:
            raise SystemExit(f"revb_wires: {net}: {item[0]} without a point")
        elif item[0] == "via":
            shapes.append(("via", item[1], last[0], last[1]))
            bottom, top = via_layers(item[1])
            layer = top if layer == bottom else bottom
            last = (last[0], last[1], None)
        else:
            _, dx1, dy1, dx2, dy2 = item
            shapes.append(("rect", layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
    return shapes


def special_path(shape):
    if shape[0] == "via":
        _, name, x, y = shape
        bottom, _ = via_layers(name)
        return f"{bottom} 0 ( {x} {y} ) {name}"
    _, layer, x1, y1, x2, y2 = shape
    if x2 - x1 >= y2 - y1:
        width = y2 - y1 + (y2 - y1) % 2
        middle = y1 + width // 2
        return f"{layer} {width} ( {x1} {middle} ) ( {x2} {middle} )"
    width = x2 - x1 + (x2 - x1) % 2
    middle = x1 + width // 2
    return f"{layer} {width} ( {middle} {y1} ) ( {middle} {y2} )"


def held_entry(head, shapes):
    wires = "\n      NEW ".join(special_path(shape) for shape in shapes)
    return f"{head}\n      + ROUTED {wires}\n      ;"


# KEPT WIRES
# A changed net keeps the part of its old wire that joins the pins it keeps: branches that lead only
# to a pin it loses are cut back to their junction, and only the pins it gains are routed, to the
# kept wire, which the routing session sees as a pin of the net on Metal1 to Metal3
ORIENTS = {"R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
           "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MYR90": lambda x, y: (-y, -x),
           "MX": lambda x, y: (x, -y), "MXR90": lambda x, y: (y, x)}


def pin_shapes(iterm):
    inst = iterm.getInst()
    transform = inst.getTransform()
    turn = ORIENTS[transform.getOrient()]
    dx, dy = transform.getOffset()
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            (x1, y1), (x2, y2) = turn(box.xMin(), box.yMin()), turn(box.xMax(), box.yMax())
            shapes.append((box.getTechLayer().getName(), min(x1, x2) + dx, min(y1, y2) + dy,
                           max(x1, x2) + dx, max(y1, y2) + dy))
    return shapes


def pin_name(iterm):
    return f"{iterm.getInst().getName()} {iterm.getMTerm().getName()}".replace("\\", "")


def find_net(block, name):
    # the database keeps a hierarchical name's escapes, as DEF writes them
    return block.findNet(name) or block.findNet(re.sub(r"([\[\]])", r"\\\1", name))


def elements(tokens, net, width):
    # ("seg", layer, (x, y, ext), (x, y, ext)), ("via", name, x, y), ("rect", layer, x, y, dx1, dy1, dx2, dy2)
    found = []
    for layer, items, taper in paths(tokens, net):
        if taper:
            raise SystemExit(f"revb_wires: {net}: tapered path on a changed net")
        last = None
        for item in items:
            if item[0] == "point":
                point = item[1:]
                if last is not None and last[:2] != point[:2]:
                    if last[0] != point[0] and last[1] != point[1]:
                        raise SystemExit(f"revb_wires: {net}: diagonal segment")
                    found.append(("seg", layer, last, point))
                last = point
            elif last is None:
                raise SystemExit(f"revb_wires: {net}: {item[0]} without a point")
            elif item[0] == "via":
                found.append(("via", item[1], last[0], last[1]))
                bottom, top = via_layers(item[1])
                layer = top if layer == bottom else bottom
                last = (last[0], last[1], None)
            else:
                found.append(("rect", layer, last[0], last[1], *item[1:]))
    return found


def nodes_of(element):
    if element[0] == "seg":
        return [(element[1], *element[2][:2]), (element[1], *element[3][:2])]
    if element[0] == "via":
        bottom, top = via_layers(element[1])
        return [(bottom, element[2], element[3]), (top, element[2], element[3])]
    return [(element[1], element[2], element[3])]


def split(found):
    # a segment is cut at every node of its layer that lies on it, so that branches meet at ends
    points = {}
    for element in found:
        for layer, x, y in nodes_of(element):
            points.setdefault(layer, set()).add((x, y))
    result = []
    for element in found:
        if element[0] != "seg":
            result.append(element)
            continue
        _, layer, start, end = element
        axis = 0 if start[1] == end[1] else 1
        low, high = sorted([start[axis], end[axis]])
        cuts = sorted({point[axis] for point in points[layer]
                       if point[1 - axis] == start[1 - axis] and low < point[axis] < high})
        if not cuts:
            result.append(element)
            continue
        first, last = (start, end) if start[axis] < end[axis] else (end, start)
        chain = [first] + [((c, first[1], None) if axis == 0 else (first[0], c, None)) for c in cuts] + [last]
        result += [("seg", layer, a, b) for a, b in zip(chain, chain[1:])]
    return result


def inside(shapes, layer, x, y):
    return any(s[0] == layer and s[1] <= x <= s[3] and s[2] <= y <= s[4] for s in shapes)


def prune(name, found, kept_pins, lost_pins):
    # returns the kept elements, or None where the old wire can't be cut back cleanly
    found = split(found)
    edges = {}
    for index, element in enumerate(found):
        if element[0] == "rect":
            continue
        a, b = nodes_of(element)
        edges.setdefault(a, set()).add(index)
        edges.setdefault(b, set()).add(index)
    alive = set(range(len(found)))

    def attached(pins, node):
        return any(inside(shapes, *node) for shapes in pins.values())

    queue = [node for node in edges if attached(lost_pins, node)]
    while queue:
        node = queue.pop()
        if attached(kept_pins, node):
            continue
        live = [index for index in edges[node] if index in alive]
        if len(live) > 1:
            if attached(lost_pins, node):
                print(f"revb_wires: {name}: a lost pin lies inside the kept wire, routed whole")
                return None
            continue
        for index in live:
            alive.discard(index)
            queue += [other for other in nodes_of(found[index]) if other != node]
        for index, element in enumerate(found):
            if element[0] == "rect" and nodes_of(element)[0] == node:
                alive.discard(index)
    kept = [found[index] for index in sorted(alive)]

    # what is left must be one piece, touch every kept pin and no lost one
    live_nodes = {node for element in kept for node in nodes_of(element)}
    if any(attached(lost_pins, node) for node in live_nodes):
        print(f"revb_wires: {name}: the kept wire still touches a lost pin, routed whole")
        return None
    for pin, shapes in kept_pins.items():
        if not any(inside(shapes, *node) for node in live_nodes):
            print(f"revb_wires: {name}: no kept wire reaches {pin}, routed whole")
            return None
    parent = {node: node for node in live_nodes}

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node
    for element in kept:
        ends = nodes_of(element)
        for other in ends[1:]:
            parent[root(other)] = root(ends[0])
    if len({root(node) for node in live_nodes}) > 1:
        print(f"revb_wires: {name}: the kept wire falls apart, routed whole")
        return None
    return kept


def element_shapes(element, width, vias):
    # metal rectangles of one element, and its cut as ("cut", layer, ...)
    if element[0] == "seg":
        return rectangles(element[1], [("point", *element[2]), ("point", *element[3])], width, "")
    if element[0] == "via":
        _, name, x, y = element
        return [("rect", layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in vias[name]]
    _, layer, x, y, dx1, dy1, dx2, dy2 = element
    return [("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2)]


def element_text(element):
    if element[0] == "seg":
        _, layer, a, b = element
        point = lambda p: f"( {p[0]} {p[1]} )" if p[2] is None else f"( {p[0]} {p[1]} {p[2]} )"
        return f"{layer} {point(a)} {point(b)}"
    if element[0] == "via":
        _, name, x, y = element
        return f"{via_layers(name)[0]} ( {x} {y} ) {name}"
    _, layer, x, y, dx1, dy1, dx2, dy2 = element
    return f"{layer} ( {x} {y} ) RECT ( {dx1} {dy1} {dx2} {dy2} )"


def names(path):
    return {name.replace("\\", "") for name in open(path).read().split()}


def hold(def_path, changed_path, lef_path, out_path, old_odb, whole_path):
    import odb

    text = open(def_path).read()
    whole = names(whole_path)
    changed = names(changed_path) | whole
    defaults = layer_widths(open(lef_path).read())
    rules = rule_widths(text)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    top = int(re.search(r"(\d+)$", os.environ.get("REVB_ROUTING_LAYERS", "Metal3")).group(1))
    routing = {f"Metal{level}" for level in range(1, top + 1)}

    database = odb.dbDatabase.create()
    odb.read_db(database, old_odb)
    block = database.getChip().getBlock()
    tech = database.getTech()
    vias = {}
    for via in tech.getVias():
        vias[via.getName()] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                               for box in via.getBoxes() if box.getTechLayer().getType() == "ROUTING"]

    def default(layer):
        return round(float(defaults[layer]) * units)

    start, end = section(text, "NETS")
    routed = []
    held = []
    pins = []
    kept_wires = {}
    for entry in entries(text[start.end():end]):
        name = net_name(entry).replace("\\", "")
        head, tokens = wiring(entry) if "+ ROUTED" in entry else (entry.rstrip().rstrip(";"), [])
        if name in changed:
            old = find_net(block, name)
            if name in whole or not tokens or old is None or old.getWire() is None or "NONDEFAULTRULE" in head:
                routed.append(head.rstrip() + "\n      ;")
                continue
            # DEF escapes brackets in names, the database does not
            written = {pin.replace("\\", ""): pin for pin in re.findall(r"\( (\S+ \S+) \)", head)}
            now = set(written)
            before = {pin_name(iterm): iterm for iterm in old.getITerms()}
            if old.getBTerms():
                routed.append(head.rstrip() + "\n      ;")
                continue
            kept_pins = {pin: pin_shapes(iterm) for pin, iterm in before.items() if pin in now}
            lost_pins = {pin: pin_shapes(iterm) for pin, iterm in before.items() if pin not in now}
            gained = sorted(now - set(before))
            if not kept_pins:
                print(f"revb_wires: {name}: keeps none of its pins, routed whole")
            kept = prune(name, elements(tokens, name, default), kept_pins, lost_pins) if kept_pins else None
            if kept is None:
                routed.append(head.rstrip() + "\n      ;")
                continue
            kept_wires[name] = kept
            print(f"revb_wires: {name}: keeps {len(kept)} of its wire's elements, "
                  f"{len(lost_pins)} pins cut away, {len(gained)} to route")
            shapes = [shape for element in kept for shape in element_shapes(element, default, vias)]
            if not gained:
                held.append(held_entry(head, shapes))
                continue
            # the kept wire as a pin of the net on the routing layers, the rest held
            port = [shape for shape in shapes if shape[1] in routing]
            above = [shape for shape in shapes if shape[1] not in routing]
            pin = f"revb_kept_{len(pins)}"
            layers = "\n".join(f"        + LAYER {layer} ( {x1} {y1} ) ( {x2} {y2} )"
                               for _, layer, x1, y1, x2, y2 in port)
            pins.append(f"    - {pin} + NET {name} + DIRECTION INOUT + USE SIGNAL\n      + PORT\n{layers}\n"
                        f"        + FIXED ( 0 0 ) N ;")
            if above:
                held.append(held_entry(f"    - revb_held_{len(pins) - 1}", above))
            connections = " ".join(f"( {written[pin]} )" for pin in gained)
            routed.append(f"    - {name} {connections} ( PIN {pin} ) + USE SIGNAL\n      ;")
            continue
        if not tokens:
            routed.append(entry)
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head).rstrip()
        widths = rules[rule.group(1)] if rule else {}

        def rule_width(layer):
            return widths.get(layer, default(layer))

        shapes = []
        for layer, items, taper in paths(tokens, name):
            shapes += rectangles(layer, items, default if taper else rule_width, name)
        held.append(held_entry(head, shapes))
    text = text[:start.start()] + f"NETS {len(routed)} ;\n" + "\n".join(routed) + text[end:]

    start, end = section(text, "SPECIALNETS")
    special = entries(text[start.end():end])
    text = (text[:start.start()] + f"SPECIALNETS {len(special) + len(held)} ;\n" + "\n".join(special + held) +
            text[end:])
    start, end = section(text, "PINS")
    old_pins = entries(text[start.end():end])
    text = text[:start.start()] + f"PINS {len(old_pins) + len(pins)} ;\n" + "\n".join(old_pins + pins) + text[end:]
    open(out_path, "w").write(text)
    with open(out_path + ".kept", "w") as out:
        for name, kept in sorted(kept_wires.items()):
            out.write(f"{name}\n" + "".join(f"  {element_text(element)}\n" for element in kept))
    print(f"revb_wires: {len(held)} nets held as special wires, {len(routed)} left to route, "
          f"{len(kept_wires)} changed nets keep part of their wire, {len(whole)} routed whole by request")


# RELEASE after a routing session that ends with violations
# A changed net that keeps part of its wire and meets a violation is routed whole in the next round;
# a violation between routed nets and held wires alone releases the held signal nets, which are then
# routed whole. No change to either list ends the rounds
def release(report_path, def_path, changed_path, hold_path, whole_path):
    text = open(report_path).read()
    found = re.split(r"^\s*violation type:", text, flags=re.M)
    if found[0].strip() or len(found) < 2:
        raise SystemExit(f"revb_wires: {report_path} has no violations to read")
    changed = names(changed_path)
    whole = names(whole_path)
    hold_text = open(hold_path).read()
    kept_pins = {pin: net.replace("\\", "") for pin, net in
                 re.findall(r"^    - (revb_kept_\d+) \+ NET (\S+)", hold_text, re.M)}
    kept = {name.replace("\\", "") for name in read_kept(hold_path + ".kept")}
    source = open(def_path).read()
    start, end = section(source, "NETS")
    releasable = set()
    for entry in entries(source[start.end():end]):
        head = entry.partition("+ ROUTED")[0]
        if "+ ROUTED" in entry and "NONDEFAULTRULE" not in head and re.search(r"\+ USE (SIGNAL|SCAN|TIEOFF|RESET)", head):
            releasable.add(net_name(entry).replace("\\", ""))
    added = set()
    for violation in found[1:]:
        kind = violation.splitlines()[0].strip()
        sources = re.search(r"^\s*srcs:(.*)$", violation, re.M)
        if not sources or not re.search(r"^\s*bbox = ", violation, re.M):
            raise SystemExit(f"revb_wires: violation {kind} not understood")
        nets = set()
        for token in sources.group(1).split():
            kind_of, _, value = token.partition(":")
            value = value.replace("\\", "")
            # the kept wire's pin and its held shapes above the routing layers stand for its net
            if re.fullmatch(r"revb_(kept|held)_\d+", value):
                nets.add(kept_pins[re.sub("held", "kept", value)])
            elif kind_of == "net":
                nets.add(value)
        keepers = {net for net in nets if net in kept and net not in whole}
        blockers = {net for net in nets if net not in changed | whole and net in releasable}
        print(f"revb_wires: {kind} between {' '.join(sorted(nets)) or 'no nets'}")
        added |= keepers or blockers
    if not added:
        raise SystemExit("revb_wires: no net to release; the violations stay")
    with open(whole_path, "a") as out:
        out.write("".join(f"{net}\n" for net in sorted(added)))
    print(f"revb_wires: {len(added)} nets routed whole in the next round: {' '.join(sorted(added))}")


# CHANGED NETS into the edited database
# A net that keeps part of its wire gets that part and its new routes, cut where they meet, as one
# piece; every other changed net gets its new routes
def read_kept(path):
    kept = {}
    name = None
    for line in open(path):
        if not line.startswith("  "):
            name = line.strip()
            kept[name] = []
        else:
            kept[name] += elements(line.split(), name, None)
    return kept


def pieces(found):
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            node = parent[node]
        return node
    for element in found:
        ends = nodes_of(element)
        for other in ends[1:]:
            parent[root(other)] = root(ends[0])
    return len({root(node) for element in found for node in nodes_of(element)})


def new_routes(def_path, wanted):
    text = open(def_path).read()
    start, end = section(text, "NETS")
    routes = {}
    for entry in entries(text[start.end():end]):
        name = net_name(entry).replace("\\", "")
        if name in wanted:
            routes[name] = elements(wiring(entry)[1], name, None) if "+ ROUTED" in entry else []
    return routes


# A kept wire and its new routes must meet at a node; a net whose routes end elsewhere on the kept
# wire is routed whole in the next round
def meet(def_path, kept_path, whole_path):
    kept = {name.replace("\\", ""): value for name, value in read_kept(kept_path).items()}
    routes = new_routes(def_path, set(kept))
    apart = sorted(name for name in kept if routes.get(name) and pieces(split(kept[name] + routes[name])) > 1)
    for name in apart:
        print(f"revb_wires: {name}: new routes do not meet the kept wire at a node, routed whole next")
    if apart:
        with open(whole_path, "a") as out:
            out.write("".join(f"{name}\n" for name in apart))
        raise SystemExit(1)
    print(f"revb_wires: the new routes of {len(kept)} kept wires meet them")


def join(def_path, changed_path, odb_in, odb_out, kept_path, whole_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_in)
    block = database.getChip().getBlock()
    tech = database.getTech()
    changed = names(changed_path) | names(whole_path)
    kept = {name.replace("\\", ""): value for name, value in read_kept(kept_path).items()}

    routes = new_routes(def_path, changed)
    missing = changed - set(routes) - set(kept)
    if missing:
        raise SystemExit(f"revb_wires: not in {def_path}: {' '.join(sorted(missing))}")
    done = 0
    for name in sorted(changed):
        net = find_net(block, name)
        if net is None:
            raise SystemExit(f"revb_wires: no net {name} in {odb_in}")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        found = kept.get(name, []) + routes.get(name, [])
        if name in kept and routes.get(name):
            found = split(found)
            if pieces(found) > 1:
                raise SystemExit(f"revb_wires: {name}: new routes do not meet the kept wire at a node")
        if not found:
            continue
        wire = odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        for element in found:
            if element[0] == "seg":
                _, layer, a, b = element
                encoder.newPath(tech.findLayer(layer), "ROUTED")
                for x, y, ext in (a, b):
                    if ext is None:
                        encoder.addPoint(x, y)
                    else:
                        encoder.addPoint(x, y, ext)
            elif element[0] == "via":
                _, via, x, y = element
                encoder.newPath(tech.findLayer(via_layers(via)[0]), "ROUTED")
                encoder.addPoint(x, y)
                encoder.addTechVia(tech.findVia(via))
            else:
                _, layer, x, y, *box = element
                encoder.newPath(tech.findLayer(layer), "ROUTED")
                encoder.addPoint(x, y)
                encoder.addRect(*box)
        encoder.end()
        done += 1
    odb.write_db(database, odb_out)
    print(f"revb_wires: {done} changed nets joined into {odb_out}, {len(kept)} with part of their old wire")


if __name__ == "__main__":
    command, *arguments = sys.argv[1:]
    {"hold": hold, "release": release, "meet": meet, "join": join}[command](*arguments)
