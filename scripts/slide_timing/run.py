#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
VERILATOR = os.environ.get("VERILATOR", "verilator")


def fail(reason):
    print(f"slide timing: {reason}", file=sys.stderr, flush=True)
    sys.exit(1)


def design_files():
    listed = subprocess.run([sys.executable, "flow/synth/design_files.py", "design.json"], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout.split()
    models = sorted(glob.glob(os.path.join(ROOT, "models", "*.v")))
    if not listed or not models:
        fail("no RTL in design.json or no macro models in models/")

    # the root clock gate instantiates the kit's ICG cell, for which the monitors keep a model
    cells = os.path.join(ROOT, "tests", "monitors", "cells.sv")
    return [os.path.join(ROOT, path) for path in listed] + models + [cells]


def build(folder, jobs, top="slide_timing_tb"):
    os.makedirs(folder, exist_ok=True)
    program = os.path.join(folder, "obj", top)
    command = [VERILATOR, "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", top, "--Mdir", os.path.join(folder, "obj"), "-o", top,
               *design_files(), os.path.join(HERE, f"{top}.sv")]
    start = time.time()
    done = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + done.stdout + done.stderr)
    if done.returncode or not os.path.isfile(program):
        fail(f"the build failed, see {folder}/build.log")
    print(f"build {time.time() - start:.0f} s", flush=True)
    return program


def run_logged(program, folder, log, plusargs):
    """Runs a simulation, keeps its output in log and returns that output."""
    done = subprocess.run([program, "+verilator+seed+1", *plusargs], cwd=folder, capture_output=True, text=True,
                          timeout=3600)
    output = done.stdout + done.stderr
    with open(log, "w") as handle:
        handle.write(output)
    return output


def simulate(program, folder, max_iter, slides):
    log = os.path.join(folder, f"max_iter_{max_iter}.log")
    start = time.time()
    output = run_logged(program, folder, log, [f"+max_iter={max_iter}", f"+slides={slides}"])
    result = re.search(r"^RESULT max_iter \d+ slide_cycles (\d+) slides (\d+) .* from_first_word (\d+)", output, re.M)
    slide0 = re.findall(r"^slide 0 engine \d+ .*$", output, re.M)
    return result, slide0, log, time.time() - start


def engine_slide0(folder, jobs, rule, cases):
    """Slide 0 at one engine under four stall patterns, against one rule for the fall of sts_busy."""
    program = build(os.path.join(folder, "engine"), jobs, "engine_slide0_tb")
    log = os.path.join(folder, f"engine_slide0_{rule}.log")
    start = time.time()
    output = run_logged(program, folder, log, [f"+rule={rule}", f"+cases={cases}"])
    for line in re.findall(r"^(?:pattern|MISMATCH) .*$", output, re.M):
        print(line)
    result = re.search(r"^RESULT rule \S+ cases (\d+) matched (\d+) mismatched (\d+) .*$", output, re.M)
    if not result:
        fail(f"the engine simulation gave no result, see {log}")
    print(result.group(0))
    print(f"simulation {time.time() - start:.1f} s, log {log}")
    cases_run, _, mismatched = (int(value) for value in result.groups())
    sys.exit(1 if mismatched or cases_run != 4 * cases else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("max_iter", nargs="*", type=int, default=[24, 38, 39])
    parser.add_argument("--build", default="/tmp/slide_timing")
    parser.add_argument("--slides", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--slide0", choices=["window", "last"],
                        help="instead, slide 0 at one engine against a rule for the fall of sts_busy")
    parser.add_argument("--cases", type=int, default=100, help="slide 0 cases per stall pattern")
    arguments = parser.parse_args()

    folder = os.path.abspath(arguments.build)
    if arguments.slide0:
        engine_slide0(folder, arguments.jobs, arguments.slide0, arguments.cases)
    program = build(folder, arguments.jobs)

    # one simulation per core
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda value: simulate(program, folder, value, arguments.slides), arguments.max_iter))

    failed = False
    for value, (result, slide0, log, seconds) in zip(arguments.max_iter, results):
        if not result:
            print(f"max_iter {value} gave no result, see {log}")
            failed = True
            continue
        cycles, slides, from_first_word = result.groups()
        if int(slides) < arguments.slides:
            print(f"max_iter {value}: only {slides} slides ran the full limit on every engine, see {log}")
            failed = True
        print(f"max_iter {value} slide_cycles {cycles} slides {slides} from_first_word {from_first_word}", flush=True)
        for line in slide0:
            print(f"max_iter {value} {line}", flush=True)
        if len(slide0) != 4 or any("did not end" in line for line in slide0):
            print(f"max_iter {value}: slide 0 did not end at every engine, see {log}")
            failed = True
    print(f"simulation {max(seconds for _, _, _, seconds in results):.1f} s, logs in {folder}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
