#!/usr/bin/env python3
"""Holds the placed top and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Unreadable, read_lef_sizes, read_settings, setting, statements  # noqa: E402

# Targets of the specification
START_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
PARTITION_CHANNEL = 12.0
SCAN_CHAINS = 4
SCAN_FIRST_BIT = 32
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
LEGAL_ORIENTATIONS = {"N", "S", "FN", "FS"}
TOUCH = 0.01

# Pins at the inner corner must lie within this distance of it along the notch edges
CORNER_REACH = 150.0


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no units or die area")
    scale = float(units.group(1))
    design["die"] = [(int(x) / scale, int(y) / scale)
                     for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x0, y0 = int(x) / scale, int(y) / scale
        rows.append((x0, y0, x0 + int(count) * int(step) / scale))
    if not rows:
        raise Unreadable(f"{path}: no rows")
    design["rows"] = rows

    components = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: unparsed component: {statement[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s", statement)
        if not match:
            raise Unreadable(f"{path}: unparsed pin: {statement[:80]}")
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        box = None
        if place and shapes:
            ox, oy = int(place.group(2)), int(place.group(3))
            layer, x0, y0, x1, y1 = shapes[0]
            box = ((ox + int(x0)) / scale, (oy + int(y0)) / scale, (ox + int(x1)) / scale, (oy + int(y1)) / scale)
        pins[match.group(1).replace("\\", "")] = {
            "layers": [shape[0] for shape in shapes],
            "box": box,
            "special": "+ SPECIAL" in statement,
        }
    design["pins"] = pins

    blockages = []
    if re.search(r"^BLOCKAGES\s", text, re.M):
        for statement in statements(text, "BLOCKAGES"):
            kind = re.match(r"-\s+(LAYER\s+\S+|PLACEMENT)", statement)
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if not kind or not rect:
                raise Unreadable(f"{path}: unparsed blockage: {statement[:80]}")
            blockages.append({
                "layer": kind.group(1).split()[1] if kind.group(1).startswith("LAYER") else None,
                "soft": "+ SOFT" in statement,
                "box": tuple(int(v) / scale for v in rect.groups()),
            })
    design["blockages"] = blockages

    regions = {}
    if re.search(r"^REGIONS\s", text, re.M):
        for statement in statements(text, "REGIONS"):
            match = re.match(r"-\s+(\S+)\s+(.*)", statement, re.S)
            boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
            regions[match.group(1)] = [tuple(int(v) / scale for v in box) for box in boxes]
    design["regions"] = regions

    groups = {}
    if re.search(r"^GROUPS\s", text, re.M):
        for statement in statements(text, "GROUPS"):
            head, _, options = statement.partition("+")
            words = head.split()
            region = re.search(r"REGION\s+(\S+)", options)
            groups[words[1]] = {"members": [w.replace("\\", "") for w in words[2:]],
                                "region": region.group(1) if region else None}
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
        nets[match.group(1).replace("\\", "")] = [(i.replace("\\", ""), p) for i, p in
                                                  re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    design["nets"] = nets
    return design


def l_outline(die):
    """Side and notch of a square die less its upper-right quarter, or None for any other shape."""
    if len(die) != 6:
        return None
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(xs) != 3 or len(ys) != 3 or xs[0] != 0 or ys[0] != 0 or xs != ys:
        return None
    side, notch = xs[2], xs[1]
    expected = {(0, 0), (side, 0), (side, notch), (notch, notch), (notch, side), (0, side)}
    if set(die) != expected:
        return None
    return side, notch


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - TOUCH and b[0] < a[2] - TOUCH and a[1] < b[3] - TOUCH and b[1] < a[3] - TOUCH


def covers(outer, inner, slack=0.0):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def pin_edge(box, side, notch, notch_inset=0.0):
    """The die edge that a pin's shape touches, or on the notch edges stands back from by
    the set inset."""
    x0, y0, x1, y1 = box
    reach = TOUCH + notch_inset
    if abs(y0) < TOUCH:
        return "bottom"
    if abs(x0) < TOUCH:
        return "left"
    if abs(y1 - side) < TOUCH and x1 <= notch + TOUCH:
        return "top"
    if abs(x1 - side) < TOUCH and y1 <= notch + TOUCH:
        return "right"
    if notch - reach < y1 < notch + TOUCH and x0 >= notch - TOUCH:
        return "notch_bottom"
    if notch - reach < x1 < notch + TOUCH and y0 >= notch - TOUCH:
        return "notch_side"
    return None


def bit(name):
    match = re.fullmatch(r"\S+\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def trace_chain(design, scan_in, scan_out):
    """Follows one chain from its input port through SI and QN to its output port."""
    loads_of, driver_of, port_net = {}, {}, {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
            elif pin == "SI":
                loads_of.setdefault(net, []).append(instance)
            elif pin == "QN":
                driver_of[instance] = net
    # Repeaters, such as the ports' own buffers, pass a chain on
    repeats = {}
    for instance, component in design["components"].items():
        if component["master"].startswith(("BUF", "INV", "HB")):
            repeats[instance] = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in repeats:
                repeats[instance][pin] = net
    repeated = {}
    for pins in repeats.values():
        if "A" in pins and "Y" in pins:
            repeated.setdefault(pins["A"], []).append(pins["Y"])

    def forward(net):
        """The net behind any repeaters that reaches a scan input or the output port; the
        net itself where none does. After timing repair, as many as eleven buffers stand
        between a chain's last flop and its output port."""
        front, seen = [net], {net}
        while front:
            current = front.pop()
            if loads_of.get(current) or current == out_net:
                return current
            for after in repeated.get(current, []):
                if after not in seen:
                    seen.add(after)
                    front.append(after)
        return net

    net, out_net = port_net.get(scan_in), port_net.get(scan_out)
    if net is None or out_net is None:
        return [], f"{scan_in} or {scan_out} has no net"
    flops = []
    net = forward(net)
    while not (net == out_net and not loads_of.get(net)):
        loads = loads_of.get(net, [])
        if len(loads) != 1:
            return flops, f"net {net} drives {len(loads)} scan inputs after {len(flops)} flops"
        if loads[0] in flops:
            return flops, f"{loads[0]} closes a loop"
        flops.append(loads[0])
        net = driver_of.get(loads[0])
        if net is None:
            return flops, f"{loads[0]} drives nothing from QN"
        net = forward(net)
    return flops, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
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
        sizes, classes = read_lef_sizes(args.lef)
        start = read_def(args.start)
        placed = read_def(args.placed)
        for design in (start, placed):
            unknown = {c["master"] for c in design["components"].values()} - set(sizes)
            if unknown:
                raise Unreadable(f"no LEF size for {' '.join(sorted(unknown))}")

        # Settings against the targets
        target_layer = limits.get("routing", {}).get("top_layer")
        if target_layer is None:
            raise Unreadable(f"{args.limits} has no routing.top_layer")
        max_layer = setting(settings, "flow_max_layer")
        check(max_layer == target_layer, f"top routing layer {max_layer}, limit {target_layer}")
        planned = float(setting(settings, "flow_utilization"))
        check(abs(planned - START_UTILIZATION) < 1e-9, f"starting utilization set to {planned:.2f}, target {START_UTILIZATION:.2f}")
        channel = float(setting(settings, "flow_partition_channel"))
        check(channel <= PARTITION_CHANNEL, f"partition channel set to {channel:.2f} um, at most {PARTITION_CHANNEL:.0f}")
        chains = int(setting(settings, "flow_scan_chains"))
        first_bit = int(setting(settings, "flow_scan_first_port"))
        check(chains == SCAN_CHAINS and first_bit == SCAN_FIRST_BIT,
              f"{chains} scan chains from bit {first_bit} set, target {SCAN_CHAINS} from bit {SCAN_FIRST_BIT}")

        # Outline: an L whose upper-right quarter is the notch
        outline = l_outline(placed["die"])
        check(outline is not None and abs(outline[1] - outline[0] / 2) < TOUCH,
              f"die is a square less its upper-right quarter ({placed['die']})")
        if outline is None:
            raise Unreadable("the die is no L, so nothing else can be placed against it")
        side, notch = outline
        notch_box = (notch, notch, side, side)
        l_area = 0.75 * side * side
        print(f"      die {side:.2f} um square less a {notch:.2f} um notch, L area {l_area:.0f} um2")

        # Utilization at the start: cells without taps, SRAMs and partitions over the L
        def held_area(design):
            area = 0.0
            for component in design["components"].values():
                cls = classes.get(component["master"], "CORE")
                if cls in ("CORE WELLTAP", "ENDCAP") or cls.startswith("CORE ENDCAP"):
                    continue
                width, height = sizes[component["master"]]
                area += width * height
            return area
        measured = held_area(start) / l_area
        check(abs(measured - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"starting utilization {100 * measured:.1f}%, target {100 * START_UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points")
        print(f"      placed utilization {100 * held_area(placed) / l_area:.1f}%")

        # Notch: no rows, a placement blockage and a routing blockage on every layer
        in_notch = [r for r in placed["rows"] if r[1] >= notch - TOUCH and r[2] > notch + TOUCH]
        check(not in_notch, f"no rows in the notch ({len(in_notch)} found)")
        hard = [b for b in placed["blockages"] if b["layer"] is None and not b["soft"] and covers(b["box"], notch_box)]
        check(bool(hard), "placement blockage over the notch")
        routing_layers = [layer for layer in LAYER_ORDER if layer != "Pad"]
        blocked = {b["layer"] for b in placed["blockages"] if b["layer"] and covers(b["box"], notch_box, slack=1.0)}
        open_layers = [layer for layer in routing_layers if layer not in blocked]
        check(not open_layers, f"routing blockage over the notch on M1 to M9 ({' '.join(open_layers) or 'all blocked'})")

        # Macros: inside the L, on legal orientations, overlapping nothing
        components = placed["components"]
        macros = {n: c for n, c in components.items() if classes.get(c["master"], "CORE").startswith("BLOCK")}
        boxes = {n: macro_box(c, sizes) for n, c in macros.items() if c["at"] is not None}
        check(len(boxes) == len(macros) == 27, f"{len(boxes)} of {len(macros)} macros placed, target 27")
        outside = [n for n, b in boxes.items() if b[0] < -TOUCH or b[1] < -TOUCH or b[2] > side + TOUCH
                   or b[3] > side + TOUCH or overlaps(b, notch_box)]
        check(not outside, f"every macro inside the L ({' '.join(outside) or 'none outside'})")
        illegal = [n for n, c in macros.items() if c["orient"] not in LEGAL_ORIENTATIONS]
        check(not illegal, f"macro orientations legal ({' '.join(illegal) or 'all N, S, FN or FS'})")
        names = sorted(boxes)
        clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
        check(not clashes, f"no two macros overlap ({len(clashes)} pairs do)")

        # Partitions: on their PHY edges, in port order, rows starting past the other arm's row
        def port(number):
            name = f"u_port_{number}"
            if name not in boxes:
                raise Unreadable(f"no placed {name}")
            return boxes[name]
        south = [port(p) for p in range(4)]
        west = [port(p) for p in range(4, 8)]
        masters = [macros[f"u_port_{p}"]["master"] for p in range(8)]
        check(masters == ["fhr_port_south"] * 4 + ["fhr_port_west"] * 4, "u_port_0..3 are fhr_port_south, u_port_4..7 fhr_port_west")
        check(all(macros[f"u_port_{p}"]["orient"] == "N" for p in range(8)), "partitions unrotated and unmirrored")
        edge_gap = float(setting(settings, "flow_partition_edge_gap"))
        check(all(abs(b[1] - edge_gap) < TOUCH for b in south), f"ports 0 to 3 stand {edge_gap:.3f} um from the bottom edge")
        check(all(abs(b[0] - edge_gap) < TOUCH for b in west), f"ports 4 to 7 stand {edge_gap:.3f} um from the left edge")
        gaps = [south[0][0] - west[0][2]] + [south[i + 1][0] - south[i][2] for i in range(3)]
        gaps += [west[0][1] - south[0][3]] + [west[i + 1][1] - west[i][3] for i in range(3)]
        check(all(0 < g <= PARTITION_CHANNEL + TOUCH for g in gaps),
              f"channels between partitions and from each row to the other arm {' '.join(f'{g:.2f}' for g in gaps)} um, at most {PARTITION_CHANNEL:.0f}")

        # Banks: eight mirrored pairs facing across a pin channel, five along the bottom arm,
        # three up the vertical arm
        banks = {}
        for name, component in macros.items():
            match = re.search(r"u_bank_(\d+)[./]u_ram$", name)
            if match and component["master"] == "fakeram7_2048x39":
                banks[int(match.group(1))] = name
        check(sorted(banks) == list(range(16)), f"{len(banks)} banks u_bank_0..15, target 16")
        facing = 0
        bottom_pairs = vertical_pairs = 0
        for lane in range(8):
            if lane not in banks or lane + 8 not in banks:
                continue
            left, right = banks[lane], banks[lane + 8]
            lb, rb = boxes[left], boxes[right]
            if (macros[left]["orient"] == "FN" and macros[right]["orient"] == "N" and abs(lb[1] - rb[1]) < TOUCH
                    and 0 < rb[0] - lb[2] < 20.0):
                facing += 1
            if lb[3] <= notch + TOUCH and lb[0] >= notch - 30.0:
                bottom_pairs += 1
            elif lb[2] <= notch + TOUCH and lb[1] >= notch - TOUCH:
                vertical_pairs += 1
        check(facing == 8, f"{facing} bank pairs mirrored with their pins facing across a shared channel, target 8")
        check(bottom_pairs == 5 and vertical_pairs == 3,
              f"{bottom_pairs} pairs along the bottom arm and {vertical_pairs} up the vertical arm, target 5 and 3")
        vertical_top = max((boxes[banks[b]][3] for b in banks if boxes[banks[b]][1] >= notch - TOUCH), default=side)
        small = [n for n, c in macros.items() if c["master"] in ("fakeram_256x64", "fakeram7_256x32")]
        check(len(small) == 3 and all(boxes[n][1] >= vertical_top and boxes[n][2] <= notch + TOUCH for n in small),
              "descriptor and wheel SRAMs in the vertical arm above its banks")

        # Keep-outs: no row within the halo of a macro, soft blockages in the partition channels
        halo_x, halo_y = (float(v) for v in setting(settings, "flow_macro_halo").split())
        near = 0
        row_height = 0.27
        for x0, y0, x1 in placed["rows"]:
            row = (x0, y0, x1, y0 + row_height)
            for box in boxes.values():
                if overlaps(row, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)):
                    near += 1
                    break
        check(near == 0, f"no row within the macro halo of {halo_x} x {halo_y} um ({near} found)")
        soft = [b["box"] for b in placed["blockages"] if b["layer"] is None and b["soft"]]
        channel_boxes = [(south[i][2], south[i][1], south[i + 1][0], south[i][3]) for i in range(3)]
        channel_boxes += [(west[i][0], west[i][3], west[i][2], west[i + 1][1]) for i in range(3)]
        unblocked = [c for c in channel_boxes if not any(covers(s, c, slack=TOUCH) for s in soft)]
        check(not unblocked, f"soft blockages over the six channels between partitions ({len(unblocked)} open)")

        # Fences: the release engine above the banks of the vertical arm, the stream's output
        # registers against the top edge, and no cell in the notch
        for name, where in (("release", "above the banks of the vertical arm"), ("stream_out", "against the stream pins")):
            group = placed["groups"].get(name)
            boxes_of = placed["regions"].get(group["region"] if group else name, [])
            if not group or not boxes_of:
                check(False, f"fence {name} {where} present")
                continue
            outside_fence = []
            for member in group["members"]:
                component = components.get(member)
                if component is None or component["at"] is None:
                    outside_fence.append(member)
                    continue
                x, y = component["at"]
                if not any(b[0] - TOUCH <= x <= b[2] + TOUCH and b[1] - TOUCH <= y <= b[3] + TOUCH for b in boxes_of):
                    outside_fence.append(member)
            check(group["members"] and not outside_fence,
                  f"{len(group['members'])} cells fenced {where}, {len(outside_fence)} outside")
            if name == "release":
                box = boxes_of[0]
                check(box[1] >= vertical_top - TOUCH and box[2] <= notch + TOUCH, "release fence above the banks of the vertical arm")
            else:
                box = boxes_of[0]
                check(box[3] >= side - 3.0 and box[2] <= notch + TOUCH, "stream fence along the top edge of the vertical arm")
        in_notch = [n for n, c in components.items() if c["at"] and c["at"][0] >= notch - TOUCH and c["at"][1] >= notch - TOUCH
                    and not classes.get(c["master"], "CORE").startswith("BLOCK")]
        check(not in_notch, f"no cell in the notch ({len(in_notch)} found)")

        # Pins: sides by interface
        pins = {n: p for n, p in placed["pins"].items() if not p["special"]}
        unplaced = [n for n, p in pins.items() if p["box"] is None]
        check(not unplaced, f"every signal pin placed ({len(unplaced)} not)")
        notch_inset = float(setting(settings, "flow_notch_pin_inset"))
        edges = {n: pin_edge(p["box"], side, notch, notch_inset) for n, p in pins.items() if p["box"]}
        off_edge = [n for n, e in edges.items() if e is None]
        check(not off_edge, f"every signal pin on a die edge ({' '.join(off_edge[:5]) or 'all'})")

        def on(names, edge, within=None):
            wrong = []
            for name in names:
                box = pins[name]["box"]
                if edges.get(name) != edge:
                    wrong.append(name)
                elif within is not None:
                    along = (box[0] + box[2]) / 2 if edge in ("bottom", "top", "notch_bottom") else (box[1] + box[3]) / 2
                    if not within[0] - TOUCH <= along <= within[1] + TOUCH:
                        wrong.append(name)
            return wrong

        stream = [n for n in pins if n.startswith("m_axis_")]
        wrong = on(stream, "top", (0, notch))
        check(len(stream) == 299 and not wrong, f"{len(stream)} stream pins on the top edge of the vertical arm ({len(wrong)} elsewhere)")
        tod = [n for n in pins if n.startswith("tod[")]
        wrong = on(tod, "notch_side")
        check(len(tod) == 64 and not wrong, f"{len(tod)} tod pins on the notch's vertical edge ({len(wrong)} elsewhere)")
        corner = [n for n in pins if n.startswith("apb_") or n in ("pclk", "presetn", "core_clk", "core_rst_n",
                                                                   "scan_clk", "scan_en", "test_mode")]
        corner += [n for n in pins if n.startswith(("scan_in[", "scan_out[")) and bit(n) >= SCAN_FIRST_BIT]
        reach = (notch, notch + CORNER_REACH)
        wrong = [n for n in corner if on([n], "notch_bottom", reach) and on([n], "notch_side", reach)]
        check(len(corner) == 96 and not wrong,
              f"{len(corner)} APB, clock, reset and test pins on the notch edges within {CORNER_REACH:.0f} um of the inner corner ({len(wrong)} elsewhere)")
        misplaced = []
        counted = 0
        for p in range(8):
            box = south[p] if p < 4 else west[p - 4]
            edge, span = ("bottom", (box[0], box[2])) if p < 4 else ("left", (box[1], box[3]))
            names = [f"rx_fwd_clk[{p}]", f"rx_rst_n[{p}]", f"rx_start[{p}]", f"rx_valid[{p}]"]
            names += [f"rx_data[{16 * p + i}]" for i in range(16)]
            names += [f"scan_in[{4 * p + i}]" for i in range(4)] + [f"scan_out[{4 * p + i}]" for i in range(4)]
            missing = [n for n in names if n not in pins]
            if missing:
                raise Unreadable(f"port pins missing from the DEF: {' '.join(missing[:5])}")
            misplaced += on(names, edge, span)
            counted += len(names)
        check(not misplaced, f"{counted} port-bus and partition scan pins in front of their partitions ({len(misplaced)} elsewhere)")

        # Routing layers of pins and supply straps
        top = LAYER_ORDER.index(target_layer)
        high = sorted({layer for p in pins.values() for layer in p["layers"] if LAYER_ORDER.index(layer) > top})
        check(not high, f"no signal pin above {target_layer} ({' '.join(high) or 'none'})")
        supply_layers = {layer for p in placed["pins"].values() if p["special"] for layer in p["layers"]}
        check("M9" in supply_layers, f"supply pins on M9 for the bumps ({' '.join(sorted(supply_layers)) or 'none'})")
        check("M9" in placed["special_layers"], "supply straps reach M9")

        # The top's own scan chains
        complete = 0
        chained = set()
        for chain in range(chains):
            flops, fault = trace_chain(placed, f"scan_in[{first_bit + chain}]", f"scan_out[{first_bit + chain}]")
            not_last = settings.get("flow_scan_not_last")
            if fault is None and flops and not_last and re.search(not_last, flops[-1]):
                fault = f"ends on {flops[-1]}, a synchronizer's first stage"
            if fault:
                print(f"      chain {chain}: {fault}")
            else:
                complete += 1
                print(f"      chain {chain}: {len(flops)} flops")
            chained.update(flops)
        scan_flops = {n for n, c in components.items() if c["master"].startswith("SDF")}
        check(complete == SCAN_CHAINS and scan_flops <= chained,
              f"{complete} complete scan chains, target {SCAN_CHAINS}, {len(scan_flops - chained)} scan flops in none")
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
