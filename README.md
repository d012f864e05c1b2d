# Longan-BPD

Longan-BPD is a soft-syndrome belief-propagation decoder for two [[144,12,12]] bivariate-bicycle code blocks in a quantum-memory readout controller. A syndrome round of 288 six-bit likelihoods arrives every 1.0 us over a 64-bit AXI4-Stream on an asynchronous 250 MHz clock. Four engines, one for each block and check type, run layered normalized min-sum on a sliding window of six rounds and commit three rounds every 3,000 core cycles. The top level accumulates the Pauli-frame updates and sends them over a 32-bit AXI4-Stream on the 1.0 GHz core clock. The design is built in ASAP7 in two levels: the engine partition `bpd_engine`, hardened once and placed four times, and the top `longan_bpd` with the input FIFO, packet parser, window buffer, TAP and memory BIST.

![Routed top level: the four engines as abstracts, the window RAMs, the standard cells of the spine and channel, and the signal pins](runs/longan_bpd_design.png)

Release 1.1 (tag v1.1) is release 1.0 with a hold ECO on the engine. The RTL (frozen at b4782bc), the engine's pins, outline and LEF, and the top's routed database are those of release 1.0. The ECO in `eco/` raised the engine's worst hold at FF from +5.0 ps to +18.6 ps, with setup +13.5 ps at SS (from +13.6), by 3,005 same-footprint threshold-voltage and delay-cell swaps and 9 hold buffers (`runs/bpd_engine_eco.rst`). Its figures come from one `make signoff` of commit 45bd844 from a clean checkout, with `build/` a link to a new, empty folder, which ran through in one piece in 3 h 18 min (11:43 to 15:01 UTC, exit status 0, `runs/release_1_1_build.rst`). It remade release 1.0's databases, ran the ECO and the top's final stage with the new engine, and on its outputs `signoff run` gives SIGNOFF PASS for both levels of release 1.1 (`signoff/bpd_engine_eco.toml`, `signoff/longan_bpd_eco.toml`), `signoff run --release` gives SIGNOFF PASS at both levels, release 1.0's runs of both levels give SIGNOFF PASS, and every project script passes. Flat timing derates the macros of both levels by 10%, as each level's own sign-off does, and reads +16.4 ps of hold at FF at the engines' endpoints, against a floor of 15 ps, and +7.8 ps at the top's own. Every sign-off figure of both releases equals that of the two earlier release 1.1 builds (of c41508b, in one piece, and of 0b781ae, finished by hand), and `runs/signoff.csv` came out of its `--record` runs unchanged. The tag v1.1 stays on the commit that recorded the build of c41508b; the commits since then change the flat-timing check, documents and records, and no design, constraint, flow or sign-off file. `signoff/pending` is empty.

Release 1.0 (tag v1.0) is signed off at its targets. `make signoff` from a clean checkout of commit 329739a, with an empty build folder on a new machine, ran through in one piece (22:01 to 02:48 UTC): `signoff run` gives SIGNOFF PASS for the engine `bpd_engine` and for the top `longan_bpd`, `signoff run --release` gives SIGNOFF PASS at both levels on the same outputs, and every project script passes (`runs/release_build.rst`). `signoff/pending` was empty at release 1.0. The RTL is frozen at commit b4782bc. The commits from 329739a to v1.0 change no design, constraint, flow or sign-off file: they add the pg_pin supplies of the hand-off Liberty copies, the white-box monitors, and the records, and `make handoff`, its read-back checks and the monitors ran from the release commit on that build. The grid under the bumps is pictured in `runs/longan_bpd_grid.png`.

## Targets and results

Figures of the release 1.1 build (one `make signoff` of commit 45bd844, `runs/release_1_1_build.rst`) unless the row names another run; the rows on the bench, coverage, mutants, cells of the top and outline did not change from release 1.0.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slide time at maximum noise (bench_slide_cycles) | at most 3,000 cycles | 1,958 cycles | release build of 329739a, both levels' sign-off |
| Bench runs, top level and engine | all pass | all pass, RTL and final netlists | release build of 329739a, bench and gatesim checks |
| Coverage of lines and branches | 90% | 100% and 100% at both levels, four exclusions with reasons | release build of 329739a |
| Mutants caught | 26 of 30, 14 of 20 in control | top 26 of 30 and 18 of 20; engine 28 of 30 and 18 of 20 | release build of 329739a |
| Engine cells | about 27,000 (first estimate 24,000, ceiling 48,000) | 26,887 after synthesis, 31,831 placed (31,822 in release 1.0, and 9 hold buffers) | release 1.1 build of 45bd844 |
| Top's own cells | about 9,500 (first estimate 14,000, ceiling 28,000) | 9,479 after synthesis, 15,364 placed | release build of 329739a |
| Whole design | about 117,000 cells, 38 macros | 142,688 cells in the final netlists (142,652 in release 1.0), 38 macros | release 1.1 build of 45bd844, SLVT script |
| Outline (goal fixed at RTL freeze) | engine at most 12,236 um2, top at most 67,418 um2 | 12,235.8 um2 (178.416 x 68.58 um), 67,417.9 um2 (367.2 x 183.6 um) | release build of 329739a, goals check |
| Setup, func and bist, SS | 0 or better | engine +13.5 ps, top +69.0 ps (release 1.0: +13.6 ps, +69.0 ps) | release 1.1 build of 45bd844 |
| Hold, every mode | 0 or better | engine +18.6 ps (FF), top +7.8 ps (FF, the top's own endpoints) (release 1.0: +5.0 ps, +7.8 ps) | release 1.1 build of 45bd844 |
| Engine hold, release 1.1 (the ECO's own configuration) | at least +15 ps at FF in every mode, setup at least +10 ps, every other bar met | hold +18.6 ps, setup +13.5 ps, 0 slew or load misses (worst slew 299.9 ps, as in release 1.0), [frozen] 7 of 7 | release 1.1 build of 45bd844, `signoff run signoff/bpd_engine_eco.toml` (`runs/bpd_engine_eco.rst`, picture `runs/bpd_engine_eco.png`) |
| Port skew, SS | at most 50 ps | engine 20.7 ps, top 37.8 ps | release 1.1 build of 45bd844 |
| Clock-pin slew, TT | at most 60 ps | engine 23.8 ps, top 35.1 ps | release 1.1 build of 45bd844 |
| Static IR drop at peak | engine 0.7%, top 1.7% per rail | engine 0.48% (VSS), top 1.19% (VDD) | release 1.1 build of 45bd844 |
| IR drop at each engine placement, 1.25 times peak | at most 3% per rail | 2.06% at worst (u_engine2, VSS) | release 1.1 build of 45bd844, `make ir-placement` |
| DRC, LVS, routing | no error | clean at both levels, 0 router markers | release 1.1 build of 45bd844 |
| Power, iterating window, TT | | engine 37.4 mW (macros 14.8), top 157.1 mW (engines and macros 155.5); release 1.0: 37.6 and 157.9 mW | release 1.1 build of 45bd844 |
| Flat timing across the hierarchy | all modes closed | setup +13 ps (SS), hold +8 ps (FF) at the top's own endpoints and +16.4 ps (FF) inside the engines (floor 15 ps), in every mode at SS, TT and FF, with every macro of both levels derated by 10%; release 1.0: +14, +5 ps (with the top's macros derated only) | release 1.1 build of 45bd844, `make flat-timing` |
| Standard-cell idle power | at most 15% of full load | 5.1% (4.86 mW idle against 95.9 mW iterating, TT) | release 1.1 build of 45bd844, `make idle-power` |
| SLVT share | at most 32% | 0.8% of 142,688 cells | release 1.1 build of 45bd844, `make slvt` |
| Memory BIST of 38 macros through the TAP | passes on the final netlist | passes, 38 of 38 macros | release 1.1 build of 45bd844, `make bist-gates` |
| Scan shift through every chain | all chains | all 18 chains pass on the final netlists, and the clock-gate monitors catch the open wrapper gates | release 1.1 build of 45bd844, scan-shift |
| No unknown control output after reset | four-state run | passes, 43 control outputs | release 1.1 build of 45bd844, `make fourstate-gates` |
| Release bars | `signoff run --release` passes at both levels | SIGNOFF PASS at both levels of release 1.1 (`bpd_engine_eco`, `longan_bpd_eco`), as of release 1.0 | release 1.1 build of 45bd844, release runs |
| Survivors that show only inside the design | each caught by a test | 5 of 5 caught by the white-box monitors; 11 of 11 runs pass with them bound in | release build's RTL, commit d81707a, `make monitors monitors-bad` |

Every SRAM timing and power figure rests on the kit's typical-only register-file views and is an estimate, and so does every top-level figure that rests on the engine's abstract.

## Building

The repository needs the installed tools of the ASAP7 machine image: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the sign-off command `signoff`, which is the project's sign-off and is not part of the repository. Only SIGNOFF PASS from that command signs a level off. The ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`). `build/` holds every output and starts empty in a clean checkout.

| Command | Result |
|---|---|
| `make ci` | the test command: bench, mutants, coverage, the engine through placement with the floorplan check, early sign-off at both levels, the four-state and SLVT checks, and the bad cases of the flat-timing check |
| `make synth` | synthesized netlists of both levels |
| `make place` | both levels through placement |
| `make final abstract` | the engine's routed database, GDS, netlist, SPEF, and its LEF and Liberty for SS, TT and FF |
| `make top-final top-image` | the top's routed database, GDS, netlist, SPEF and layout picture |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF (with pg_pin supplies), netlist, SPEF, one SDC a mode, and the scan and BIST descriptions (JSON) for both levels, in build/handoff |
| `make handoff-check handoff-check-bad` | read-back checks of the hand-off views, and the bad cases that each must reject |
| `make signoff` | release 1.0 from a clean checkout to GDS, the hold ECO and the top with its engine (release 1.1), `signoff run` of both releases at both levels (release 1.1 recorded, then with the release bars) and the project's own checks on release 1.1; ran through in one piece in 3 h 18 min at eight threads (release 1.1 build of 45bd844) |
| `make eco-engine eco-top eco-thin compare-releases` | the hold ECO's stages, the top with the ECO engine, the thin-path tables and the before-and-after tables of the two releases |
| `make flat-timing ir-placement idle-power bist-gates fourstate-gates` | the project's own checks on the sign-off outputs |
| `make monitors monitors-bad` | the bench's runs with white-box assertions bound into the RTL, and the five mutant patches that they must catch |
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
| `scripts/` | the project's own checks (floorplan, scan shift, four-state, SLVT, flat timing, IR at each engine placement, idle power, memory BIST on the final netlist) and the slide-timing measurement of `runs/slide_timing.rst` |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table, run records and layout pictures |

## Open items

Closed: the specification and review table, the reference model and its cases, the RTL of both levels (frozen at b4782bc), the bench, coverage and mutants at both levels (all in CI), scan stitching and the shift simulation, routing of both levels with no router marker, sign-off of both levels in one `make signoff` from a clean checkout (release build of 329739a, and release 1.1 build of 45bd844), the engine's hold ECO and release 1.1 (hold +18.6 ps at FF in the engine's run, +16.4 ps inside the engines in flat timing with every macro derated), `signoff run --release` at both levels, the project's own checks on its outputs, the white-box monitors for the five survivors that show only inside the design, the interface and integration documents, and the hand-off views with pg_pin supplies, their scan and BIST descriptions and read-back checks.

Open, and known weaknesses (`signoff/pending` is empty; none of these rows is a failed sign-off check):

| Item | State |
|---|---|
| Surviving mutants in the sign-off count | the bench may not reach inside the design, so the five survivors that the monitors catch still count as survivors there; four are equivalent and one shows only inside a reset (`runs/clean_build.rst`) |
| Monitors | the bench never raises scan_en; the scan half of the clock-gate monitors now runs in the scan-shift simulation instead, which catches the netlist form of the clock_gate_scan_enable patch (`tests/monitors/README.rst`). The planted RAM fault still acts after a BIST run rather than during one |
| Hand-off Liberty supplies | added from the LEF after write_timing_model; the read-back check now reads both levels' copies at each corner, but no power-aware tool has read them |
| Reset synchronizer | the bench's check that s_axis_tready is low in the first clk_in cycle after a 16-cycle core reset holds in simulation only, since a metastable first sample could carry it past the reset (`doc/interface.rst`) |
| Repeat of release 1.0 | closed: the second build of v1.0 gave every sign-off figure of both levels equal to the release build's, the first release 1.1 build remade both levels' DEF, netlist, SPEF and GDS byte-equal to it, and the one-piece release 1.1 builds of c41508b and 45bd844 gave release 1.0's sign-off figures at both levels twice more (`runs/release_build.rst`, `runs/release_1_1_build.rst`) |
| CI time | closed: `make ci` (through `.ci/run`, empty HOME, new build folder) runs its three parts (the top's bench runs, the engine's, the layout part) side by side as three make processes. The layout part also runs `flat-timing-bad` (78 s) and is the longest. The landing CI of 731710d passed in 603 s, and a local run at a3dd3a1 took 701 s |

The sign-off command is the only sign-off. Both levels of release 1.1 give SIGNOFF PASS, with and without the release bars.
