#!/usr/bin/env python3
# Worst paths of the final layout

import argparse
import json
import re
import sys

PS = 1e12
REGISTER_FILE = "fakeregfile_128x64"

# Stage of a path whose delay lies mostly in one unit, by unit and endpoint register
UNIT_STAGES = [
    ("u_framer", r"align_fold|crc_|pcrc", "PCRC"),
    ("u_framer", r"egress|skid", "egress register"),
    ("u_framer", r"align_|data_", "framer alignment"),
    ("u_arbiter", r"data_available|data_consumed|hdr_available|hdr_consumed|credit", "arbiter credit loop"),
    ("u_arbiter", r"", "arbiter pick loop"),
    ("u_payload", r"", "bank mux"),
    ("u_hdrq", r"", "header queue"),
    ("u_classify", r"g_wait|entry_wait|entry_row|entry_stream|g_head_reg|g_entry", "queue manager entries"),
    ("u_classify", r"", "classify register"),
    ("u_counters", r"", "counter update"),
    ("u_ring", r"", "ring register"),
]

# Group of a top-level cell by the name that the flow gave it
TOP_GROUPS = [
    (r"^(clkbuf_|clkload|macro_clock_buffer)", "clock tree"),
    (r"^hold", "hold buffers"),
    (r"^(rebuffer|remap|split|load_slew|max_length|wire)", "repair buffers"),
    (r"^(input|output)\d", "port buffers"),
]


class ReportError(Exception):
    pass


def instance_of(point):
    return point.rsplit("/", 1)[0] if "/" in point else point


def bus_of(check):
    """Endpoint name without bit, queue and bank indices, so that the bits of one bus compare equal.
    The register files of a unit share their write buses, so their pins count once per unit."""
    point = check["endpoint"]
    if check["source_path"][-1].get("cell") == REGISTER_FILE:
        pin = point.rsplit("/", 1)[-1]
        return point.split(".", 1)[0] + "/" + re.sub(r"\[\d+\]", "[*]", pin)
    name = re.sub(r"\$_\w+", "", instance_of(point))
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"_\d+(?=\.|$)", "_*", name)


def group_of(instance):
    if instance.startswith("u_") and "." in instance:
        return instance.split(".", 1)[0]
    for pattern, group in TOP_GROUPS:
        if re.search(pattern, instance):
            return group
    return "top level"


def load_checks(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    # Warnings can precede the report in the same stream
    start = text.find('{"checks"')
    if start < 0:
        raise ReportError(f"{path}: no path report")
    try:
        checks = json.loads(text[start:])["checks"]
    except (ValueError, KeyError) as error:
        raise ReportError(f"{path}: cannot parse the path report: {error}")
    if not checks:
        raise ReportError(f"{path}: the report holds no path")
    for check in checks:
        for key in ("startpoint", "endpoint", "slack", "source_path", "data_arrival_time", "path_group"):
            if key not in check:
                raise ReportError(f"{path}: a path has no {key}")
    return sorted(checks, key=lambda check: check["slack"])


def composition(check):
    """Delays in ps: launch and capture clock, start delay, and the data delay of each group of cells."""
    source_clock = check.get("source_clock_path") or []
    target_clock = check.get("target_clock_path") or []
    path = check["source_path"]
    launch = source_clock[-1]["arrival"] * PS if source_clock else 0.0
    capture = target_clock[-1]["arrival"] * PS if target_clock else 0.0
    groups = {}
    cells = set()
    previous = launch if source_clock else path[0]["arrival"] * PS
    for point in path:
        arrival = point["arrival"] * PS
        instance = point.get("instance") or point["pin"]
        if point.get("cell") == REGISTER_FILE:
            group = "register file"
        elif point.get("cell") == "idetx" or not point.get("instance"):
            group = "port"
        else:
            group = group_of(instance)
        groups[group] = groups.get(group, 0.0) + arrival - previous
        if point.get("instance"):
            cells.add(instance)
        previous = arrival
    start_delay = path[0]["arrival"] * PS - launch if source_clock else path[0]["arrival"] * PS
    return {
        "launch": launch,
        "capture": capture,
        "crpr": abs(check.get("crpr", 0.0)) * PS,
        "clocked": bool(source_clock),
        "bound": check["path_group"] == "path delay",
        "margin": check.get("margin", 0.0) * PS,
        "start_delay": start_delay,
        "data": check["data_arrival_time"] * PS - (launch if source_clock else path[0]["arrival"] * PS),
        "groups": groups,
        "cells": len(cells),
        "start_cell": path[0].get("cell", ""),
        "end_cell": path[-1].get("cell", ""),
    }


def unit_stage(unit, endpoint):
    for name, pattern, stage in UNIT_STAGES:
        if name == unit and re.search(pattern, endpoint):
            return stage
    return unit


def stage_of(check, parts, setup):
    start, end = check["startpoint"], check["endpoint"]
    groups = parts["groups"]
    units = {name: delay for name, delay in groups.items() if name.startswith("u_")}
    dominant = max(units, key=units.get) if units else max(groups, key=groups.get)
    skew = parts["capture"] - parts["launch"]
    if setup:
        if parts["start_cell"] == REGISTER_FILE:
            return "register file access" + (" and bank mux" if "u_payload" in groups else "")
        if parts["end_cell"] == REGISTER_FILE:
            return "register file write"
        if check["path_group"] == "path delay" and "/" not in start:
            return f"reset bound from {start}"
        if "/" not in start:
            return f"port {start.split('[')[0]} input budget"
        if "/" not in end:
            return f"port {end.split('[')[0]} output budget"
        if -skew - parts["crpr"] > 0.25 * parts["data"]:
            return "clock tree (capture early)"
        if ".u_icg/" in end:
            return f"clock gate enable, from {unit_stage(dominant, start)}"
        return unit_stage(dominant, end)
    if parts["end_cell"] == REGISTER_FILE:
        return "register file write hold"
    if "/" not in start:
        return f"port {start.split('[')[0]} input hold"
    if skew - parts["crpr"] > 0.5 * parts["data"]:
        return "clock tree (capture late)"
    return "short path in " + unit_stage(dominant, end)


def describe(parts, setup):
    shares = sorted(parts["groups"].items(), key=lambda item: -item[1])
    total = sum(delay for _, delay in shares) or 1.0
    split = ", ".join(f"{name} {100 * delay / total:.0f}%" for name, delay in shares if delay >= 0.05 * total)
    data = f"data {parts['data']:.0f} ps through {parts['cells']} cells ({split})"
    check = f"{'setup' if setup else 'hold'} {parts['margin']:.0f} ps"
    if parts["bound"]:
        return f"{data}, bound without clock latency, {check}"
    if not parts["clocked"]:
        return f"input at {parts['start_delay']:.0f} ps, capture clock {parts['capture']:.0f} ps, {data}, {check}"
    skew = parts["capture"] - parts["launch"]
    return (f"clock {parts['launch']:.0f} to {parts['capture']:.0f} ps (skew {skew:+.0f}, CRPR {parts['crpr']:.0f}), "
            f"{data}, {check}")


def worst_distinct(checks, count):
    chosen = []
    buses = set()
    for check in checks:
        bus = bus_of(check)
        if bus in buses:
            continue
        buses.add(bus)
        chosen.append(check)
        if len(chosen) == count:
            break
    if len(chosen) < count:
        raise ReportError(f"only {len(chosen)} distinct endpoint buses among {len(checks)} paths")
    return chosen


def flow_slacks(path):
    """Slack of each endpoint in a flow report, and the worst."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    found = {}
    for endpoint, slack in re.findall(r"^Endpoint: (\S+).*?^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", text, re.M | re.S):
        found.setdefault(endpoint, float(slack))
    if not found:
        raise ReportError(f"{path}: no path with a slack")
    return found


def short(point):
    return re.sub(r"\$_\w+", "", instance_of(point)) if "/" in point else point


def section(title, checks, count, setup, flow_report, lines):
    chosen = worst_distinct(checks, count)
    flow = flow_slacks(flow_report)
    lines.append(title)
    lines.append("")
    for rank, check in enumerate(chosen, 1):
        parts = composition(check)
        slack = check["slack"] * PS
        end_instance = instance_of(check["endpoint"])
        there = flow.get(end_instance)
        compared = f", flow report {there:.2f} ps" if there is not None else ", not among the flow report's paths"
        lines.append(f"{rank}. {slack:.2f} ps  {short(check['startpoint'])} -> {short(check['endpoint'])}")
        lines.append(f"   stage: {stage_of(check, parts, setup)}{compared}")
        lines.append(f"   {describe(parts, setup)}")
    worst_here = checks[0]["slack"] * PS
    worst_flow = min(flow.values())
    lines.append(f"Worst slack {worst_here:.2f} ps here, {worst_flow:.2f} ps in {flow_report} "
                 f"({worst_here - worst_flow:+.2f} ps)")
    lines.append("")
    return chosen


def main():
    parser = argparse.ArgumentParser(description="Report the worst paths from the timing sessions' path reports.")
    parser.add_argument("--func-setup", required=True)
    parser.add_argument("--shift-setup", required=True)
    parser.add_argument("--func-hold", required=True)
    parser.add_argument("--flow-reports", required=True, help="the build's flow/reports folder")
    parser.add_argument("--layout", required=True, help="the DEF that was timed, for the heading")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        lines = [f"Worst paths of {arguments.layout}", "",
                 "Each list takes one path per endpoint bus: bit, queue and bank indices are dropped before "
                 "endpoints are compared.", ""]
        func_setup = load_checks(arguments.func_setup)
        shift_setup = load_checks(arguments.shift_setup)
        func_hold = load_checks(arguments.func_hold)
        section(f"func, setup at SS: {len(func_setup)} endpoints timed", func_setup, 5, True,
                f"{arguments.flow_reports}/final_func_setup.rpt", lines)
        section(f"shift, setup at SS: {len(shift_setup)} endpoints timed", shift_setup, 1, True,
                f"{arguments.flow_reports}/final_shift_setup.rpt", lines)
        groups = {}
        for check in shift_setup:
            groups.setdefault(check["path_group"], check)
        lines.append("Worst of each shift group: " + ", ".join(
            f"{name} {check['slack'] * PS:.2f} ps ({short(check['endpoint'])})" for name, check in groups.items()))
        lines.append("")
        section(f"func, hold at FF: {len(func_hold)} endpoints timed", func_hold, 5, False,
                f"{arguments.flow_reports}/final_func_hold.rpt", lines)
    except ReportError as error:
        print(f"worst-paths: FAIL {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    print(f"worst-paths: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
