#!/usr/bin/env python3
import argparse
import re
import sys

import floorplan_report as report

# TARGETS
UTILIZATION = 0.57
UTILIZATION_TOLERANCE = 0.01
MAX_DIE_AREA_UM2 = 7.0e6
ASPECT_RANGE = (1.4, 1.6)
CHANNEL_DENSITY_RANGE = (40.0, 50.0)
TOP_SIGNAL_LAYER = "Metal5"
SCAN_OUT_GATE = re.compile(r"^scan_out_gate_\d+$")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
SUPPLY_PIN_LAYER = "TopMetal1"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
SCAN_CHAINS = 32
SYNCHRONIZER_FIRST_STAGE = re.compile(r"[./]stage1\$")
CLOCK_GATE_MASTER = re.compile(r"^sg13g2_s?lgcp_")

# Edge that each macro's pins must face: the capture columns face each other, the replica faces the array
# below it, and each bank pair faces its own channel.
PIN_FACING = {
    "u_capture/u_buf_0": "east",
    "u_capture/u_buf_1": "east",
    "u_capture/u_buf_2": "west",
    "u_capture/u_buf_3": "west",
    "u_corr/u_replica": "south",
}
for pair in range(4):
    PIN_FACING[f"u_power/u_bank_{2 * pair}"] = "south"
    PIN_FACING[f"u_power/u_bank_{2 * pair + 1}"] = "north"


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.failures.append(text)


def read_settings(path):
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise report.InputError(f"settings: {error}")
    for line in lines:
        match = re.match(r"^set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for name in ("target_utilization", "channel_density", "signal_layers", "clock_layers", "top_signal_layer", "macro_halo"):
        if name not in settings:
            raise report.InputError(f"settings: {name} missing from {path}")
    return settings


def layer_range(text):
    first, _, last = text.partition("-")
    return [first, last or first]


def check_settings(check, settings):
    check.expect(abs(float(settings["target_utilization"]) - UTILIZATION) < 1e-9,
                 f"settings: target_utilization {settings['target_utilization']}, not {UTILIZATION}")
    density = float(settings["channel_density"])
    check.expect(CHANNEL_DENSITY_RANGE[0] <= density <= CHANNEL_DENSITY_RANGE[1],
                 f"settings: channel_density {density} outside {CHANNEL_DENSITY_RANGE}")
    for name in ("signal_layers", "clock_layers"):
        for layer in layer_range(settings[name]):
            check.expect(layer in SIGNAL_LAYERS, f"settings: {name} uses {layer}, outside Metal1 to Metal5")
    check.expect(settings["top_signal_layer"] == TOP_SIGNAL_LAYER,
                 f"settings: top_signal_layer {settings['top_signal_layer']}, not {TOP_SIGNAL_LAYER}")


def check_floorplan(check, design, figures):
    die = figures["die"]
    core = figures["core"]
    die_area = report.area(die)
    check.expect(die_area <= MAX_DIE_AREA_UM2, f"floorplan: die {die_area / 1e6:.3f} mm2 over 7 mm2")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    check.expect(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f"floorplan: core aspect {aspect:.2f} outside {ASPECT_RANGE}")
    utilization = figures["utilization"]
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"floorplan: utilization {100 * utilization:.2f} % of the base netlist, target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}")

    # Channel keep-outs: partial blockages at the channel density, and no full blockage inside a channel.
    partial = [blockage for blockage in design["blockages"] if blockage["density"] < 100 and not blockage["soft"]]
    full = [blockage for blockage in design["blockages"] if blockage["density"] >= 100 or blockage["soft"]]
    check.expect(len(partial) >= 6, f"floorplan: {len(partial)} partial channel blockages, expected 6 (capture 2, banks 4)")
    for blockage in partial:
        check.expect(CHANNEL_DENSITY_RANGE[0] <= blockage["density"] <= CHANNEL_DENSITY_RANGE[1],
                     f"floorplan: channel blockage {blockage['box']} at {blockage['density']} %")
    for blockage in full:
        check.expect(False, f"floorplan: full placement blockage {blockage['box']}; channels take partial ones")


def check_placed(check, design, figures, halo, stage="placed"):
    check.expect(not figures["unplaced"], f"{stage}: {len(figures['unplaced'])} unplaced instances, first {figures['unplaced'][:3]}")

    # Macros: fixed, pins facing their channel.
    for path, (name, orient, facing, status) in figures["orientation"].items():
        check.expect(status == "FIXED", f"{stage}: {path} is {status}, not FIXED")
        check.expect(facing == PIN_FACING[path], f"{stage}: {path} in {orient} has its pins to the {facing}, expected {PIN_FACING[path]}")

    # Keep-outs: no standard cell within the halo of a macro.
    macros = list(figures["macros"].values())
    intruders = []
    for name, box in figures["cells"]:
        for macro in macros:
            grown = (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo)
            if report.overlap(box, grown) > 1e-6:
                intruders.append(name)
                break
    check.expect(not intruders, f"{stage}: {len(intruders)} cells inside a macro halo of {halo} um, first {intruders[:3]}")

    # Read registers within reach of their A_DOUT pin.
    for path, rows in figures["read_registers"].items():
        check.expect(len(rows) > 0, f"{stage}: {path} has no read register on A_DOUT")
        far = [row for row in rows if row[2] > report.READ_REACH_UM]
        check.expect(not far, f"{stage}: {path} has {len(far)} read registers beyond {report.READ_REACH_UM:.0f} um, worst {max((row[2] for row in far), default=0):.0f} um")

    # Pin sides.
    sides = figures["pin_sides"]
    for group_patterns in report.PIN_GROUPS.values():
        for pattern in group_patterns:
            check.expect(any(re.fullmatch(pattern, name) for name in sides), f"{stage}: no pin matches {pattern}")
    for name, (side, x, y) in sides.items():
        expected = report.expected_side(name)
        check.expect(expected is not None, f"{stage}: pin {name} belongs to no interface")
        if expected is not None:
            check.expect(side == expected, f"{stage}: pin {name} on the {side} edge, expected {expected}")
    if "clk" in sides:
        left, _, right, _ = figures["die"]
        middle = (left + right) / 2
        check.expect(abs(sides["clk"][1] - middle) <= (right - left) / 6, f"{stage}: clk at x {sides['clk'][1]:.0f}, not in the middle of the south edge")

    # Routing layers: signals on Metal1 to Metal5, supply on those and TopMetal1, supply pins on TopMetal1.
    for layer in design["signal_layers"]:
        check.expect(layer in SIGNAL_LAYERS, f"{stage}: signal wiring on {layer}")
    check.expect(bool(design["special_layers"]), f"{stage}: no supply wiring")
    for layer in design["special_layers"]:
        check.expect(layer in GRID_LAYERS, f"{stage}: supply wiring on {layer}")
    supply_pins = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    check.expect(len(supply_pins) >= 2, f"{stage}: no VDD and VSS pins")
    for pin in supply_pins:
        check.expect(pin["layer"] == SUPPLY_PIN_LAYER, f"{stage}: supply pin {pin['net']} on {pin['layer']}")


def check_final(check, figures, floorplan):
    die = figures["die"]
    core = figures["core"]
    check.expect(die == floorplan["die"], f"final: die {die} differs from the floorplan's {floorplan['die']}")
    check.expect(core == floorplan["core"], f"final: core {core} differs from the floorplan's {floorplan['core']}")
    die_area = report.area(die)
    check.expect(die_area <= MAX_DIE_AREA_UM2, f"final: die {die_area / 1e6:.3f} mm2 over 7 mm2")
    for name, box in (("die", die), ("core", core)):
        aspect = (box[2] - box[0]) / (box[3] - box[1])
        check.expect(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f"final: {name} aspect {aspect:.2f} outside {ASPECT_RANGE}")
    check.expect(figures["counted"] > 0 and figures["utilization"] < 1.0,
                 f"final: utilization {100 * figures['utilization']:.2f} % of {figures['counted']} cells")

    # Macros and pins stay where the floorplan put them. Revision B is held to the base block's floorplan.
    moved = sorted(name for name in set(floorplan["macros"]) | set(figures["macros"])
                   if figures["macros"].get(name) != floorplan["macros"].get(name))
    check.expect(not moved, f"final: {len(moved)} macros differ from the floorplan in place, first {moved[:3]}")
    turned = sorted(path for path in set(floorplan["orientation"]) | set(figures["orientation"])
                    if figures["orientation"].get(path, (None, None))[:2] != floorplan["orientation"].get(path, (None, None))[:2])
    check.expect(not turned, f"final: {len(turned)} macros differ from the floorplan in orientation, first {turned[:3]}")
    pins_moved = sorted(name for name in set(floorplan["pin_sides"]) | set(figures["pin_sides"])
                        if figures["pin_sides"].get(name) != floorplan["pin_sides"].get(name))
    check.expect(not pins_moved, f"final: {len(pins_moved)} pins differ from the floorplan, first {pins_moved[:3]}")


def check_scan(check, design):
    flops = {name: component for name, component in design["components"].items() if report.FLOP_MASTER.match(component["master"])}
    plain = [name for name, component in flops.items() if not report.SCAN_FLOP_MASTER.match(component["master"])]
    check.expect(len(flops) > 0, "scan: no flops")
    check.expect(not plain, f"scan: {len(plain)} flops without scan, first {plain[:3]}")

    pins_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in flops:
                pins_of[(instance, pin)] = net
    enable_nets = {pins_of.get((name, "SCE")) for name in flops}
    check.expect(None not in enable_nets, "scan: a scan flop has no scan enable")

    # Sources are traced back through buffers and inverters, which repair puts on these nets.
    drivers = {}
    inputs = {}
    gate_enables = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if net not in drivers:
                    drivers[net] = ("PIN", pin)
            elif pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)
            elif pin == "A":
                inputs[instance] = net
            elif pin == "B" and SCAN_OUT_GATE.match(instance):
                gate_enables[instance] = net

    def source(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return (None, net)
            component = design["components"].get(driver[0])
            if component is not None and SCAN_OUT_GATE.match(driver[0]):
                net = inputs.get(driver[0])
                continue
            if component is None or not report.PASS_THROUGH_MASTER.match(component["master"]):
                return driver
            net = inputs.get(driver[0])
        return (None, net)

    # Each scan output is gated by test_mode, so that it stays 0 in functional operation.
    ungated = [name for name, net in gate_enables.items() if source(net) != ("PIN", "test_mode")]
    check.expect(len(gate_enables) == SCAN_CHAINS, f"scan: {len(gate_enables)} scan output gates, expected {SCAN_CHAINS}")
    check.expect(not ungated, f"scan: output gates not enabled by test_mode: {ungated[:3]}")

    # Every scan enable must come from the scan_en port.
    unrooted = [net for net in enable_nets - {None} if source(net) != ("PIN", "scan_en")]
    check.expect(not unrooted, f"scan: {len(unrooted)} scan-enable nets do not come from scan_en, first {unrooted[:3]}")

    # Chains: every scan_in[i] must reach scan_out[i] through scan inputs alone, and every scan flop must lie on
    # one chain.
    previous = {name: source(pins_of.get((name, "SCD"))) for name in flops}
    own = [name for name, driver in previous.items() if driver[0] == name]
    check.expect(len(own) < len(flops), f"scan: chains not stitched ({len(flops)} scan flops hold their own output)")
    if len(own) == len(flops):
        return
    following = {}
    for name, driver in previous.items():
        following.setdefault(driver, []).append(name)
    reached = set()
    chains = {}
    for index in range(SCAN_CHAINS):
        current = ("PIN", f"scan_in[{index}]")
        order = []
        while following.get(current):
            name = following[current][0]
            if name in reached:
                break
            reached.add(name)
            order.append(name)
            current = (name, "Q")
        ends = [port for port in design["pins"] if port == f"scan_out[{index}]" and source(design["pins"][port]["net"]) == current]
        check.expect(bool(ends) and order, f"scan: chain {index} does not run from scan_in[{index}] to scan_out[{index}] ({len(order)} flops)")
        chains[index] = order
    check.expect(len(reached) == len(flops), f"scan: {len(flops) - len(reached)} scan flops on no chain")

    # Each chain stays in one clock domain, and none ends on a synchronizer's first stage.
    domain_of = clock_domains(design, flops)
    for index, order in chains.items():
        if not order:
            continue
        domains = {domain_of[name] for name in order}
        check.expect(len(domains) == 1 and None not in domains, f"scan: chain {index} spans clock domains {sorted(str(domain) for domain in domains)}")
        check.expect(not SYNCHRONIZER_FIRST_STAGE.search(order[-1]), f"scan: chain {index} ends on the synchronizer stage {order[-1]}")
    lengths = [len(order) for order in chains.values()]
    if lengths and min(lengths) > 0:
        check.expect(max(lengths) <= 2 * min(lengths), f"scan: chain lengths from {min(lengths)} to {max(lengths)}")
    return chains, domain_of


def clock_domains(design, flops):
    """Clock port of each flop, traced from its clock pin back through buffers, inverters and clock gates."""
    pins = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                drivers.setdefault(net, ("PIN", pin))
                continue
            pins[(instance, pin)] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)
    domains = {}
    for name in flops:
        net = pins.get((name, "CLK"))
        domain = None
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                break
            if driver[0] == "PIN":
                domain = driver[1]
                break
            master = design["components"][driver[0]]["master"]
            if CLOCK_GATE_MASTER.match(master):
                net = pins.get((driver[0], "CLK"))
            elif report.PASS_THROUGH_MASTER.match(master):
                net = pins.get((driver[0], "A"))
            else:
                break
        domains[name] = domain
    return domains


def check_chain_list(check, path, chains, domain_of):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise report.InputError(f"chain list: {error}")
    if not lines or lines[0].split() != ["chain", "domain", "length", "first", "last"]:
        raise report.InputError(f"chain list {path}: no header line")
    listed = {}
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
            raise report.InputError(f"chain list {path}: line {number} unreadable: {line!r}")
        listed[int(words[0])] = words
    check.expect(sorted(listed) == list(range(SCAN_CHAINS)), f"chain list: chains {sorted(listed)}, expected 0 to {SCAN_CHAINS - 1}")
    for index, words in listed.items():
        order = chains.get(index) or []
        found = [str(index), domain_of.get(order[0]) if order else "-", str(len(order)), order[0] if order else "-", order[-1] if order else "-"]
        check.expect(words == found, f"chain list: chain {index} listed as {' '.join(words)}, layout has {' '.join(str(word) for word in found)}")


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Holds a placed or final layout and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--floorplan", required=True, help="base floorplan DEF, with the base netlist and the channel blockages")
    parser.add_argument("--placed", help="placed DEF, held to the floorplan and scan targets")
    parser.add_argument("--final", help="final DEF, held to the outline, utilization and pin targets; its figures are printed")
    parser.add_argument("--chains", help="scan chain list of the stitching, held to the chains traced in the placed DEF")
    parser.add_argument("--lef", action="append", help="cell and macro LEF; default the kit's")
    arguments = parser.parse_args(argv)
    if not arguments.placed and not arguments.final:
        parser.error("give --placed, --final or both")
    if arguments.chains and not arguments.placed:
        parser.error("--chains needs --placed")
    return arguments


def main(argv):
    arguments = parse_arguments(argv)
    check = Check()
    try:
        settings = read_settings(arguments.settings)
        lef = report.read_lef(arguments.lef or report.default_lefs())
        floorplan = report.read_def(arguments.floorplan)
        check_settings(check, settings)
        floorplan_figures = report.figures(floorplan, lef)
        check_floorplan(check, floorplan, floorplan_figures)
        if arguments.placed:
            placed = report.read_def(arguments.placed)
            check_placed(check, placed, report.figures(placed, lef), float(settings["macro_halo"]))
            traced = check_scan(check, placed)
            if arguments.chains:
                if traced is None:
                    raise report.InputError("chain list given, but the placed DEF has no stitched chains")
                check_chain_list(check, arguments.chains, *traced)
        if arguments.final:
            final = report.read_def(arguments.final)
            final_figures = report.figures(final, lef)
            print(f"floorplan: utilization {100 * floorplan_figures['utilization']:.2f} % of the base netlist")
            print(f"final: {arguments.final}")
            report.report(final_figures, sys.stdout)
            print("")
            check_final(check, final_figures, floorplan_figures)
            check_placed(check, final, final_figures, float(settings["macro_halo"]), stage="final")
    except (report.InputError, KeyError, ValueError, IndexError, ZeroDivisionError) as error:
        print(f"check_floorplan: cannot check: {error}", file=sys.stderr)
        return 2
    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
