#!/usr/bin/env python3
"""Pin activity of one level, from the net activity of a gate-level bench window."""

import argparse
import re
import sys

NET_LINE = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)")
INSTANCE_LINE = re.compile(r"^\s*\(INSTANCE (\S+)")
DURATION_LINE = re.compile(r"^\(DURATION (\d+)\)")
TIMESCALE_LINE = re.compile(r"^\(TIMESCALE (\S+)\)")
CELL_START = re.compile(r"^ (\S+) (\\\S+ |\S+) ?\(")
CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[^(){}\s]+)\)")
BUS_CONNECTION = re.compile(r"\.(\w+)\(\{([^{}]*)\}\)")
PORT_LINE = re.compile(r"^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);")


def plain(name):
    """A name as Verilog and SAIF both spell it, without escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


def read_nets(saif_path, scopes):
    """Net activity of each wanted scope, keyed by scope path and net name."""
    nets = {scope: {} for scope in scopes}
    stack = []
    depth_of_net_block = None
    duration = None
    timescale = None
    with open(saif_path) as saif:
        for line in saif:
            match = NET_LINE.match(line)
            if match:
                scope = "/".join(stack)
                if scope in nets:
                    name, _, high, toggles = match.groups()
                    nets[scope][plain(name)] = (int(high), int(toggles))
                continue
            match = INSTANCE_LINE.match(line)
            if match:
                stack.append(plain(match.group(1)))
                continue
            stripped = line.strip()
            if stripped == "(NET":
                depth_of_net_block = len(stack)
            elif stripped == ")":
                if depth_of_net_block == len(stack):
                    depth_of_net_block = None
                elif stack:
                    stack.pop()
            elif duration is None and DURATION_LINE.match(stripped):
                duration = int(DURATION_LINE.match(stripped).group(1))
            elif timescale is None and TIMESCALE_LINE.match(stripped):
                timescale = TIMESCALE_LINE.match(stripped).group(1)
    return nets, duration, timescale


def read_netlist(path):
    """Module name, ports and the net on every cell pin of a flat netlist."""
    module = None
    ports = []
    pins = []
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            if module is None:
                if line.startswith("module "):
                    module = line.split()[1]
                continue
            match = PORT_LINE.match(line)
            if match:
                _, msb, lsb, name = match.groups()
                if msb is None:
                    ports.append(name)
                else:
                    step = 1 if int(lsb) >= int(msb) else -1
                    ports.extend(f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step))
                continue
            if statement or CELL_START.match(line):
                statement += line
                if statement.rstrip().endswith(";"):
                    cell = CELL_START.match(statement)
                    instance = plain(cell.group(2))
                    for pin, net in CONNECTION.findall(statement):
                        if "'" not in net:
                            pins.append((instance, pin, plain(net)))
                    for pin, nets in BUS_CONNECTION.findall(statement):
                        bits = nets.split(",")
                        for index, net in enumerate(bits):
                            if "'" not in net:
                                pins.append((instance, f"{pin}[{len(bits) - 1 - index}]", plain(net)))
                    statement = ""
    if module is None:
        sys.exit(f"power.py: no module in {path}")
    return module, ports, pins


def saif_name(name):
    """SAIF escapes bus brackets of ports, and OpenSTA's reader takes no slash."""
    return name.replace("/", ".")


def entry(name, high, toggles, duration):
    return f"({name} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}))"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True, help="SAIF of the bench window with net activity")
    parser.add_argument("--window-ps", type=int, required=True, help="length of the window, ending with the run")
    parser.add_argument("--level", action="append", nargs=3, metavar=("SCOPE", "NETLIST", "OUT"), required=True,
                        help="scope of the level in the SAIF, its netlist, and the pin SAIF to write")
    args = parser.parse_args()

    nets, duration, timescale = read_nets(args.saif, [scope for scope, _, _ in args.level])
    if duration is None or timescale != "1ps":
        sys.exit(f"power.py: {args.saif} has no duration in ps")

    # Verilator counts the time before $dumpvars as low and its toggles from
    # $dumpvars on, so the window's own length replaces the duration.
    window = args.window_ps
    if not 0 < window <= duration:
        sys.exit(f"power.py: window of {window} ps in a run of {duration} ps")

    netlists = {}
    for scope, netlist, out in args.level:
        activity = nets[scope]
        if not activity:
            sys.exit(f"power.py: no nets under {scope} in {args.saif}")
        if netlist not in netlists:
            netlists[netlist] = read_netlist(netlist)
        module, ports, pins = netlists[netlist]
        missing = set()
        cells = {}
        for instance, pin, net in pins:
            if net in activity:
                cells.setdefault(instance, []).append((pin, activity[net]))
            else:
                missing.add(net)
        with open(out, "w") as saif:
            saif.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                       f"(TIMESCALE 1ps)\n(DURATION {window})\n(INSTANCE {module}\n (NET\n")
            for port in ports:
                if port in activity:
                    high, toggles = activity[port]
                    name = port.replace("[", "\\[").replace("]", "\\]")
                    saif.write(f"  {entry(name, min(high, window), toggles, window)}\n")
            saif.write(" )\n")
            for instance, entries in cells.items():
                saif.write(f" (INSTANCE {saif_name(instance)}\n  (NET\n")
                for pin, (high, toggles) in entries:
                    name = pin.replace("[", "\\[").replace("]", "\\]")
                    saif.write(f"   {entry(name, min(high, window), toggles, window)}\n")
                saif.write("  )\n )\n")
            saif.write(")\n)\n")
        annotated = sum(len(entries) for entries in cells.values())
        print(f"power.py: {scope}: {annotated} of {len(pins)} cell pins on {len(activity)} nets, "
              f"{len(missing)} nets without activity, window {window} ps")


if __name__ == "__main__":
    main()
