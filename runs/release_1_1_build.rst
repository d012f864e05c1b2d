Release 1.1 build
=================

Release 1.1 is release 1.0 with the engine's hold ECO (``runs/bpd_engine_eco.rst``). This record covers its
build: release 1.0's databases made again from a clean checkout, the ECO on the engine, the top with the new
engine, both releases' sign-off runs and the project's own checks on the ECO's outputs.

How it ran
----------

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
------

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
----------------------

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
-------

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
