#!/usr/bin/env python3
"""Check that a reset state which asserts asynchronously is used in its own clock domain only.

A reset input, and every register output that it clears or sets through an asynchronous pin, can change at any
time with respect to the other clock. In the other domain such a state may only enter the first stage of a
synchronizer (a register whose data pin is driven by a port or a register output through buffers alone, and
whose output feeds nothing but registers). It must not reach any other data pin of a register, the enable of a
clock gate or an input of a macro there, since the registers that it reaches could then load part of a word.
The search follows combinational cells whose output depends on the input taken, with the held inputs (test
mode and scan enable) at their functional values.
"""

import argparse
import itertools
import sys

from eco_patch import read_functions
from netlist_cones import Netlist, read_lef_directions

PASS_THROUGH = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")
ASYNCHRONOUS_PINS = ("RESET_B", "SET_B")


class CheckError(Exception):
    pass


def pin_base(pin):
    return pin.split("[")[0]


class Design:
    def __init__(self, netlist, functions, held):
        self.netlist = netlist
        self.functions = functions
        self.held = held
        self.constants = {}
        self.domains = {}
        self.compiled = {}

    def master(self, cell):
        return self.netlist.master(cell)

    def is_register(self, cell):
        return self.master(cell).startswith(("sg13g2_df", "sg13g2_sdf"))

    def is_clock_gate(self, cell):
        return "lgcp" in self.master(cell)

    def is_latch(self, cell):
        return self.master(cell).startswith("sg13g2_dl") and not self.master(cell).startswith("sg13g2_dlygate")

    def function(self, cell, pin):
        master = self.master(cell)
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise CheckError("no Liberty function for %s/%s (%s)" % (cell, pin, master))
            self.compiled[key] = compile(text, key[0] + "/" + pin, "eval")
        return self.compiled[key]

    def inputs(self, cell):
        """{input pin: net} of a single-bit standard cell."""
        found = {}
        for pin, nets in self.netlist.cells[cell][1].items():
            if self.netlist.driver.get(nets[0]) == (cell, pin):
                continue
            found[pin] = nets[0]
        return found

    def outputs(self, cell):
        return [(pin, nets[0]) for pin, nets in self.netlist.cells[cell][1].items()
                if self.netlist.driver.get(nets[0]) == (cell, pin)]

    # CONSTANTS UNDER THE HELD INPUTS
    def constant(self, start):
        """0, 1 or None (not constant) for a net, with the held ports at their values."""
        netlist = self.netlist
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.constants:
                stack.pop()
                continue
            value = None
            resolved = True
            if net.startswith("1'b"):
                value = int(net[3:])
            elif net in netlist.port_bits:
                value = self.held.get(net)
            elif net not in netlist.driver:
                raise CheckError("undriven net " + net)
            else:
                cell, pin = netlist.driver[net]
                master = self.master(cell)
                if master.startswith("sg13g2_tiehi"):
                    value = 1
                elif master.startswith("sg13g2_tielo"):
                    value = 0
                elif netlist.is_sequential(cell) or netlist.is_macro(cell):
                    value = None
                else:
                    arguments = {}
                    for input_pin, input_net in self.inputs(cell).items():
                        if input_net not in self.constants:
                            stack.append(input_net)
                            resolved = False
                        else:
                            arguments[input_pin] = self.constants[input_net]
                    if resolved:
                        value = self.evaluate(cell, pin, arguments)
            if resolved:
                self.constants[net] = value
                stack.pop()
        return self.constants[start]

    def evaluate(self, cell, pin, arguments):
        """The output's value over every choice of the unknown inputs, or None if it varies."""
        code = self.function(cell, pin)
        unknown = [name for name, value in arguments.items() if value is None]
        seen = set()
        for choice in itertools.product((0, 1), repeat=len(unknown)):
            values = dict(arguments)
            values.update(zip(unknown, choice))
            seen.add(eval(code, {}, values) & 1)
            if len(seen) > 1:
                return None
        return seen.pop()

    def depends(self, cell, output_pin, input_pin):
        """True if the output can change with the input, the other inputs at their constants or free."""
        code = self.function(cell, output_pin)
        others = {}
        for pin, net in self.inputs(cell).items():
            if pin != input_pin:
                others[pin] = self.constant(net)
        free = [name for name, value in others.items() if value is None]
        for choice in itertools.product((0, 1), repeat=len(free)):
            values = dict(others)
            values.update(zip(free, choice))
            values[input_pin] = 0
            low = eval(code, {}, values) & 1
            values[input_pin] = 1
            if (eval(code, {}, values) & 1) != low:
                return True
        return False

    # CLOCK DOMAINS
    def domain(self, cell):
        """The clock port behind a register's, clock gate's or macro's clock pin."""
        if cell in self.domains:
            return self.domains[cell]
        pins = self.netlist.cells[cell][1]
        clock_pin = "CLK" if "CLK" in pins else next((pin for pin in pins if pin.endswith("CLK")), None)
        if clock_pin is None:
            raise CheckError("no clock pin on %s (%s)" % (cell, self.master(cell)))
        net = pins[clock_pin][0]
        path = []
        while True:
            if net in self.netlist.port_bits:
                result = net
                break
            driver = self.netlist.driver.get(net)
            if driver is None:
                raise CheckError("clock of %s is undriven at %s" % (cell, net))
            driver_cell = driver[0]
            master = self.master(driver_cell)
            path.append(driver_cell)
            if master.startswith(PASS_THROUGH):
                net = self.inputs(driver_cell)["A"]
            elif self.is_clock_gate(driver_cell):
                net = self.netlist.cells[driver_cell][1]["CLK"][0]
            else:
                raise CheckError("clock of %s comes from %s (%s), not a port" % (cell, driver_cell, master))
            if len(path) > 200:
                raise CheckError("clock of %s does not reach a port" % cell)
        self.domains[cell] = result
        return result

    # SYNCHRONIZER FIRST STAGES
    def direct_source(self, net):
        """True if the net is a port or a register output, reached through buffers alone."""
        while True:
            if net in self.netlist.port_bits:
                return True
            driver = self.netlist.driver.get(net)
            if driver is None:
                return False
            cell = driver[0]
            if self.is_register(cell):
                return True
            if not self.master(cell).startswith("sg13g2_buf"):
                return False
            net = self.inputs(cell)["A"]

    def first_stage(self, cell):
        """True if the register's output feeds only data pins of registers of its own domain."""
        for _, net in self.outputs(cell):
            for load, pin in self.netlist.loads.get(net, []):
                if self.master(load).startswith("sg13g2_buf"):
                    if not all(self.is_register(next_cell) and pin_base(next_pin) == "D"
                               and self.domain(next_cell) == self.domain(cell)
                               for _, buffered in self.outputs(load)
                               for next_cell, next_pin in self.netlist.loads.get(buffered, [])):
                        return False
                    continue
                if not (self.is_register(load) and pin_base(pin) == "D" and self.domain(load) == self.domain(cell)):
                    return False
        return True


def search(design, reset, reset_domain):
    """Crossings of one reset input's asynchronous state into other domains, as (load, pin, domain, path)."""
    netlist = design.netlist
    reached = {reset: None}
    queue = [reset]
    found = []
    cleared = set()
    while queue:
        net = queue.pop(0)
        for load, pin in netlist.loads.get(net, []):
            base = pin_base(pin)
            step = None
            if netlist.is_macro(load):
                domain = design.domain(load)
                if domain != reset_domain:
                    found.append((load, pin, domain, net))
                continue
            if design.is_register(load) or design.is_latch(load):
                if base in ASYNCHRONOUS_PINS:
                    if load not in cleared:
                        cleared.add(load)
                        for _, output in design.outputs(load):
                            if output not in reached:
                                reached[output] = (net, load)
                                queue.append(output)
                    continue
                if base == "CLK":
                    continue
                domain = design.domain(load)
                if domain == reset_domain:
                    continue
                if base == "D" and design.direct_source(net) and design.first_stage(load):
                    continue
                found.append((load, pin, domain, net))
                continue
            if design.is_clock_gate(load):
                domain = design.domain(load)
                if base == "CLK" or domain == reset_domain:
                    continue
                found.append((load, pin, domain, net))
                continue
            if netlist.is_tie(load):
                continue
            for output_pin, output in design.outputs(load):
                if output not in reached and design.depends(load, output_pin, pin):
                    reached[output] = (net, load)
                    queue.append(output)
    return found, reached


def path_to(reached, net):
    steps = []
    while reached.get(net) is not None:
        previous, cell = reached[net]
        steps.append(cell)
        net = previous
    steps.append(net)
    return list(reversed(steps))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the pin directions of every cell")
    parser.add_argument("--liberty", required=True, help="Liberty file with the cell functions")
    parser.add_argument("--reset", action="append", required=True, metavar="PORT=CLOCK",
                        help="a reset input and the clock port of its own domain")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="an input held at a value in functional operation")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, read_lef_directions(arguments.lef))
        functions = read_functions(arguments.liberty)
        held = {}
        for item in arguments.hold:
            port, value = item.split("=")
            if port not in netlist.port_bits:
                raise CheckError("held input %s is not a port" % port)
            held[port] = int(value)
        design = Design(netlist, functions, held)
        failures = 0
        for item in arguments.reset:
            port, clock = item.split("=")
            for name in (port, clock):
                if name not in netlist.port_bits:
                    raise CheckError("%s is not a port of the netlist" % name)
            found, reached = search(design, port, clock)
            print("%s (%s domain): asynchronous state reaches %d nets" % (port, clock, len(reached)))
            for load, pin, domain, net in sorted(found):
                print("FAIL %s state reaches %s/%s in the %s domain, through %s"
                      % (port, load, pin, domain, " > ".join(path_to(reached, net)[-6:])))
            failures += len(found)
    except (CheckError, ValueError, OSError) as error:
        print("FAIL check_reset_crossings: " + str(error))
        return 2
    if failures:
        print("FAIL %d reset crossing(s) outside a synchronizer" % failures)
        return 1
    print("PASS every asynchronous reset state stays in its own domain or enters a synchronizer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
