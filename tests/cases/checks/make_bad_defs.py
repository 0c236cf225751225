#!/usr/bin/env python3
"""Writes altered copies of built DEFs on which the floorplan checks must fail."""

import argparse
import re
import sys
from pathlib import Path


def replace_once(text, pattern, change, what):
    found = list(re.finditer(pattern, text, re.M))
    if len(found) != 1:
        sys.exit(f"{what}: {len(found)} matches of {pattern!r}, not one")
    match = found[0]
    return text[:match.start()] + change(match) + text[match.end():]


def truncated(text):
    """The lines before the middle of the file, as a write that stopped short leaves them."""
    return text[:text.rfind("\n", 0, len(text) // 2) + 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/checks_bad")
    arguments = parser.parse_args()
    build, out = Path(arguments.build), Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Partition: one port-bus pin moved from the bottom edge to the top edge
    text = (build / "fhr_port_south/3_4_place_detail.def").read_text()
    die_top = int(re.search(r"^DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+(-?\d+)\s*\)", text, re.M).group(1))
    moved = replace_once(
        text, r"(^\s*- rx_data\[3\] \+ NET [^;]*?\+ FIXED \( )(-?\d+) (-?\d+)( \) )N",
        lambda match: f"{match.group(1)}{match.group(2)} {die_top - 96}{match.group(4)}S", "rx_data[3]")
    (out / "port_south_pin_off_edge.def").write_text(moved)
    (out / "port_south_truncated.def").write_text(truncated(text))

    # Top: u_port_1 moved right, so that its channel to u_port_0 is 13.0 um
    text = (build / "fhr_top/3_2_scan_stitch.def").read_text()
    wide = replace_once(
        text, r"(^\s*- u_port_1 fhr_port_south \+ FIXED \( )(\d+) (\d+)",
        lambda match: f"{match.group(1)}{int(match.group(2)) + 1340} {match.group(3)}", "u_port_1")
    (out / "top_channel_13um.def").write_text(wide)

    # Top: u_port_5 moved 2 um in from its left edge
    off = replace_once(
        text, r"(^\s*- u_port_5 fhr_port_west \+ FIXED \( )(\d+) (\d+)",
        lambda match: f"{match.group(1)}{int(match.group(2)) + 2000} {match.group(3)}", "u_port_5")
    (out / "top_port_5_off_edge.def").write_text(off)
    (out / "top_truncated.def").write_text(truncated(text))

    for path in sorted(out.glob("*.def")):
        print(path)


if __name__ == "__main__":
    sys.exit(main())
