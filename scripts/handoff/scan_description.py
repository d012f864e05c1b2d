#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Connectivity, NetlistError, kit_lefs, read_lef, read_netlist  # noqa: E402

GENERATOR = "scripts/handoff/scan_description.py"
MODES = ("func", "shift", "bist")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DH|DL)\w*_ASAP7_75t_\w+$")


class DescriptionError(Exception):
    pass


def clock_of(connectivity, instance):
    """Clock port and capturing edge of a flop, through buffers, inverters and clock gates."""
    edge = "fall" if connectivity.cell(instance).startswith(("SDFL", "DFFL")) else "rise"
    net = connectivity.pin_net(instance, "CLK")
    for _ in range(64):
        if net is None:
            raise DescriptionError(f"{instance} has no clock")
        driver = connectivity.driver.get(net)
        if driver is None:
            raise DescriptionError(f"clock net {net} of {instance} has no driver")
        name, pin = driver
        if name == "port":
            return pin, edge
        cell = connectivity.cell(name)
        if cell.startswith("ICG"):
            net = connectivity.pin_net(name, "CLK")
        elif cell.startswith(("BUF", "HB")):
            net = connectivity.pin_net(name, "A")
        elif cell.startswith("INV"):
            edge = "rise" if edge == "fall" else "fall"
            net = connectivity.pin_net(name, "A")
        else:
            raise DescriptionError(f"clock of {instance} passes {cell} {name}")
    raise DescriptionError(f"clock of {instance} does not reach a port")


def source_port(connectivity, net):
    """Port that drives a net through buffers and inverters, or the tie cell that holds it."""
    for _ in range(64):
        driver = connectivity.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "port":
            return pin
        cell = connectivity.cell(name)
        if cell.startswith(("TIEHI", "TIELO")):
            return cell.split("x")[0]
        if not cell.startswith(("BUF", "HB", "INV")):
            return None
        net = connectivity.pin_net(name, "A")
    return None


def trace(connectivity, port, engine_chains):
    """Chain items from scan_in to the given scan output, with inversions counted."""
    items = []
    net = connectivity.net(port)
    while True:
        driver = connectivity.driver.get(net)
        if driver is None:
            raise DescriptionError(f"{port}: chain is broken at net {net}")
        name, pin = driver
        if name == "port":
            if not pin.startswith("scan_in["):
                raise DescriptionError(f"{port}: chain starts at port {pin}")
            items.append(("start", pin))
            break
        cell = connectivity.cell(name)
        if cell.startswith("SDF") and pin == "QN":
            items.append(("flop", name, cell))
            net = connectivity.pin_net(name, "SI")
        elif cell.startswith(("BUF", "HB")):
            net = connectivity.pin_net(name, "A")
        elif cell.startswith("INV"):
            items.append(("inverter", name))
            net = connectivity.pin_net(name, "A")
        elif cell in engine_chains:
            index = int(re.fullmatch(r"scan_out\[(\d+)\]", pin).group(1))
            items.append(("block", name, cell, index))
            net = connectivity.pin_net(name, f"scan_in[{index}]")
        else:
            raise DescriptionError(f"{port}: chain passes {cell} {name}")
        if net is None:
            raise DescriptionError(f"{port}: chain ends on an unconnected pin after {name}")
    return list(reversed(items))


def describe_chain(connectivity, port, engine_chains, seen):
    items = trace(connectivity, port, engine_chains)
    scan_in = items[0][1]
    inverted = False
    position = 0
    shift = 0
    cells = []
    clocks = set()
    for item in items[1:]:
        if item[0] == "inverter":
            inverted = not inverted
            continue
        if item[0] == "block":
            _, name, cell, index = item
            chain = engine_chains[cell][index]
            cells.append({"position": position + 1, "block": name, "cell": cell, "chain": index,
                          "length": chain["length"], "inverted": inverted})
            position += chain["length"]
            shift += chain["shift_cycles"]
            clocks.add((chain["clock"], "rise"))
            inverted ^= chain["scan_out_inverted"]
            continue
        _, name, cell = item
        if name in seen:
            raise DescriptionError(f"{port}: {name} is in two chains")
        seen[name] = port
        clock, edge = clock_of(connectivity, name)
        clocks.add((clock, edge))
        position += 1
        if edge == "rise":
            shift += 1
        elif item is not items[-1]:
            raise DescriptionError(f"{port}: falling-edge flop {name} is not last")
        cells.append({"position": position, "instance": name, "cell": cell, "edge": edge, "inverted": inverted})
        inverted = not inverted
    names = sorted({clock for clock, _ in clocks})
    if len(names) != 1:
        raise DescriptionError(f"{port} mixes clocks: {', '.join(names)}")
    return {
        "index": int(re.search(r"\d+", port).group(0)),
        "scan_in": scan_in,
        "scan_out": port,
        "clock": names[0],
        "edges": sorted({edge for _, edge in clocks}),
        "length": position,
        "shift_cycles": shift,
        "scan_out_inverted": inverted,
        "cells": cells,
    }


def read_chain_file(path):
    """Summary rows, cell order and unscanned flops of the stitch stage's description."""
    if not os.path.isfile(path):
        raise DescriptionError(f"chain file {path} not found")
    summary = {}
    order = {}
    unscanned = {}
    current = None
    section = None
    row = re.compile(r"^(\d+)\s+scan_in\[\d+\]\s+(scan_out\[\d+\])\s+(\w+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(even|odd)\s+\d+$")
    for line in open(path):
        text = line.rstrip("\n")
        match = row.match(text)
        if match and section is None:
            index, port, clock, edges, flops, shift, parity = match.groups()
            summary[int(index)] = {"scan_out": port, "clock": clock, "edges": edges.split(","), "length": int(flops),
                                   "shift_cycles": int(shift), "scan_out_inverted": parity == "odd"}
            continue
        match = re.match(r"^Chain (\d+), ", text)
        if match:
            section = "chain"
            current = order.setdefault(int(match.group(1)), [])
            continue
        if text.startswith("Unscanned flops"):
            section = "unscanned"
            continue
        words = text.split()
        if not words:
            continue
        if section == "chain" and words[0] == "-":
            current.append(("block", words[1], int(words[3])))
        elif section == "chain" and words[0].isdigit():
            current.append(("flop", words[1], words[2]))
        elif section == "unscanned":
            unscanned[words[0]] = " ".join(words[2:])
    if not summary:
        raise DescriptionError(f"no chain rows in {path}")
    return summary, order, unscanned


def compare(chains, path):
    """Each chain traced in the netlist must match the stitch stage's description."""
    summary, order, unscanned = read_chain_file(path)
    errors = []
    if sorted(summary) != sorted(chain["index"] for chain in chains):
        errors.append(f"chains {sorted(summary)} in {path}, {sorted(c['index'] for c in chains)} in the netlist")
    swapped = 0
    for chain in chains:
        index = chain["index"]
        if index not in summary:
            continue
        for key, value in summary[index].items():
            if chain[key] != value:
                errors.append(f"chain {index}: {key} is {value} in {path}, {chain[key]} in the netlist")
        listed = order.get(index, [])
        traced = [("block", cell["block"], cell["chain"]) if "block" in cell else ("flop", cell["instance"])
                  for cell in chain["cells"]]
        if len(listed) != len(traced):
            errors.append(f"chain {index}: {len(listed)} items in {path}, {len(traced)} in the netlist")
        for position, (expected, found) in enumerate(zip(listed, traced), 1):
            if expected[:2] != found[:2] or (expected[0] == "block" and expected[2] != found[2]):
                errors.append(f"chain {index} item {position}: {' '.join(map(str, expected[1:]))} in {path}, "
                              f"{' '.join(map(str, found[1:]))} in the netlist")
                break
        masters = {cell["instance"]: cell["cell"] for cell in chain["cells"] if "instance" in cell}
        swapped += sum(1 for item in listed if item[0] == "flop" and masters.get(item[1], item[2]) != item[2])
    return errors, unscanned, swapped


def mode_settings(folder, level):
    modes = {}
    for mode in MODES:
        path = os.path.join(folder, f"{level}_{mode}.sdc")
        if not os.path.isfile(path):
            raise DescriptionError(f"constraints {path} not found")
        constants = {}
        clocks = {}
        for line in open(path):
            match = re.match(r"^set_case_analysis (\S+) \[get_ports \{?([^\]}]+?)\}?\]$", line.strip())
            if match:
                for port in match.group(2).split():
                    constants[port] = int(match.group(1))
            match = re.match(r"^create_clock -name (\S+) -period (\S+) \[get_ports \{?([^\]}]+?)\}?\]", line.strip())
            if match:
                clocks[match.group(3)] = float(match.group(2))
        for port in ("scan_en", "test_mode"):
            if port not in constants:
                raise DescriptionError(f"{path} sets no constant on {port}")
        modes[mode] = {"constants": dict(sorted(constants.items())), "clock_periods_ps": clocks}
    return modes


def unscanned_flops(connectivity, seen, listed):
    entries = []
    errors = []
    for name, (cell, _) in sorted(connectivity.module.instances.items()):
        if not SEQUENTIAL.match(cell) or name in seen:
            continue
        clock, edge = clock_of(connectivity, name)
        resets = {}
        for pin in ("SETN", "RESETN"):
            net = connectivity.pin_net(name, pin)
            if net is not None:
                resets[pin] = source_port(connectivity, net)
        asynchronous = sorted({port for port in resets.values() if port and not port.startswith("TIE")})
        if asynchronous:
            reason = (f"asynchronous set or reset from {', '.join(asynchronous)}, "
                      "and no ASAP7 scan flop has an asynchronous set or reset")
        elif name in listed:
            reason = listed[name]
        else:
            errors.append(f"{name} ({cell}) is in no chain, and no reason is known")
            continue
        if name not in listed:
            errors.append(f"{name} is in no chain, and the chain file does not list it as unscanned")
        entries.append({"instance": name, "register": re.sub(r"(\[\d+\])?_reg$", "", name), "cell": cell,
                        "clock": clock, "edge": edge,
                        "asynchronous": asynchronous, "reason": reason})
    for name in listed:
        if name not in {entry["instance"] for entry in entries}:
            errors.append(f"{name} is listed as unscanned, but the netlist has no such flop outside the chains")
    return entries, errors


def clock_gates(connectivity):
    gates = [name for name, (cell, _) in connectivity.module.instances.items() if cell.startswith("ICG")]
    sources = {}
    for name in gates:
        net = connectivity.pin_net(name, "SE")
        port = source_port(connectivity, net) if net else None
        sources.setdefault(port or "none", []).append(name)
    return {"count": len(gates), "test_enable": {source: len(names) for source, names in sorted(sources.items())}}


def without_cells(chain):
    """A chain without the cell of each flop, which a threshold-voltage swap may change."""
    copy = dict(chain)
    copy["cells"] = [{key: value for key, value in cell.items() if key != "cell"} for cell in chain["cells"]]
    return copy


def main():
    parser = argparse.ArgumentParser(description="Scan description of one level from its final netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain file of the stitch stage")
    parser.add_argument("--constraints", required=True, help="folder with LEVEL_MODE.sdc for each mode")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block inside the level")
    parser.add_argument("--block-description", action="append", default=[],
                        help="scan description of a hardened block inside the level")
    parser.add_argument("--output", help="description to write")
    parser.add_argument("--check", help="description whose chains must hold for this netlist")
    args = parser.parse_args()

    try:
        macros = {}
        for path in kit_lefs() + args.lef:
            macros.update(read_lef(path))
        modules = read_netlist(args.netlist)
        if args.level not in modules:
            raise DescriptionError(f"module {args.level} not in {args.netlist}")
        connectivity = Connectivity(modules[args.level], macros)

        blocks = {}
        for path in args.block_description:
            block = json.load(open(path))
            blocks[block["design"]] = {chain["index"]: chain for chain in block["chains"]}

        outputs = sorted((port for port in connectivity.module.bits("scan_out")),
                         key=lambda port: int(re.search(r"\d+", port).group(0)))
        if outputs == ["scan_out"]:
            raise DescriptionError(f"{args.level} has no scan_out bus")
        seen = {}
        chains = [describe_chain(connectivity, port, blocks, seen) for port in outputs]
        errors, listed, swapped = compare(chains, args.chains)
        unscanned, unscanned_errors = unscanned_flops(connectivity, seen, listed)
        errors += unscanned_errors
        if args.check:
            described = json.load(open(args.check))
            for chain, other in zip(chains, described["chains"]):
                if without_cells(chain) != without_cells(other):
                    errors.append(f"chain {chain['index']} of {args.netlist} differs from {args.check}")
            if len(chains) != len(described["chains"]):
                errors.append(f"{args.netlist} has {len(chains)} chains, {args.check} {len(described['chains'])}")
    except (DescriptionError, NetlistError, OSError, KeyError, ValueError) as error:
        print(f"SCAN DESCRIPTION FAIL: {error}")
        return 1

    if errors:
        for error in errors:
            print(f"error: {error}")
        print(f"SCAN DESCRIPTION FAIL: {len(errors)} differences between {args.netlist} and {args.chains}")
        return 1

    own = sum(1 for chain in chains for cell in chain["cells"] if "instance" in cell)
    print(f"{args.level}: {len(chains)} chains, {own} own scan flops, {len(unscanned)} unscanned, "
          f"agrees with {args.chains}")
    if swapped:
        print(f"note: {swapped} flops have another drive or threshold flavour in {args.netlist} than in {args.chains}")
    if args.check:
        print(f"{args.netlist} holds the chains of {args.check}")
        return 0

    try:
        modes = mode_settings(args.constraints, args.level)
    except (DescriptionError, OSError) as error:
        print(f"SCAN DESCRIPTION FAIL: {error}")
        return 1
    description = {
        "format": "longan-bpd scan description 1",
        "generator": GENERATOR,
        "design": args.level,
        "netlist": args.netlist,
        "netlist_sha256": hashlib.sha256(open(args.netlist, "rb").read()).hexdigest(),
        "chain_file": args.chains,
        "scan_enable": "scan_en",
        "scan_style": "mux-D scan flops (SDFH, SDFL) whose only output is QN",
        "modes": modes,
        "clock_gates": clock_gates(connectivity),
        "chains": chains,
        "unscanned": unscanned,
    }
    with open(args.output, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
