Top sign-off and the project's own checks
=========================================

Third run (clean build)
-----------------------

The top was rebuilt with M8 pairs every 6.25 um (below) in the clean build of commit c81e0e4 and signed off by
``signoff run signoff/longan_bpd.toml -j 6`` in that build's ``make signoff`` (runs/clean_build.rst)::

   PASS  ir           2 of 2 items passed, 1213 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS longan_bpd: 32 passed; not applicable: frozen, antenna

The grid change moved no cell and no signal wire before the clock-tree stage, whose repeatability is discussed in
the clean build's record. The drop fell from 1.72% to 1.20% on VDD (8.39 mV at u_engine1's pins, the same node as
before) and from 1.58% to 1.18% on VSS (8.26 mV at u_engine2's pins), as the redrawn grid had given on the
second run's layout. The pending row for ir was removed before the run.

=====================================  =====================  =====================  ===========
Figure                                 Second run (6dd381b)   Third run (c81e0e4)    Limit
=====================================  =====================  =====================  ===========
Setup slack, func and bist, SS         +69.9 ps               +68.0 ps               0
Setup slack, TT / FF                   +166.9 / +220.6 ps     +169.8 / +223.0 ps     0
Setup slack, shift, SS                 +94.5 ps               +97.2 ps               0
Hold slack, SS / TT / FF               +35.7 / +21.7 / +10.8  +35.3 / +17.4 / +7.6   0
Clock-pin slew at TT                   37.1 ps                37.1 ps                60 ps
Port skew                              35.0 ps                35.8 ps
Static IR drop, VDD / VSS              1.72% / 1.58%          1.20% / 1.18%          1.7%
IR at each engine placement, 1.25x     2.63% (u_engine1 VDD)  2.07% (u_engine2 VSS)  3%
Power at TT, iterating window          157.9 mW               157.9 mW
Signal wire                            121,111 um             121,026 um
=====================================  =====================  =====================  ===========

Grid change before the third run
--------------------------------

The second run's drop was read before the grid was changed. The sign-off run's VDD solve (its deck under
``build/signoff/longan_bpd/ir``) was repeated on the same database with the resistance of one layer at a time set
near zero, from the top down, so that the drop that goes away is the share of the layers already zeroed. Each
solve took about four minutes on one thread.

============================================  ===========  =========
Layers near zero                              Worst drop   Share
============================================  ===========  =========
none (the run itself)                         12.1 mV      
M9 and the bump contacts                      6.94 mV      5.2 mV
and V8                                        6.74 mV      0.2 mV
and M8                                        4.99 mV      1.8 mV
and V7                                        4.72 mV      0.3 mV
and M7                                        3.48 mV      1.2 mV
and V6                                        3.10 mV      0.4 mV
left in M6 and below                                       3.1 mV
============================================  ===========  =========

The worst node stays at u_engine1 (277.992, 47.656), where the solver feeds the engine's current into its M6
pins, 19 um south of bump B1_5. The figure M9 takes in this order includes the current's spread in both
directions, because zeroing M9 also joins the M8 rows through it. Halving one layer's resistance at a time shows
which direction lacks metal:

=======================  ==========
Layer at half its R      Worst drop
=======================  ==========
M9                       1.55%
M8                       1.45%
M7                       1.61%
M8 and M7                1.35%
=======================  ==========

M8 is the only horizontal supply layer, and with one pair every 12.5 um it held 16% of the width for each net
against 42% in M9 and M7 together in the vertical. The top routes no signal on M8 or M9 and only 208 um of
signal wire on M7, none of it over the engines, so M8 could take a second pair in every 12.5 um without a cost
in routing. The grid was redrawn on the second run's routed database with M8 pairs every 6.25 um (pdngen with
the new pitch after ``pdngen -ripup``) and solved again with the run's deck: 1.20% on VDD and 1.18% on VSS, where
the unchanged grid redrawn the same way gave the run's 1.72% and 1.58%. The change went into
``flow/top/pdn.tcl`` (commit 1086006). Bump-local M9 and a denser M7 were not drawn.

Second run
----------

``signoff run signoff/longan_bpd.toml -j 8 --record`` ran every check on the top's final database of commit
6dd381b, built on the engine's signed-off views (commit 0d15fa0). It took 43 minutes and ended in SIGNOFF FAIL on
one check::

   fail drop/VDD: 1.7237 % (at most 1.7), 12.1 mV at u_engine1 (277.992, 47.656)
   SIGNOFF FAIL longan_bpd (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, record

Every check that failed in the first run passes: drc (the M9 straps are 2 um wide), slack, clocks, electrical
(every switching port has a buffer, and test_mode is repaired with its case lifted) and levels (the engine's run
says PASS on the same GDS). The run predates the pending row for ir, which now stands in ``signoff/pending``.

The drop rose from 1.14% to 1.72% on VDD (1.58% on VSS). The 2 um M9 straps alternate VDD and VSS at 3.125 um,
so each 16 um pad meets three straps of its own net, where it met one 8 um strap before. The next grid should put
more M9 metal of a bump's own net under each pad, or strengthen M8 between the rows.

=====================================  =====================  =====================  ===========
Figure                                 First run (404d3e4)    Second run (6dd381b)   Limit
=====================================  =====================  =====================  ===========
Setup slack, func and bist, SS         +37.6 ps               +69.9 ps               0
Setup slack, TT / FF                   +187.0 / +225.3 ps     +166.9 / +220.6 ps     0
Setup slack, shift, SS                 +140.4 ps              +94.5 ps               0
Hold slack, SS / TT / FF               +3.6 / -1.0 / -7.3 ps  +35.7 / +21.7 / +10.8  0
Clock-pin slew at TT                   65.8 ps                37.1 ps                60 ps
Port skew                                                     35.0 ps
Clock latency, skew (SS)                                      404.7 ps, 72.6 ps
Static IR drop, worst rail             1.14%                  1.72% (VDD)            1.7%
DRC                                    14 M9.W.5              clean                  clean
Power at TT, iterating window          7.4 mW own             157.9 mW, macros and   
                                                              engines 156.3 mW
Cells placed, own                      12,932                 15,262
Standard-cell area, own                2,111 um2              2,321 um2
Signal wire                                                   121,111 um
=====================================  =====================  =====================  ===========

The project's own checks ran on the sign-off outputs of both levels of this run:

===========================  ======  ===================================================================
Check                        Result  Figure
===========================  ======  ===================================================================
Flat timing, SS              PASS    func and bist setup +14 ps, hold +29 ps; shift setup +90, hold +40
Flat timing, FF              PASS    func and bist setup +243 ps, hold +5 ps; shift hold +15 ps
IR at each engine placement  PASS    worst 2.63% at 1.25 times peak (u_engine1, VDD) against 3%
Memory BIST through the TAP  PASS    38 of 38 macros, 348 s of simulation
Four-state after reset       PASS    76.5 s of simulation
Scan shift                   PASS    every chain of both levels, both directions
SLVT share                   PASS    0.8% of 142,550 cells (limit 32%)
Idle power                   PASS    5.1%: 4.88 mW of standard-cell power idle against 96.6 mW iterating,
                                     at TT with extracted parasitics
===========================  ======  ===================================================================

First run
---------

``signoff run signoff/longan_bpd.toml -j 8 --record`` ran on the top's final database of commit 256ad29 with the
net renaming of the final stage, with the engine's views and GDS from its own run (runs/bpd_engine_signoff.rst).
It took 41 minutes and ended in SIGNOFF FAIL on crossings, drc, slack, clocks, electrical and levels::

   SIGNOFF FAIL longan_bpd (not signed off): 25 passed; failed: crossings, drc, slack, clocks, electrical, levels

==============  ======  ==============================================================================
Check           Result  Figure or cause
==============  ======  ==============================================================================
placement       PASS
size            PASS    cells inside bpd_engine are not counted
structure       PASS
design          PASS
equiv           PASS
crossings       FAIL    the entry u_input_fifo.read_bin[4]* matched nothing, because the final netlist
                        names the shared register read_gray[4]; with the entry corrected,
                        ``--only crossings`` passes all 12 crossings on the same database
grid            PASS
parasitics      PASS
electrical      FAIL    one pin at 403 ps against 320 ps at SS (the test_mode port buffer, _08976_),
                        and six ports that meet logic with no buffer (rst_core_n, rst_in_n,
                        s_axis_tvalid, scan_in[0], scan_in[1] and one more)
slack           FAIL    hold -7.3 ps at FF in func and bist, -3.2 ps in shift, -1.0 ps at TT, on one
                        endpoint: the scan hop from u_mbist_controller.fail[9]_reg to
                        u_reset_sync_core.u_sync.stage1_reg, whose clock is 71 ps later
corners         PASS
coverage        PASS
macros          PASS
constrained     PASS
clocks          FAIL    clock-pin slew 65.8 ps at TT against 60 ps on 13 of 2,870 pins
                        (u_window_buffer.win_ready_q[3]_reg)
exceptions      PASS
sdc             PASS
routing         PASS
bench           PASS
power           PASS
rtl             PASS
gatesim         PASS
ir              PASS    1.14% (8.0 mV) against the top's share of 1.7%
drc             FAIL    14 places where M9 straps exceed the 2 um maximum width (M9.W.5), on the
                        die's middle row at y = 91.8 um; flow/top/pdn.tcl draws them 8 um wide
mutants         PASS
levels          FAIL    the engine's GDS was written again after its own run
goals           PASS    bench_slide_cycles 1,958 against 3,000
faults          PASS    the planted stuck bit fails +test=bist
==============  ======  ==============================================================================

The project's own checks ran on the sign-off outputs of both levels (``layout/final.v`` and
``parasitics/*.spef``):

===========================  ======  ===================================================================
Check                        Result  Figure
===========================  ======  ===================================================================
Flat timing, func, SS        PASS    setup +9.6 ps, hold +3.6 ps
Flat timing, func, FF        FAIL    setup +238.4 ps, hold -7.3 ps on the same scan hop as above
Flat timing, shift, SS / FF  PASS    setup +135.3 / +242.9 ps, hold +35.4 / +11.9 ps
Flat timing, bist, SS        PASS    setup +9.6 ps, hold +3.6 ps
Memory BIST through the TAP  PASS    38 of 38 macros covered, done, no fail flag, 328 s of simulation
Four-state after reset       PASS    43 control outputs, none unknown over 1,000 core cycles
Scan shift                   PASS    every chain of both levels, 78 bits each way, no bit wrong
SLVT share                   PASS    0.9% of 142,332 cells (limit 32%)
IR at each engine placement  PASS    worst 2.45% at 1.25 times peak (u_engine2, VSS) against 3%
Idle power                   PASS    5.6%: 5.45 mW of standard-cell power idle against 97.5 mW
                                     iterating, at TT with extracted parasitics, from a gate-level
                                     run of the workload on both final netlists
===========================  ======  ===================================================================

Flat timing shows that the engine's six hold misses at its own ports do not occur in place, where top
registers drive those inputs. The engine's own run holds them to a minimum input delay of 0.

The drop at each engine placement is the top's worst drop at that engine's supply pins (0.02 to 0.15 mV) plus the
engine's own worst drop (13.6 mV), scaled by 1.25. The total meets the requirement's 3% at every placement,
although the engine alone takes 2.43% of it against its planned share of 0.875%, so the engine's own sign-off
(limit 0.7% at peak) still fails.
