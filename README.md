# Longan-BPD

Longan-BPD is a soft-syndrome belief-propagation decoder for two [[144,12,12]] bivariate-bicycle code blocks in a quantum-memory readout controller. A syndrome round of 288 six-bit likelihoods arrives every 1.0 us over a 64-bit AXI4-Stream on an asynchronous 250 MHz clock. Four engines, one for each block and check type, run layered normalized min-sum on a sliding window of six rounds and commit three rounds every 3,000 core cycles. The top level accumulates the Pauli-frame updates and sends them over a 32-bit AXI4-Stream on the 1.0 GHz core clock. The design is built in ASAP7 in two levels: the engine partition `bpd_engine`, hardened once and placed four times, and the top `longan_bpd` with the input FIFO, packet parser, window buffer, TAP and memory BIST.

![Placed engine partition](runs/bpd_engine_place.png)

The design is **not signed off**. Both levels are placed on their designed floorplans and meet setup at the slow corner after placement. The engine partition has its clock tree and global route, which meet setup and hold in func at SS and FF with no overflow. Its detailed routing, the GDS of both levels and the full sign-off run are the open work listed below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slide time at maximum noise (bench_slide_cycles) | at most 3,000 cycles | 1,958 cycles | bench +test=workload, commit bb80ed2 |
| Bench runs, top level and engine | all pass | 11 of 11 at both levels | `signoff run --only design,bench`, commit bb80ed2 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 26 of 30 and 18 of 20; engine 93% and 90% | `signoff run --only mutants`, commit bb80ed2 |
| Engine cells | about 24,000 (ceiling 48,000) | 26,887 after synthesis | `make synth-engine`, RTL of commit b4782bc |
| Top's own cells | about 14,000 (ceiling 28,000) | 9,406 after synthesis | `make synth-top`, RTL of commit b4782bc |
| Whole design | about 110,000 cells, 38 macros | 116,954 cells, 38 macros | `make slvt` on the synthesis netlists of commit b4782bc |
| SLVT share | at most 32% | 0.0% (synthesis netlists) | `make slvt`, commit b4782bc netlists |
| Setup slack after placement, SS, func | within 5% of 1.0 ns | engine +151.9 ps, top +154.7 ps with chains | `make place`, flow of commits cf168b7 and 3add2e6 (chains), runs/place.rst |
| Engine utilization | 54% | 52.4% placed | `make check-floorplan`, commit cf168b7 |
| Engine after clock tree and global route, func | setup and hold met at SS and FF | setup +13.0 ps (SS), +291.1 ps (FF); hold +10.1 ps (SS), +3.4 ps (FF); overflow 0 | `make grt`, commit 3add2e6, runs/bpd_engine_grt.rst |
| Scan shift through every chain | all chains | 8 engine chains and 10 top chains pass | `make -f scripts/scan.mk scan-shift`, commit 98c1d23 |
| Static IR drop, 3% per rail at 1.25 times peak | engine 0.7%, top 1.7% at peak | not measured | open |
| Standard-cell idle power | at most 15% of full load | not measured | open |
| Timing closed in func, shift and bist at SS and FF, routed | all modes | not measured: detailed routing unfinished | open |
| Memory BIST of 38 macros through the TAP | passes on the final netlist | passes on RTL | bench +test=bist, commit bb80ed2 |
| No unknown control output after reset | four-state run | passes on RTL and synthesis netlists | `make fourstate fourstate-gates`, commit 53f14b6 (before the TAP and FIFO changes of b4782bc; not rerun) |

Each figure names the commit whose files made it; the run records under `runs/` give the details. Every SRAM timing and power figure rests on the kit's typical-only register-file views and is an estimate.

## Building

The repository needs the installed tools of the ASAP7 machine image: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the sign-off command `signoff`, which is the project's sign-off and is not part of the repository. The ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`). `build/` holds every output and starts empty in a clean checkout.

| Command | Result |
|---|---|
| `make ci` | the test command: bench, mutants, the engine through placement with the floorplan check, early sign-off at both levels, the four-state and SLVT checks |
| `make synth` | synthesized netlists of both levels |
| `make place` | both levels through placement |
| `make abstract` | engine LEF and Liberty for SS, TT and FF |
| `python3 model/gen_cases.py` | regenerates the bench's test vectors in `tests/cases/` |

CI (`.ci/run`) runs `make ci`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the engine (`rtl/engine`), the top (`rtl/top`) and the wrappers of macros, clock gates and synchronizers (`rtl/lib`) |
| `models/` | simulation models of the three macros |
| `model/` | Python reference model and the generator of the test vectors |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of both levels for the modes func, shift and bist |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the bump map |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | the project's own checks (floorplan, four-state, SLVT) |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table, run records and layout pictures |

## Open items

Closed so far: the specification and review table, the reference model and its cases, the RTL of both levels, the bench (11 runs at both levels), the mutant bars at both levels, placement of both levels, scan stitching and the shift simulation of every chain, the four-state reset check and the SLVT count.

Open, in the order they will be worked:

| Item | State |
|---|---|
| Detailed routing of the engine | second pass reached 4,725 markers from 9,131 when stopped (runs/bpd_engine_route.rst) |
| Engine GDS, routed views for the top, and the engine's full sign-off run | not run |
| Top clock tree, routing and GDS, and the top's full sign-off run | not run; the top's placement waits for the routed engine's views |
| Scan-enable timing in the flow's own mode | the flow mode times scan_en at 1 GHz, which cost 3,914 hold buffers at the clock tree; the SDC should relax it there |
| 23 slew misses on one scan-enable branch after global route | repair_design runs before the last hold repair |
| IR drop at each engine placement, idle power, flat timing, BIST on the final netlist | the project's own scripts for these need routed databases (signoff/pending) |
| Coverage in CI and RTL freeze | not declared |

Each miss that a sign-off run has shown stands in `signoff/pending` with its figure. The sign-off command is the only sign-off, and no level has given SIGNOFF PASS.
