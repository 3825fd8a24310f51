#!/usr/bin/env python3
"""Functional patch from a routed layout's netlist to a new synthesized netlist, for an ECO of the layout.

Synthesis of a changed RTL renames and restructures logic far from the change, so the two netlists are compared
by function: both are simulated on the same random values of their shared leaves (register and macro outputs,
input ports, constants). An endpoint (a data pin of a register, clock gate or macro, or an output port) whose
values differ in any pattern is changed, and its fan-in cone is taken from the new netlist, down to the nets
whose values the layout already has: those are taken from the layout. The final netlist is proved against the new
RTL afterwards, so anything that the patterns missed shows up there.
"""

import argparse
import random
import re
import sys

from netlist_cones import Netlist, read_lef_directions, register_name

PATTERN_BITS = 8192


def read_functions(path):
    """{master: {output pin: python expression over input pins}} from a Liberty file."""
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
            if match and cell and pin:
                expression = match.group(1)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = expression
    return functions


class Simulator:
    """Bit-parallel values of every net of one netlist, for one set of leaf values."""

    def __init__(self, netlist, functions, leaf_value):
        self.netlist = netlist
        self.functions = functions
        self.leaf_value = leaf_value
        self.mask = (1 << PATTERN_BITS) - 1
        self.values = {}

    def value(self, start):
        netlist = self.netlist
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            leaf = netlist.leaf(net)
            if leaf is not None:
                self.values[net] = self.leaf_value(leaf)
                stack.pop()
                continue
            cell, pin = netlist.driver[net]
            master, pins = netlist.cells[cell]
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise ValueError("no function for %s/%s (%s)" % (cell, pin, master))
            arguments = {}
            pending = False
            for input_pin, nets in pins.items():
                if netlist.driver.get(nets[0]) == (cell, input_pin):
                    continue
                if nets[0] not in self.values:
                    stack.append(nets[0])
                    pending = True
                else:
                    arguments[input_pin] = self.values[nets[0]]
            if pending:
                continue
            if function in ("0", "1"):
                result = 0 if function == "0" else self.mask
            else:
                result = eval(function, {"__builtins__": {}}, arguments) & self.mask
            self.values[net] = result
            stack.pop()
        return self.values[start]


# Leaf values are drawn with a bias that changes from one pattern set to the next (a 1 with probability 1/2,
# 7/8, 1/8, 31/32 and 1/32), so that wide AND and OR terms such as equality compares and carry chains take both
# values too. Even ones read as constants over unbiased patterns alone.
BIASES = [(1, "and"), (3, "or"), (3, "and"), (5, "or"), (5, "and")]


def leaf_values(seed):
    cache = {}
    words, kind = BIASES[seed % len(BIASES)]

    def value(leaf):
        if leaf not in cache:
            if leaf == "const:0":
                cache[leaf] = 0
            elif leaf == "const:1":
                cache[leaf] = (1 << PATTERN_BITS) - 1
            else:
                generator = random.Random("%d:%s" % (seed, leaf))
                bits = generator.getrandbits(PATTERN_BITS)
                for _ in range(words - 1):
                    if kind == "and":
                        bits &= generator.getrandbits(PATTERN_BITS)
                    else:
                        bits |= generator.getrandbits(PATTERN_BITS)
                cache[leaf] = bits
        return cache[leaf]
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output port that the layout drives and synthesis ties, such as scan_out")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL's synthesis")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--seeds", type=int, default=len(BIASES))
    parser.add_argument("--force", help="file of endpoints taken as changed without comparison, one a line")
    parser.add_argument("--patch", required=True, help="patch for the layout session (Tcl lists)")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    start = Netlist(arguments.start, directions)
    new = Netlist(arguments.new, directions)
    start_endpoints = start.endpoints()
    new_endpoints = new.endpoints()
    start_registers = start.registers()
    new_registers = new.registers()

    # CHANGED ENDPOINTS
    def inserted(endpoint):
        return any(endpoint.startswith("port:%s[" % port) or endpoint == "port:" + port
                   for port in arguments.inserted_port)

    shared = sorted(endpoint for endpoint in set(start_endpoints) & set(new_endpoints) if not inserted(endpoint))
    changed = set()
    start_values = []
    new_values = []
    for seed in range(arguments.seeds):
        value = leaf_values(seed)
        start_simulator = Simulator(start, functions, value)
        new_simulator = Simulator(new, functions, value)
        for endpoint in shared:
            if start_simulator.value(start_endpoints[endpoint]) != new_simulator.value(new_endpoints[endpoint]):
                changed.add(endpoint)
        start_values.append(start_simulator)
        new_values.append(new_simulator)
    # An endpoint whose change needs a leaf combination that the patterns cannot be expected to reach is named
    # in the forced list, and the proof of the final netlist against the RTL shows whether one is missing.
    # Each line names the endpoint and the registers whose outputs reach it through the changed logic.
    forced = []
    sources = set()
    if arguments.force:
        with open(arguments.force) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if len(words) < 2 or words[0] not in shared:
                    raise SystemExit("eco_patch: forced line '%s' needs an endpoint of both netlists and a register"
                                     % line.strip())
                for register in words[1:]:
                    if register not in new_registers:
                        raise SystemExit("eco_patch: %s of a forced line is not a register of the new netlist" % register)
                forced.append(words[0])
                sources.update(words[1:])
    forced = sorted(set(forced) - changed)
    changed = sorted(changed | set(forced))
    added_registers = sorted(set(new_registers) - set(start_registers))
    removed_registers = sorted(set(start_registers) - set(new_registers))
    # A changed clear or set pin is connected to its new net like a data pin.
    for endpoint in changed:
        if endpoint.startswith("port:"):
            raise SystemExit("eco_patch: changed endpoint %s is an output port; the patch does not handle it" % endpoint)

    # NETS THE LAYOUT ALREADY HAS
    # Every net of the layout that is driven by a cell, indexed by its values. A net driven by a buffer or delay
    # cell is taken only where no other net has its values.
    def signature(simulators, net):
        return tuple(simulator.value(net) for simulator in simulators)

    known = {}
    for net, (cell, pin) in start.driver.items():
        master = start.master(cell)
        if master.startswith("sg13g2_tie") or master.startswith("sg13g2_antenna"):
            continue
        key = signature(start_values, net)
        buffered = bool(re.match(r"sg13g2_(buf|dlygate|clkbuf)", master)) or start.is_sequential(cell) and pin != "Q"
        if key not in known or (known[key][1] and not buffered):
            known[key] = ((cell, pin), buffered)
    for net, direction in start.port_bits.items():
        if direction == "INPUT":
            known.setdefault(signature(start_values, net), (("port", net), False))
    full = (1 << PATTERN_BITS) - 1

    def layout_net(net):
        """A reference to the layout's net with the values of the new netlist's net, or None. A net that never
        or always read 1 is not matched, since its values tell too little."""
        key = signature(new_values, net)
        if all(part == 0 for part in key) or all(part == full for part in key):
            return None
        if key not in known:
            return None
        (cell, pin), _ = known[key]
        if cell == "port":
            return "port " + pin
        return "pin {%s} %s" % (cell, pin)

    # CONES
    # Endpoint pins of new registers other than D (reset, clock) are joined to a neighbour's nets in the layout.
    new_register_outputs = set()
    for name in added_registers:
        for pin, nets in new.cells[new_registers[name]][1].items():
            if new.driver.get(nets[0]) == (new_registers[name], pin):
                new_register_outputs.add(nets[0])
    # In a forced endpoint's cone, the patterns that could not tell the old function from the new one cannot be
    # trusted to find a layout net with the values of a net that depends on the changed logic. Such a net, one
    # that a named source register reaches, is taken from the new netlist, and the rest of the cone reuses the
    # layout's nets as elsewhere.
    reached = {}

    def from_source(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in reached:
                stack.pop()
                continue
            leaf = new.leaf(net)
            if net in new_register_outputs or leaf is not None:
                reached[net] = leaf is not None and leaf.startswith("cell:") and leaf[5:].rsplit("/", 1)[0] in sources
                stack.pop()
                continue
            cell, pin = new.driver[net]
            inputs = [nets[0] for input_pin, nets in new.cells[cell][1].items()
                      if new.driver.get(nets[0]) != (cell, input_pin)]
            waiting = [other for other in inputs if other not in reached]
            if waiting:
                stack.extend(waiting)
                continue
            reached[net] = any(reached[other] for other in inputs)
            stack.pop()
        return reached[start]

    roots = [new_endpoints[endpoint] for endpoint in changed if endpoint not in forced]
    roots += [new_endpoints[name + "/D"] for name in added_registers]
    cone = set()
    reused = {}
    forced_nets = set()
    for stack, reuse in (([new_endpoints[endpoint] for endpoint in forced], False), (roots, True)):
        seen = set(forced_nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in new_register_outputs:
                continue
            found = layout_net(net) if reuse or not from_source(net) else None
            if found is not None:
                reused[net] = found
                continue
            if new.leaf(net) is not None:
                continue
            cell, pin = new.driver[net]
            cone.add(cell)
            if not reuse:
                forced_nets.add(net)
            for input_pin, nets in new.cells[cell][1].items():
                if new.driver.get(nets[0]) != (cell, input_pin):
                    stack.append(nets[0])

    def reference(net):
        """A net of the patch: a net of the start layout or a net made by the patch."""
        if net in reused:
            return reused[net]
        leaf = new.leaf(net)
        if leaf is None:
            return "new " + net
        if leaf.startswith("const:"):
            return leaf.replace(":", " ")
        if leaf.startswith("port:"):
            return "port " + leaf[5:]
        if leaf.startswith("undriven:"):
            raise SystemExit("eco_patch: undriven net %s in a cone" % net)
        cell, pin = leaf[5:].rsplit("/", 1)
        if cell in new_registers:
            instance = start_registers.get(cell, new_registers[cell])
        else:
            instance = cell
        return "pin {%s} %s" % (instance, pin)

    lines = []
    for cell in sorted(cone):
        master, pins = new.cells[cell]
        connections = []
        for pin, nets in sorted(pins.items()):
            if new.driver.get(nets[0]) == (cell, pin):
                connections.append("{%s {new %s}}" % (pin, nets[0]))
            else:
                connections.append("{%s {%s}}" % (pin, reference(nets[0])))
        lines.append("cell {%s} %s {%s}" % (cell, master, " ".join(connections)))

    def instance_of(endpoint):
        cell, pin = endpoint.rsplit("/", 1)
        return start_registers.get(cell, cell), pin

    for endpoint in changed:
        instance, pin = instance_of(endpoint)
        lines.append("endpoint {%s} %s {%s}" % (instance, pin, reference(new_endpoints[endpoint])))

    # NEW AND REMOVED REGISTERS
    # A new register takes its clock, reset and scan chain from registers of the start layout that share its clock
    # and reset nets in the new netlist, the nearest of them in the layout.
    for name in added_registers:
        instance = new_registers[name]
        master, pins = new.cells[instance]
        clock = pins["CLK"][0]
        reset = pins.get("RESET_B", [None])[0]
        peers = []
        for other, other_instance in new_registers.items():
            if other in start_registers and new.cells[other_instance][1]["CLK"][0] == clock \
                    and new.cells[other_instance][1].get("RESET_B", [None])[0] == reset:
                peers.append(start_registers[other])
        if not peers:
            raise SystemExit("eco_patch: no register of the start layout shares the clock and reset of " + name)
        lines.append("register {%s} %s {%s} {%s}" % (instance, master, reference(pins["D"][0]),
                                                    " ".join("{%s}" % peer for peer in sorted(peers))))
    for name in removed_registers:
        lines.append("removed {%s}" % start_registers[name])

    with open(arguments.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(arguments.report, "w") as handle:
        handle.write("endpoints compared %d, patterns %d\n" % (len(shared), arguments.seeds * PATTERN_BITS))
        handle.write("changed endpoints %d, %d of them forced\n" % (len(changed), len(forced)))
        for endpoint in changed:
            handle.write("  changed %s%s\n" % (endpoint, " (forced)" if endpoint in forced else ""))
        handle.write("registers added %d\n" % len(added_registers))
        for name in added_registers:
            handle.write("  added %s\n" % name)
        handle.write("registers removed %d\n" % len(removed_registers))
        for name in removed_registers:
            handle.write("  removed %s\n" % name)
        handle.write("patch cells %d\n" % len(cone))
        handle.write("nets taken from the layout %d\n" % len(reused))
    print("eco_patch: %d endpoints changed, %d registers added, %d removed, %d cells in the patch, %d nets of the layout"
          % (len(changed), len(added_registers), len(removed_registers), len(cone), len(reused)))


if __name__ == "__main__":
    main()
