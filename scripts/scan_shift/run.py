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
CLOCKS = ("clk_core", "clk_in", "tck")
RESETS = ("rst_core_n", "rst_in_n", "trst_n")
FLAVOURS = ("L", "SL")

# Icarus gives this for path delays in the kit's flop models. A zero-delay run
# does not use them, so it is accepted from the cell file only.
PATH_DELAY_SORRY = "sorry: ifnone with an edge-sensitive path is not supported"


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


def scan_flops(netlists, top):
    counts = {}
    children = {}
    for path in netlists:
        for name, body in re.findall(r"^module (\w+) \((.*?)^endmodule", open(path).read(), flags=re.S | re.M):
            cells = re.findall(r"^\s*(\w+) \S+\s*\(", body, flags=re.M)
            counts[name] = sum(1 for cell in cells if re.match(r"SDF[HL]x\d_ASAP7_75t_", cell))
            children[name] = [cell for cell in cells if not cell.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))]

    def total(module):
        return counts.get(module, 0) + sum(total(child) for child in children.get(module, []))
    if top not in counts:
        fail(f"module {top} not found in the netlists")
    return total(top)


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


def bench(module, ports, chains, output):
    width = max(chain["out"] for chain in chains) + 1
    if ports.get("scan_out") != ("output", f"[{width - 1}:0]"):
        fail(f"{module} has no scan_out[{width - 1}:0] to match its description")
    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        if direction == "output":
            connections.append(f".{name}({name if name == 'scan_out' else ''})")
        elif name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif name in ("scan_en", "test_mode") or name in RESETS:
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
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  localparam bit [{len(PATTERN) - 1}:0] PATTERN = {len(PATTERN)}'b{PATTERN[::-1]};",
        f"  int errors [{len(chains)}];",
        f"  int first [{len(chains)}];",
        "  int total = 0;",
        "",
        f"  always #{PERIOD_NS // 2} clock = ~clock;",
        "",
        f"  {module} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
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
    if arguments.cut:
        netlists[0] = cut_hop(netlists[0], arguments.cut, arguments.output)
    flops = scan_flops(netlists, arguments.top)
    chained = sum(chain["flops"] for chain in chains)
    print(f"{flops} scan flops in the netlist, {chained} in the chains of the description")
    if flops != chained:
        fail("the chains do not hold every scan flop")
    ports = ports_of(netlists[0], arguments.top)
    testbench = bench(arguments.top, ports, chains, arguments.output)
    cells = cell_models(arguments.output)

    # compile
    image = os.path.join(arguments.output, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, testbench] + netlists + macros + ["-l", cells]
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
    results = [line for line in log.splitlines() if line.startswith("chain ")]
    verdicts = [line for line in log.splitlines() if line.startswith("SCAN SHIFT ")]
    print("\n".join(results))
    print(f"run time {time.time() - start:.0f} s")
    if simulated.returncode != 0:
        fail(f"vvp exited with {simulated.returncode}")
    if len(results) != len(chains) or len(verdicts) != 1:
        fail(f"expected {len(chains)} chain results and one verdict from the testbench")
    print(verdicts[0])
    sys.exit(0 if verdicts[0] == "SCAN SHIFT PASS" else 1)


if __name__ == "__main__":
    main()
