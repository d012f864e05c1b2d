Release build
=============

A fresh clone of commit 329739a, with ``build`` a link to a new, empty folder under /var/cache on a new machine,
ran ``THREADS=8 make signoff`` once, without a stop, from synthesis of both levels to GDS, through ``signoff run``
at both levels and every project script. Both levels give SIGNOFF PASS and every script passes. This is the build
of release 1.0.

How it ran
----------

=============  ===============================================================================================
Time (UTC)     Step
=============  ===============================================================================================
22:01          ``THREADS=8 make signoff`` started at 329739a
22:01-23:20    the engine from synthesis to its LEF and Liberty views (detailed route 50 minutes)
23:20-00:02    the engine's ``signoff run -j 4`` in the background: SIGNOFF PASS, 29 checks
23:20-01:38    the top from synthesis to GDS, its views and pictures, and ``make handoff``
00:03-00:53    ``signoff run signoff/bpd_engine.toml --release -j 3 --out build/signoff/bpd_engine_release``,
               started separately beside the make: SIGNOFF PASS, 29 checks, release bars applied
01:38-02:25    the top's ``signoff run -j 6``: SIGNOFF PASS, 32 checks
01:38-02:25    ``signoff run signoff/longan_bpd.toml --release -j 6 --out build/signoff/longan_bpd_release``,
               started separately beside it: SIGNOFF PASS, 32 checks, release bars applied
02:22-02:48    the project's own checks side by side, all pass; make exits 0
=============  ===============================================================================================

The two release runs read the same files as the runs of the make (the engine's 36 input hashes are equal in both
reports). The top's levels check read the engine's release report, which passes on the same GDS.

Repeatability
-------------

The engine's figures equal those of the clean build of c81e0e4 to the last digit (setup +13.6 ps, hold +5.0 ps,
37.567 mW, 237,019 um of wire, 31,822 cells). The top was built for the first time without optimize_mirroring in
its clock-tree stage. Its netlist is the same and its figures moved little against the clean build, whose layout
came from a stage that did not repeat:

=======================  =============  ==============
Figure                   c81e0e4        329739a
=======================  =============  ==============
Setup, func SS           +68.0 ps       +69.0 ps
Hold, func FF            +7.6 ps        +7.8 ps
Standard-cell area       2,321.5 um2    2,329.1 um2
Placed cells             15,262         15,364
Signal wire              121,026 um     120,812 um
Power, TT                157.87 mW      157.87 mW
IR drop, VDD / VSS       1.20% / 1.18%  1.20% / 1.18%
=======================  =============  ==============

Every figure lies within the record check's 2% (20 of 20 at the top), and runs/signoff.csv now holds this build's
figures. Whether a second build of 329739a gives an identical top was not run.

Results
-------

======================================  ===================================  ===================================
Figure                                  bpd_engine                           longan_bpd
======================================  ===================================  ===================================
Verdict                                 SIGNOFF PASS, 29 checks              SIGNOFF PASS, 32 checks
Verdict with --release                  SIGNOFF PASS                         SIGNOFF PASS
Setup, func and bist, SS / TT / FF      +13.6 / +222.5 / +310.6 ps           +69.0 / +167.0 / +212.6 ps
Setup, shift, SS                        +5,462.7 ps                          +108.9 ps
Hold, SS / TT / FF (every mode)         +27.7 / +19.0 / +5.0 ps              +35.3 / +17.7 / +7.8 ps
Static IR drop, VDD / VSS               0.38% / 0.48% (limit 0.7%)           1.20% / 1.18% (limit 1.7%)
Clock-pin slew, TT                      23.8 ps                              35.1 ps
Port skew                               20.6 ps                              37.8 ps
Clock latency and skew, SS              331.4 ps, 47.6 ps                    405.5 ps, 75.4 ps
Power, TT, iterating window             37.6 mW (macros 14.8)                157.9 mW (engines and macros 156.3)
Placed cells, standard-cell area        31,822, 4,582 um2                    15,364 own, 2,329 um2
Signal wire, router violations          237,019 um, 0                        120,812 um, 0
Mutants caught                          28 of 30, 18 of 20 in control        26 of 30, 18 of 20 in control
Die                                     178.416 x 68.58 um                   367.2 x 183.6 um
======================================  ===================================  ===================================

=============================  ======  ===================================================================
Own check                      Result  Figure
=============================  ======  ===================================================================
Flat timing                    PASS    SS: func and bist setup +14 ps, hold +29 ps, shift setup +105, hold +40; FF: hold +5 ps, shift +15
IR at each engine placement    PASS    worst 2.07% at 1.25 times peak (u_engine2, VSS) against 3%
Idle power                     PASS    5.1%: 4.89 mW idle against 96.6 mW iterating, cells at TT
Memory BIST through the TAP    PASS    38 of 38 macros, 321 s of simulation
Four-state after reset         PASS    43 control outputs, 80.3 s
Scan shift                     PASS    every chain of both levels, 302 s
SLVT share                     PASS    0.8% of 142,652 cells (limit 32%)
Hand-off read-back             PASS    views, SPEF, GDS and scan descriptions, and every bad case rejected
=============================  ======  ===================================================================

Margins
-------

====================  ============================================================  =================================================
Level, figure         Worst and where                                               Limiting path or net
====================  ============================================================  =================================================
Engine setup, SS      +13.6 ps (func, bist)                                         into g_check[1].u_check_node.difference[54]_reg
Engine hold, FF       +5.0 ps (every mode)                                          u_issue.stage_message_address[6]_reg to
                                                                                    u_message_a.u_macro raddr_in[6]
Engine slew           299.9 of 320 ps at SS                                         _32335_/D
Engine capacitance    17.4 of 23.0 fF at FF                                         _41409_/Y
Engine IR             3.35 mV VSS, 2.65 mV VDD                                      VSS near g_bank[0]'s register clock buffer
Top setup, SS         +69.0 ps (func, bist), +108.9 ps (shift)                      m_axis_tready to _15522_/ENA; scan_out[9] in
                                                                                    shift
Top hold, FF          +7.8 ps (every mode)                                          into u_pauli_frame.pending[0][105]_reg/SI
Top slew              270.9 of 320 ps at SS                                         place1454/A
Top capacitance       17.9 of 23.0 fF at FF                                         _13298_/Y
Top IR                8.39 mV VDD, 8.26 mV VSS                                      VDD at u_engine1's pins, VSS at u_engine2's
====================  ============================================================  =================================================

The engine's hold at FF is the path named in the clean build's record, and is as thin as it was there. The engine
was not changed for this build.

What ran after the build
------------------------

The hand-off copies of the Liberty views get pg_pin supplies, and ``make monitors`` runs the white-box monitors,
from commit 77a2391 on. Neither changes a design, constraint, flow or sign-off file, so neither was part of this
make. After the make, the checkout moved to commit d81707a, which adds only this build's records, and ``make handoff handoff-check
handoff-check-bad`` and ``make monitors monitors-bad`` ran on this build's outputs from 02:50:

- ``make handoff`` rebuilt no stage (every stage stamp was unchanged) and converted the six Liberty copies, 121
  signal pins related to the supplies in the engine's and 133 in the top's;
- the views, SPEF, GDS and scan read-back checks pass, and every bad case is rejected, the new supply case
  included;
- the top's converted Liberty copies were read once in OpenSTA outside any make target (137 pins at each corner, no error); no
  check of the project reads them;
- ``make monitors``: every one of the 11 runs passes with the monitors bound in, and the planted fault is flagged
  (``window fault plant: stuck bit in word 255 of window RAM 0 read at 4665.9 ns, bist_fail 1``);
- ``make monitors-bad``: each of the five survivor patches is caught by its monitor (``the monitors caught every mutant as
  expected``), exit 0 at 03:04.

Second build
------------

A clone of tag v1.0 (commit 34a8d98, whose design, constraint, flow and sign-off files are those of 329739a),
with an empty build folder, ran ``THREADS=8 SIGNOFF_RUN_JOBS=4 make signoff`` once on a new machine, from
08:55 to 14:01 UTC, exit 0. Both levels give SIGNOFF PASS (engine 29 checks, top 32 checks, record 19 of 19
and 20 of 20), and every own check passes. Every figure of both sign-off runs equals the release build's:

==================  ==============================  ==============================
Figure              bpd_engine                      longan_bpd
==================  ==============================  ==============================
setup_slack_ns      0.013608                        0.068976
hold_slack_ns       0.00503                         0.00779
power_mw            37.567                          157.87
wire_length_um      2.3702e+05                      1.2081e+05
cell_area_um2       4581.9                          2329.1
timed_endpoints     33111                           19024
==================  ==============================  ==============================

The top built without optimize_mirroring therefore repeats: two full builds gave the same figures.
