Engine hold ECO
===============

Release 1.0 signs the engine off with +5.0 ps of hold at FF, on the register-file read address
(u_issue.stage_message_address[6]_reg to u_message_a.u_macro raddr_in[6]). The ECO in ``eco/`` raises the
hold of every engine endpoint on release 1.0's routed database, without a change of RTL, pins or outline.
Its result is release 1.1.

The ECO ran three times, each time on a routed engine of release 1.0 that make had rebuilt exactly:

- the first run, on the second build of release 1.0 (``runs/release_build.rst``), met hold and setup but
  failed sign-off on slew (section "First run");
- the second run, with the slew ceiling in the swap stage, on the same database, in a build folder of its
  own (section "Second run");
- the release build of 1.1, one ``make signoff`` from a clean checkout (``runs/release_1_1_build.rst``).

Target
------

The ECO's own configuration (``signoff/bpd_engine_eco.toml``) asks for hold of at least +15 ps at every
endpoint and setup no worse than +10 ps. The 15 ps are made up as follows:

- the register files have a typical view only, whose hold check is a constant 50 ps at every slew and
  every corner. The SDC derates their cell delays by 10%, but not the check. The same 10% on the check is
  5 ps;
- flat timing can read hold inside a block 4 to 6 ps lower than the block's own run, because the
  engine's clock then arrives through the top's tree with its real slew;
- the remaining 4 ps cover the difference between the flow's extraction and sign-off's.

The stages themselves repair to 20 ps in their own reading, 5 ps above the sign-off target, because that
reading uses the routed engine's extraction, which does not hold the wires of new buffers or of cells with
new pin shapes.

Thin paths
----------

On the routed database of release 1.0 (``7_route.spef``, func mode, FF) 2,854 endpoints lay under 20 ps,
231 under 15 ps and 4 under 10 ps:

==============  ==============  ==============
Pin             Under 20 ps     Under 15 ps
==============  ==============  ==============
scan input SI   2,110           123
D               493             53
wdata_in        215             40
raddr_in        19              8
waddr_in        12              6
wen_in, ren_in  5               1
==============  ==============  ==============

Two causes left them there. The global-route stage repairs hold with a 15 ps margin, but it repairs slew
last, and that stage's own report already reads +12.7 ps at FF. Detailed routing then takes a little more:
against a global route of ``6_grt.odb`` timed on its own estimates (a separate probe, run once, not a
stage), the routed hold of these endpoints is lower by 0.7 ps at the median and by 3.2 ps at the tenth
percentile, and the register-file pins lose most (raddr_in[4] 20.4 to 10.0 ps, waddr_in[2] of
u_message_b 21.8 to 10.3 ps), since their routes end on the macro's M4 pins at its left edge.

First run
---------

``eco/swap.tcl`` makes moves that keep every footprint. On each thin path it takes the move nearest the
endpoint that leaves setup room: a buffer becomes the delay cell of its width (BUFx2 to HB2xp67, BUFx3 to
HB3xp67), and a logic cell or the launching register goes one threshold-voltage flavour slower. A round
makes all its moves in one batch and times again, and undoes any move on a path that falls under 15 ps of
setup. OpenSTA mistimed the design when it was queried between single replacements (setup read -963 ps
where a new session read +5.1 ps), so the moves are never made one at a time.

::

   before: corner ss setup 13.6 ps hold 27.7 ps
   before: corner ff setup 310.9 ps hold 5.0 ps
   2854 endpoints under 20 ps
   round 1: 2847 moves, 0 undone for setup, 154 endpoints under 20 ps
   round 2: 150 moves, 0 undone for setup, 14 endpoints under 20 ps
   round 3: 8 moves, 0 undone for setup, 7 endpoints under 20 ps
   round 4: 1 moves, 0 undone for setup, 6 endpoints under 20 ps
   eco: 3006 cells changed, 6 endpoints under 20 ps

``eco/buffer.tcl`` gave the last six endpoints a buffer each at the pin, placed with every other cell
locked, and ``eco/route.tcl`` routed the 949 nets of the delay cells again with 0 violations. The final
stage on re-extracted wires read +19.5 ps of hold at FF and +13.5 ps of setup at SS.

``signoff run signoff/bpd_engine_eco.toml -j 12 --record`` then ran on the outputs, alone on the machine, in
about 14 minutes:

::

   PASS  frozen       7 of 7 items passed, 199 s
   FAIL  electrical   16 of 19 items passed, 143 s
           fail slew/func/SS: 28 pins over; worst place1329/Y 0.5081 ns (at most 0.32), place1324/Y 0.5051 ns (at most 0.32)
   PASS  slack        54 of 54 items passed, 152 s
   SIGNOFF FAIL bpd_engine_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Hold was +18.5 ps and setup +13.5 ps in every mode, and the [frozen] table, DRC, LVS and routing passed, but
28 pins broke the 320 ps slew limit at SS, worst 508 ps on the outputs of two placement buffers. The swap
stage had turned every buffer on a thin path into the delay cell of its width, and it checked setup but not
the load: a delay cell (xp67 drive) in place of a fanout buffer cannot drive its net in time. Its figures
were not recorded in runs/signoff.csv.

The slew ceiling
----------------

The swap stage now reads, after each batch, the slew of every pin on every net that a moved cell touches
(its output net and its input nets, at SS, on the routed extraction), and takes back each move that leaves
one of them over 290 ps. A move taken back is never tried again, so the next round takes the next cell on
that path. The ceiling lies 30 ps under the 320 ps limit, for the nets that the buffer stage routes again and
for the final extraction. After the last round the stage reads every kept move's nets once more and fails
if any lies over the ceiling, and it prints the library's slew, capacitance and fanout violators.

Second run
----------

The second run (``make eco-engine ENGINE_ECO=build/eco_test``, 4 threads, commit e5a2b8c) read the same
routed database as the first:

::

   before: corner ss setup 13.6 ps hold 27.7 ps
   before: corner ff setup 310.9 ps hold 5.0 ps
   2854 endpoints under 20 ps
   round 1: 2830 moves, 0 undone for setup, 17 for slew, 170 endpoints under 20 ps
   round 2: 157 moves, 0 undone for setup, 3 for slew, 26 endpoints under 20 ps
   round 3: 15 moves, 0 undone for setup, 0 for slew, 10 endpoints under 20 ps
   round 4: 2 moves, 0 undone for setup, 0 for slew, 9 endpoints under 20 ps
   round 5: 1 moves, 0 undone for setup, 0 for slew, 8 endpoints under 20 ps
   round 6: 0 moves, 0 undone for setup, 0 for slew, 8 endpoints under 20 ps
   round 6: corner ff setup 309.5 ps hold 14.9 ps
   eco: 3005 cells changed, 8 endpoints under 20 ps

The 20 moves taken back for slew were buffers on nets with several loads. The stage printed no slew,
capacitance or fanout violator after its last round. The kept moves:

================================  =====
Move                              Cells
================================  =====
SDFHx1 L to R (launching flop)    2,054
BUFx2 R or L to HB2xp67 R         465
INVx1 L to R                      436
other logic L to R                50
================================  =====

The eight endpoints left under 20 ps after the swaps (``reports/eco_thin_after_swaps.rpt``):

::

   14.9 u_writeback.difference[42]_reg/SI
   17.6 u_writeback.partial_sum_q[219]_reg/SI
   18.0 u_writeback.difference[383]_reg/SI
   18.5 u_writeback.message_write_address[6]_reg/D
   18.9 u_commit.cmt_valid_reg/D
   19.5 u_writeback.old_posterior_sign[146]_reg/SI
   19.7 u_writeback.difference[1230]_reg/SI
   19.9 g_check[1].u_check_node.difference[52]_reg/SI

``eco/buffer.tcl`` put a BUFx2 in front of each, placed with every other cell locked, and grew one of them
to HB1xp67 and then HB2xp67 over the next rounds:

::

   round 1: 8 buffers inserted, 0 grown, 0 taken back, 2 endpoints under 20 ps
   round 2: 1 buffers inserted, 1 grown, 0 taken back, 1 endpoints under 20 ps
   round 3: 0 buffers inserted, 1 grown, 0 taken back, 0 endpoints under 20 ps
   round 3: corner ff setup 309.5 ps hold 20.0 ps
   eco: 9 hold buffers, 0 endpoints under 20 ps
   eco: 937 nets lose their wires

The routed engine was read by ``eco/route.tcl`` with 4 threads. Its router ended with 0 violations and did
not stop on DRT-1231, and the final stage on re-extracted wires read:

::

   mode func corner ss setup 13.5 ps hold 27.6 ps
   mode func corner ff setup 309.6 ps hold 20.0 ps

The views' LEF is byte-equal to release 1.0's, as the stage's ``cmp`` requires.

Release build
-------------

The release 1.1 build (``runs/release_1_1_build.rst``) remade release 1.0's engine byte-equal to the second
build of v1.0 and ran the ECO on it with the same scripts and thread count. Its ECO logs repeat the second
run's lines above, and its final DEF, netlist, SPEF, Liberty views and GDS are byte-equal to those of the
second run.

Thin paths after
----------------

``make eco-thin`` (``eco/thin.tcl``) counts the endpoints under 20, 15 and 10 ps of hold at FF in func mode
on the final database and extraction of each release, in the release 1.1 build:

==============  ===================  ===================
Pin             Release 1.0 (final)  Release 1.1 (final)
                under 20 / 15 / 10   under 20 / 15 / 10
==============  ===================  ===================
SI              2,110 / 130 / 1      1 / 0 / 0
D               493 / 54 / 1         0 / 0 / 0
wdata_in        215 / 41 / 2         0 / 0 / 0
raddr_in        19 / 9 / 1           0 / 0 / 0
waddr_in        12 / 6 / 0           0 / 0 / 0
wen_in, ren_in  5 / 1 / 0            0 / 0 / 0
All             2,854 / 241 / 5      1 / 0 / 0
==============  ===================  ===================

The one endpoint left at 20.0 ps is u_commit.boundary[28]_reg/SI. Release 1.0's thinnest were
u_message_a.u_macro/raddr_in[6] (5.0 ps), u_message_a.u_macro/wdata_in[53] (8.1 ps) and
g_bank[4].u_bank.u_macro/wdata_in[24] (8.5 ps).

Sign-off of the engine
----------------------

In the release 1.1 build, ``signoff run signoff/bpd_engine_eco.toml -j 4 --record`` ran on the ECO's
outputs from 17:45 to 18:21 UTC, beside the top's detailed route:

::

   PASS  frozen       7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  goals        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   figures: ... cell_area_um2=4582.5 wire_length_um=2.3702e+05 power_mw=37.383 period_ns=1 setup_slack_ns=0.013509 hold_slack_ns=0.018556 ...
   SIGNOFF PASS bpd_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are the ECO's own targets: hold +18.6 ps against at least 15 ps, setup +13.5 ps against at least
10 ps. The [frozen] table keeps logic, pins, pin order, outline, ports, clock tree and placement with 0
changes each. The worst slew is 299.9 ps at SS on _32335_/D, the same pin and figure as in release 1.0, and
the worst load 15.95 fF against 23.04. The release run on the same outputs (``signoff run
signoff/bpd_engine_eco.toml -j 4 --release --out build/signoff/bpd_engine_eco_release``, 18:21 to 18:57 UTC)
gives ``SIGNOFF PASS bpd_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``, its record
check passing 19 of 19 figures against those that the first run wrote.

Before and after
----------------

The table is written by ``scripts/compare/releases.py`` (``make compare-releases``) from release 1.0's and
release 1.1's engine reports of the release 1.1 build.

=================================  ===========  ===========
Figure (sign-off run)              Release 1.0  Release 1.1
=================================  ===========  ===========
Hold, func, SS                     +27.7 ps     +27.6 ps
Hold, func, TT                     +19.0 ps     +24.2 ps
Hold, func, FF                     +5.0 ps      +18.6 ps
Hold, shift, SS                    +27.7 ps     +27.6 ps
Hold, shift, TT                    +19.0 ps     +24.2 ps
Hold, shift, FF                    +5.0 ps      +18.6 ps
Hold, bist, SS                     +27.7 ps     +27.6 ps
Hold, bist, TT                     +19.0 ps     +24.2 ps
Hold, bist, FF                     +5.0 ps      +18.6 ps
Setup, func, SS                    +13.6 ps     +13.5 ps
Setup, func, TT                    +222.5 ps    +220.1 ps
Setup, func, FF                    +310.6 ps    +309.5 ps
Setup, shift, SS                   +5462.7 ps   +5458.8 ps
Setup, shift, TT                   +5622.5 ps   +5620.1 ps
Setup, shift, FF                   +5710.6 ps   +5709.5 ps
Setup, bist, SS                    +13.6 ps     +13.5 ps
Setup, bist, TT                    +222.5 ps    +220.1 ps
Setup, bist, FF                    +310.6 ps    +309.5 ps
Cells added by the ECO                          9
Cells resized or swapped in place               3,005
Nets rerouted                                   842
Placed cells                       31,822       31,831
Standard-cell area                 4,581.9 um2  4,582.5 um2
Signal wire                        237,019 um   237,018 um
Power, TT                          37.567 mW    37.383 mW
Leakage power, TT                  0.052 mW     0.047 mW
IR drop, worst rail                0.48%        0.48%
Router violations                  0            0
Verdict                            PASS         PASS
=================================  ===========  ===========

The 9 added cells are the hold buffers; the 3,005 resized cells are the swaps, each in its own footprint and
place; 842 nets carry new wires in sign-off's count (937 lost their wires in the buffer stage, and some were
routed again on their old tracks). Power falls by 0.18 mW, most of it leakage and the internal power of the
flops that went from LVT to RVT.

The top with the new engine
---------------------------

The top's routed database of release 1.0 is reused. ``make eco-top`` ran its final stage again with the ECO
engine's views, and wrote a database, DEF, netlist and SPEF byte-equal to release 1.0's, since the engine is
an abstract there and its LEF did not change. Its GDS takes the ECO engine's GDS, and its Liberty views are
written again from the new engine views. The final stage reads the same slack as in release 1.0 (setup
+69.0 ps at SS, hold +7.8 ps at FF, both at the top's own endpoints).

``signoff run signoff/longan_bpd_eco.toml -j 8 --record`` (18:59 to 19:38 UTC):

::

   PASS  levels       1 of 1 items passed
         bpd_engine build/signoff/bpd_engine_eco/report.json says PASS
   PASS  ir           2 of 2 items passed
         ir drop/VDD 1.1921 % (at most 1.7), 8.34 mV at u_engine1
   figures: ... cell_area_um2=2329.1 wire_length_um=1.2081e+05 power_mw=157.13 period_ns=1 setup_slack_ns=0.068976 hold_slack_ns=0.00779 ...
   SIGNOFF PASS longan_bpd_eco: 31 passed; not applicable: frozen, antenna, record

The configuration has no [frozen] table, for the reason given in it. The release run on the same outputs
(``--release --out build/signoff/longan_bpd_eco_release``, 19:38 to 20:34 UTC) gives ``SIGNOFF PASS
longan_bpd_eco: 32 passed; not applicable: frozen, antenna``, with its record check passing 20 of 20 figures
and its fault check 1 of 1.

The routed engine of release 1.1 is pictured in ``runs/bpd_engine_eco.png`` (``make eco-images``, drawn by
``scripts/layout_image`` from the ECO's final database in the release 1.1 build).

The top's table compares the release 1.1 run with release 1.0's top run of the second build of v1.0, whose
DEF, netlist, SPEF and GDS equal this build's; the release 1.1 build's own run of release 1.0's top gives
the same figures. It is written by ``scripts/compare/releases.py``:

=================================  ===========  ===========
Figure (sign-off run)              Release 1.0  Release 1.1
=================================  ===========  ===========
Hold, func, SS                     +35.3 ps     +35.3 ps
Hold, func, TT                     +17.7 ps     +17.7 ps
Hold, func, FF                     +7.8 ps      +7.8 ps
Hold, shift, SS                    +35.6 ps     +35.6 ps
Hold, shift, TT                    +17.7 ps     +17.7 ps
Hold, shift, FF                    +7.8 ps      +7.8 ps
Hold, bist, SS                     +35.3 ps     +35.3 ps
Hold, bist, TT                     +17.7 ps     +17.7 ps
Hold, bist, FF                     +7.8 ps      +7.8 ps
Setup, func, SS                    +69.0 ps     +69.0 ps
Setup, func, TT                    +167.0 ps    +167.0 ps
Setup, func, FF                    +212.6 ps    +212.6 ps
Setup, shift, SS                   +108.9 ps    +108.9 ps
Setup, shift, TT                   +190.8 ps    +190.8 ps
Setup, shift, FF                   +239.6 ps    +239.6 ps
Setup, bist, SS                    +69.0 ps     +69.0 ps
Setup, bist, TT                    +167.0 ps    +167.0 ps
Setup, bist, FF                    +212.6 ps    +212.6 ps
Cells added by the ECO
Cells resized or swapped in place
Nets rerouted
Placed cells                       15,364       15,364
Standard-cell area                 2,329.1 um2  2,329.1 um2
Signal wire                        120,812 um   120,812 um
Power, TT                          157.872 mW   157.134 mW
Leakage power, TT                  0.028 mW     0.028 mW
IR drop, worst rail                1.20%        1.19%
Router violations                  0            0
Verdict                            PASS         PASS
=================================  ===========  ===========

The top's timing at its own endpoints did not move: its worst paths start and end at its own registers.
Power falls by 0.74 mW, four times the engine's 0.18 mW.

Flat timing
-----------

``make flat-timing`` on the sign-off outputs of both levels of release 1.1 (both final netlists, each engine
instance with the engine's SPEF), which now reports hold inside the engines apart from the top's own
endpoints and fails under a floor of 15 ps there:

::

   mode   corner    setup ns    setup tns   hold ns     hold tns  engine hold  top hold
   func   SS           0.013        0.000     0.031        0.000       0.0308    0.0353
   shift  SS           0.105        0.000     0.047        0.000       0.0490    0.0471
   bist   SS           0.013        0.000     0.031        0.000       0.0308    0.0353
   func   FF           0.236        0.000     0.008        0.000       0.0164    0.0078
   shift  FF           0.239        0.000     0.020        0.000       0.0200    0.0198
   bist   FF           0.236        0.000     0.008        0.000       0.0164    0.0078
   FLAT TIMING PASS: no negative slack in 3 modes at SS and FF, and engine hold at least 0.015 ns

Hold inside the engines reads +16.4 ps at FF, 2.2 ps under the engine's own run (+18.6 ps), within the 4 to
6 ps that the target allows for. This run derated only the top's macros by 10%, and the engines' register
files by the global 5%. The build of 45bd844 derates every macro of both levels and times TT too, with the
same worst slacks (``release_1_1_build.rst``). The worst hold of the whole design, +7.8 ps, lies at the top's own
endpoints, as in release 1.0's top run; the ECO did not touch the top. On release 1.0's outputs the same
check fails, with the engines' hold at 5.0 ps in func and bist and 14.8 ps in shift (a run on the second
build of v1.0, once, to see the floor fail).
