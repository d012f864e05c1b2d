Engine hold ECO
===============

Release 1.0 signs the engine off with +5.0 ps of hold at FF, on the register-file read address
(u_issue.stage_message_address[6]_reg to u_message_a.u_macro raddr_in[6]). The ECO in ``eco/`` raises the
hold of every engine endpoint on release 1.0's routed database, without a change of RTL, pins or outline.
This record covers the first run of its stages through the final stage, on the second build of release 1.0 (``runs/release_build.rst``). The ECO's
sign-off runs, the top with the new engine and the own checks on its outputs have not run yet.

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

=============  ==============  ==============
Pin            Under 20 ps     Under 15 ps
=============  ==============  ==============
scan input SI  2,110           123
D              493             53
wdata_in       215             40
raddr_in       19              8
waddr_in       12              6
wen_in, ren_in 5               1
=============  ==============  ==============

Two causes left them there. The global-route stage repairs hold with a 15 ps margin, but it repairs slew
last, and that stage's own report already reads +12.7 ps at FF. Detailed routing then takes a little more:
against a global route of ``6_grt.odb`` timed on its own estimates (a separate probe, run once, not a
stage), the routed hold of these endpoints is lower by 0.7 ps at the median and by 3.2 ps at the tenth
percentile, and the register-file pins lose most (raddr_in[4] 20.4 to 10.0 ps, waddr_in[2] of
u_message_b 21.8 to 10.3 ps), since their routes end on the macro's M4 pins at its left edge.

Fix
---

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

================================  =====
Move                              Cells
================================  =====
SDFHx1 L to R (launching flop)    2,053
BUFx2 R or L to HB2xp67 R         467
INVx1 L to R                      435
BUFx3 L to HB3xp67 R              5
other logic L to R                46
================================  =====

``eco/buffer.tcl`` gave the last six endpoints a buffer each at the pin (one needed a second), placed with
every other cell locked, and ``eco/route.tcl`` routed the 949 nets of the delay cells again:

::

   round 1: 6 buffers inserted, 0 grown, 0 taken back, 1 endpoints under 20 ps
   round 2: 1 buffers inserted, 0 grown, 0 taken back, 0 endpoints under 20 ps
   round 2: corner ff setup 309.5 ps hold 20.0 ps
   eco: 7 hold buffers, 0 endpoints under 20 ps
   [INFO DRT-0199]   Number of violations = 0.
   Design area 6840 um^2 56% utilization.

The router did not stop on DRT-1231, so the retry in ``eco/route.tcl`` was not used.

Before and after
----------------

The final stage then filled the rows, extracted the new wires and timed the result:

::

   mode func corner ss setup 13.5 ps hold 27.8 ps
   mode func corner ff setup 309.8 ps hold 19.5 ps

==============================  ================  ==================================
Figure (flow's final stage)     Release 1.0       After the ECO
==============================  ================  ==================================
Hold, func, FF                  +5.0 ps           +19.5 ps
Hold, func, SS                  +27.7 ps          +27.8 ps
Setup, func, SS                 +13.6 ps          +13.5 ps
Cells added                                       7 hold buffers
Cells changed in place                            3,006
Standard-cell area              6,839 um2         6,840 um2
Router violations               0                 0
==============================  ================  ==================================

Sign-off run
------------

``signoff run signoff/bpd_engine_eco.toml -j 12 --record`` then ran on the ECO's outputs, alone on the
machine, in about 14 minutes:

::

   PASS  frozen       7 of 7 items passed, 199 s
   FAIL  electrical   16 of 19 items passed, 143 s
           fail slew/func/SS: 28 pins over; worst place1329/Y 0.5081 ns (at most 0.32), place1324/Y 0.5051 ns (at most 0.32)
   PASS  slack        54 of 54 items passed, 152 s
   figures: ... cell_area_um2=4582.4 wire_length_um=2.3705e+05 power_mw=37.383 ... setup_slack_ns=0.0135 hold_slack_ns=0.01846 ...
   SIGNOFF FAIL bpd_engine_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Hold is +18.5 ps and setup +13.5 ps in every mode, the [frozen] table holds, and DRC, LVS and routing pass,
but 28 pins break the 320 ps slew limit at SS, worst 508 ps on the outputs of two placement buffers. The
swap stage turns any buffer on a thin path into the delay cell of its width, and it checks setup but not
the load. A delay cell (xp67 drive) in place of a fanout buffer cannot drive its net in time. The next run
must limit that move to buffers whose slew and capacitance stay within the library's limits after the
swap (in practice the single-load hold buffers of the global-route stage), and check slew in the undo
step as it checks setup. The figures were not recorded in runs/signoff.csv, since the run failed.

The routed engine after the ECO is pictured in ``runs/bpd_engine_eco.png`` (drawn by ``scripts/layout_image``
from the ECO's final database).

Not run yet
-----------

A passing engine run, the top with the new engine
(``signoff/longan_bpd_eco.toml``), flat timing and the other own checks on those outputs, and one clean
``make signoff``. The ECO is not signed off.
