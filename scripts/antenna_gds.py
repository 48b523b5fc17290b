#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck counts a gate as protected once any diffusion is on its net, even where only a
# higher metal joins them. This copy counts a layer's area only while no diffusion is joined
STRICT = [
    "s/area(d) > 0.16 ? 1 : 0/0/",
    "s/{ var =>/{ \"d\" => diode, var =>/",
    "s/area(#{var})/area(d) > 0.16 ? 0 : &/",
]

METAL_TAGS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_TAGS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def fail(text):
    print(f"ERROR {text}")
    print("antenna check: cannot judge the layout")
    sys.exit(2)


def make_deck(kit_deck, deck):
    rule_dir = os.path.dirname(kit_deck)
    command = ["sed"]
    for expression in STRICT:
        command += ["-e", expression]
    command += ["-e", f"s|^ *script_dir = .*|script_dir = '{rule_dir}'|", kit_deck]
    text = subprocess.run(command, check=True, capture_output=True, text=True).stdout
    original = open(kit_deck).read()
    for pattern in ("area(d) > 0.16 ? 1 : 0", "{ var =>", "area(#{var})", "script_dir = "):
        if pattern not in original:
            fail(f"{kit_deck} no longer holds '{pattern}'")
    if "has_diode', 0)" not in text or "area(d) > 0.16 ? 0 : area(#{var})" not in text:
        fail("the strict deck was not made")
    with open(deck, "w") as out:
        out.write(text)


def read_report(path):
    if not os.path.exists(path):
        fail(f"no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"{path}: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        match = re.search(r"[=:] (\d+(?:\.\d+)?)\.?$", description.strip())
        if name and match:
            limits[name] = float(match.group(1))
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        polygon = ""
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif text.startswith("polygon:"):
                polygon = text
        items.append((category, values, polygon))
    return limits, items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--standing", type=float, default=1.1,
                        help="ratio over the limit that may stand, as a factor")
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"),
                            "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.exists(kit_deck):
        fail(f"no deck {kit_deck}")
    if not os.path.exists(args.gds):
        fail(f"no layout {args.gds}")
    # The deck takes a relative report path from the layout's folder
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.abspath(os.path.join(args.out, "antenna_strict.drc"))
    report = os.path.abspath(os.path.join(args.out, "antenna.lyrdb"))
    if os.path.exists(report):
        os.remove(report)
    make_deck(kit_deck, deck)

    # RUN
    with open(os.path.join(args.out, "antenna.log"), "w") as log:
        status = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                                 "-rd", f"topcell={args.top}", "-rd", f"report={report}",
                                 "-rd", f"threads={args.threads}"], stdout=log, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        fail(f"klayout stopped with status {status.returncode}, see {args.out}/antenna.log")

    # JUDGE
    limits, items = read_report(report)
    for layer in METAL_TAGS:
        if f"Ant.b_{layer}" not in limits:
            fail(f"no rule Ant.b_{layer} in the report")
    counts = {}
    gates = {}
    order = list(METAL_TAGS) + list(VIA_TAGS)
    for category, values, polygon in items:
        counts[category] = counts.get(category, 0) + 1
        rule, _, layer = category.partition("_")
        tag = METAL_TAGS.get(layer) if rule == "Ant.b" else VIA_TAGS.get(layer) if rule == "Ant.d" else None
        if tag is None:
            gates.setdefault(polygon, []).append((-1, category, None, None))
            continue
        if tag not in values or category not in limits:
            fail(f"{category}: no {tag} value or limit")
        gates.setdefault(polygon, []).append((order.index(layer), category, values[tag], limits[category]))

    # One line a gate, at the lowest layer that breaks the rule
    failures = 0
    standing = 0
    for polygon, found in sorted(gates.items()):
        _, category, ratio, limit = min(found)
        corner = re.match(r"polygon: \(([-\d.]+),([-\d.]+)", polygon)
        where = f"gate at ({corner.group(1)}, {corner.group(2)})" if corner else polygon
        if ratio is None:
            print(f"FAIL {category}: {where}")
            failures += 1
        elif any(r > l * args.standing for _, _, r, l in found if r is not None):
            worst = max((r, c) for _, c, r, _ in found if r is not None)
            print(f"FAIL {category}: {where}, ratio {ratio:.1f} against {limit:.0f}, worst {worst[0]:.1f} ({worst[1]})")
            failures += 1
        else:
            print(f"STANDS {category}: {where}, ratio {ratio:.1f} against {limit:.0f}")
            standing += 1
    print("items by rule: " + (", ".join(f"{name} {count}" for name, count in sorted(counts.items())) or "none"))
    if failures:
        print(f"antenna check: {failures} gates over {args.standing:.2f} times the ratio, {standing} within it")
        sys.exit(1)
    print(f"antenna check: passed, {standing} gates over the ratio and within {args.standing:.2f} times it")

if __name__ == "__main__":
    main()
