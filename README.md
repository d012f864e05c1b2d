# Longan-BPD

Longan-BPD is a soft-syndrome belief-propagation decoder for two [[144,12,12]] bivariate-bicycle code blocks in a quantum-memory readout controller. A syndrome round of 288 six-bit likelihoods arrives every 1.0 us over a 64-bit AXI4-Stream on an asynchronous 250 MHz clock. Four engines, one for each block and check type, run layered normalized min-sum on a sliding window of six rounds and commit three rounds every 3,000 core cycles. The top level accumulates the Pauli-frame updates and sends them over a 32-bit AXI4-Stream on the 1.0 GHz core clock. The design is built in ASAP7 in two levels: the engine partition `bpd_engine`, hardened once and placed four times, and the top `longan_bpd` with the input FIFO, packet parser, window buffer, TAP and memory BIST.

![Routed top level: the four engines as abstracts, the window RAMs, the standard cells of the spine and channel, and the signal pins](runs/longan_bpd_design.png)

Both levels are signed off at their targets. In the clean build of commit c81e0e4 (`make signoff` from a clean checkout with an empty build folder), `signoff run` gives SIGNOFF PASS for the engine `bpd_engine` and for the top `longan_bpd`, and every project script passes on the outputs (`runs/clean_build.rst`). That record also states what did not go to plan: the engine's verdict comes from a run that an earlier, stopped attempt had left going (its input hashes equal the clean build's files), the checkout moved to d750c47 before the top's run to drop the pending row, and the top's clock-tree stage did not repeat exactly (fixed after the build by leaving out optimize_mirroring). `signoff/pending` is empty. The RTL is frozen at commit b4782bc. The grid under the bumps is pictured in `runs/longan_bpd_grid.png`.

## Targets and results

Figures of the clean build of commit c81e0e4 unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slide time at maximum noise (bench_slide_cycles) | at most 3,000 cycles | 1,958 cycles | clean build of c81e0e4, both levels' sign-off |
| Bench runs, top level and engine | all pass | all pass, RTL and final netlists | clean build of c81e0e4, bench and gatesim checks |
| Coverage of lines and branches | 90% | 100% and 100% at both levels, four exclusions with reasons | clean build, c81e0e4 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 26 of 30 and 18 of 20; engine 28 of 30 and 18 of 20 | clean build, c81e0e4 |
| Engine cells | about 27,000 (first estimate 24,000, ceiling 48,000) | 26,887 after synthesis, 31,822 placed | clean build, c81e0e4 |
| Top's own cells | about 9,500 (first estimate 14,000, ceiling 28,000) | 9,479 after synthesis, 15,262 placed | clean build, c81e0e4 |
| Whole design | about 117,000 cells, 38 macros | 142,550 cells in the final netlists, 38 macros | clean build of c81e0e4, SLVT script |
| Outline (goal fixed at RTL freeze) | engine at most 12,236 um2, top at most 67,418 um2 | 12,235.8 um2 (178.416 x 68.58 um), 67,417.9 um2 (367.2 x 183.6 um) | clean build of c81e0e4, goals check |
| Setup, func and bist, SS | 0 or better | engine +13.6 ps, top +68.0 ps | clean build, c81e0e4 |
| Hold, every mode | 0 or better | engine +5.0 ps (FF), top +7.6 ps (FF) | clean build, c81e0e4 |
| Port skew, SS | at most 50 ps | engine 20.6 ps, top 35.8 ps | clean build, c81e0e4 |
| Clock-pin slew, TT | at most 60 ps | engine 23.8 ps, top 37.1 ps | clean build, c81e0e4 |
| Static IR drop at peak | engine 0.7%, top 1.7% per rail | engine 0.48% (VSS), top 1.20% (VDD) | clean build, c81e0e4 |
| IR drop at each engine placement, 1.25 times peak | at most 3% per rail | 2.07% at worst (u_engine2, VSS) | clean build of c81e0e4, `make ir-placement` |
| DRC, LVS, routing | no error | clean at both levels, 0 router markers | clean build, c81e0e4 |
| Power, iterating window, TT | | engine 37.6 mW (macros 14.8), top 157.9 mW (engines and macros 156.3) | clean build, c81e0e4 |
| Flat timing across the hierarchy | all modes closed | setup +14 ps (SS), hold +5 ps (FF), every mode | clean build of c81e0e4, `make flat-timing` |
| Standard-cell idle power | at most 15% of full load | 5.1% (4.88 mW idle against 96.6 mW iterating, TT) | clean build of c81e0e4, `make idle-power` |
| SLVT share | at most 32% | 0.8% of 142,550 cells | clean build of c81e0e4, `make slvt` |
| Memory BIST of 38 macros through the TAP | passes on the final netlist | passes, 38 of 38 macros | clean build of c81e0e4, `make bist-gates` |
| Scan shift through every chain | all chains | all 18 chains pass on the final netlists | clean build of c81e0e4, scan-shift |
| No unknown control output after reset | four-state run | passes, 43 control outputs | clean build of c81e0e4, `make fourstate-gates` |

Every SRAM timing and power figure rests on the kit's typical-only register-file views and is an estimate, and so does every top-level figure that rests on the engine's abstract.

## Building

The repository needs the installed tools of the ASAP7 machine image: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the sign-off command `signoff`, which is the project's sign-off and is not part of the repository. Only SIGNOFF PASS from that command signs a level off. The ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`). `build/` holds every output and starts empty in a clean checkout.

| Command | Result |
|---|---|
| `make ci` | the test command: bench, mutants, coverage, the engine through placement with the floorplan check, early sign-off at both levels, the four-state and SLVT checks |
| `make synth` | synthesized netlists of both levels |
| `make place` | both levels through placement |
| `make final abstract` | the engine's routed database, GDS, netlist, SPEF, and its LEF and Liberty for SS, TT and FF |
| `make top-final top-image` | the top's routed database, GDS, netlist, SPEF and layout picture |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, one SDC a mode, and the scan and BIST descriptions (JSON) for both levels, in build/handoff |
| `make handoff-check handoff-check-bad` | read-back checks of the hand-off views, and the bad cases that each must reject |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels and the project's own checks; takes hours |
| `make flat-timing ir-placement idle-power bist-gates fourstate-gates` | the project's own checks on the sign-off outputs |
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
| `scripts/` | the project's own checks (floorplan, scan shift, four-state, SLVT, flat timing, IR at each engine placement, idle power, memory BIST on the final netlist) |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table, run records and layout pictures |

## Open items

Closed: the specification and review table, the reference model and its cases, the RTL of both levels (frozen at b4782bc), the bench, coverage and mutants at both levels (all in CI), scan stitching and the shift simulation, routing of both levels with no router marker, sign-off of both levels (SIGNOFF PASS in the clean build of c81e0e4), the project's own checks on its outputs, the interface and integration documents, and the hand-off views with their scan and BIST descriptions and read-back checks.

Open, in the order they will be worked:

| Item | State |
|---|---|
| One uninterrupted `make signoff` | the clean build needed the steps listed in `runs/clean_build.rst`; the release build must run through at one commit |
| Repeatability of the top | optimize_mirroring flipped two or three cells from run to run in the top's clock-tree stage; it is now left out (two runs without it are identical), so the top needs a rebuild and sign-off at the release |
| Surviving mutants | checks for six survivors exist on branch bench-monitors but reach inside the design, which the design check rejects; five survivors are equivalent |
| Liberty supply pins | write_timing_model gives VDD and VSS as plain inputs, not pg_pin groups |
| Engine hold at FF | +5.0 ps, on the register-file read address; the next engine rebuild should raise the hold margin |
| Release 1.0 | not yet made: `make handoff` from the release build, `signoff run --release` and the tag. `make ci` (through `.ci/run`, empty HOME, new build folder) took 17 min 58 s at commit 75897ad on the development machine with nothing else running |

The sign-off command is the only sign-off. Both levels have given SIGNOFF PASS.
