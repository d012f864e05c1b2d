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

Not run yet
-----------

A passing engine run, the top with the new engine
(``signoff/longan_bpd_eco.toml``), flat timing and the other own checks on those outputs, and one clean
``make signoff``. The ECO is not signed off.
