Release 1.1 build
=================

Release 1.1 is release 1.0 with the engine's hold ECO (``runs/bpd_engine_eco.rst``). This record covers its
three builds. The build of record is the third, one ``make signoff`` of commit 45bd844, whose flat timing
derates the macros of both levels. The second, of c41508b, also ran through in one piece, and the first, of
0b781ae, was stopped and finished by hand; their records follow, and the before-and-after tables of both
levels in ``runs/bpd_engine_eco.rst`` come from the first.

Build of 45bd844
----------------

Flat timing had linked the engine's netlist under all four instances and sourced only the top's
constraints, whose macro derate names fakeram_256x64 alone. The 36 register files of the engines were
therefore timed with the global 0.95 and 1.05 in place of the 0.90 and 1.10 of the engine's own sign-off.
Commit 45bd844 applies the engine's cell-delay derates in the flat session after the top's constraints,
reports the factors that each instantiated macro master carries, fails the check when one carries less
than 10% either way, and times TT beside SS and FF. Before the mend, the same script with the new report
failed on a small engine with one register file and the engine's real constraints:

::

   FLAT TIMING FAIL: macros timed without their 10% derate: fakeregfile_64x64 (early 0.950, late 1.050)
   in func SS, shift SS, bist SS, func FF, shift FF, bist FF (without parasitics)

``make flat-timing-bad`` keeps that case, with the engine's constraints stripped of their cell-delay
derates, beside the earlier bad case, and CI runs it.

A fresh clone of commit 45bd844, with ``build`` a link to a new, empty folder under /var/cache on a machine
whose earlier build folders were gone, ran ``make signoff`` (eight threads) from 11:43 to 15:01 UTC,
3 h 18 min, and exited 0. Nothing in the clone changed while it ran, and ``git status`` was clean at the
end, so ``runs/signoff.csv`` and the three layout pictures came out unchanged. The later commits change
only documents, records, a measurement script outside the build (``scripts/slide_timing``) and the README.
Two RTL simulations of that script and of a scratch testbench ran beside the build's first hour.

==============  ==============================================================================================
Time (UTC)      Step (from the build folder's file times and logs)
==============  ==============================================================================================
11:43           ``make signoff`` started
11:43-12:35     release 1.0's engine: placement (11:48), clock tree (11:50), global route (11:58), detailed
                route (12:29), final stage (12:33), LEF and Liberty at SS, TT and FF (12:35)
12:35-13:33     release 1.0's top: placement (12:39), clock tree (12:46), global route (12:52), detailed
                route (13:31), final stage and GDS (13:33)
12:35-13:09     beside the top: the ECO on the engine and the thin-path tables
12:35-13:12     beside the top: ``signoff run signoff/bpd_engine.toml -j 2``
13:09-13:46     ``signoff run signoff/bpd_engine_eco.toml --record``, then ``--release``
13:33-13:51     ``make eco-top eco-images handoff``
13:51-14:25     ``signoff run signoff/longan_bpd_eco.toml --record``, beside release 1.0's top run
14:25-15:01     ``signoff run signoff/longan_bpd_eco.toml --release``, beside the project's own checks
                (flat timing 14:25 to 14:52)
15:01           ``make signoff`` exit status 0
==============  ==============================================================================================

Verdicts of the build's sign-off runs, in the same order as the second build's below, each equal to it:

::

   SIGNOFF PASS bpd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpd_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bpd_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS longan_bpd: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS longan_bpd_eco: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS longan_bpd_eco: 32 passed; not applicable: frozen, antenna

Every figure of the six runs equals the second build's: setup +13.608, +13.509 and +68.976 ps, hold +5.03,
+18.556 and +7.79 ps, power 37.567, 37.383, 157.87 and 157.13 mW, port skew 20.7 and 37.8 ps, clock-pin
slew 23.8 and 35.1 ps, IR drop 0.48% and 1.19%, macro power 14.8 and 155.5 mW, 31,831 placed engine cells
with 3,005 resized and 9 added.

Flat timing, with every macro of both levels derated (``build/own/flat_timing/summary.txt``):

::

   mode   corner    setup ns    setup tns   hold ns     hold tns  engine hold  top hold
   func   SS           0.013        0.000     0.031        0.000       0.0308    0.0353
   shift  SS           0.105        0.000     0.047        0.000       0.0490    0.0471
   bist   SS           0.013        0.000     0.031        0.000       0.0308    0.0353
   func   TT           0.191        0.000     0.018        0.000       0.0262    0.0177
   shift  TT           0.189        0.000     0.029        0.000       0.0304    0.0294
   bist   TT           0.191        0.000     0.018        0.000       0.0262    0.0177
   func   FF           0.236        0.000     0.008        0.000       0.0164    0.0078
   shift  FF           0.239        0.000     0.020        0.000       0.0200    0.0198
   bist   FF           0.236        0.000     0.008        0.000       0.0164    0.0078
   macros fakeram_256x64 x2, fakeregfile_128x64 x8, fakeregfile_64x64 x28
   run time 1606 s
   FLAT TIMING PASS: no negative slack in 3 modes at SS, TT and FF, engine hold at least 0.015 ns, and
   every macro derated by 10%

The worst slacks at SS and FF are those of the second build's flat run to the tenth of a picosecond, because
no worst path starts at a register-file read. Those paths were read apart on the same outputs, in func mode,
from the 36 register files' read clocks, in two sessions of the flat script with a report added (a scratch
script that is not kept), first as the check runs and then with the register files set back to 0.95 and 1.05:

==========  ============================================  ================  ================
Corner      Worst path from a register-file read           With 0.90, 1.10   With 0.95, 1.05
==========  ============================================  ================  ================
SS, setup   u_engine0 bank 0 to its bist_fail flag         +169.2 ps         +180.1 ps
FF, hold    u_engine0 bank 3 to u_posterior_read           +172.0 ps         +182.9 ps
==========  ============================================  ================  ================

The derate moves them by 10.9 ps, 5% of the register file's 218 ps clock-to-output, as expected, and they
keep over 160 ps either way. At FF the read arc reads 196 ps in the path report (218 ps times 0.90).

The project's own checks, run by the recipe side by side on the ECO's outputs, all passed with the second
build's figures: IR at each engine placement 2.06% at u_engine2 VSS, idle power 5.1%, SLVT 0.8% of 142,688
cells, memory BIST 38 of 38 macros, four-state, scan shift, hand-off read-back, monitors and the release
comparison.

Not done in this build: a byte comparison of its databases with the earlier builds', whose build folders
were gone from the machine; the comparison is of the sign-off figures, the recorded figures file and the
layout pictures.

Second build, of c41508b
------------------------

A fresh clone of commit c41508b, with ``build`` a link to a new, empty folder under /var/cache on a machine
whose earlier build folders were gone, ran ``make signoff`` (eight threads, the Makefile's default) from 01:12
to 04:05 UTC, 2 h 53 min, and exited 0. Nothing in the clone changed while it ran. The later commits change
only the ``ci`` target of the Makefile and the records. Two CI runs (``.ci/run``, each in a clone of its own)
ran beside it from 01:12 to 01:42 UTC: 1,198 s at c41508b and 599 s at 0732fde (README, open items).

==============  ==============================================================================================
Time (UTC)      Step (from the build folder's file times and logs)
==============  ==============================================================================================
01:12           ``make signoff`` started
01:12-01:55     release 1.0's engine: synthesis, floorplan, placement (01:16), clock tree (01:18), global route
                (01:25), detailed route (01:50), ECO and final stage (01:53), GDS, LEF and Liberty at SS, TT and
                FF (01:55)
01:55-02:54     release 1.0's top: synthesis to placement (01:58), clock tree (02:04), global route (02:10),
                detailed route (02:52), final stage and GDS (02:54)
01:55-02:28     beside the top: the ECO on the engine (swaps, hold buffers, incremental route, final stage,
                views) and the thin-path tables
01:55-02:30     beside the top: ``signoff run signoff/bpd_engine.toml -j 2`` (release 1.0's engine)
02:28-03:06     ``signoff run signoff/bpd_engine_eco.toml --record``, then ``--release``
02:54-03:12     ``make eco-top eco-images handoff``
03:12-03:38     ``signoff run signoff/longan_bpd_eco.toml --record``, beside release 1.0's top run
03:38-04:05     ``signoff run signoff/longan_bpd_eco.toml --release``, beside the project's own checks
                (03:38 to 03:53)
04:05           ``make signoff`` exit status 0
==============  ==============================================================================================

Verdicts of the build's sign-off runs (the last line of each log):

::

   SIGNOFF PASS bpd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpd_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bpd_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS longan_bpd: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS longan_bpd_eco: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS longan_bpd_eco: 32 passed; not applicable: frozen, antenna

The second and fifth lines are the ``--record`` runs, the third and sixth the ``--release`` runs. The
``--record`` runs rewrote ``runs/signoff.csv`` in the clone, and the file came out unchanged (``git status``
clean): every recorded figure of release 1.1 at both levels equals the first build's. Release 1.0's runs
in the build do not record; their figures are compared in the table below.

The figures lines of the six runs, compared with the first build (below) and the second build of v1.0
(``runs/release_build.rst``):

==========================  =============  ============  ============  ============  ==========  ============
Run                         setup (ps)     hold (ps)     power (mW)    wire (um)     cell (um2)  first build
==========================  =============  ============  ============  ============  ==========  ============
bpd_engine                  +13.608        +5.03         37.567        2.3702e+05    4,581.9     equal
bpd_engine_eco (both)       +13.509        +18.556       37.383        2.3702e+05    4,582.5     equal
longan_bpd                  +68.976        +7.79         157.87        1.2081e+05    2,329.1     equal
longan_bpd_eco (both)       +68.976        +7.79         157.13        1.2081e+05    2,329.1     equal
==========================  =============  ============  ============  ============  ==========  ============

The sign-off reports of the ECO levels give the other figures of the README's table, all equal to the first
build's: port skew 20.7 and 37.8 ps, clock-pin slew 23.8 and 35.1 ps, IR drop 0.48% and 1.19%, macro power
14.8 and 155.5 mW, 31,831 placed engine cells, with 3,005 resized and 9 added.

The project's own checks, run by the recipe side by side on the ECO's outputs (``scripts/run_parallel``, logs
in build/logs of the build), each with the figure that its log gives:

======================================  ================================================================
Check                                   Result
======================================  ================================================================
flat timing                             PASS; setup +13 ps at SS; hold at FF +16.4 ps at the engines'
                                        endpoints (floor 15 ps) and +7.8 ps at the top's; 873 s
IR at each engine placement             PASS; 2.06% at u_engine2 VSS (limit 3%)
idle power                              PASS; 5.1% (4.862 mW idle against 95.865 mW iterating)
memory BIST through the TAP             PASS; 38 of 38 macros, no fail flag
four-state                              PASS; 43 control outputs for 1,000 core cycles
SLVT share                              PASS; 0.8% of 142,688 cells
scan shift                              PASS at both levels (5,135 engine scan flops, all in the
                                        description); the clock-gate monitors reject the open wrapper
                                        gates
hand-off read-back                      PASS (views in OpenROAD and OpenSTA, SPEF, GDS, scan and BIST
                                        descriptions, Liberty copies); every bad case rejected
monitors                                PASS, 11 runs; every mutant patch caught
release comparison                      PASS; the before-and-after tables of ``runs/bpd_engine_eco.rst``
======================================  ================================================================

The layout pictures that the build drew of the ECO engine and of the top's final layout
(``runs/bpd_engine_eco.png``, ``runs/longan_bpd_final.png``) are byte-equal to the committed ones, drawn in
the first build. The top's design picture (``runs/longan_bpd_design.png``) is now the one drawn in this build
from the ECO top's database; the earlier one was drawn from release 1.0's.

Not done in this build: a byte comparison of its databases with the earlier builds', whose build folders
were gone from the machine; the comparison above is of the figures and of the recorded figures file.

First build, of 0b781ae
-----------------------

How it ran
~~~~~~~~~~

A fresh clone of commit e5a2b8c, with ``build`` a link to a new, empty folder under /var/cache, ran
``THREADS=8 make signoff`` from 15:05 UTC. The build did not run through in one piece, and this section says
where and why.

==============  ==============================================================================================
Time (UTC)      Step
==============  ==============================================================================================
15:05           ``THREADS=8 make signoff`` started at e5a2b8c
15:05-16:25     release 1.0's engine from synthesis to its LEF and Liberty views (detailed route 50 minutes)
15:54, 15:56    the clone moved to 5957538 and then e6da13c by fast-forward, while the make was routing the
                engine of release 1.0. The commits change the scan description (which had refused a chain through
                a delay cell of the ECO, found by a trial of the hand-off on the first ECO run), the flat-timing
                check (the engines' hold floor), the thin-path table and the records; make had read none of
                these files yet
16:25           the make started the ECO, the top of release 1.0 and release 1.0's engine sign-off run side by side
16:55           the make was stopped, and its three running steps were left to finish. A trial run of the ECO's
                engine configuration had shown that signoff refuses ``--release`` together with ``--record``
                ("CI and releases compare figures with the record; write it in a run of your own"), so both of the
                recipe's ECO sign-off runs would have ended in SIGNOFF ERROR. The recipe now records first and
                applies the release bars in a second run (commit 935e280), and the clone moved to that commit
16:55-18:09     the three steps left running finished on their own: the ECO at 17:42, release 1.0's engine run
                (SIGNOFF PASS, every figure equal to the second build's) and the top of release 1.0 (18:51).
                The clone moved to 0b781ae at 18:09, which drops the [frozen] table of the top's ECO configuration,
                since a trial showed that signoff refuses it (see below); that file had not yet been read
17:45-18:21     ``signoff run signoff/bpd_engine_eco.toml -j 4 --record``: SIGNOFF PASS, 29 checks
18:21-18:57     ``signoff run signoff/bpd_engine_eco.toml -j 4 --release``: SIGNOFF PASS, 30 checks
18:51-18:59     ``make eco-top``: the top's final stage, GDS and views with the ECO engine
18:59-19:38     ``signoff run signoff/longan_bpd_eco.toml -j 8 --record``: SIGNOFF PASS, 31 checks, beside
                ``make eco-images handoff`` and release 1.0's top run (``signoff run signoff/longan_bpd.toml -j 3``)
19:38-20:34     ``signoff run signoff/longan_bpd_eco.toml -j 6 --release``: SIGNOFF PASS, 32 checks
19:44-20:18     the project's own checks side by side on the ECO's outputs: all pass (below)
==============  ==============================================================================================

After the stop, the recipe's remaining steps ran by hand from the clone at 0b781ae, in the order of the
corrected recipe, with more of them side by side to save time:

::

   make eco-engine eco-thin            # up to date but for the thin-path tables
   signoff run signoff/bpd_engine_eco.toml -j 4 --record
   signoff run signoff/bpd_engine_eco.toml -j 4 --release --out build/signoff/bpd_engine_eco_release
   make top-final                      # up to date
   make eco-top
   make eco-images handoff             # beside the next two
   signoff run signoff/longan_bpd.toml -j 3
   signoff run signoff/longan_bpd_eco.toml -j 8 --record
   signoff run signoff/longan_bpd_eco.toml -j 6 --release --out build/signoff/longan_bpd_eco_release
   scripts/run_parallel build/logs ...  # the recipe's own checks on the ECO's outputs, beside the release run
   make compare-releases               # once release 1.0's top run had ended

The corrected recipe has therefore not run through in one piece. Every file that the build read comes from
0b781ae or is equal there: the commits after e5a2b8c change no file of release 1.0's flow, and the ECO's
stages read the same eco/ scripts at every one of them.

Trials
~~~~~~

Three faults of the recipe were found by trial runs on the second ECO run's outputs (``runs/bpd_engine_eco.rst``)
in a separate build folder while this build ran, each before the build reached the step:

- ``make handoff``: the scan description stopped at ``hold4428``, a buffer that the swaps had turned into
  an HB2xp67 delay cell on a scan path. flow/scan/describe.tcl now walks through HB cells; the ECO engine's
  chains are then described in release 1.0's order (982aba9).
- ``signoff run ... --release --record``: SIGNOFF ERROR, "CI and releases compare figures with the record;
  write it in a run of your own" (935e280).
- the top's [frozen] table, started from release 1.0's final database: "frozen.start is the final layout
  itself", since the top's final stage with the ECO engine writes a database byte-equal to release 1.0's;
  started from the routed database, the table could not be read, since that database's netlist has net
  names that clash before the final stage renames them (0b781ae).

Release 1.0 made again
~~~~~~~~~~~~~~~~~~~~~~

The build remade release 1.0's databases before the ECO. Each output below was compared byte for byte
(``cmp``) with the second build of v1.0 (``runs/release_build.rst``, "Second build"):

==============================================  ==============================
Output                                          Against the second build
==============================================  ==============================
bpd_engine synth.v, final.def, final.v          equal
bpd_engine final.spef, final.gds                equal
bpd_engine LEF and Liberty at SS and FF         equal
longan_bpd synth.v, final.def, final.v          equal
longan_bpd final.spef, final.gds                equal
final.odb and 7_route.odb of both levels        differ, in 449 bytes of the engine's
                                                7_route.odb (not read further)
==============================================  ==============================

Release 1.0's engine run in this build (``signoff run signoff/bpd_engine.toml -j 2``) gives SIGNOFF PASS with
setup +13.6 ps (0.013608 ns), hold +5.0 ps (0.00503 ns), 37.567 mW and 237,020 um of wire, the figures of the
release build and of the second build. Release 1.0's top run of this build (``signoff run signoff/longan_bpd.toml -j 3``, 18:59 to 20:34) gives
SIGNOFF PASS, 32 checks, with every figure of the second build (setup +69.0 ps, hold +7.8 ps, 157.87 mW,
120,812 um of wire).

Results
~~~~~~~

=========================================  ======================================  ======================================
Figure                                     bpd_engine_eco                          longan_bpd_eco
=========================================  ======================================  ======================================
Verdict (``--record`` run)                 SIGNOFF PASS, 29 checks                 SIGNOFF PASS, 31 checks
Verdict with --release                     SIGNOFF PASS, 30 checks                 SIGNOFF PASS, 32 checks
Setup, func and bist, SS                   +13.5 ps                                +69.0 ps
Hold, every mode, FF                       +18.6 ps                                +7.8 ps (the top's own endpoints)
Power, iterating window, TT                37.38 mW                                157.13 mW
IR drop, worst rail                        0.48% (VSS)                             1.19% (VDD)
Signal wire                                237,018 um                              120,812 um
Standard-cell area                         4,582.5 um2                             2,329.1 um2
=========================================  ======================================  ======================================

The project's own checks on the ECO's outputs, run side by side (logs in build/logs of the build):

======================================  ================================================================
Check                                   Result
======================================  ================================================================
flat timing                             PASS; engines' hold +16.4 ps at FF (floor 15 ps), top's +7.8 ps
IR at each engine placement             PASS; 2.06% at worst (u_engine2, VSS), limit 3%
idle power                              PASS; 5.1% of full load (4.86 mW against 95.9 mW), limit 15%
memory BIST through the TAP             PASS; 38 of 38 macros
four-state                              PASS; 43 control outputs
SLVT share                              PASS; 0.8% of 142,688 cells
scan shift, 18 chains                   PASS at both levels; the clock-gate monitors catch the open
                                        wrapper gates (bad case)
hand-off read-back                      PASS on the ECO's hand-off views; every bad case rejected, the top's
                                        Liberty copies included
monitors                                PASS; 11 runs pass with the monitors bound in, and the five mutant
                                        patches are caught
======================================  ================================================================

The before-and-after tables of both levels are in ``runs/bpd_engine_eco.rst``.
