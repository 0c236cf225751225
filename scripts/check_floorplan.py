#!/usr/bin/env python3
"""Holds a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
import tomllib

# Targets of the specification
START_UTILIZATION = 0.58
UTILIZATION_TOLERANCE = 0.01
SCAN_CHAINS = 4
BUS_EDGE = {"fhr_port_south": "bottom", "fhr_port_west": "left"}
LINK_EDGE = {"fhr_port_south": "top", "fhr_port_west": "right"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

BUS_PINS = ["rx_valid"] + [f"rx_data[{i}]" for i in range(15, 7, -1)] + ["rx_fwd_clk"] + \
    [f"rx_data[{i}]" for i in range(7, -1, -1)] + ["rx_start"]
LINK_PREFIXES = ("sec_", "grant_", "slot_time", "cfg_", "core_clk", "core_rst_n",
                 "scan_clk", "scan_en", "test_mode")
CHAIN_PINS = [f"scan_in[{i}]" for i in range(4)] + [f"scan_out[{i}]" for i in range(4)]


class Unreadable(Exception):
    pass


def read_settings(path):
    """Plain `set name value` lines of a settings file; anything else but comments is refused."""
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\S+)\s+(.+)", line)
        if not match:
            raise Unreadable(f"{path}:{number}: not a plain setting: {line}")
        value = match.group(2).strip()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def setting(settings, name):
    if name not in settings:
        raise Unreadable(f"the settings lack {name}")
    return settings[name]


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes, classes


def statements(text, section):
    """The statements of one DEF section, each as one string without the final semicolon."""
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no {section} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(v) / scale for v in die.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise Unreadable(f"{path}: no rows")
    row_area = 0.0
    xs, ys = [], []
    for x, y, count_x, count_y, step_x, step_y in rows:
        width = int(count_x) * int(step_x) / scale
        row_area += width
        xs += [int(x) / scale, int(x) / scale + width]
        ys.append(int(y) / scale)
    design["rows"] = rows
    design["row_length"] = row_area
    design["core"] = [min(xs), min(ys), max(xs), max(ys)]

    components = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: unparsed component: {statement[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s", statement)
        if not match:
            raise Unreadable(f"{path}: unparsed pin: {statement[:80]}")
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[match.group(1)] = {
            "layers": layers,
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "special": "+ SPECIAL" in statement,
        }
    design["pins"] = pins

    regions = {}
    if re.search(r"^REGIONS\s", text, re.M):
        for statement in statements(text, "REGIONS"):
            match = re.match(r"-\s+(\S+)\s+(.*)", statement, re.S)
            boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
            kind = re.search(r"\+\s+TYPE\s+(\S+)", match.group(2))
            regions[match.group(1)] = {
                "boxes": [[int(v) / scale for v in box] for box in boxes],
                "type": kind.group(1) if kind else None,
            }
    design["regions"] = regions

    groups = {}
    if re.search(r"^GROUPS\s", text, re.M):
        for statement in statements(text, "GROUPS"):
            head, _, options = statement.partition("+")
            words = head.split()
            region = re.search(r"REGION\s+(\S+)", options)
            groups[words[1]] = {"members": words[2:], "region": region.group(1) if region else None}
    design["groups"] = groups

    special_layers = set()
    for statement in statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    design["special_layers"] = special_layers

    nets = {}
    for statement in statements(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: unparsed net: {statement[:80]}")
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    design["nets"] = nets
    return design


def edge_of(at, die):
    x, y = at
    distances = {"left": abs(x - die[0]), "right": abs(x - die[2]),
                 "bottom": abs(y - die[1]), "top": abs(y - die[3])}
    return min(distances, key=distances.get)


def utilization(design, sizes, classes):
    area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        if classes.get(master, "CORE") != "CORE":
            continue
        width, height = sizes[master]
        area += width * height
    row_height = None
    for master, cls in classes.items():
        if cls == "CORE" and master in sizes:
            row_height = sizes[master][1]
            break
    return area / (design["row_length"] * row_height)


def trace_chains(design, chains, not_last):
    """Follows each chain from scan_in[k] through SI and QN, and through any buffers and
    inverters that repair put on the way, to scan_out[k]."""
    faults = []
    components = design["components"]
    pins_on = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_on.setdefault(net, []).append((instance, pin))
    output_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance != "PIN" and pin in ("Y", "QN"):
                output_of[(instance, pin)] = net

    def is_repeater(instance):
        master = components.get(instance, {}).get("master", "")
        return master.startswith(("BUF", "INV", "HB"))

    def scan_loads(net):
        """Scan inputs and the scan output port that a net reaches through repeaters."""
        found, ports, front, visited = [], [], [net], {net}
        while front:
            current = front.pop()
            for instance, pin in pins_on.get(current, []):
                if instance == "PIN":
                    ports.append(pin)
                elif pin == "SI":
                    found.append(instance)
                elif pin == "A" and is_repeater(instance):
                    after = output_of.get((instance, "Y"))
                    if after and after not in visited:
                        visited.add(after)
                        front.append(after)
        return found, ports

    port_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDF")}
    seen = set()
    complete = 0
    for chain in range(chains):
        net = port_net.get(f"scan_in[{chain}]")
        target = f"scan_out[{chain}]"
        if net is None or target not in port_net:
            faults.append(f"chain {chain}: scan_in[{chain}] or {target} has no net")
            continue
        length = 0
        last = None
        ended = False
        while True:
            loads, ports = scan_loads(net)
            if not loads and target in ports:
                ended = True
                break
            if len(loads) != 1:
                faults.append(f"chain {chain}: net {net} reaches {len(loads)} scan inputs after {length} flops")
                break
            last = loads[0]
            if last in seen:
                faults.append(f"chain {chain}: {last} is in two chains or a loop")
                break
            seen.add(last)
            length += 1
            net = output_of.get((last, "QN"))
            if net is None:
                faults.append(f"chain {chain}: {last} drives nothing from QN")
                break
        if ended:
            complete += 1
            if last and not_last and re.search(not_last, last.replace("\\", "")):
                faults.append(f"chain {chain} ends on {last}, a synchronizer's first stage")
            print(f"  chain {chain}: {length} flops")
    unchained = scan_flops - seen
    if unchained:
        faults.append(f"{len(unchained)} scan flops are in no chain, such as {sorted(unchained)[0]}")
    return complete, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--start", required=True, help="DEF of the floorplan before placement")
    parser.add_argument("--placed", required=True, help="DEF after placement with stitched chains")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    faults = []

    def check(condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            faults.append(text)

    try:
        settings = read_settings(args.settings)
        try:
            limits = tomllib.load(open(args.limits, "rb"))
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Unreadable(f"{args.limits}: {error}")
        if args.design not in BUS_EDGE:
            raise Unreadable(f"no pin sides known for {args.design}")
        sizes, classes = read_lef_sizes(args.lef)
        start = read_def(args.start)
        placed = read_def(args.placed)

        # Settings against the targets
        target_layer = limits.get("routing", {}).get("top_layer")
        if target_layer is None:
            raise Unreadable(f"{args.limits} has no routing.top_layer")
        max_layer = setting(settings, "flow_max_layer")
        check(max_layer == target_layer, f"top routing layer {max_layer}, limit {target_layer}")
        planned = float(setting(settings, "flow_utilization"))
        check(abs(planned - START_UTILIZATION) < 1e-9, f"starting utilization set to {planned:.2f}, target {START_UTILIZATION:.2f}")
        chains = int(setting(settings, "flow_scan_chains"))
        check(chains == SCAN_CHAINS, f"{chains} scan chains set, target {SCAN_CHAINS}")
        bus_edge = setting(settings, f"flow_bus_edge({args.design})")
        link_edge = setting(settings, f"flow_link_edge({args.design})")
        check(bus_edge == BUS_EDGE[args.design], f"port bus set on the {bus_edge} edge, target {BUS_EDGE[args.design]}")
        check(link_edge == LINK_EDGE[args.design], f"link set on the {link_edge} edge, target {LINK_EDGE[args.design]}")

        # Utilization at the start
        measured = utilization(start, sizes, classes)
        check(abs(measured - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"starting utilization {100 * measured:.1f}%, target {100 * START_UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points")
        print(f"      placed utilization {100 * utilization(placed, sizes, classes):.1f}%")

        # Pin sides and the clock in the middle of the port bus
        die = placed["die"]
        pins = placed["pins"]
        signal_pins = {n: p for n, p in pins.items() if not p["special"]}
        unplaced = [n for n, p in signal_pins.items() if p["at"] is None]
        check(not unplaced, f"every signal pin placed ({len(unplaced)} not)")
        phy_pins = BUS_PINS + ["rx_rst_n"] + CHAIN_PINS
        missing = [n for n in phy_pins if n not in signal_pins]
        if missing:
            raise Unreadable(f"port bus or chain pins missing from the DEF: {' '.join(missing)}")
        wrong = [n for n in phy_pins if edge_of(signal_pins[n]["at"], die) != BUS_EDGE[args.design]]
        check(not wrong, f"port bus, rx_rst_n and the chain ports on the {BUS_EDGE[args.design]} edge ({len(wrong)} elsewhere)")
        along = 0 if BUS_EDGE[args.design] in ("bottom", "top") else 1
        order = sorted(BUS_PINS, key=lambda n: signal_pins[n]["at"][along])
        middle = order.index("rx_fwd_clk")
        after = len(BUS_PINS) - 1 - middle
        check(middle == 9 and after == 9, f"rx_fwd_clk has {middle} port-bus pins before it and {after} after, target 9 and 9")
        link_pins = [n for n in signal_pins if n.startswith(LINK_PREFIXES)]
        wrong = [n for n in link_pins if edge_of(signal_pins[n]["at"], die) != LINK_EDGE[args.design]]
        check(link_pins and not wrong, f"{len(link_pins)} link, register, clock and test pins on the {LINK_EDGE[args.design]} edge ({len(wrong)} elsewhere)")

        # Routing layers of pins and supply straps
        top = LAYER_ORDER.index(target_layer)
        high = sorted({layer for p in pins.values() for layer in p["layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top}
                      | {layer for layer in placed["special_layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top})
        check(not high, f"no pin or supply strap above {target_layer} ({' '.join(high) or 'none'})")
        supply_layers = {layer for n, p in pins.items() if p["special"] for layer in p["layers"]}
        check(target_layer in supply_layers, f"supply pins on {target_layer} for the top to join ({' '.join(sorted(supply_layers)) or 'none'})")

        # Keep-out: the capture column fence
        region = placed["regions"].get("capture_column")
        check(region is not None and region["type"] == "FENCE", "capture column fence present")
        if region:
            group = placed["groups"].get("capture_column", {"members": []})
            members = set(group["members"])
            flops = [n for n in members if placed["components"].get(n, {}).get("master", "").startswith("SDF")]
            others = sorted(set(members) - set(flops))
            check(len(flops) == 36, f"{len(flops)} capture flops in the fence, target 36")
            mux = setting(settings, "flow_capture_clock_mux")
            strays = [n for n in others if not fnmatch.fnmatchcase(n, mux) and n != "capture_clock_buffer"]
            check(not strays, f"the fence holds only the capture flops, the forwarded clock's mux and its buffer ({' '.join(strays[:3]) or 'no other cell'})")
            core = placed["core"]
            box = region["boxes"][0]
            side = {"bottom": box[1] - core[1], "top": core[3] - box[3],
                    "left": box[0] - core[0], "right": core[2] - box[2]}[BUS_EDGE[args.design]]
            check(abs(side) < 1e-6, f"fence against the core's {BUS_EDGE[args.design]} edge ({side:.3f} um off)")
            span = [signal_pins[n]["at"][along] for n in BUS_PINS]
            check(box[along] <= min(span) and box[along + 2] >= max(span), "fence spans the port-bus pins")
            intruders = []
            outside = []
            for name, component in placed["components"].items():
                if component["at"] is None or name in members or classes.get(component["master"], "CORE") != "CORE":
                    continue
                x, y = component["at"]
                if box[0] <= x < box[2] and box[1] <= y < box[3]:
                    intruders.append(name)
            for name in members:
                component = placed["components"].get(name)
                if component is None or component["at"] is None:
                    outside.append(name)
                    continue
                x, y = component["at"]
                if not (box[0] <= x < box[2] and box[1] <= y < box[3]):
                    outside.append(name)
            check(not intruders, f"no other cell inside the fence ({len(intruders)} found)")
            check(not outside, f"every capture flop inside the fence ({len(outside)} outside)")

        # Scan chains
        complete, chain_faults = trace_chains(placed, chains, settings.get("flow_scan_not_last"))
        check(complete == SCAN_CHAINS and not chain_faults,
              f"{complete} complete scan chains, target {SCAN_CHAINS}" + "".join(f"; {f}" for f in chain_faults[:5]))
    except Unreadable as error:
        print(f"FAIL  cannot read: {error}")
        return 2

    if faults:
        print(f"{len(faults)} floorplan or scan targets missed")
        return 1
    print("floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
