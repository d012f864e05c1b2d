Clean build
===========

A fresh clone of the repository, with ``build`` a link to a new, empty folder under /var/cache, built both levels
to GDS and signed them off. Both levels give SIGNOFF PASS on the outputs and every project script passes, but the
run did not go through in one step, as set out below. The flow's outputs are those of commit c81e0e4.

How it ran
----------

=============  ===============================================================================================
Time (UTC)     Step
=============  ===============================================================================================
16:23-17:36    ``THREADS=8 make final abstract`` at commit 2400528: synthesis and the engine to its views
17:42          ``make signoff`` started at c1d5a27 and was stopped after a minute to take the repeatability
               fixes below; its engine sign-off run, started in the background, went on (the stop ended make
               only)
17:44-20:30    ``THREADS=8 make signoff`` at c81e0e4: the engine's extraction, ECO, final and abstract stages
               ran again because the SPEF lost its date line; then the top from synthesis to GDS, the hand-off
               views, the top's sign-off and the project's own checks
18:11          the engine sign-off run of the stopped attempt ended in SIGNOFF PASS, 29 checks
18:49          before the top's sign-off, the checkout moved to d750c47, which differs from c81e0e4 in the
               pending list (the top's IR row removed), the stage stamps' file lists, the top's pictures and
               documents, and changes no flow output
20:08          ``signoff run signoff/longan_bpd.toml -j 6``: SIGNOFF PASS, 32 checks
20:30          own checks, seven side by side: all pass; make exits 1, because its own engine run had stopped
               at once with ``SIGNOFF ERROR: another run is using .../signoff/bpd_engine``
=============  ===============================================================================================

The engine's verdict therefore comes from the run of the stopped attempt. Its report lists 36 inputs with their
hashes, and every one equals the file that the clean build holds now (final.gds, final.odb, synth.v, the macro
views, the RTL and the constraints), so the verdict is on these files. The run overlapped the rebuild of the
engine's SPEF and GDS, whose new versions differ from the old only in the SPEF's date line and the GDS time stamps.
A second engine run, alone and with its own output folder (``signoff run signoff/bpd_engine.toml -j 6 --out
build/signoff/bpd_engine_repeat``), ran on the same files from 20:33 to 20:57 and gave SIGNOFF PASS, 29 checks,
with the same 36 input hashes and every figure equal but the RTL simulation time.
The top's report lists 45 inputs, all equal to the clean build's files, and its levels check read the engine's
PASS on the same GDS.

runs/signoff.csv holds the figures of these two runs, taken from their report.json files, so that the record
check compares the next run with them; the old figures were within its 2% already (record 19 of 19 and 20 of 20).

The README of this record's commit names the next step: ``make signoff`` from a clean checkout of one commit,
run through without a stop, at the release.

Repeatability
-------------

The engine of the clean build was compared file by file with the engine of the separate runs (build of commit
0d15fa0, signed off in the fourth engine run). Every stage database from 2_floorplan.odb to final.odb, the final
netlist, DEF, LEF and the three Liberty files are identical. Two outputs differed only in dates, a defect of the
flow that is now fixed (commit c81e0e4):

- the SPEF carried the date of extraction, so an unchanged layout gave a new file and the ECO stages ran again;
  the date line is now cleared;
- the GDS carried time stamps in every structure (870 bytes differ); KLayout now writes it without them.

Reading the stamps for this comparison showed a third defect: the second and third ECO rounds listed only the
database before them among their inputs, and route and extraction did not list flow/platform.tcl, so a change
of eco.tcl, the SDC, the settings or the SPEF would not have rerun them. Each stage now lists every file it reads
(commit 60c111e). The engine's sign-off figures of the clean build equal those of the fourth engine run to the
last digit.

The top is not yet repeatable. The separate rebuild of the top (same commit's grid, built in the development tree
from 16:57) and the clean build give the same netlist and the same placement (DEF identical through 4_place.odb,
and through 6_grt.odb), but the clock-tree stage flips two or three cells (hold buffers and one TAP flop, N against
FN). Two more runs of that stage alone, from the clean build's own 4_place.odb, differ from each other and from
both builds in the same way, so the stage itself does not repeat. Global routing then stores other guides and
the router another wiring. The signed-off figures move little between the two tops:

=======================  =============  ==============
Figure                   Separate run   Clean build
=======================  =============  ==============
Setup, func SS           +69.6 ps       +68.0 ps
Hold, func FF            +10.9 ps       +7.6 ps
Hold, func TT            +21.7 ps       +17.4 ps
Netlist                  identical
Placed cells             15,262         15,262
=======================  =============  ==============

The separate run's sign-off was stopped before its end, because the engine GDS in the development tree had been
rewritten without time stamps after the engine's own run, so that the top read no power for the engines and its
IR figure (0.27%) is void. The cause is optimize_mirroring at the end of the top's clock-tree stage, the only step there that the engine's
stage does not have: three runs of the stage with it, from one input, gave three databases, and two runs without
it (20:53 to 21:02, 8 threads each, side by side) gave two identical databases. The step is taken out of
flow/top/cts.tcl after this build, so the top must be rebuilt and signed off again at the release; the clean
build's figures are those of the layout with the step.

Results
-------

======================================  ===================================  ===================================
Figure                                  bpd_engine                           longan_bpd
======================================  ===================================  ===================================
Verdict                                 SIGNOFF PASS, 29 checks              SIGNOFF PASS, 32 checks
Setup, func and bist, SS / TT / FF      +13.6 / +222.5 / +310.6 ps           +68.0 / +169.8 / +223.0 ps
Setup, shift, SS                        +5,462.7 ps                          +97.2 ps
Hold, SS / TT / FF (every mode)         +27.7 / +19.0 / +5.0 ps              +35.3 / +17.4 / +7.6 ps
Static IR drop, VDD / VSS               0.38% / 0.48% (limit 0.7%)           1.20% / 1.18% (limit 1.7%)
Clock-pin slew, TT                      23.8 ps                              37.1 ps
Port skew                               20.6 ps                              35.8 ps
Clock latency and skew, SS              331.4 ps, 47.6 ps                    405.5 ps, 73.4 ps
Power, TT, iterating window             37.6 mW (macros 14.8)                157.9 mW (engines and macros 156.3)
Placed cells, standard-cell area        31,822, 4,582 um2                    15,262 own, 2,321 um2
Signal wire, router violations          237,019 um, 0                        121,026 um, 0
Die                                     178.416 x 68.58 um                   367.2 x 183.6 um
======================================  ===================================  ===================================

=============================  ======  ===================================================================
Own check                      Result  Figure
=============================  ======  ===================================================================
Flat timing, SS                PASS    func and bist setup +14 ps, hold +29 ps; shift setup +93, hold +40
Flat timing, FF                PASS    func and bist setup +246 ps, hold +5 ps; shift hold +15 ps
IR at each engine placement    PASS    worst 2.07% at 1.25 times peak (u_engine2, VSS) against 3%
Idle power                     PASS    5.1%: 4.88 mW idle against 96.6 mW iterating, cells at TT
Memory BIST through the TAP    PASS    38 of 38 macros, 249 s of simulation
Four-state after reset         PASS    43 control outputs, 50.2 s
Scan shift                     PASS    every chain of both levels
SLVT share                     PASS    0.8% of 142,550 cells (limit 32%)
=============================  ======  ===================================================================

The hand-off read-back checks and descriptions (commit 7b0e3ab) were not part of this ``make signoff``. They ran
afterwards with the scripts of commit a5665b3 on a copy of the clean build's hand-off views: the engine's LEF and
Liberty in fresh OpenROAD and OpenSTA sessions, both SPEF files, both GDS files and both scan descriptions pass.

Margins
-------

Worst figures per mode and corner, read from the timing reports of the two sign-off runs above.

====================  ============================================================  =================================================
Level, figure         Worst and where                                               Limiting path or net
====================  ============================================================  =================================================
Engine setup, SS      +13.6 ps (func, bist)                                         into g_check[1].u_check_node.difference[54]_reg
Engine hold, FF       +5.0 ps (every mode)                                          u_issue.stage_message_address[6]_reg to
                                                                                    u_message_a.u_macro raddr_in[6]
Engine slew           299.9 of 320 ps at SS                                         _32335_/D
Engine capacitance    17.4 of 23.0 fF at FF                                         _41409_/Y
Engine IR             3.35 mV VSS, 2.65 mV VDD                                      VSS near clkbuf_3_4_0 of g_bank[0]'s
                                                                                    register clock (125.6, 19.2)
Top setup, SS         +68.0 ps (func, bist), +97.2 ps (shift)                       _15522_ (clk_core); scan_out[9] in shift
Top hold, FF          +7.6 ps (every mode)                                          into u_pauli_frame.pending[0][105]_reg
Top slew              282.0 of 320 ps at FF                                         _15149_/A2
Top capacitance       16.2 of 23.0 fF at FF                                         _13524_/Y
Top IR                8.39 mV VDD, 8.26 mV VSS                                      VDD at u_engine1's pins (277.992, 47.656), VSS
                                                                                    at u_engine2's (89.208, 136.048)
Flat hold, FF         +5 ps                                                         the engine's path above, in each engine
====================  ============================================================  =================================================

The engine's hold at FF is thin. The path ends at the 128x64 register file's read address, whose clock arrives
72 ps after the launching flop's through the file's own clock buffer (u_message_a_u_macro_clock1982), against the
50 ps hold time of the file's typical-only view, so the figure is an estimate. Global route left it at +12.7 ps,
and extraction took 7.7 ps of that. The ECO rounds repair hold only below zero. The next engine rebuild should
raise the hold margin at global route from 15 to 25 ps, or give the ECO a hold target of +10 ps at FF; the
engine was not rebuilt for it alone.

Surviving mutants
-----------------

The mutant runs of this build leave, as before, two survivors of 30 in the engine's general draw and two of 20 in
its control draw, and four of 30 and two of 20 in the top's. Four are equivalent by reading of the RTL, one (95)
shows only in the last cycles of a reset, and the other five show only at pins inside the design. The bench may not
reach inside the design (design check ``bench/inside``), so those five are checked by the white-box monitors of
``make monitors`` (tests/monitors), which are bound into the RTL and compiled with the unchanged bench outside
the sign-off run. ``make monitors-bad`` applies each of the five changes as a patch to a copy of the RTL, and each
was caught by its monitor (run of 2026-12-23 in the development tree, about 10 minutes). The sign-off command's
mutant counts do not include the monitors.

====  ======  ===========================================================  =================================================
No.   Level   Change                                                       Reason it survives, or the monitor that catches it
====  ======  ===========================================================  =================================================
2     top     bpd_writeback.sv:273, bit 2 of the saturation constant       equivalent: stored posteriors never reach -511;
                                                                           -507 has the same sign
28    top     bpd_mbist_controller.sv:178, state==MARCH in collect         equivalent: the fail flags are sticky and final
                                                                           before the drain cycles that it adds
107   top     bpd_engine.sv:134, 'idle && window_transfer' inverted        equivalent: the cfg_ pins are stable whenever the
                                                                           copy is used
104   engine  bpd_engine.sv:134, the same change, in norm                  equivalent under the rule that pins are stable
                                                                           while sts_busy is high
95    engine  bpd_commit.sv:85, '~cmt_valid' stuck at 0 in load_beat      shows only as a beat in the last cycles of a
                                                                           reset, which the frame accumulation ignores
8     engine  bpd_layer_issue.sv:83, layer_boundary stuck at 0             monitors: boundary layer's bank read
29    engine  bpd_layer_issue.sv:94, reset constant of stage_valid         monitors: stage tag in the cycle after reset
18    top     bpd_ram_256x64.sv:36, bist_clear_q stuck at 1                monitors: planted stuck bit not flagged
23    top     bpd_clock_gate.sv:8, scan_enable stuck at 1                  monitors: gated clock with both enables low
92    top     bpd_window_buffer.sv:179, 'write_valid && !halt' stuck at 1  monitors: window RAM write without a beat
====  ======  ===========================================================  =================================================
