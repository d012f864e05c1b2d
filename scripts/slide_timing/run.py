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


def build(folder, jobs):
    os.makedirs(folder, exist_ok=True)
    program = os.path.join(folder, "obj", "slide_timing")
    command = [VERILATOR, "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "slide_timing_tb", "--Mdir", os.path.join(folder, "obj"), "-o", "slide_timing",
               *design_files(), os.path.join(HERE, "slide_timing_tb.sv")]
    start = time.time()
    done = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + done.stdout + done.stderr)
    if done.returncode or not os.path.isfile(program):
        fail(f"the build failed, see {folder}/build.log")
    print(f"build {time.time() - start:.0f} s", flush=True)
    return program


def simulate(program, folder, max_iter, slides):
    log = os.path.join(folder, f"max_iter_{max_iter}.log")
    start = time.time()
    done = subprocess.run([program, "+verilator+seed+1", f"+max_iter={max_iter}", f"+slides={slides}"], cwd=folder,
                          capture_output=True, text=True, timeout=3600)
    output = done.stdout + done.stderr
    with open(log, "w") as handle:
        handle.write(output)
    result = re.search(r"^RESULT max_iter \d+ slide_cycles (\d+) slides (\d+) .* from_first_word (\d+)", output, re.M)
    return result, log, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("max_iter", nargs="*", type=int, default=[24, 38, 39])
    parser.add_argument("--build", default="/tmp/slide_timing")
    parser.add_argument("--slides", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    folder = os.path.abspath(arguments.build)
    program = build(folder, arguments.jobs)

    # one simulation per core
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda value: simulate(program, folder, value, arguments.slides), arguments.max_iter))

    failed = False
    for value, (result, log, seconds) in zip(arguments.max_iter, results):
        if not result:
            print(f"max_iter {value} gave no result, see {log}")
            failed = True
            continue
        cycles, slides, from_first_word = result.groups()
        if int(slides) < arguments.slides:
            print(f"max_iter {value}: only {slides} slides ran the full limit on every engine, see {log}")
            failed = True
        print(f"max_iter {value} slide_cycles {cycles} slides {slides} from_first_word {from_first_word}", flush=True)
    print(f"simulation {max(seconds for _, _, seconds in results):.1f} s, logs in {folder}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
