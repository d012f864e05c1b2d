#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

MONITORS = "tests/monitors"
PLANT_PLUSARG = "+plant_window_fault"
VERILATOR = os.environ.get("VERILATOR", "verilator")

# the planted stuck bit needs a finished memory BIST run
PLANTED_TEST = "+test=bist"

# The warnings and start state are the sign-off bench's. The C++ is built at -O0 because the
# bench's one long process takes minutes to optimize and the runs are short.
VERILATOR_FLAGS = ["--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]


def fail(reason):
    print(f"MONITORS FAIL: {reason}", flush=True)
    sys.exit(1)


def expand(root, patterns, where):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(os.path.join(root, pattern)))
        if not matches:
            fail(f"{where} lists {pattern}, which matches no file")
        files += [os.path.relpath(path, root) for path in matches]
    return files


def modules_of(paths, root):
    names = set()
    for path in paths:
        text = open(os.path.join(root, path), errors="replace").read()
        names |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    return names


def bench_setups(root):
    configs = ["design.json"] + sorted(os.path.relpath(path, root) for path in glob.glob(os.path.join(root, "designs", "*.json")))
    setups = []
    for config in configs:
        design = json.load(open(os.path.join(root, config)))
        bench = design.get("bench")
        if not bench:
            continue
        files = expand(root, design["files"], config) + expand(root, bench["files"], config)
        models = []
        defined = modules_of(files, root)
        for macro in design.get("macros", []):
            if macro in defined:
                continue
            model = os.path.join("models", f"{macro}.v")
            if not os.path.isfile(os.path.join(root, model)):
                fail(f"{config}: macro {macro} has no model {model}")
            models.append(model)
        files = list(dict.fromkeys(files + models))
        period = design["clocks"][0]["period_ns"]
        if not bench.get("plusargs"):
            fail(f"{config}: the bench has no plusargs")
        setups.append({"config": config, "top": bench["top"], "files": files, "period": period,
                       "plusargs": bench["plusargs"]})
    if not setups:
        fail("no bench found in design.json or designs/")
    return setups


def merge(setups):
    """One build for benches with the same top, files and clock period."""
    builds = []
    for setup in setups:
        key = (setup["top"], frozenset(setup["files"]), setup["period"])
        match = next((build for build in builds if build["key"] == key), None)
        if match:
            match["configs"].append(setup["config"])
            match["plusargs"] = list(dict.fromkeys(match["plusargs"] + setup["plusargs"]))
        else:
            builds.append(dict(setup, key=key, configs=[setup["config"]]))
    return builds


def patched_copy(root, patch, output):
    source = os.path.join(output, "source")
    shutil.rmtree(source, ignore_errors=True)
    shutil.copytree(os.path.join(root, "rtl"), os.path.join(source, "rtl"))
    with open(patch) as handle:
        if not handle.readline().lower().startswith("deliberate test mutation"):
            fail(f"{patch} does not open with its deliberate test mutation line")
    try:
        done = subprocess.run(["patch", "-s", "-p1", "--batch", "--forward", "-d", source, "-i", os.path.abspath(patch)],
                              capture_output=True, text=True)
    except FileNotFoundError:
        fail("patch not found")
    if done.returncode:
        fail(f"{patch} does not apply: {(done.stdout + done.stderr).strip()[:300]}")
    return source


def build(root, setup, folder, source):
    os.makedirs(folder, exist_ok=True)
    monitors = expand(root, [os.path.join(MONITORS, "*.sv")], "the monitor folder")
    files = []
    for path in setup["files"] + monitors:
        if source and path.startswith("rtl" + os.sep):
            path = os.path.join(source, path)
        files.append(path)
    program = os.path.join(folder, "obj", "bench")
    command = [VERILATOR, *VERILATOR_FLAGS, "--top-module", setup["top"], "--Mdir", os.path.join(folder, "obj"),
               "-o", "bench", *files]
    with open(os.path.join(folder, "build.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    start = time.time()
    try:
        done = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        fail(f"{VERILATOR} not found")
    except subprocess.TimeoutExpired:
        fail(f"the {setup['top']} build did not finish in 1800 s")
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        handle.write(done.stdout + done.stderr)
    if done.returncode or not os.path.isfile(program):
        first = re.search(r"^%Error.*", done.stdout + done.stderr, re.M)
        fail(f"the {setup['top']} bench does not build: {first[0] if first else 'exit ' + str(done.returncode)}; see {log}")
    print(f"build {setup['top']} for {', '.join(setup['configs'])}: {time.time() - start:.0f} s", flush=True)
    return program


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(output, code):
    """Monitor messages and the reason that the run is no pass, or None."""
    messages = list(dict.fromkeys(re.findall(r"Assertion failed in \S+: (.*)", output)))
    body = re.split(r"^- \S+: Verilog \$finish", output, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.splitlines()
             if line.strip() and not line.startswith(("- ", "FIGURE "))]
    stop = re.search(r"%(?:Error|Fatal).*", output)
    if messages:
        return messages, messages[0]
    if "BENCH FAIL" in output:
        return messages, re.search(r"BENCH FAIL.*", output)[0]
    if stop:
        return messages, stop[0]
    if code:
        return messages, f"the bench exited with {code}"
    if lines[-1:] != ["BENCH PASS"]:
        return messages, f"the last line is {lines[-1]!r}, not BENCH PASS" if lines else "no verdict"
    return messages, None


def run(root, program, plusargs, period, folder, timeout):
    arguments = plusargs.split()
    if PLANTED_TEST in arguments:
        arguments.append(PLANT_PLUSARG)
    arguments.append(f"+period_ns={period}")
    log = os.path.join(folder, "runs", run_name(plusargs) + ".log")
    start = time.time()
    try:
        done = subprocess.run([os.path.abspath(program), "+verilator+seed+1", *arguments], cwd=root,
                              capture_output=True, text=True, timeout=timeout)
        output, code = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        with open(log, "w") as handle:
            handle.write(output)
        return [], f"no verdict after {timeout} s", [], time.time() - start
    with open(log, "w") as handle:
        handle.write(output)
    notes = re.findall(r"^window fault plant:.*", output, re.M)
    messages, trouble = judge(output, code)
    return messages, trouble, notes, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--patch", help="a mutation of rtl/, applied to a copy in the output folder")
    parser.add_argument("--output", required=True)
    parser.add_argument("--timeout", type=int, default=120)
    arguments = parser.parse_args()

    root = os.path.abspath(arguments.root)
    output = os.path.abspath(arguments.output)
    os.makedirs(output, exist_ok=True)
    source = patched_copy(root, arguments.patch, output) if arguments.patch else None
    if arguments.patch:
        print(f"patched copy of rtl/ with {arguments.patch}", flush=True)

    builds = merge(bench_setups(root))
    if not any(PLANTED_TEST in plusargs.split() for build in builds for plusargs in build["plusargs"]):
        fail(f"no run has {PLANTED_TEST}, so the window RAM fault would never be planted")

    failed = 0
    monitor_messages = []
    for setup in builds:
        folder = os.path.join(output, setup["top"])
        shutil.rmtree(os.path.join(folder, "runs"), ignore_errors=True)
        os.makedirs(os.path.join(folder, "runs"))
        program = build(root, setup, folder, source)

        # two runs at a time
        with ThreadPoolExecutor(max_workers=2) as pool:
            results = list(pool.map(lambda plusargs: run(root, program, plusargs, setup["period"], folder, arguments.timeout),
                                    setup["plusargs"]))
        for plusargs, (messages, trouble, notes, seconds) in zip(setup["plusargs"], results):
            verdict = f"FAIL, {trouble}" if trouble else "pass"
            print(f"{run_name(plusargs)}: {verdict} ({seconds:.1f} s)")
            for note in notes:
                print(f"  {note}")
            failed += bool(trouble)
            monitor_messages += messages

    for message in dict.fromkeys(monitor_messages):
        print(f"monitor: {message}")
    if failed:
        fail(f"{failed} runs did not pass")
    print("MONITORS PASS")


if __name__ == "__main__":
    main()
