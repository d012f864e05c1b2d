#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MODES = ("func", "shift", "bist")
CORNERS = ("ss", "tt", "ff")


def fail(reason):
    print(f"FLAT TIMING FAIL: {reason}")
    sys.exit(1)


def parasitics(folder, corner):
    found = glob.glob(os.path.join(folder, "parasitics", "*.spef"))
    named = [path for path in found if os.path.basename(path).lower() == f"{corner}.spef"]
    if len(named) != 1:
        fail(f"no {corner.upper()}.spef among {len(found)} files in {folder}/parasitics")
    return named[0]


def session(mode, corner, arguments):
    label = f"{mode}_{corner}"
    spefs = {"TOP_SPEF": "", "ENGINE_SPEF": ""}
    if arguments.parasitics:
        spefs = {"TOP_SPEF": arguments.spefs[arguments.top, corner], "ENGINE_SPEF": arguments.spefs[arguments.engine, corner]}
    environment = dict(os.environ, CORNER=corner, MODE=mode, THREADS=str(arguments.threads), OUTPUT=arguments.output,
                       TOP_NETLIST=arguments.top_netlist, ENGINE_NETLIST=arguments.engine_netlist,
                       TOP_SDC=arguments.top_sdc, ENGINE_SDC=arguments.engine_sdc, **spefs)
    log = os.path.join(arguments.output, f"{label}.log")
    try:
        with open(log, "w") as handle:
            finished = subprocess.run(["sta", "-no_splash", "-exit", SCRIPT], env=environment, stdout=handle,
                                      stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except FileNotFoundError:
        return label, "sta not found"
    except subprocess.TimeoutExpired:
        return label, f"sta did not finish in {arguments.timeout} s; see {log}"
    text = open(log).read()
    if finished.returncode != 0 or re.search(r"^Error", text, re.M):
        return label, f"sta stopped with an error; see {log}"
    worst = dict(re.findall(r"^worst slack (max|min) (\S+)$", text, re.M))
    total = dict(re.findall(r"^tns (max|min) (\S+)$", text, re.M))
    annotation = re.search(r"^UNANNOTATED (\d+) PARTIAL (\d+)", text, re.M)
    levels = re.search(r"^hold by level engine (\S+) top (\S+)$", text, re.M)
    if set(worst) != {"max", "min"} or set(total) != {"max", "min"} or (arguments.parasitics and not annotation):
        return label, f"no slack or annotation report in {log}"
    if not levels:
        return label, f"no hold by level in {log}"
    macros = re.findall(r"^macro derate (\S+) instances (\d+) early (\S+) late (\S+)$", text, re.M)
    reported = re.search(r"^macro derates reported (\d+)$", text, re.M)
    if not reported or int(reported[1]) != len(macros):
        return label, f"no complete macro derate report in {log}"
    try:
        slacks = {check: (float(worst[side]), float(total[side])) for check, side in (("setup", "max"), ("hold", "min"))}
        # "none": no endpoint of that level lies under the 50 ps that the script reads
        slacks["by level"] = tuple(None if value == "none" else float(value) for value in levels.groups())
    except ValueError:
        return label, f"unreadable slack in {log}"
    if any(value is not None and abs(value) == float("inf") for pair in slacks.values() for value in pair):
        return label, f"no timed path in {log}"
    if arguments.parasitics and int(annotation[1]) + int(annotation[2]):
        return label, f"{int(annotation[1]) + int(annotation[2])} loaded drivers lack parasitics; see {log}"
    try:
        slacks["macros"] = {name: (int(count), float(early), float(late)) for name, count, early, late in macros}
    except ValueError:
        return label, f"unreadable macro derate in {log}"
    return label, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--engine", required=True, help="sign-off folder of the engine")
    parser.add_argument("--top-netlist")
    parser.add_argument("--engine-netlist")
    parser.add_argument("--parasitics", choices=("extracted", "none"), default="extracted")
    parser.add_argument("--output", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--engine-hold-floor", type=float, default=0.0,
                        help="least hold slack in ns at any endpoint inside an engine instance")
    parser.add_argument("--top-sdc", default=os.path.join(ROOT, "constraints", "longan_bpd.sdc"))
    parser.add_argument("--engine-sdc", default=os.path.join(ROOT, "constraints", "bpd_engine.sdc"),
                        help="the engine's constraints, whose macro derates the flat session applies")
    parser.add_argument("--macro-derate", type=float, default=0.10,
                        help="least derate of a macro's own delays, early and late, since its view is typical only")
    arguments = parser.parse_args()
    arguments.top_netlist = arguments.top_netlist or os.path.join(arguments.top, "layout", "final.v")
    arguments.engine_netlist = arguments.engine_netlist or os.path.join(arguments.engine, "layout", "final.v")
    arguments.parasitics = arguments.parasitics == "extracted"
    arguments.output = os.path.abspath(arguments.output)
    arguments.top_sdc = os.path.abspath(arguments.top_sdc)
    arguments.engine_sdc = os.path.abspath(arguments.engine_sdc)

    if missing := [path for path in (arguments.top_netlist, arguments.engine_netlist, arguments.top_sdc,
                                     arguments.engine_sdc) if not os.path.isfile(path)]:
        fail("missing " + " ".join(missing))
    if arguments.parasitics:
        arguments.spefs = {(folder, corner): os.path.abspath(parasitics(folder, corner))
                           for folder in (arguments.top, arguments.engine) for corner in CORNERS}
    os.makedirs(arguments.output, exist_ok=True)

    start = time.time()
    runs = [(mode, corner) for corner in CORNERS for mode in MODES]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        outcomes = dict(pool.map(lambda run: session(*run, arguments), runs))

    lines = [f"top {arguments.top_netlist}", f"engine {arguments.engine_netlist}",
             "parasitics " + ("extracted, SS, TT and FF" if arguments.parasitics else "none, so wires have no delay"),
             f"engine hold floor {arguments.engine_hold_floor:.3f} ns",
             f"{'mode':<7}{'corner':<8}{'setup ns':>10}{'setup tns':>13}{'hold ns':>10}{'hold tns':>13}"
             f"{'engine hold':>13}{'top hold':>10}"]
    errors, negative, thin, underated, macros = [], [], [], {}, {}
    for mode, corner in runs:
        outcome = outcomes[f"{mode}_{corner}"]
        if isinstance(outcome, str):
            errors.append(f"{mode} {corner.upper()}: {outcome}")
            continue
        (setup, setup_total), (hold, hold_total) = outcome["setup"], outcome["hold"]
        engine, top = (">0.050" if value is None else f"{value:.4f}" for value in outcome["by level"])
        lines.append(f"{mode:<7}{corner.upper():<8}{setup:>10.3f}{setup_total:>13.3f}{hold:>10.3f}{hold_total:>13.3f}"
                     f"{engine:>13}{top:>10}")
        negative += [f"{check} {mode} {corner.upper()}" for check, slack in (("setup", setup), ("hold", hold)) if slack < 0]
        for name, (count, early, late) in outcome["macros"].items():
            macros[name] = count
            if early > 1 - arguments.macro_derate + 1e-9 or late < 1 + arguments.macro_derate - 1e-9:
                underated.setdefault(f"{name} (early {early:.3f}, late {late:.3f})", []).append(
                    f"{mode} {corner.upper()}")
        engine_hold = outcome["by level"][0]
        if engine_hold is not None and engine_hold < arguments.engine_hold_floor:
            thin.append(f"{mode} {corner.upper()} {engine_hold:.4f} ns")
    lines.append("macros " + (", ".join(f"{name} x{count}" for name, count in sorted(macros.items())) or "none"))
    lines.append(f"run time {time.time() - start:.0f} s")
    if errors:
        verdict = "FLAT TIMING FAIL: " + "; ".join(errors)
    elif underated:
        verdict = (f"FLAT TIMING FAIL: macros timed without their {arguments.macro_derate:.0%} derate: "
                   + "; ".join(f"{name} in {', '.join(runs)}" for name, runs in sorted(underated.items())))
    elif negative:
        verdict = "FLAT TIMING FAIL: negative slack in " + ", ".join(negative)
    elif thin:
        verdict = (f"FLAT TIMING FAIL: engine hold under the floor of {arguments.engine_hold_floor:.3f} ns in "
                   + ", ".join(thin))
    else:
        verdict = ("FLAT TIMING PASS: no negative slack in 3 modes at SS, TT and FF, engine hold at least "
                   f"{arguments.engine_hold_floor:.3f} ns, and every macro derated by {arguments.macro_derate:.0%}")
    if not arguments.parasitics:
        verdict += " (without parasitics)"
    lines.append(verdict)

    with open(os.path.join(arguments.output, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if errors or underated or negative or thin else 0


if __name__ == "__main__":
    sys.exit(main())
