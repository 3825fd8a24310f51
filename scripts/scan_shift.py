#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

MIN_PATTERN_BITS = 256

# Cells that pass the scan data on unchanged, and those that invert it.
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate4sd[123])_\d+$")
INVERT_CELLS = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")

# A scan output may be gated with test_mode, which is high during shift.
AND_CELLS = re.compile(r"^sg13g2_and2_\d+$")
ENABLE_PORT = "test_mode"
OUTPUT_PINS = ("Q", "X", "Y", "Q_N", "GCLK", "L_HI", "L_LO")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")


def net_name(text):
    name = text.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


def read_netlist(path):
    """Return the instances (name: (cell, pins)), the loads of each net and the driver of each net."""
    with open(path) as handle:
        text = handle.read()
    module_start = text.find("module ")
    if module_start < 0:
        sys.exit(f"scan_shift: no module in {path}")
    instances = {}
    loads = defaultdict(list)
    drivers = {}
    for match in INSTANCE.finditer(text, module_start):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net:
                pins[pin] = net_name(net)
        name = net_name(name)
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    if not instances:
        sys.exit(f"scan_shift: no instances read from {path}")
    return instances, loads, drivers


def from_port(net, port, instances, drivers):
    """Whether the net is the port itself or a buffered copy of it."""
    for _ in range(64):
        if net == port:
            return True
        driver = drivers.get(net)
        if driver is None:
            return False
        cell, pins = instances[driver]
        if not PASS_CELLS.match(cell):
            return False
        net = pins.get("A")
    return False


def scan_loads(net, instances, loads, drivers, port_prefix):
    """Follow a net through buffers and inverters to the scan inputs and scan_out ports it reaches."""
    flops = []
    ports = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        match = re.fullmatch(port_prefix + r"\[(\d+)\]", current)
        if match:
            ports.append((int(match.group(1)), inversions))
        for instance, pin in loads.get(current, []):
            cell, pins = instances[instance]
            if SCAN_FLOPS.match(cell) and pin == "SCD":
                flops.append((instance, inversions))
            elif PASS_CELLS.match(cell) and pin == "A" and "X" in pins:
                stack.append((pins["X"], inversions))
            elif INVERT_CELLS.match(cell) and pin == "A" and "Y" in pins:
                stack.append((pins["Y"], inversions + 1))
            elif AND_CELLS.match(cell) and pin in ("A", "B") and "X" in pins:
                other = pins.get("B" if pin == "A" else "A")
                if from_port(other, ENABLE_PORT, instances, drivers):
                    stack.append((pins["X"], inversions))
    return flops, ports


def trace_chains(netlist, chain_count):
    """Walk each chain from scan_in[k] to scan_out[k] in the netlist and return its flops."""
    instances, loads, drivers = read_netlist(netlist)
    chains = {}
    errors = []
    for chain in range(chain_count):
        members = []
        inversions = 0
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            flops, ports = scan_loads(net, instances, loads, drivers, "scan_out")
            if ports and not flops:
                port, port_inversions = ports[0]
                if len(ports) > 1 or port != chain:
                    errors.append(f"chain {chain} ends at scan_out{[p for p, _ in ports]}")
                inversions += port_inversions
                break
            if len(flops) != 1 or ports:
                where = members[-1] if members else f"scan_in[{chain}]"
                errors.append(f"chain {chain} forks or stops after {where}: {len(flops)} scan inputs, "
                              f"{len(ports)} scan outputs")
                break
            flop, flop_inversions = flops[0]
            if flop in visited:
                errors.append(f"chain {chain} loops at {flop}")
                break
            visited.add(flop)
            members.append(flop)
            inversions += flop_inversions
            net = instances[flop][1].get("Q")
            if net is None:
                errors.append(f"chain {chain}: {flop} has no Q connection")
                break
        chains[chain] = (members, inversions % 2)
    return chains, errors


def read_chain_list(path):
    lengths = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["chain", "domain", "length"]:
            sys.exit(f"scan_shift: {path} has no chain list header")
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
                sys.exit(f"scan_shift: {path}:{number}: cannot read '{line.strip()}'")
            lengths[int(fields[0])] = (fields[1], int(fields[2]), fields[3], fields[4])
    return lengths


def read_trace(path, chain_count):
    inputs = []
    outputs = []
    ended = False
    with open(path) as handle:
        header = handle.readline().split()
        if len(header) != 6 or header[0] != "period_ns" or int(header[3]) != chain_count:
            sys.exit(f"scan_shift: {path} has no trace header for {chain_count} chains")
        cycles = int(header[5])
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if fields and fields[0] == "end":
                ended = int(fields[1]) == cycles
                break
            if (len(fields) != 3 or not fields[0].isdigit() or int(fields[0]) != len(inputs)
                    or len(fields[1]) != chain_count or len(fields[2]) != chain_count):
                sys.exit(f"scan_shift: {path}:{number}: cannot read '{line.strip()}'")
            # Bit k of a port is the k-th character from the right.
            inputs.append(fields[1][::-1])
            outputs.append(fields[2][::-1])
    if not ended or len(inputs) != cycles:
        sys.exit(f"scan_shift: {path} ends after {len(inputs)} of {cycles} cycles")
    return float(header[1]), inputs, outputs


def measure(chain, inputs, outputs, inversion):
    """Return the shift delay at which the chain's output repeats its input, and the bits compared."""
    sent = [line[chain] for line in inputs]
    seen = [line[chain] for line in outputs]
    if inversion:
        sent = [{"0": "1", "1": "0"}.get(bit, bit) for bit in sent]
    cycles = len(sent)
    for delay in range(1, cycles - MIN_PATTERN_BITS + 1):
        if all(seen[cycle] == sent[cycle - delay] for cycle in range(delay, cycles)):
            return delay, cycles - delay
    known = [cycle for cycle, bit in enumerate(seen) if bit in "01"]
    first = known[0] if known else None
    return None, first


def main():
    parser = argparse.ArgumentParser(description="Check a scan shift trace against the chains of the stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the stitching step")
    parser.add_argument("--trace", required=True)
    parser.add_argument("--count", type=int, default=32)
    args = parser.parse_args()

    listed = read_chain_list(args.chains)
    if sorted(listed) != list(range(args.count)):
        sys.exit(f"scan_shift: {args.chains} lists chains {sorted(listed)}, not 0 to {args.count - 1}")
    traced, errors = trace_chains(args.netlist, args.count)
    period_ns, inputs, outputs = read_trace(args.trace, args.count)

    longest = max(len(members) for members, _ in traced.values())
    if len(inputs) < longest + MIN_PATTERN_BITS:
        errors.append(f"the trace has {len(inputs)} cycles, fewer than the longest chain ({longest}) "
                      f"and {MIN_PATTERN_BITS} pattern bits")

    print(f"{'chain':>5} {'domain':>6} {'listed':>7} {'netlist':>8} {'shifted':>8} {'bits':>6}  result")
    total = 0
    for chain in range(args.count):
        domain, listed_length, first, last = listed[chain]
        members, inversion = traced[chain]
        delay, compared = measure(chain, inputs, outputs, inversion)
        problems = []
        if delay is None:
            problems.append("pattern not found" + (f", first known output at cycle {compared}"
                                                    if compared is not None else ", output never known"))
        elif delay != len(members):
            problems.append(f"shifted length {delay} differs from the netlist's {len(members)}")
        if listed_length != len(members):
            problems.append(f"listed length {listed_length} differs from the netlist's {len(members)}")
        if members and (members[0] != first or members[-1] != last):
            problems.append("first or last flop differs from the chain list")
        result = "PASS" if not problems else "FAIL " + "; ".join(problems)
        print(f"{chain:>5} {domain:>6} {listed_length:>7} {len(members):>8} "
              f"{delay if delay is not None else '-':>8} {compared if delay is not None else '-':>6}  {result}")
        if problems:
            errors.append(f"chain {chain}: " + "; ".join(problems))
        total += len(members)

    print(f"{total} flops in {args.count} chains, {len(inputs)} shift cycles at {period_ns:g} ns")
    if errors:
        for error in errors:
            print(f"SCAN FAIL {error}")
        sys.exit(1)
    print("SCAN PASS")


if __name__ == "__main__":
    main()
