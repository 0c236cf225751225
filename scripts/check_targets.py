#!/usr/bin/env python3
"""Holds the finished netlists and the levels' IR results to the cell-flavour and rail targets."""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

# Targets of the specification
SLVT_LIMIT = 28.0
RAIL_LIMIT = 3.0
RAILS = ["VDD", "VSS"]

# Partition instances of the top, by partition
PARTITION_INSTANCES = {
    "fhr_port_south": [f"u_port_{index}" for index in range(0, 4)],
    "fhr_port_west": [f"u_port_{index}" for index in range(4, 8)],
}

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
KIT_CELL = re.compile(r"_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MEMORY = re.compile(r"^fakeram")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "assign",
                "supply0", "supply1", "parameter", "localparam", "defparam"}
INSTANCE = re.compile(r"(\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)", re.S)
MODULE = re.compile(r"\bmodule\s+(\S+?)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", re.S)
IR_TEXT = re.compile(r"(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?) % \(at most (\d+(?:\.\d+)?(?:e[-+]?\d+)?)\)")


class Unreadable(Exception):
    pass


class Check:
    def __init__(self):
        self.failures = 0

    def line(self, name, value, limit, passed, note=""):
        verdict = {True: "PASS", False: "FAIL", None: "INFO"}[passed]
        if passed is False:
            self.failures += 1
        print(f"{name:<34} {value:>12} {limit:>10}  {verdict}" + (f"  {note}" if note else ""))

    def cannot_run(self, name, limit, reason):
        self.line(name, "-", limit, False, f"cannot run: {reason}")


# Netlists

def read_modules(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in MODULE.finditer(text):
        instances = []
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in DECLARATIONS:
                continue
            found = INSTANCE.fullmatch(statement)
            if not found:
                raise Unreadable(f"{path}: unparsed statement in {match.group(1)}: {statement[:80]}")
            instances.append((found.group(1), found.group(2).lstrip("\\")))
        modules[match.group(1)] = instances
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


def count_cells(path, top, blocks=()):
    """Standard cells by flavour and the physical-only cells, flattened from top, and the
    blocks and memories that it holds as (master, instance path) pairs."""
    modules = read_modules(path)
    if top not in modules:
        raise Unreadable(f"{path}: no module {top}")
    counts = {"SL": 0, "L": 0, "R": 0, "physical": 0}
    held = []

    def walk(module, prefix, depth):
        if depth > 64:
            raise Unreadable(f"{path}: hierarchy deeper than 64 below {top}")
        for master, name in modules[module]:
            if master in modules:
                walk(master, f"{prefix}{name}/", depth + 1)
            elif master in blocks or MEMORY.match(master):
                held.append((master, prefix + name))
            elif KIT_CELL.search(master):
                flavour = FLAVOUR.search(master)
                if not flavour:
                    raise Unreadable(f"{path}: {prefix}{name} is {master}, of no known flavour")
                if PHYSICAL.match(master):
                    counts["physical"] += 1
                else:
                    counts[flavour.group(1)] += 1
            else:
                raise Unreadable(f"{path}: {prefix}{name} is {master}, neither a kit cell, a memory nor a partition")

    walk(top, "", 0)
    return counts, held


def standard_cells(counts):
    return counts["SL"] + counts["L"] + counts["R"]


def share_line(check, name, counts):
    cells = standard_cells(counts)
    if cells == 0:
        check.cannot_run(name, f"<= {SLVT_LIMIT:g}", "no standard cells counted")
        return
    share = 100.0 * counts["SL"] / cells
    check.line(name, f"{share:.2f} %", f"<= {SLVT_LIMIT:g}", share <= SLVT_LIMIT,
               f"{counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT; "
               f"{counts['physical']} fill, decap and tap cells left out")


def check_flavours(check, partitions, top, top_netlist):
    measured = {}
    for name, path in partitions.items():
        try:
            measured[name], held = count_cells(path, name)
            if held:
                raise Unreadable(f"{path}: {len(held)} memories or partitions inside a partition")
            share_line(check, f"slvt_share/{name}", measured[name])
        except Unreadable as error:
            check.cannot_run(f"slvt_share/{name}", f"<= {SLVT_LIMIT:g}", error)

    try:
        counts, held = count_cells(top_netlist, top, blocks=PARTITION_INSTANCES)
        share_line(check, f"slvt_share/{top}", counts)
    except Unreadable as error:
        check.cannot_run(f"slvt_share/{top}", f"<= {SLVT_LIMIT:g}", error)
        check.cannot_run("slvt_share/block", f"<= {SLVT_LIMIT:g}", "the top's netlist is not readable")
        return

    # Whole block: each partition counted once for each of its instances in the top
    total = dict(counts)
    faults = []
    for partition, expected in PARTITION_INSTANCES.items():
        instances = sorted(name for master, name in held if master == partition)
        if instances != sorted(expected):
            faults.append(f"{partition} stands as {', '.join(instances) or 'nothing'}, not {', '.join(expected)}")
        if partition not in measured:
            faults.append(f"{partition} has no counted netlist")
            continue
        for key in total:
            total[key] += len(instances) * measured[partition][key]
    if faults:
        check.cannot_run("slvt_share/block", f"<= {SLVT_LIMIT:g}", "; ".join(faults))
        return
    share_line(check, "slvt_share/block", total)


# IR drop

def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_ir(path, top):
    """Drop per supply net as a share of the supply, and the level's own limit, from one report."""
    try:
        report = json.loads(Path(path).read_text())
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: not JSON ({error})")
    if not isinstance(report, dict):
        raise Unreadable(f"{path}: not a report object")
    if report.get("top") != top:
        raise Unreadable(f"{path}: a report of {report.get('top')!r}, not of {top}")
    if "ir" in report.get("not_run", []):
        raise Unreadable(f"{path}: the run left out the ir check")
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict) or not isinstance(ir.get("items"), list):
        raise Unreadable(f"{path}: no ir check with items")

    drops, statuses, limit = {}, {}, None
    for item in ir["items"]:
        if not isinstance(item, dict):
            raise Unreadable(f"{path}: ir item {item!r} is no object")
        net = item.get("name", "").removeprefix("drop/")
        if not item.get("name", "").startswith("drop/"):
            raise Unreadable(f"{path}: unexpected ir item {item.get('name')!r}: {item.get('text')}")
        found = IR_TEXT.match(item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not found:
            raise Unreadable(f"{path}: ir item {item.get('name')} is {item.get('status')}: {item.get('text')}")
        drops[net] = float(found.group(1))
        statuses[net] = item["status"]
        limit = float(found.group(2))

    # The figure is the worst net's drop, so it must agree with the items as read
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise Unreadable(f"{path}: no figure ir_drop_pct")
    if not drops or abs(max(drops.values()) - figure) > 1e-4 * max(abs(figure), 1e-3):
        raise Unreadable(f"{path}: the nets' drops {drops} do not give the figure ir_drop_pct {figure}")

    # Every build file that the run read must be unchanged since. The run hashes its inputs
    # as it ends, so a file rewritten during the run is caught only by its time.
    changed = []
    written = Path(path).stat().st_mtime
    for name, digest in report.get("inputs", {}).items():
        if name.startswith("build/"):
            try:
                if file_hash(name) != digest or Path(name).stat().st_mtime > written:
                    changed.append(name)
            except OSError:
                changed.append(name)
    return drops, statuses, limit, changed, report.get("verdict")


def check_ir(check, partition_reports, top, top_report, share_files):
    # Shares of the limit files
    shares = []
    try:
        for path in share_files:
            with open(path, "rb") as stream:
                shares.append((path, float(tomllib.load(stream)["limits"]["ir_drop_pct"])))
        total = sum(share for _, share in shares)
        check.line("ir_share_sum", f"{total:g} %", f"<= {RAIL_LIMIT:g}", total <= RAIL_LIMIT + 1e-9,
                   " + ".join(f"{share:g} ({Path(path).name})" for path, share in shares))
    except (OSError, KeyError, ValueError, TypeError, tomllib.TOMLDecodeError) as error:
        check.cannot_run("ir_share_sum", f"<= {RAIL_LIMIT:g}", f"limits unreadable: {error!r}")

    levels = {}
    for name, path in list(partition_reports.items()) + [(top, top_report)]:
        try:
            drops, statuses, limit, changed, verdict = read_ir(path, name)
        except Unreadable as error:
            check.cannot_run(f"ir_report/{name}", "", error)
            continue
        levels[name] = drops
        for net, drop in sorted(drops.items()):
            check.line(f"ir_drop/{name}/{net}", f"{drop:.4g} %", f"<= {limit:g}", None,
                       f"the run judged it {statuses[net]}, verdict {verdict}")
        check.line(f"ir_report/{name}", f"{len(changed)} stale", "0", not changed,
                   "inputs changed since the run: " + ", ".join(changed) if changed else "inputs as the run read them")

    # Per rail: worst partition plus the top
    partitions = list(partition_reports)
    for rail in RAILS:
        name = f"ir_rail/{rail}"
        missing = [level for level in partitions + [top] if rail not in levels.get(level, {})]
        if missing:
            check.cannot_run(name, f"<= {RAIL_LIMIT:g}", f"no {rail} drop for {', '.join(missing)}")
            continue
        worst = max(partitions, key=lambda level: levels[level][rail])
        total = levels[worst][rail] + levels[top][rail]
        check.line(name, f"{total:.4g} %", f"<= {RAIL_LIMIT:g}", total <= RAIL_LIMIT,
                   f"{worst} {levels[worst][rail]:.4g} + {top} {levels[top][rail]:.4g}")
    for level in levels:
        extra = sorted(set(levels[level]) - set(RAILS))
        if extra:
            check.cannot_run(f"ir_rail/{level}", f"<= {RAIL_LIMIT:g}", f"supply nets beyond {', '.join(RAILS)}: {', '.join(extra)}")


def pairs(values, option):
    result = {}
    for value in values:
        name, separator, path = value.partition("=")
        if not separator or not name or not path:
            sys.exit(f"{option} takes NAME=PATH, not {value}")
        result[name] = path
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-netlist", action="append", required=True, metavar="NAME=PATH")
    parser.add_argument("--top-netlist", required=True, metavar="NAME=PATH")
    parser.add_argument("--partition-report", action="append", required=True, metavar="NAME=PATH")
    parser.add_argument("--top-report", required=True, metavar="NAME=PATH")
    parser.add_argument("--limits", nargs="+", required=True, help="limits files that hold each level's IR share")
    arguments = parser.parse_args()

    partition_netlists = pairs(arguments.partition_netlist, "--partition-netlist")
    partition_reports = pairs(arguments.partition_report, "--partition-report")
    (top, top_netlist), = pairs([arguments.top_netlist], "--top-netlist").items()
    (report_top, top_report), = pairs([arguments.top_report], "--top-report").items()
    if sorted(partition_netlists) != sorted(PARTITION_INSTANCES) or sorted(partition_reports) != sorted(PARTITION_INSTANCES) \
            or report_top != top:
        sys.exit(f"give a netlist and a report for each of {', '.join(PARTITION_INSTANCES)} and for the top")

    check = Check()
    print(f"{'figure':<34} {'value':>12} {'limit':>10}  verdict")
    check_flavours(check, partition_netlists, top, top_netlist)
    check_ir(check, partition_reports, top, top_report, arguments.limits)

    if check.failures:
        print(f"{check.failures} targets missed or not measured")
        return 1
    print("cell-flavour and rail targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
