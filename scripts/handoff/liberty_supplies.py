#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import read_lef  # noqa: E402

NOMINAL = "0.70"
GROUP = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{$")
SIMPLE = re.compile(r"(\w+)\s*:\s*([^;{}]*?)\s*;?$")
COMPLEX = re.compile(r"(\w+)\s*\((.*)\)\s*;$")
SUPPLY_ATTRIBUTES = ("voltage_map", "pg_pin", "related_power_pin", "related_ground_pin")


class LibertyError(Exception):
    pass


def statements(lines):
    """Each logical line of the view, with its depth, enclosing group and, for a group, its closing line."""
    result = []
    open_groups = []
    first = 0
    text = ""
    for number, line in enumerate(lines):
        text += line.strip()
        if text.endswith("\\"):
            text = text[:-1] + " "
            continue
        entry = {"first": first, "last": number, "depth": len(open_groups), "key": None, "value": None,
                 "parent": result[open_groups[-1]]["key"] if open_groups else None}
        first = number + 1
        text, statement = "", text
        if not statement:
            continue
        if statement == "}":
            if not open_groups:
                raise LibertyError(f"line {number + 1}: unmatched closing brace")
            result[open_groups.pop()]["close"] = entry
            continue
        if match := GROUP.match(statement):
            entry.update(kind="group", key=match[1], value=match[2].strip().strip('"'))
            open_groups.append(len(result))
        elif match := COMPLEX.match(statement):
            entry.update(kind="complex", key=match[1], value=match[2])
        elif match := SIMPLE.match(statement):
            entry.update(kind="simple", key=match[1], value=match[2])
        else:
            raise LibertyError(f"line {number + 1}: cannot parse '{statement}'")
        result.append(entry)
    if text or open_groups:
        raise LibertyError("the view ends inside a group")
    return result


def supplies_of(lef_path, cell):
    macros = read_lef(lef_path)
    if cell not in macros:
        raise LibertyError(f"{lef_path} has no macro {cell}")
    pins = macros[cell]["pins"]
    power = [name for name, pin in pins.items() if pin["use"] == "POWER"]
    ground = [name for name, pin in pins.items() if pin["use"] == "GROUND"]
    if len(power) != 1 or len(ground) != 1:
        raise LibertyError(f"macro {cell} of {lef_path} has power pins {power} and ground pins {ground}, "
                           "and exactly one of each is supported")
    return power[0], ground[0], set(pins)


def pg_pin(indent, name, kind):
    return [f"{indent}pg_pin(\"{name}\") {{\n",
            f"{indent}  voltage_name : \"{name}\";\n",
            f"{indent}  pg_type : primary_{kind};\n",
            f"{indent}}}\n"]


def indent_of(line):
    return line[:len(line) - len(line.lstrip())]


def convert(lines, lef_path):
    found = statements(lines)

    # library and cell
    top = [entry for entry in found if entry["depth"] == 0]
    if len(top) != 1 or top[0]["key"] != "library":
        raise LibertyError("the view does not hold exactly one library group")
    cells = [entry for entry in found if entry["parent"] == "library" and entry["key"] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"the view holds {len(cells)} cells, and write_timing_model writes one")
    cell = cells[0]
    for entry in found:
        if entry["key"] in SUPPLY_ATTRIBUTES:
            raise LibertyError(f"line {entry['first'] + 1}: the view already has {entry['key']}")
    nominal = [entry["value"] for entry in found if entry["parent"] == "library" and entry["key"] == "nom_voltage"]
    voltage = nominal[0] if nominal else NOMINAL
    if not re.fullmatch(r"\d+(\.\d*)?", voltage):
        raise LibertyError(f"nom_voltage {voltage} is not a voltage")

    # pins against the LEF
    power, ground, lef_pins = supplies_of(lef_path, cell["value"])
    pin_entries = [entry for entry in found if entry["key"] == "pin"]
    pins = {entry["value"]: entry for entry in pin_entries}
    if len(pins) != len(pin_entries):
        raise LibertyError("the view has a pin twice")
    liberty_supplies = sorted({power, ground} & set(pins))
    if liberty_supplies not in ([], sorted([power, ground])):
        raise LibertyError(f"the view has supply pins {liberty_supplies} of the LEF's {power} and {ground}")
    if set(pins) - lef_pins:
        raise LibertyError(f"pins not in LEF macro {cell['value']}: {sorted(set(pins) - lef_pins)[:8]}")
    if lef_pins - set(pins) - {power, ground}:
        raise LibertyError(f"LEF pins of {cell['value']} not in the view: {sorted(lef_pins - set(pins))[:8]}")

    # edits by line
    before = {}
    dropped = set()
    first_group = next(entry for entry in found if entry["parent"] == "library" and entry["kind"] == "group")
    indent = indent_of(lines[first_group["first"]])
    before[first_group["first"]] = [f"{indent}voltage_map ({power}, {voltage});\n",
                                    f"{indent}voltage_map ({ground}, 0.0);\n", "\n"]
    for name, entry in pins.items():
        indent = indent_of(lines[entry["first"]])
        if name in (power, ground):
            inner = found[found.index(entry) + 1:]
            inner = [other for other in inner if other["first"] < entry["close"]["first"]]
            if entry["parent"] != "cell" or any(other["key"] not in ("direction", "capacitance") for other in inner):
                raise LibertyError(f"line {entry['first'] + 1}: supply pin {name} carries more than a plain input")
            dropped.update(range(entry["first"], entry["close"]["last"] + 1))
            before[entry["first"]] = pg_pin(indent, name, "power" if name == power else "ground")
        else:
            before.setdefault(entry["last"] + 1, [])[:0] = [f"{indent}  related_power_pin : \"{power}\";\n",
                                                           f"{indent}  related_ground_pin : \"{ground}\";\n"]
    if not liberty_supplies:
        indent = indent_of(lines[cell["first"]]) + "  "
        before.setdefault(cell["close"]["first"], []).extend(
            pg_pin(indent, power, "power") + pg_pin(indent, ground, "ground"))

    output = []
    for number, line in enumerate(lines):
        output += before.get(number, [])
        if number not in dropped:
            output.append(line)
    summary = (f"{cell['value']}: voltage_map {power} {voltage} V and {ground} 0.0 V, pg_pins "
               f"{'converted from input pins' if liberty_supplies else 'added from the LEF'}, "
               f"{len(pins) - len(liberty_supplies)} signal pins related to them")
    return output, summary


def main():
    parser = argparse.ArgumentParser(description="Supply pins and voltage map for a Liberty view of write_timing_model.")
    parser.add_argument("--lef", required=True, help="abstract LEF that names the supply pins")
    parser.add_argument("--output", required=True)
    parser.add_argument("view")
    args = parser.parse_args()

    try:
        with open(args.view) as source:
            lines = source.readlines()
        output, summary = convert(lines, args.lef)
    except (LibertyError, OSError) as error:
        print(f"error: {args.view}: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as sink:
        sink.writelines(output)
    print(f"{args.output}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
