Engine sign-off
===============

Fifth run (clean build)
-----------------------

The clean build of commit c81e0e4 rebuilt the engine from synthesis with no change to its flow, and every stage
database, the netlist, the LEF and the Liberty files came out identical to those of the fourth run. Its sign-off
(runs/clean_build.rst, which also records how the run was made) gave::

   PASS  ir           2 of 2 items passed, 1404 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bpd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the fourth run's: setup +13.6 ps at SS, hold +5.0 ps at FF, IR drop 0.48% on VSS, power
37.6 mW. The goal on die area (at most 12,236 um2, the outline fixed at RTL freeze) reads 12,235.8 um2.

Fourth run
----------

``signoff run signoff/bpd_engine.toml -j 6 --record`` ran every check on the engine's final database of commit
0d15fa0 (M5 straps every 2.7 um, register files on clock buffers of their own, ICGx4 root gate, ECO rounds that
leave the clock tree alone and swap drivers near the slew limit) and gave::

   SIGNOFF PASS bpd_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A run before it on the same layout without the slew swaps passed IR, slack and clocks and left four pins of one
NOR2x1 net at up to 325.8 ps against 320 ps. The first ECO round now swapped that NOR2x1 and one buffer one
flavour faster, and the next run passed electrical too.

======================================  ==========================  ==========================  ===============
Figure                                  Third run (256ad29)          Fourth run (0d15fa0)        Limit
======================================  ==========================  ==========================  ===============
Setup slack, func and bist, SS          +9.6 ps                     +13.6 ps                    0
Setup slack, TT / FF                    +222.9 / +306.8 ps          +222.5 / +310.6 ps          0
Setup slack, shift, SS                  +5,471.5 ps                 +5,462.7 ps                 0
Hold slack, every mode, SS / TT / FF    +11.1 / +4.8 / -7.4 ps      +27.7 / +19.0 / +5.0 ps     0
Clock latency (mean at SS)              367.7 ps                    331.4 ps
Clock skew                              87.6 ps                     47.6 ps
Port skew at SS                         71.3 ps                     20.6 ps                     50 ps
Clock-pin slew at TT                    89.9 ps                     23.8 ps                     60 ps
Data slew at SS                         347 ps on 30 pins           within 320 ps               320 ps
Static IR drop, worst rail              1.94% (13.6 mV)             0.48% (3.4 mV, VSS)         0.7%
Power at TT, iterating window           37.8 mW (macros 14.8)       37.6 mW (macros 14.8)
Cells placed / logic                    32,350 / 25,384             31,822 / 25,384
Standard-cell area                      4,622.6 um2                 4,581.9 um2
Signal wire                             238,025 um                  237,019 um
======================================  ==========================  ==========================  ===============

The three causes are set out under Grid study and Tree study below. The hold slack at FF is thin (+5.0 ps), and
flat timing across the hierarchy is the check that reads it in place.

Third run
---------

``signoff run signoff/bpd_engine.toml -j 5 --record`` ran every check on the engine's final database of commit
256ad29 (route of the third attempt, three threshold-voltage rounds, fill) in 29 minutes. The verdict is
SIGNOFF FAIL on four checks, all listed in ``signoff/pending``::

   SIGNOFF FAIL bpd_engine (not signed off): 23 passed; failed: ir, slack, clocks, electrical

Once the four misses were listed in ``signoff/pending``, a third run on the GDS that the top merges (the
same flow, with the final stage's net renaming) gave the same figures and the verdict SIGNOFF OPEN::

   SIGNOFF OPEN bpd_engine (not signed off): 23 passed; open: ir, slack, clocks, electrical

Passed: lock, placement, size, structure, design, grid, lvs, equiv, crossings, routing, parasitics, corners,
macros, bench, power, coverage, exceptions, constrained, sdc, gatesim, rtl, drc and mutants.

First run
---------

The run before it, on the database whose first ECO round had extracted parasitics in the session that wrote it,
failed routing and the deck as well::

   fail rules/Min_Area/M2: 7897 in .../routing/violations.txt
   fail rules/Corner_Spacing/M3: 2301 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 10896 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
   fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS

extract_parasitics drops the router's patches from the database in memory. Extraction now runs in a session of
its own (``flow/extract.tcl``), and the second run passed routing, lvs and drc with no marker.

Figures
-------

======================================  ==========================  ===============
Figure                                  Measured                    Limit
======================================  ==========================  ===============
Setup slack, func and bist, SS          +9.6 ps                     0
Setup slack, shift, SS                  +5,471.5 ps                 0
Hold slack, every mode, SS / TT / FF    +11.1 / +4.8 / -7.4 ps      0
TNS                                     0
Clock latency (mean at SS)              367.7 ps
Clock skew                              87.6 ps
Port skew at SS                         71.3 ps                     50 ps
Clock-pin slew at TT                    89.9 ps                     60 ps
Data slew at SS                         347 ps on 30 pins           320 ps
Static IR drop, VDD / VSS               1.94% / 1.94% (13.6 mV)     0.7%
Power at TT, iterating window           37.8 mW (macros 14.8)
Cells placed / logic                    32,350 / 25,384
Standard-cell area                      4,622.6 um2
Die area                                12,235.8 um2
Signal wire                             238,025 um
======================================  ==========================  ===============

The IR miss is the largest. The engine's power density is about 3.1 W/mm2, and the grid feeds the M1 and M2
rails from M5 straps every 10.8 um. The drop peaks between straps, near the macro row and at the west end, so
the next grid needs a denser M5 pitch over the logic, which the posterior buses' M5 tracks must allow for.
The port-skew and clock-slew misses come from the tree: the ungated port registers are balanced to the slowest
gated branch, and some leaves behind the unit clock gates drive too many flops.

Grid study
----------

The drop was mapped from the run's own solver output (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``) in
10 um bins. Away from the macros the worst drop was 3 to 5 mV. The peaks of 13 mV lay in the pin channels
between the register files, where each rail runs from a macro's halo to the single M5 strap of its net in
the channel and is fed from one end only. The rails are 18 nm wide, so their drop grows with the square of
the distance between feeds.

The grid was then drawn again on the same final database with M5 at two pitches, and the run's own solver
script was repeated on it with the same instance powers and the same sources. These runs estimate the drop
only, since the new straps were not checked against the signal routing.

====================  ===============  ===============
M5 pitch a net        VDD              VSS
====================  ===============  ===============
10.8 um (this run)    1.94% (13.6 mV)  1.94% (13.6 mV)
5.4 um                0.80% (5.6 mV)   0.96% (6.7 mV)
2.7 um                0.29% (2.1 mV)   0.47% (3.3 mV)
====================  ===============  ===============

The grid now has M5 every 2.7 um a net, which takes 8 of the 56 M5 tracks in each pitch.

Tree study
----------

The port registers that missed the port-skew limit hang on the ungated branch of the tree. Timed on the final
database with its extracted parasitics, that branch reaches its registers through a chain of 22 delay buffers
(about 19 ps each at SS) that the tree builder added to match the gated tree. At global route the branch lay
15 ps after the mean (488.3 ps against 473.2 ps, estimated), and after the route it lay 72 ps after it (468.8
ps against 397.2 ps). The setup rounds of the ECO had swapped buffers of the gated tree to SLVT, because the pin
list of a timing path runs on past the launching register into its clock tree, and each swap clocked every
register below that buffer earlier. The ECO now stops at the launching register's clock pin.

The 84 clock pins over the slew limit sat on the eight leaves that also drove the register files' clock pins
(one of them carried 60.6 fF for 13 pins). Each register file now gets a buffer of its own on the parent net of
its nearest leaf. The engine's root gate (ICGx1) drove the gated tree with 156 ps of slew at SS and is now an
ICGx4.
