#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
GENERATOR = "scripts/handoff/bist_description.py"
PROBE = os.path.join(HERE, "bist_probe.sv")
SCAN_BITS = 64
MARCH_C_MINUS = [("any", ["w0"]), ("up", ["r0", "w1"]), ("up", ["r1", "w0"]), ("down", ["r0", "w1"]),
                 ("down", ["r1", "w0"]), ("any", ["r0"])]


class DescriptionError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise DescriptionError(f"{path} not found")
    return open(path).read()


def number(text):
    """A Verilog literal such as 32'h1B9D_0001 or 4'b0001."""
    match = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F_]+)", text.strip())
    if not match:
        raise DescriptionError(f"cannot read the literal {text}")
    return int(match.group(1)), int(match.group(3).replace("_", ""), {"b": 2, "d": 10, "h": 16}[match.group(2)])


def tap_facts(root):
    text = read(os.path.join(root, "rtl/top/bpd_tap.sv"))
    instructions = {}
    for name, literal in re.findall(r"localparam logic \[\d+:0\] IR_(\w+)\s*=\s*([^;]+);", text):
        width, value = number(literal)
        if name == "CAPTURE":
            capture = (width, value)
        else:
            instructions[value] = name
    match = re.search(r"localparam logic \[31:0\] IDCODE_VALUE\s*=\s*([^;]+);", text)
    if not match or not instructions:
        raise DescriptionError("the TAP's instruction codes or IDCODE are not found in bpd_tap.sv")
    match_width = re.search(r"logic \[(\d+):0\]\s+instruction;", text)
    tdo = re.search(r"always_ff @\((\w+) tck\) begin(?:(?!always_ff).)*?tdo_q <=", text, re.S)
    if not match_width or not tdo:
        raise DescriptionError("the instruction register or the tdo flop is not found in bpd_tap.sv")
    return {"instructions": instructions, "idcode": number(match.group(1))[1], "capture": capture,
            "ir_length": int(match_width.group(1)) + 1,
            "tdo_edge": "falling" if tdo.group(1) == "negedge" else "rising"}


def controller_ports(root):
    text = read(os.path.join(root, "rtl/top/bpd_mbist_controller.sv"))
    engine = re.search(r"input\s+logic \[(\d+):0\]\s+engine_fail \[(\d+)\]", text)
    window = re.search(r"input\s+logic \[(\d+):0\]\s+window_fail\b", text)
    status = re.search(r"output logic \[(\d+):0\]\s+status\b", text)
    order = re.search(r"assign status = \{([^}]*)\};", text)
    address = re.search(r"output logic \[(\d+):0\]\s+bist_addr\b", text)
    if not (engine and window and status and order and address):
        raise DescriptionError("the controller's fail inputs or status are not found in bpd_mbist_controller.sv")
    return {"engine_macros": int(engine.group(1)) + 1, "engines": int(engine.group(2)),
            "window_macros": int(window.group(1)) + 1, "status_bits": int(status.group(1)) + 1,
            "status_order": [part.strip() for part in order.group(1).split(",")],
            "addresses": 2 ** (int(address.group(1)) + 1)}


def instances(text):
    """Instances of a module body with their named connections, generate loops expanded."""
    found = []
    loops = [(match.start(), match.end(), match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
             for match in re.finditer(r"for \(genvar (\w+) = (\d+); \w+ < (\d+); \w+\+\+\) begin : (\w+)", text)]
    for match in re.finditer(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?(u_\w+)\s*\((.*?)\n\s*\);", text, re.S | re.M):
        module, name, body = match.groups()
        connections = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", body))
        loop = [item for item in loops if item[1] < match.start() and text.find("\n  end", item[1]) > match.start()]
        if loop:
            _, _, variable, first, last, block = loop[-1]
            for index in range(first, last):
                expanded = {pin: re.sub(rf"\b{variable}\b", str(index), net) for pin, net in connections.items()}
                found.append((module, f"{block}[{index}].{name}", expanded))
        else:
            found.append((module, name, connections))
    return found


def macro_of(root, module):
    text = read(os.path.join(root, "rtl/lib", f"{module}.sv"))
    match = re.search(r"^\s*(fake\w+)\s+(u_\w+)\s*\(", text, re.M)
    if not match:
        raise DescriptionError(f"no macro inside {module}")
    return match.group(1), match.group(2)


def fail_sources(root, path, port):
    """Macro behind each bit of a module's fail output, as (bit, instance path, cell)."""
    result = []
    for module, name, connections in instances(read(os.path.join(root, path))):
        match = re.fullmatch(rf"{port}\[(\d+)\]", connections.get("bist_fail", "").strip())
        if match:
            cell, inner = macro_of(root, module)
            result.append((int(match.group(1)), f"{name}.{inner}", cell))
    return sorted(result)


def macro_map(root, ports):
    """Each fail input of the controller with the macro that drives it."""
    top = instances(read(os.path.join(root, "rtl/top/longan_bpd.sv")))
    engine_macros = fail_sources(root, "rtl/engine/bpd_engine.sv", "bist_fail")
    window_macros = fail_sources(root, "rtl/top/bpd_window_buffer.sv", "bist_fail")
    if len(engine_macros) != ports["engine_macros"] or len(window_macros) != ports["window_macros"]:
        raise DescriptionError("the macro count of the RTL does not match the controller's fail inputs")
    inputs = {}
    for module, name, connections in top:
        net = connections.get("bist_fail", "").strip()
        match = re.fullmatch(r"engine_fail\[(\d+)\]", net)
        if module == "bpd_engine" and match:
            for bit, path, cell in engine_macros:
                inputs[("engine", int(match.group(1)), bit)] = (name, path, cell)
        elif module == "bpd_window_buffer" and net == "window_fail":
            for bit, path, cell in window_macros:
                inputs[("window", 0, bit)] = ("", f"{name}.{path}", cell)
    if len(inputs) != ports["engines"] * ports["engine_macros"] + ports["window_macros"]:
        raise DescriptionError(f"{len(inputs)} macros traced from the fail inputs in the RTL")
    return inputs


def run_probe(root, work, tap, ports):
    os.makedirs(work, exist_ok=True)
    image = os.path.join(work, "bist_probe.vvp")
    codes = {name: code for code, name in tap["instructions"].items()}
    defines = [f"-DSTATUS_BITS={ports['status_bits']}", f"-DENGINES={ports['engines']}",
               f"-DENGINE_MACROS={ports['engine_macros']}", f"-DWINDOW_MACROS={ports['window_macros']}",
               f"-DCTRL_CODE={tap['ir_length']}'h{codes['MBIST_CTRL']:x}",
               f"-DSTATUS_CODE={tap['ir_length']}'h{codes['MBIST_STATUS']:x}"]
    sources = [PROBE] + [os.path.join(root, path) for path in
                         ("rtl/top/bpd_tap.sv", "rtl/top/bpd_mbist_controller.sv", "rtl/lib/bpd_sync.sv")]
    try:
        compiled = subprocess.run(["iverilog", "-g2012", "-s", "bist_probe", "-o", image] + defines + sources,
                                  capture_output=True, text=True, timeout=300)
        if compiled.returncode != 0 or "sorry" in compiled.stderr:
            raise DescriptionError(f"iverilog failed on the probe:\n{compiled.stderr}")
        simulated = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=600)
    except FileNotFoundError as error:
        raise DescriptionError(f"{error.filename} not found")
    except subprocess.TimeoutExpired as error:
        raise DescriptionError(f"{error.cmd[0]} did not finish in {error.timeout} s")
    with open(os.path.join(work, "bist_probe.log"), "w") as handle:
        handle.write(simulated.stdout + simulated.stderr)
    if simulated.returncode != 0 or "PROBE DONE" not in simulated.stdout:
        raise DescriptionError(f"the probe did not finish, see {work}/bist_probe.log")
    return simulated.stdout.splitlines()


def register(ones, zeros):
    """Length and captured value of a scanned register from two probes that differ in tdi alone."""
    length = next((index for index in range(SCAN_BITS - 1) if ones[index] != zeros[index]), None)
    if length is None:
        raise DescriptionError("a register is longer than the probe")
    return length, int(ones[:length][::-1] or "0", 2)


def march(operations, depth):
    """March elements from the logged operations: one sequence of operations per address."""
    elements = []
    index = 0
    while index < len(operations):
        address = operations[index][1]
        sequence = []
        while index + len(sequence) < len(operations) and operations[index + len(sequence)][1] == address:
            sequence.append(operations[index + len(sequence)][0])
        addresses = [address]
        position = index + len(sequence)
        while position + len(sequence) <= len(operations):
            group = operations[position:position + len(sequence)]
            if [item[0] for item in group] != sequence or len({item[1] for item in group}) != 1:
                break
            step = group[0][1] - addresses[-1]
            if abs(step) != 1 or (len(addresses) > 1 and step != addresses[1] - addresses[0]):
                break
            addresses.append(group[0][1])
            position += len(sequence)
        if sorted(addresses) != list(range(depth)):
            raise DescriptionError(f"element {len(elements) + 1} covers {len(addresses)} of {depth} addresses")
        elements.append({"element": len(elements) + 1, "order": "up" if addresses[-1] > addresses[0] else "down",
                         "operations": sequence})
        index = position
    return elements


def list_tables(text):
    """Rows of every list-table of a reStructuredText document."""
    tables = []
    for block in re.split(r"\n\.\. list-table::", text)[1:]:
        rows = []
        for line in block.splitlines()[1:]:
            if line.startswith("   * - "):
                rows.append([line[7:].strip()])
            elif line.startswith("     - "):
                rows[-1].append(line[7:].strip())
            elif line.startswith("       ") and rows:
                rows[-1][-1] += " " + line.strip()
            elif line.strip() and not line.startswith("   :"):
                break
        tables.append(rows)
    return tables


def check_interface(path, instructions, status, idcode):
    """The interface's instruction and status tables against the facts from the RTL."""
    tables = list_tables(read(path))
    errors = []
    codes = next((rows for rows in tables if rows and rows[0] == ["Code", "Instruction", "Data register", "Width"]),
                 None)
    flags = next((rows for rows in tables if rows and rows[0] == ["Bits", "Flag"]), None)
    if codes is None or flags is None:
        raise DescriptionError(f"{path} has no instruction table or no MBIST_STATUS table")
    named = {entry["code"]: entry for entry in instructions}
    for code, name, data, width in codes[1:]:
        if code == "any other":
            others = [entry for entry in instructions if entry["code"] not in
                      [row[0].split("'h")[-1].lower() for row in codes[1:]]]
            if any(entry["instruction"] != name or entry["length"] != int(width) for entry in others):
                errors.append(f"{path}: codes not listed are not all {name} of {width} bit")
            continue
        key = code.split("'h")[-1].lower()
        entry = named.get(key)
        if entry is None or entry["instruction"] != name or entry["length"] != int(width):
            errors.append(f"{path}: {code} is {name} of {width} bits, the RTL gives "
                          f"{entry['instruction'] + ' of ' + str(entry['length']) + ' bits' if entry else 'nothing'}")
        if name == "IDCODE" and number(data)[1] != idcode:
            errors.append(f"{path}: IDCODE is {data}, the RTL gives 32'h{idcode:08X}")
    by_bit = {entry["bit"]: entry for entry in status}
    for bits, flag in flags[1:]:
        span = [int(part) for part in bits.split(":")]
        listed = list(range(span[-1], span[0] + 1))
        engine = re.fullmatch(r"(u_engine\d), macros (\d+) to (\d+)", flag)
        half = re.fullmatch(r"window-buffer half (\d+)", flag)
        for offset, bit in enumerate(listed):
            entry = by_bit.get(bit, {})
            if engine:
                expected = (engine.group(1), int(engine.group(2)) + offset)
                found = (entry.get("block"), entry.get("fail_bit"))
            elif half:
                expected = f"u_window_ram{half.group(1)}"
                found = expected if expected in entry.get("macro", "") else entry.get("macro")
            else:
                expected, found = flag, entry.get("flag")
            if expected != found:
                errors.append(f"{path}: MBIST_STATUS bit {bit} is {flag}, the RTL gives {found}")
    return errors


def reset_lengths(path):
    tables = list_tables(read(path))
    rows = next((rows for rows in tables if rows and rows[0][:2] == ["Reset", "Minimum length"]), None)
    if rows is None:
        raise DescriptionError(f"{path} has no table of reset lengths")
    return {row[0]: row[1] for row in rows[1:]}


def main():
    parser = argparse.ArgumentParser(description="BIST description of longan_bpd from its RTL.")
    parser.add_argument("--root", default=".", help="checkout whose rtl/ and doc/ are read")
    parser.add_argument("--interface", help="interface document to hold against the RTL")
    parser.add_argument("--engine-netlist", help="final engine netlist that must hold the engine's macros")
    parser.add_argument("--top-netlist", help="final top netlist that must hold the engines and the window RAMs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    interface = os.path.normpath(args.interface or os.path.join(args.root, "doc/interface.rst"))

    try:
        tap = tap_facts(args.root)
        ports = controller_ports(args.root)
        inputs = macro_map(args.root, ports)
        lines = run_probe(args.root, args.work, tap, ports)
        probes = {}
        for line in lines:
            match = re.match(r"^(RESET_DR|IR|DR \d+) (ONES|ZEROS) ([01]+)$", line)
            if match:
                probes.setdefault(match.group(1), {})[match.group(2)] = match.group(3)

        # registers
        errors = []
        ir_length, ir_capture = register(probes["IR"]["ONES"], probes["IR"]["ZEROS"])
        if (ir_length, ir_capture) != (tap["ir_length"], tap["capture"][1]):
            errors.append(f"the probe reads an instruction register of {ir_length} bits capturing {ir_capture:b}")
        reset_register = register(probes["RESET_DR"]["ONES"], probes["RESET_DR"]["ZEROS"])
        instructions = []
        for code in range(2 ** ir_length):
            length, capture = register(probes[f"DR {code}"]["ONES"], probes[f"DR {code}"]["ZEROS"])
            name = tap["instructions"].get(code)
            if name is None:
                if (length, capture) != (1, 0):
                    errors.append(f"code {code:x} has no name in the RTL but a {length}-bit register")
                name = "BYPASS"
            entry = {"code": f"{code:x}", "instruction": name, "length": length, "capture": f"0x{capture:X}"}
            if name == "IDCODE":
                if capture != tap["idcode"]:
                    errors.append(f"IDCODE captures 0x{capture:X}, the RTL constant is 0x{tap['idcode']:X}")
                if (length, capture) != reset_register:
                    errors.append("the first DR scan after a TAP reset does not read the IDCODE")
            instructions.append(entry)

        # march elements and timing
        operations = []
        for line in lines:
            match = re.match(r"^OP \d+ ([rw]) (\d+) ([01])$", line)
            if match:
                operations.append((match.group(1) + match.group(3), int(match.group(2))))
        elements = march(operations, ports["addresses"])
        algorithm = "March C-" if len(elements) == len(MARCH_C_MINUS) and all(
            order in ("any", element["order"]) and sequence == element["operations"]
            for (order, sequence), element in zip(MARCH_C_MINUS, elements)) else "other"
        timing = re.search(r"^TIMING first_op (\d+) last_op (\d+) bist_mode \d+ done (\d+)$", "\n".join(lines), re.M)
        first = re.search(r"^RUN FIRST ([01]+)$", "\n".join(lines), re.M)
        final = re.search(r"^RUN -1 0 -1 STATUS ([01]+) POLLS (\d+)$", "\n".join(lines), re.M)
        if not (timing and first and final):
            raise DescriptionError("the probe's clean run is incomplete")
        if first.group(1)[:2] != "00":
            errors.append("the first MBIST_STATUS capture after ten tck cycles does not show the new run")
        if final.group(1)[:ports["status_bits"]] != "1" + "0" * (ports["status_bits"] - 1):
            errors.append(f"the clean run reads {final.group(1)[:ports['status_bits']]}")

        # status bits
        status = [{"bit": 0, "flag": "done"}, {"bit": 1, "flag": "aborted"}]
        if ports["status_order"][-2:] != ["aborted", "done"]:
            errors.append(f"status is assembled as {ports['status_order']}")
        for line in lines:
            match = re.match(r"^FAIL (-?\d+) (\d+) (-?\d+) STATUS ([01]+) POLLS \d+$", line)
            if not match:
                continue
            engine, macro, window, bits = int(match.group(1)), int(match.group(2)), int(match.group(3)), match.group(4)
            key = ("engine", engine, macro) if engine >= 0 else ("window", 0, window)
            set_bits = [index for index, value in enumerate(bits[:ports["status_bits"]]) if value == "1"]
            if set_bits[:1] != [0] or len(set_bits) != 2 or set_bits[1] < 2:
                errors.append(f"fail input {key} reads status {bits[:ports['status_bits']]}")
                continue
            block, path, cell = inputs[key]
            entry = {"bit": set_bits[1], "macro": f"{block}/{path}" if block else path, "cell": cell,
                     "depth": int(re.search(r"_(\d+)x\d+$", cell).group(1))}
            if block:
                entry.update({"block": block, "fail_bit": macro})
            status.append(entry)
        status.sort(key=lambda entry: entry["bit"])
        if [entry["bit"] for entry in status] != list(range(ports["status_bits"])):
            errors.append(f"status bits {[entry['bit'] for entry in status]} do not cover the register")

        # macros in the final netlists
        texts = {level: read(path) for level, path in (("engine", args.engine_netlist), ("top", args.top_netlist))
                 if path}
        for block, macro_path, cell in inputs.values():
            level = "engine" if block else "top"
            if level in texts and not re.search(rf"^\s*{cell}\s+\\?{re.escape(macro_path)}\s", texts[level], re.M):
                errors.append(f"the {level} netlist has no {cell} {macro_path}")
            if block and "top" in texts and not re.search(rf"^\s*bpd_engine\s+{block}\s", texts["top"], re.M):
                errors.append(f"the top netlist has no engine {block}")

        errors += check_interface(interface, instructions, status, tap["idcode"])
        resets = reset_lengths(interface)
    except (DescriptionError, OSError, KeyError, ValueError, StopIteration) as error:
        print(f"BIST DESCRIPTION FAIL: {error}")
        return 1
    if errors:
        for error in errors:
            print(f"error: {error}")
        print(f"BIST DESCRIPTION FAIL: {len(errors)} disagreements")
        return 1

    names = {entry["instruction"]: entry for entry in instructions}
    codes = {name: int(entry["code"], 16) for name, entry in names.items()}
    first_op, last_op, done = (int(value) for value in timing.groups())
    description = {
        "format": "longan-bpd bist description 1",
        "generator": GENERATOR,
        "design": "longan_bpd",
        "sources": ["rtl/top/bpd_tap.sv", "rtl/top/bpd_mbist_controller.sv", "rtl/top/longan_bpd.sv",
                    "rtl/top/bpd_window_buffer.sv", "rtl/engine/bpd_engine.sv", "rtl/lib"],
        "tap": {
            "ports": {"tck": "tck", "tms": "tms", "tdi": "tdi", "tdo": "tdo", "trst": "trst_n"},
            "ir_length": ir_length,
            "ir_capture": f"{ir_capture:0{ir_length}b}",
            "reset_instruction": "IDCODE",
            "shift_order": "least significant bit first",
            "tdo_edge": tap["tdo_edge"],
            "idcode": f"0x{tap['idcode']:08X}",
            "instructions": instructions,
        },
        "controller": {
            "clock": "clk_core",
            "algorithm": algorithm,
            "addresses": [0, ports["addresses"] - 1],
            "elements": elements,
            "operations_per_address": sum(len(element["operations"]) for element in elements),
            "operations": len(operations),
            "first_operation_cycle": first_op,
            "done_cycle": done,
            "cycle_reference": "clk_core cycles from the rise of bist_mode",
        },
        "status": status,
        "pass": {"done": 1, "aborted": 0, "fail_bits": f"{ports['status_bits'] - 1}:2 all 0"},
        "sequence": [
            {"step": 1, "action": "reset the TAP", "trst_n": resets.get("trst_n")},
            {"step": 2, "action": "IR scan", "instruction": "MBIST_CTRL", "code": f"{codes['MBIST_CTRL']:x}"},
            {"step": 3, "action": "DR scan", "length": names["MBIST_CTRL"]["length"], "tdi": "1",
             "effect": "the request rises at Update-DR"},
            {"step": 4, "action": "wait", "tck_cycles": 10},
            {"step": 5, "action": "IR scan", "instruction": "MBIST_STATUS", "code": f"{codes['MBIST_STATUS']:x}"},
            {"step": 6, "action": "DR scan", "length": names["MBIST_STATUS"]["length"],
             "repeat": "until bit 0 (done) reads 1"},
            {"step": 7, "action": "judge", "pass": "done 1, aborted 0 and every fail bit 0"},
            {"step": 8, "action": "reset the core", "rst_core_n": resets.get("rst_core_n"),
             "effect": "bist_mode falls, the status is cleared and decoding resumes"},
        ],
    }
    with open(args.output, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    print(f"{len(instructions)} instruction codes, {len(elements)} March elements, "
          f"{len(status) - 2} macros in MBIST_STATUS, agrees with {interface}")
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
