Runs
====

Every run below was made with ``make`` from the repository root, with OpenROAD pinned to 8 threads. Slack is in
picoseconds at SS unless a corner is named, and hold is the worst of SS and FF. Area is standard-cell area without
fill. The register files have a typical view only, so every path that starts or ends at one is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place
     - bpd_engine
     - placement, chains stitched
     - +151.9 (func)
     - 0
     - not repaired
     - 0
     - not routed
     - 6,359 (52%)
     -
   * - place
     - longan_bpd
     - placement, chains stitched
     - +154.7 (func)
     - 0
     - not repaired
     - 0
     - not routed
     - spine and channel only
     - place.rst
   * - cts, first three
     - bpd_engine
     - failed in the report section
     - -73.2 to +4.4 (flow)
     -
     -
     -
     -
     -
     - bpd_engine_cts.rst
   * - cts
     - bpd_engine
     - clock tree, repaired
     - -149.0 (flow, scan_en)
     - -341,189 (flow)
     - +8.1 (FF)
     -
     -
     - 6,853 (56%)
     - bpd_engine_cts.rst
   * - grt, first
     - bpd_engine
     - failed on reading the shift mode
     -
     -
     -
     - 0
     -
     -
     - bpd_engine_grt.rst
   * - grt
     - bpd_engine
     - global route, repaired
     - +13.0 (func)
     - 0
     - +3.4 (FF)
     - 0
     - not routed
     - 6,880 (57%)
     - bpd_engine_grt.rst
   * - route
     - bpd_engine
     - detailed route, stopped in the second pass
     -
     -
     -
     -
     - 9,131 after the first pass, 4,725 in the second
     - 6,880 (57%)
     - bpd_engine_route.rst
   * - route, second
     - bpd_engine
     - detailed route, stopped in the second pass
     -
     -
     -
     -
     - 9,131 after the first pass, 4,725 at 60% of the second
     - 6,880 (57%)
     - bpd_engine_route.rst
   * - cts
     - longan_bpd
     - clock tree on routed engine views, repaired
     - +21.9 (func)
     - 0
     - +10.0 (FF)
     -
     -
     - 52,527 (78%)
     - longan_bpd_route.rst
   * - grt
     - longan_bpd
     - global route, repaired
     - +10.0 (func)
     - 0
     - +7.1 (FF)
     - 0
     - not routed
     - 52,543 (78%)
     - longan_bpd_route.rst
   * - route, first two
     - bpd_engine
     - stopped for time in the second pass
     -
     -
     -
     -
     - 4,725 markers
     -
     - bpd_engine_route.rst
   * - route
     - bpd_engine
     - detailed route, seven passes
     - -11.0 (func, extracted)
     -
     - -4.2 (FF)
     -
     - 0 markers
     - 6,880 (57%)
     - bpd_engine_route.rst
   * - eco, buffers
     - bpd_engine
     - crashed in the incremental detailed route
     -
     -
     -
     -
     - 1,118,475 markers
     -
     - bpd_engine_route.rst
   * - eco, swaps
     - bpd_engine
     - three threshold-voltage rounds, final and GDS
     - +9.6 (func)
     - 0
     - -7.4 (FF)
     -
     - 0 markers
     - 6,880 (57%)
     - bpd_engine_route.rst
   * - signoff, first
     - bpd_engine
     - full run; patches lost by extraction in the ECO session
     - +9.6
     - 0
     - -7.4 (FF)
     -
     - 11,242 router markers, 11,900 deck errors
     - 4,623 (standard cells)
     - bpd_engine_signoff.rst
   * - signoff
     - bpd_engine
     - full run, SIGNOFF FAIL (ir, slack, clocks, electrical)
     - +9.6
     - 0
     - -7.4 (FF)
     -
     - 0 markers, deck clean
     - 4,623 (standard cells)
     - bpd_engine_signoff.rst
   * - route
     - longan_bpd
     - detailed route, five passes, final and GDS
     - +37.6 (func, extracted)
     - 0
     - -15.4 (FF)
     -
     - 0 markers
     - 52,543 (78%)
     - longan_bpd_route.rst
   * - signoff, third
     - bpd_engine
     - full run on the GDS that the top merges, SIGNOFF OPEN
     - +9.6
     - 0
     - -7.4 (FF)
     -
     - 0 markers, deck clean
     - 4,623 (standard cells)
     - bpd_engine_signoff.rst
   * - signoff, first
     - longan_bpd
     - stopped on a net named like its buffer in the final netlist
     -
     -
     -
     -
     -
     -
     - longan_bpd_route.rst
   * - signoff
     - longan_bpd
     - full run, SIGNOFF FAIL (crossings, drc, slack, clocks, electrical, levels)
     - +37.6
     - 0
     - -7.3 (FF)
     - 0
     - 0 markers, 14 M9.W.5
     - 2,111 (standard cells)
     - longan_bpd_signoff.rst
   * - own checks
     - both
     - flat timing, IR per placement, idle power, BIST, four-state, scan shift, SLVT
     - +9.6 (flat)
     - 0
     - -7.3 (flat, FF)
     -
     -
     -
     - longan_bpd_signoff.rst
   * - signoff, fourth
     - bpd_engine
     - full run on the final database of 0d15fa0, SIGNOFF PASS
     - +13.6
     - 0
     - +5.0 (FF)
     - 0
     - 0 markers, deck clean
     - 4,582 (standard cells)
     - bpd_engine_signoff.rst
   * - route, second
     - longan_bpd
     - routed on the engine's signed-off views, 0 markers in five passes
     - +69.9
     - 0
     - +10.8 (FF)
     - 0
     - 0 markers
     - 2,321 (standard cells)
     - longan_bpd_route.rst
   * - signoff, second
     - longan_bpd
     - full run on the final database of 6dd381b, SIGNOFF FAIL (ir, 1.72% against 1.7%)
     - +69.9
     - 0
     - +10.8 (FF)
     - 0
     - 0 markers, deck clean
     - 2,321 (standard cells)
     - longan_bpd_signoff.rst
   * - own checks, second
     - both
     - flat timing, IR per placement, idle power, BIST, four-state, scan shift, SLVT, all pass
     - +14 (flat)
     - 0
     - +5 (flat, FF)
     -
     -
     -
     - longan_bpd_signoff.rst
   * - clean build, signoff
     - bpd_engine
     - ``make signoff`` from a clean checkout, c81e0e4; every file identical to 0d15fa0's; SIGNOFF PASS
     - +13.6
     - 0
     - +5.0 (FF)
     - 0
     - 0 markers, deck clean
     - 4,582 (standard cells)
     - clean_build.rst
   * - clean build, signoff (third)
     - longan_bpd
     - ``make signoff`` from a clean checkout, c81e0e4, M8 pairs every 6.25 um; SIGNOFF PASS, IR 1.20%
     - +68.0
     - 0
     - +7.6 (FF)
     - 0
     - 0 markers, deck clean
     - 2,321 (standard cells)
     - clean_build.rst
   * - clean build, own checks
     - both
     - flat timing, IR per placement (2.07%), idle power, BIST, four-state, scan shift, SLVT, all pass
     - +14 (flat)
     - 0
     - +5 (flat, FF)
     -
     -
     -
     - clean_build.rst
   * - grid study
     - longan_bpd
     - the second run's IR deck with layer resistances scaled, then the grid redrawn with M8 pairs every 6.25 um: 1.20%
     -
     -
     -
     -
     -
     -
     - longan_bpd_signoff.rst
   * - cts repeat
     - longan_bpd
     - clock-tree stage rerun from one input: three layouts with optimize_mirroring, two identical without it
     -
     -
     -
     -
     -
     -
     - clean_build.rst
   * - release build, signoff
     - bpd_engine
     - ``make signoff`` from a clean checkout of 329739a, run through; SIGNOFF PASS, and PASS with --release
     - +13.6
     - 0
     - +5.0 (FF)
     - 0
     - 0 markers, deck clean
     - 4,582 (standard cells)
     - release_build.rst
   * - release build, signoff
     - longan_bpd
     - the same make, top without optimize_mirroring; SIGNOFF PASS, and PASS with --release, IR 1.20%
     - +69.0
     - 0
     - +7.8 (FF)
     - 0
     - 0 markers, deck clean
     - 2,329 (standard cells)
     - release_build.rst
   * - release build, own checks
     - both
     - flat timing, IR per placement (2.07%), idle power (5.1%), BIST, four-state, scan shift, SLVT, hand-off, all pass
     - +14 (flat)
     - 0
     - +5 (flat, FF)
     -
     -
     -
     - release_build.rst
   * - second build of v1.0
     - both
     - ``make signoff`` from a clean clone of tag v1.0; SIGNOFF PASS at both levels, every figure equal to the release build's
     - +13.6 / +69.0
     - 0
     - +5.0 / +7.8 (FF)
     - 0
     - 0 markers, deck clean
     - 4,582 / 2,329
     - release_build.rst
   * - hold ECO, swaps to final stage
     - bpd_engine
     - ``eco/`` on the second build's routed engine: 3,006 cells changed in place, 7 hold buffers, routed, final stage; ``signoff run`` FAIL on slew (28 pins), hold +18.5 and frozen pass
     - +13.5
     - 0
     - +19.5 (FF)
     - 0
     - 0 router violations
     - 6,840 (with the register files)
     - bpd_engine_eco.rst
   * - hold ECO, second run
     - bpd_engine
     - ``eco/`` with the slew ceiling, on the second build's routed engine: 3,005 cells changed in place, 20 moves taken back for slew, 9 hold buffers, routed; trial ``signoff run`` SIGNOFF PASS
     - +13.5
     - 0
     - +18.6 (FF)
     - 0
     - 0 router violations, deck clean
     - 4,583
     - bpd_engine_eco.rst
   * - release 1.1 build
     - both
     - clean checkout; release 1.0 remade byte-equal in DEF, netlist, SPEF and GDS; ECO, top with the ECO engine; make stopped at 16:55 and finished by hand (``--release`` with ``--record`` refused); SIGNOFF PASS at both levels, and with --release; own checks pass, flat engine hold +16.4 ps
     - +13.5 / +69.0
     - 0
     - +18.6 / +7.8 (FF)
     - 0
     - 0 markers, deck clean
     - 4,583 / 2,329
     - release_1_1_build.rst
   * - release 1.1 build, one piece
     - both
     - one ``make signoff`` of c41508b from a clean checkout with an empty build folder, 2 h 53 min, exit 0: release 1.0 remade (SIGNOFF PASS at both levels, its figures repeated), ECO, top with the ECO engine; SIGNOFF PASS at both levels of release 1.1, with and without --release; own checks pass; signoff.csv unchanged
     - +13.5 / +69.0
     - 0
     - +18.6 / +7.8 (FF)
     - 0
     - 0 markers, deck clean
     - 4,583 / 2,329
     - release_1_1_build.rst
   * - release 1.1 build, flat derates
     - both
     - one ``make signoff`` of 45bd844 from a clean checkout with an empty build folder, 3 h 18 min, exit 0; flat timing now derates every macro of both levels and times TT too; SIGNOFF PASS at both levels of both releases, every figure equal to the build of c41508b; own checks pass, flat engine hold +16.4 ps
     - +13.5 / +69.0
     - 0
     - +18.6 / +7.8 (FF)
     - 0
     - 0 markers, deck clean
     - 4,583 / 2,329
     - release_1_1_build.rst

One simulation run outside the layout flow is recorded here too. ``scripts/slide_timing/run.py`` measures
a slide at maximum noise with every engine at its iteration limit, for the specification's largest
cfg_max_iter within 3,000 cycles, and the fall of sts_busy after slide 0 at the top and at one engine under
four stall patterns (``slide_timing.rst``).
