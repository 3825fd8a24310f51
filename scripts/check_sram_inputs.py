#!/usr/bin/env python3
"""Check that every SRAM macro input is driven by a register that only changes at a clock edge.

A register that feeds a macro's enable, write, address or data pin must not have
an asynchronous reset or set: one that clears between clock edges can open a wrong
word line inside the macro's hold window. The driver is traced back through
buffers and inverters. Constant pins (tie cells) are accepted.
"""
import argparse
import re
import sys

MACRO = re.compile(r"^RM_IHPSG13_")
CHECKED_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
REGISTER = re.compile(r"^sg13g2_s?df\w*$")
TIE_HIGH = re.compile(r"^sg13g2_tiehi\w*$")
TIE_LOW = re.compile(r"^sg13g2_tielo\w*$")
ASYNC_PINS = ("RESET_B", "SET_B")


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_top(expr):
    parts, depth, current = [], 0, ""
    for char in expr:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def name_of(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].split()[0]
    return token


def bits_of(expr, widths):
    expr = expr.strip()
    if not expr:
        return []
    if expr.startswith("{"):
        if not expr.endswith("}"):
            raise NetlistError(f"unparsed connection {expr!r}")
        return [bit for part in split_top(expr[1:-1]) for bit in bits_of(part, widths)]
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expr)
    if constant:
        size, base, digits = int(constant[1]), constant[2], constant[3].replace("_", "")
        value = bin(int(digits, 16))[2:] if base == "h" else digits
        value = value.zfill(size)[-size:]
        return [f"const{bit}" for bit in value]
    name = name_of(expr)
    ranged = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", name)
    if ranged and not expr.startswith("\\"):
        high, low = int(ranged[2]), int(ranged[3])
        step = -1 if high >= low else 1
        return [f"{ranged[1]}[{index}]" for index in range(high, low + step, step)]
    if name in widths and not expr.startswith("\\"):
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def parse(path):
    try:
        text = strip_comments(open(path).read())
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")
    body = modules[0].split(";", 1)[1] if ";" in modules[0] else ""
    widths = {}
    for high, low, names in re.findall(r"\b(?:wire|input|output|inout)\s*\[(\d+):(\d+)\]\s*([^;]*);", body):
        for name in names.split(","):
            widths[name_of(name)] = (int(high), int(low))
    instances, drivers, assigns = [], {}, {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(wire|input|output|inout|reg|\()", statement) or statement.startswith(")"):
            continue
        if statement.startswith("assign"):
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
            if not match:
                raise NetlistError(f"unparsed assign {statement[:80]!r}")
            left, right = bits_of(match[1], widths), bits_of(match[2], widths)
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths {statement[:80]!r}")
            for target, source in zip(left, right):
                assigns[target] = source
            continue
        match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            if statement.split()[0] in ("module", "endmodule"):
                continue
            raise NetlistError(f"unparsed statement {statement[:80]!r}")
        cell, name, pins_text = match[1], name_of(match[2]), match[3]
        pins = {}
        for pin, expr in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins_text):
            pins[pin] = bits_of(expr, widths)
        instances.append((cell, name, pins))
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    drivers[bit] = (cell, name, pins)
    return instances, drivers, assigns


def constant_level(bit, drivers, assigns, depth=0):
    if bit in ("const1", "const0"):
        return int(bit[-1])
    if depth > 50:
        return None
    if bit in assigns:
        return constant_level(assigns[bit], drivers, assigns, depth + 1)
    if bit in drivers:
        cell = drivers[bit][0]
        if TIE_HIGH.match(cell):
            return 1
        if TIE_LOW.match(cell):
            return 0
    return None


def source_of(bit, drivers, assigns):
    seen = 0
    while True:
        seen += 1
        if seen > 200:
            return ("loop", bit, None)
        if bit in ("const0", "const1"):
            return ("constant", bit, None)
        if bit in assigns:
            bit = assigns[bit]
            continue
        if bit not in drivers:
            return ("undriven", bit, None)
        cell, name, pins = drivers[bit]
        if TIE_HIGH.match(cell) or TIE_LOW.match(cell):
            return ("constant", name, cell)
        if PASS_THROUGH.match(cell):
            inputs = [pin for pin in pins if pin not in OUTPUT_PINS]
            if len(inputs) != 1 or len(pins[inputs[0]]) != 1:
                return ("logic", name, cell)
            bit = pins[inputs[0]][0]
            continue
        if REGISTER.match(cell):
            return ("register", name, (cell, pins))
        return ("logic", name, cell)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        instances, drivers, assigns = parse(args.netlist)
    except NetlistError as error:
        print(f"FAIL {error}")
        return 1
    macros = [(name, pins) for cell, name, pins in instances if MACRO.match(cell)]
    if not macros:
        print(f"FAIL no SRAM macro found in {args.netlist}")
        return 1
    faults, checked = [], 0
    for macro, pins in macros:
        for pin in CHECKED_PINS:
            if pin not in pins:
                faults.append(f"{macro}/{pin}: not connected")
                continue
            for index, bit in enumerate(pins[pin]):
                checked += 1
                kind, name, detail = source_of(bit, drivers, assigns)
                where = f"{macro}/{pin}[{index}]"
                if kind == "constant":
                    continue
                if kind != "register":
                    faults.append(f"{where}: driven by {kind} {name} {detail or ''}".rstrip())
                    continue
                cell, register_pins = detail
                for async_pin in ASYNC_PINS:
                    if async_pin in register_pins:
                        level = constant_level(register_pins[async_pin][0], drivers, assigns)
                        if level != 1:
                            faults.append(f"{where}: register {name} ({cell}) has {async_pin} on {register_pins[async_pin][0]}")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL ... and {len(faults) - 40} more")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} {len(macros)} macros, {checked} input bits checked, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
