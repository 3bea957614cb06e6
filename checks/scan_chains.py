#!/usr/bin/env python3
"""Scan chains of a flat netlist, and the verdict on a shift simulation."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
TIE_CELL = re.compile(r"^TIE(HI|LO)x")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d*'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Return the instances (name, master, {pin: net}) and the net aliases of assigns."""
    instances = []
    aliases = {}
    stream = list(tokens(Path(path).read_text()))
    position = 0
    depth = 0
    statement = []
    while position < len(stream):
        token = stream[position]
        position += 1
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        if token == ";" and depth == 0:
            if statement:
                parse_statement(statement, instances, aliases)
            statement = []
        else:
            statement.append(token)
    if not instances:
        raise NetlistError(f"{path}: no instances found")
    return instances, aliases


def parse_statement(statement, instances, aliases):
    head = statement[0]
    if head in ("module", "input", "output", "inout", "wire", "endmodule", "supply0", "supply1"):
        if head == "endmodule" and len(statement) > 1:
            parse_statement(statement[1:], instances, aliases)
        return
    if head == "assign":
        if len(statement) != 4 or statement[2] != "=":
            raise NetlistError("unparsed assign: " + " ".join(statement))
        aliases[statement[1]] = statement[3]
        return
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        raise NetlistError("unparsed statement: " + " ".join(statement[:12]))
    master, name = statement[0], statement[1]
    pins = {}
    body = statement[3:-1]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise NetlistError(f"unparsed connection of {name}: " + " ".join(body[index:index + 6]))
        pin = body[index + 1]
        index += 3
        level = 1
        expression = []
        while level:
            token = body[index]
            index += 1
            if token == "(":
                level += 1
            elif token == ")":
                level -= 1
                if not level:
                    break
            expression.append(token)
        pins[pin] = " ".join(expression)
    instances.append((name, master, pins))


def trace_chains(instances, aliases, chain_count):
    """Follow each chain from scan_in through buffers, inverters and SI/QN to scan_out."""
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    loads = {}
    for name, master, pins in instances:
        for pin, net in pins.items():
            loads.setdefault(resolve(net), []).append((name, master, pin, pins))
    outputs = {resolve(net): port for port, net in aliases.items() if port.startswith("scan_out[")}

    def stops(net, inversions, depth):
        found = []
        net = resolve(net)
        if net.startswith("scan_out["):
            found.append(("port", net, inversions))
        elif net in outputs:
            found.append(("port", outputs[net], inversions))
        for name, master, pin, pins in loads.get(net, []):
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions))
            elif depth < 8 and pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
                found += stops(pins["Y"], inversions + bool(INVERTER.match(master)), depth + 1)
        return found

    outputs_of = {name: pins for name, master, pins in instances if SCAN_FLOP.match(master)}
    chains = []
    faults = []
    member = {}
    for chain in range(chain_count):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        end = None
        while True:
            ahead = stops(net, 0, 0)
            if len(ahead) != 1:
                faults.append(f"chain {chain}: {len(ahead)} ways on after {len(flops)} flops")
                break
            kind, target, inverted = ahead[0]
            inversions += inverted
            if kind == "port":
                end = target
                break
            if target in member:
                faults.append(f"chain {chain}: meets {target} again (chain {member[target]})")
                break
            member[target] = chain
            flops.append(target)
            inversions += 1
            net = outputs_of[target].get("QN", "")
        if end is not None and end != f"scan_out[{chain}]":
            faults.append(f"chain {chain}: ends at {end}")
        broken = end != f"scan_out[{chain}]"
        chains.append({"chain": chain, "length": len(flops), "inversion": "-" if broken else inversions % 2,
                       "first": flops[0] if flops else "-", "last": flops[-1] if flops else "-"})
    # Spare flops hold their clock on a tie cell, so they are left out of the chains
    tied = {resolve(pins[pin]) for name, master, pins in instances if TIE_CELL.match(master)
            for pin in ("H", "L") if pin in pins}
    unclocked = {name for name, pins in outputs_of.items() if name not in member and resolve(pins.get("CLK", "")) in tied}
    if unclocked:
        print(f"scan-shift: {len(unclocked)} scan flops with the clock on a tie cell, left out of the chains "
              f"(first {sorted(unclocked)[0]})", flush=True)
    loose = len(outputs_of) - len(member) - len(unclocked)
    if loose:
        faults.append(f"{loose} of {len(outputs_of) - len(unclocked)} clocked scan flops are in no chain")
    return chains, faults


def read_report(path):
    """Chain lengths that the stitching step wrote: chain, clock, flops, first, last."""
    lengths = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            raise NetlistError(f"{path}: unparsed line: {line}")
        lengths[int(fields[0])] = (fields[1], int(fields[2]))
    return lengths


def command_trace(arguments):
    print(f"scan-shift: reading {arguments.netlist}", flush=True)
    instances, aliases = read_netlist(arguments.netlist)
    masters = sorted({master for name, master, pins in instances})
    print(f"scan-shift: {len(instances)} instances of {len(masters)} cells", flush=True)

    # Stub physical cells that the models leave out
    defined = set()
    for model in arguments.model:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    missing = [master for master in masters if master not in defined]
    unmodelled = [master for master in missing if not PHYSICAL.match(master)]
    with open(arguments.stubs, "w") as stubs:
        for master in missing:
            if PHYSICAL.match(master):
                stubs.write(f"module {master};\nendmodule\n")
    if unmodelled:
        print(f"FAIL scan-shift: no model for {' '.join(unmodelled)}")
        return 1

    chains, faults = trace_chains(instances, aliases, arguments.chains)
    report = read_report(arguments.report) if arguments.report and Path(arguments.report).exists() else {}
    if arguments.report and not report:
        print(f"scan-shift: no chain report at {arguments.report}, lengths from the netlist alone")
    with open(arguments.output, "w") as table:
        table.write("chain clock expected traced inversion first last\n")
        for chain in chains:
            planned = "ring_clk" if chain["chain"] == arguments.chains - 1 else "clk"
            clock, expected = report.get(chain["chain"], (planned, chain["length"]))
            if report and expected != chain["length"]:
                faults.append(f"chain {chain['chain']}: {chain['length']} flops traced, {expected} in the report")
            if clock != planned:
                faults.append(f"chain {chain['chain']}: on {clock} in the report, planned on {planned}")
            table.write(f"{chain['chain']} {clock} {expected} {chain['length']} {chain['inversion']} "
                        f"{chain['first']} {chain['last']}\n")
        for fault in faults:
            table.write(f"fault {fault}\n")
    for fault in faults:
        print(f"scan-shift: netlist: {fault}")
    print(f"scan-shift: {len(chains)} chains traced, lengths "
          + " ".join(str(chain["length"]) for chain in chains), flush=True)
    return 0


def command_judge(arguments):
    expected = {}
    faults = []
    for line in Path(arguments.table).read_text().splitlines()[1:]:
        if line.startswith("fault "):
            faults.append(line[6:])
            continue
        fields = line.split()
        expected[int(fields[0])] = (fields[1], int(fields[2]), None if fields[4] == "-" else int(fields[4]))
    for fault in faults:
        print(f"FAIL netlist: {fault}")

    # Read the cycles that the testbench printed: SHIFT cycle scan_in scan_out clocks
    cycles = []
    finished = False
    for line in Path(arguments.log).read_text(errors="replace").splitlines():
        if line.startswith("SHIFT "):
            fields = line.split()
            if len(fields) != 5 or int(fields[1]) != len(cycles) or len(fields[4]) != 2:
                print(f"FAIL scan-shift: unparsed line in {arguments.log}: {line}")
                return 1
            cycles.append((fields[2][::-1], fields[3][::-1], fields[4]))
        elif line.startswith("SHIFT-DONE"):
            finished = True
    if not finished or not cycles:
        print(f"FAIL scan-shift: the simulation did not finish ({len(cycles)} cycles in {arguments.log})")
        return 1
    longest = max(length for clock, length, inversion in expected.values())
    for clock, mask in (("clk", "10"), ("ring_clk", "01")):
        alone = sum(1 for bits_in, bits_out, pulses in cycles if pulses == mask)
        if alone < 16:
            print(f"FAIL scan-shift: only {alone} cycles pulse {clock} alone")
            return 1

    # Each chain shifts at the pulses of its own clock and holds between them
    failures = len(faults)
    for chain, (clock, length, inversion) in sorted(expected.items()):
        own = 0 if clock == "clk" else 1
        pulses = [index for index, (bits_in, bits_out, mask) in enumerate(cycles) if mask[own] == "1"]
        stream_in = "".join(cycles[index][0][chain] for index in pulses)
        stream_out = "".join(cycles[index][1][chain] for index in pulses)
        pulsed = set(pulses)
        moved = [index for index in range(1, len(cycles))
                 if index - 1 not in pulsed and cycles[index][1][chain] != cycles[index - 1][1][chain]]
        count = len(pulses)
        found = None
        if count >= longest + 64:
            for delay in range(1, count - 63):
                for inverted in (0, 1):
                    shifted = stream_in[:count - delay]
                    if inverted:
                        shifted = shifted.translate(str.maketrans("01", "10"))
                    if stream_out[delay:] == shifted:
                        found = (delay, inverted)
                        break
                if found:
                    break
        unknown = sum(stream_out[length:].count(value) for value in "xXzZ")
        sense = "inversion unknown, the netlist trace broke" if inversion is None else \
            "inverting" if inversion else "not inverting"
        if inversion is not None and found == (length, inversion) and not moved:
            print(f"PASS chain {chain:2d} ({clock}): {length} flops, {sense}")
            continue
        failures += 1
        if count < longest + 64:
            seen = f"only {count} pulses of {clock}"
        elif found:
            seen = f"a delay of {found[0]}, {'inverting' if found[1] else 'not inverting'}"
        else:
            seen = f"no delay matches, {unknown} unknown bits after the first {length} pulses"
        if moved:
            seen += f", and the output moved in {len(moved)} cycles without a pulse of {clock}"
        print(f"FAIL chain {chain:2d} ({clock}): expected {length} flops, {sense}; saw {seen}")
    total = sum(length for clock, length, inversion in expected.values())
    if failures:
        print(f"FAIL scan-shift: {failures} faults in {len(expected)} chains ({total} flops, {len(cycles)} cycles)")
        return 1
    print(f"PASS scan-shift: {len(expected)} chains, {total} flops flushed in {len(cycles)} cycles")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("--chains", type=int, default=16)
    trace.add_argument("--report")
    trace.add_argument("--model", action="append", default=[])
    trace.add_argument("--stubs", required=True)
    trace.add_argument("--output", required=True)
    judge = commands.add_parser("judge")
    judge.add_argument("table")
    judge.add_argument("log")
    arguments = parser.parse_args()
    try:
        return command_trace(arguments) if arguments.command == "trace" else command_judge(arguments)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL scan-shift: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
