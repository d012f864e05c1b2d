#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time

# Runs of 1, 2, ... 12 bits, alternating from 1. Every run length occurs
# once, so a chain that is a cycle long or short cannot match, and every flop
# passes both values and both transitions.
RUNS = 12
PATTERN = "".join(("1" if run % 2 == 0 else "0") * (run + 1) for run in range(RUNS))

PERIOD_NS = 10
RESET_CYCLES = 2
CAPTURE_CYCLES = 64
RETURN_CYCLES = 4
CLOCKS = ("clk_core", "clk_in", "tck")
RESETS = ("rst_core_n", "rst_in_n", "trst_n")
FLAVOURS = ("L", "SL")

# Icarus gives this for path delays in the kit's flop models. A zero-delay run
# does not use them, so it is accepted from the cell file only.
PATH_DELAY_SORRY = "sorry: ifnone with an edge-sensitive path is not supported"

MONITORS = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../tests/monitors/netlist"))
MONITOR_FILES = ("netlist_clock_gate_monitor.sv", "netlist_engine_clock_monitor.sv")
GATE_CELL = r"ICGx\d+_ASAP7_75t_"
ROOT_GATE = ("bpd_engine", "u_clock_gate.u_icg")


def fail(reason):
    print(f"SCAN SHIFT FAIL: {reason}")
    sys.exit(1)


def cell_models(output):
    platform = os.environ.get("FLOW_HOME")
    if not platform:
        fail("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    folder = os.path.join(platform, "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(folder, "empty.v"))
    missing = [path for path in sources if not os.path.isfile(path)]
    if len(sources) < 6 or missing:
        fail(f"ASAP7 cell models missing in {folder}")

    # Flop outputs get 10 ps in the copy. With zero delay, a flop behind a
    # clock gate can see its neighbour's new value in the same time step.
    text = ""
    for path in sources:
        source = open(path).read()
        if "_SEQ_" in os.path.basename(path):
            source, count = re.subn(r"^(\s*)buf \((QN?),", r"\1buf #(0.01) (\2,", source, flags=re.M)
            if count == 0:
                fail(f"no flop outputs found in {path}")
        text += source + "\n"
    for cell in ("SDFHx1_ASAP7_75t_R", "SDFLx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R"):
        if f"module {cell} " not in text:
            fail(f"{cell} is missing from the ASAP7 cell models")

    # the kit ships RVT models only, so the LVT and SLVT names get renamed copies
    modules = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
    copies = [text]
    for flavour in FLAVOURS:
        copies.append(re.sub(r"(\w+_ASAP7_75t)_R\b", rf"\1_{flavour}", modules))
    path = os.path.join(output, "asap7_cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(copies))
    return path


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"scan description {path} not found")
    row = re.compile(r"^(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\w+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(even|odd)\b")
    chains = []
    for line in open(path):
        match = row.match(line.strip())
        if match:
            index, scan_in, scan_out, clock, edges, flops, shift, parity = match.groups()
            chains.append({"index": int(index), "in": int(scan_in), "out": int(scan_out), "clock": clock,
                           "flops": int(flops), "shift": int(shift), "parity": parity})
    if not chains:
        fail(f"no chains in {path}")
    return chains


def ports_of(netlist, module):
    text = open(netlist).read()
    match = re.search(rf"^module {module} \((.*?)^endmodule", text, flags=re.S | re.M)
    if not match:
        fail(f"module {module} not found in {netlist}")
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", match.group(1), flags=re.M):
        ports[name] = (direction, width.strip())
    return ports


def hierarchy(netlists):
    modules = {}
    for path in netlists:
        for name, body in re.findall(r"^module (\w+) \((.*?)^endmodule", open(path).read(), flags=re.S | re.M):
            instances = re.findall(r"^\s*(\w+) (\\\S+|\w+)\s*\(", body, flags=re.M)
            modules[name] = [(cell, instance.lstrip("\\")) for cell, instance in instances]
    return modules


def scan_flops(netlists, top):
    counts = {}
    children = {}
    for name, instances in hierarchy(netlists).items():
        cells = [cell for cell, _ in instances]
        counts[name] = sum(1 for cell in cells if re.match(r"SDF[HL]x\d_ASAP7_75t_", cell))
        children[name] = [cell for cell in cells if not cell.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))]

    def total(module):
        return counts.get(module, 0) + sum(total(child) for child in children.get(module, []))
    if top not in counts:
        fail(f"module {top} not found in the netlists")
    return total(top)


def clock_gates(netlists, top):
    modules = hierarchy(netlists)
    gates = []
    roots = []
    engines = 0

    def visit(module, path):
        nonlocal engines
        engines += module == ROOT_GATE[0]
        for cell, instance in modules.get(module, []):
            if re.match(GATE_CELL, cell):
                gates.append(path + [instance])
                if (module, instance) == ROOT_GATE:
                    roots.append(len(gates) - 1)
            elif cell in modules:
                visit(cell, path + [instance])
    visit(top, [])
    if not gates:
        fail(f"no clock gates found under {top}")
    if len(roots) != engines:
        fail(f"{engines} instances of {ROOT_GATE[0]} but {len(roots)} root gates {ROOT_GATE[1]}")
    return gates, roots


def reference(path, pin):
    parts = [f"\\{part} " if re.search(r"\W", part) else part for part in path]
    return ".".join(["dut"] + parts + [pin])


def wrapper_gates_open(netlists, output):
    # The gates of the clock gate wrapper keep the wrapper's instance name u_icg
    # after flattening. The gates that synthesis inserts are numbered instead.
    pattern = re.compile(r"^(\s*" + GATE_CELL + r"\w+\s+\\\S+\.u_icg\s*\([^;]*?\.SE\()([^)]*)\)", flags=re.S | re.M)
    copies = []
    total = 0
    for netlist in netlists:
        text, count = pattern.subn(r"\g<1>1'b1)", open(netlist).read())
        if count == 0:
            copies.append(netlist)
            continue
        path = os.path.join(output, "open_" + os.path.basename(netlist))
        with open(path, "w") as handle:
            handle.write(text)
        print(f"open: wrapper clock gates with SE tied high: {count}, in {path}")
        copies.append(path)
        total += count
    if total == 0:
        fail("no wrapper clock gate found in the netlists")
    return copies


def cut_hop(netlist, instance, output):
    # The named flop's SI is tied low in a copy, so that its chain breaks there.
    text = open(netlist).read()
    name = re.escape("\\" + instance + " ") if re.search(r"[^\w]", instance) else re.escape(instance + " ")
    pattern = re.compile(r"(" + name + r"\s*\([^;]*?\.SI\()([^)]*)\)", flags=re.S)
    text, count = pattern.subn(r"\g<1>1'b0)", text, count=1)
    if count != 1:
        fail(f"{instance} has no SI pin in {netlist}")
    path = os.path.join(output, "cut_" + os.path.basename(netlist))
    with open(path, "w") as handle:
        handle.write(text)
    print(f"cut: SI of {instance} tied low in {path}")
    return path


def monitor_lines(gates, roots):
    delay = PERIOD_NS / 4
    lines = []
    for number, gate in enumerate(gates):
        lines += [
            f"  netlist_clock_gate_monitor #(.SAMPLE_DELAY({delay})) u_gate_monitor_{number} (",
            f"    .clock       ({reference(gate, 'CLK')}),",
            f"    .enable      ({reference(gate, 'ENA')}),",
            "    .scan_enable (scan_en),",
            f"    .gated_clock ({reference(gate, 'GCLK')})",
            "  );",
        ]
    for number, gate in enumerate(roots):
        lines += [
            f"  netlist_engine_clock_monitor #(.SAMPLE_DELAY({delay})) u_root_monitor_{number} (",
            f"    .clk_core    ({reference(gates[gate][:-1], 'clk_core')}),",
            "    .scan_en     (scan_en),",
            f"    .gated_clock ({reference(gates[gate], 'GCLK')})",
            "  );",
        ]
    return lines


def monitor_summary(gates, roots):
    lines = []
    for number in range(len(gates)):
        monitor = f"u_gate_monitor_{number}"
        lines += [
            f"    open_checks += {monitor}.open_checks;",
            f"    closed_checks += {monitor}.closed_checks;",
            f"    unknown_checks += {monitor}.unknown_checks;",
            f"    if ({monitor}.closed_checks > 0) gates_closed++;",
        ]
    for number, gate in enumerate(roots):
        lines += [
            f"    forced_checks += u_root_monitor_{number}.forced_checks;",
            f"    if (u_gate_monitor_{gate}.closed_checks > 0) roots_closed++;",
        ]
    lines += [
        f"    $display(\"clock gate monitors: gates {len(gates)}, open checks %0d, closed checks %0d,"
        f" unknown checks %0d, gates seen closed %0d\", open_checks, closed_checks, unknown_checks, gates_closed);",
        f"    $display(\"engine clock monitors: root gates {len(roots)}, checks with scan_en high %0d,"
        f" root gates seen closed %0d\", forced_checks, roots_closed);",
    ]
    return lines


def monitored_gate(scope, monitors):
    match = re.fullmatch(r"u_(gate|root)_monitor_(\d+)", scope)
    if not match or not monitors:
        return "an unknown gate"
    gates, roots = monitors
    number = int(match[2]) if match[1] == "gate" else roots[int(match[2])]
    return ".".join(gates[number])


def bench(module, ports, chains, output, monitors):
    width = max(chain["out"] for chain in chains) + 1
    if ports.get("scan_out") != ("output", f"[{width - 1}:0]"):
        fail(f"{module} has no scan_out[{width - 1}:0] to match its description")
    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        if direction == "output":
            connections.append(f".{name}({name if name == 'scan_out' else ''})")
        elif name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif name == "scan_en":
            connections.append(f".{name}(scan_en)")
        elif name in RESETS:
            connections.append(f".{name}(reset_n)")
        elif name == "test_mode":
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f".{name}(scan_in)")
        else:
            connections.append(f".{name}('0)")
    last = max(chain["shift"] for chain in chains) + len(PATTERN)

    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        "  logic clock = 1'b0;",
        "  logic scan_en = 1'b1;",
        "  logic reset_n = 1'b1;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  localparam bit [{len(PATTERN) - 1}:0] PATTERN = {len(PATTERN)}'b{PATTERN[::-1]};",
        f"  int errors [{len(chains)}];",
        f"  int first [{len(chains)}];",
        "  int total = 0;",
        "  int open_checks = 0;",
        "  int closed_checks = 0;",
        "  int unknown_checks = 0;",
        "  int gates_closed = 0;",
        "  int forced_checks = 0;",
        "  int roots_closed = 0;",
        "",
        f"  always #{PERIOD_NS // 2} clock = ~clock;",
        "",
        f"  {module} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
    ]
    if monitors:
        lines += monitor_lines(*monitors) + [""]
    lines += [
        "  function automatic logic expected(int position, bit invert);",
        "    return PATTERN[position] ^ invert;",
        "  endfunction",
        "",
        "  // strobe 1 ns before each rising edge, then drive the next bit",
        "  initial begin",
        "    foreach (errors[c]) begin",
        "      errors[c] = 0;",
        "      first[c] = -1;",
        "    end",
        f"    #{PERIOD_NS // 2 - 1};",
        f"    for (int cycle = 0; cycle <= {last}; cycle++) begin",
    ]
    for number, chain in enumerate(chains):
        invert = "1'b1" if chain["parity"] == "odd" else "1'b0"
        lines += [
            f"      if (cycle >= {chain['shift']} && cycle < {chain['shift'] + len(PATTERN)}"
            f" && scan_out[{chain['out']}] !== expected(cycle - {chain['shift']}, {invert})) begin",
            f"        if (first[{number}] < 0) first[{number}] = cycle;",
            f"        errors[{number}]++;",
            "      end",
        ]
    lines.append("      scan_in = '0;")
    for chain in chains:
        lines.append(f"      if (cycle < {len(PATTERN)}) scan_in[{chain['in']}] = PATTERN[cycle];")
    lines += [
        f"      #{PERIOD_NS};",
        "    end",
        "",
        "    // A clock gate is seen closed only with scan_en low, so the clocks run on in capture from the",
        "    // state that the shift left, and then shift again. The resets are pulsed first, because the",
        "    // shifted state is no valid engine state. Each engine then clears its syndrome store for 36",
        "    // cycles and goes idle, where its root gate closes.",
        "    scan_en = 1'b0;",
        "    reset_n = 1'b0;",
        f"    repeat ({RESET_CYCLES}) #{PERIOD_NS};",
        "    reset_n = 1'b1;",
        f"    repeat ({CAPTURE_CYCLES - RESET_CYCLES}) #{PERIOD_NS};",
        "    scan_en = 1'b1;",
        f"    repeat ({RETURN_CYCLES}) #{PERIOD_NS};",
        "",
    ]
    for number, chain in enumerate(chains):
        label = f"chain {chain['index']} scan_in[{chain['in']}] to scan_out[{chain['out']}] {chain['clock']}" \
            f" shift {chain['shift']} {chain['parity']}: %0d of {len(PATTERN)} bits wrong"
        lines += [
            f"    if (errors[{number}] == 0)",
            f"      $display(\"{label}\", 0);",
            "    else",
            f"      $display(\"{label}, first at cycle %0d\", errors[{number}], first[{number}]);",
        ]
    if monitors:
        lines += monitor_summary(*monitors)
    lines += [
        "    foreach (errors[c]) total += errors[c];",
        "    $display(\"SCAN SHIFT %s\", total == 0 ? \"PASS\" : \"FAIL\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = os.path.join(output, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def run(command, timeout, what):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{what} did not finish in {timeout} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--models", default="models")
    parser.add_argument("--output", required=True)
    parser.add_argument("--cut")
    parser.add_argument("--no-monitors", action="store_true")
    parser.add_argument("--open-wrapper-gates", action="store_true",
                        help="tie SE of the clock gate wrapper's cells high in a copy of the netlists")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    start = time.time()
    missing = [path for path in arguments.netlists if not os.path.isfile(path)]
    if missing:
        fail("netlist not found: " + " ".join(missing))
    macros = sorted(glob.glob(os.path.join(arguments.models, "*.v")))
    if not macros:
        fail(f"no macro models in {arguments.models}")

    chains = read_chains(arguments.chains)
    netlists = list(arguments.netlists)
    if arguments.open_wrapper_gates:
        netlists = wrapper_gates_open(netlists, arguments.output)
    if arguments.cut:
        netlists[0] = cut_hop(netlists[0], arguments.cut, arguments.output)
    flops = scan_flops(netlists, arguments.top)
    chained = sum(chain["flops"] for chain in chains)
    print(f"{flops} scan flops in the netlist, {chained} in the chains of the description")
    if flops != chained:
        fail("the chains do not hold every scan flop")
    ports = ports_of(netlists[0], arguments.top)
    monitors = None
    checkers = []
    if not arguments.no_monitors:
        if "scan_en" not in ports:
            fail(f"{arguments.top} has no scan_en port to compare the clock gates against")
        monitors = clock_gates(netlists, arguments.top)
        checkers = [os.path.join(MONITORS, name) for name in MONITOR_FILES]
        missing = [path for path in checkers if not os.path.isfile(path)]
        if missing:
            fail("monitor not found: " + " ".join(missing))
        print(f"monitored: clock gates {len(monitors[0])}, engine root gates {len(monitors[1])}")
    testbench = bench(arguments.top, ports, chains, arguments.output, monitors)
    cells = cell_models(arguments.output)

    # compile
    image = os.path.join(arguments.output, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, testbench] + checkers + netlists + macros \
        + ["-l", cells]
    compiled = run(command, arguments.timeout, "iverilog")
    messages = (compiled.stdout + compiled.stderr).splitlines()
    with open(os.path.join(arguments.output, "compile.log"), "w") as handle:
        handle.write("\n".join(messages) + "\n")
    if compiled.returncode != 0:
        print("\n".join(messages[-20:]))
        fail(f"iverilog exited with {compiled.returncode}")
    unexpected = [line for line in messages if re.search(r"\b(sorry|error)\b", line, re.I)
                  and not (line.startswith(cells + ":") and PATH_DELAY_SORRY in line)]
    if unexpected:
        print("\n".join(unexpected[:20]))
        fail("iverilog reported unsupported or erroneous code")

    # simulate
    simulated = run(["vvp", "-n", image], arguments.timeout, "simulation")
    log = simulated.stdout + simulated.stderr
    with open(os.path.join(arguments.output, "simulation.log"), "w") as handle:
        handle.write(log)
    lines = log.splitlines()
    results = [line for line in lines if line.startswith("chain ")]
    verdicts = [line for line in lines if line.startswith("SCAN SHIFT ")]
    summaries = [line for line in lines if line.startswith(("clock gate monitors: ", "engine clock monitors: "))]
    reports = re.findall(r"^ERROR: \S+:\d+: (.*)\n.*Scope: scan_shift_tb\.(\w+)", log, flags=re.M)
    print("\n".join(results + summaries))
    for message in dict.fromkeys(message for message, _ in reports):
        scopes = [scope for text, scope in reports if text == message]
        print(f"monitor: {message}")
        print(f"  {len(scopes)} times, first in {scopes[0]} on {monitored_gate(scopes[0], monitors)}")
    print(f"run time {time.time() - start:.0f} s")
    if simulated.returncode != 0:
        fail(f"vvp exited with {simulated.returncode}")
    if len(results) != len(chains) or len(verdicts) != 1:
        fail(f"expected {len(chains)} chain results and one verdict from the testbench")
    if verdicts[0] != "SCAN SHIFT PASS":
        print(verdicts[0])
        sys.exit(1)
    errors = re.findall(r"^(?:ERROR|FATAL)\b.*", log, flags=re.M)
    if errors:
        fail(f"{len(reports)} monitor messages" if reports else errors[0])
    if monitors:
        roots = re.search(r"^engine clock monitors: root gates (\d+), checks with scan_en high (\d+),"
                          r" root gates seen closed (\d+)$", log, flags=re.M)
        if len(summaries) != 2 or not roots:
            fail("the testbench gave no monitor summary")
        if int(roots[2]) == 0 or int(roots[3]) != int(roots[1]):
            fail("a root gate was never checked open under scan_en or never closed without it")
    print(verdicts[0])


if __name__ == "__main__":
    main()
