Engine global route
===================

The engine was routed globally on M2 to M6 with a 0.25 layer adjustment (``make grt``, ``flow/global_route.tcl``),
then repaired on routed parasitics with both corners loaded. There is no overflow, and the M5 and M6 tracks over the
macro row, which the power straps share with the posterior buses, are far from full:

=====  ==========  ===========  =========
Layer  Resources   Demand       Usage
=====  ==========  ===========  =========
M2     248,662     96,728       38.9%
M3     349,352     130,438      37.3%
M4     270,998     76,922       28.4%
M5     284,778     47,050       16.5%
M6     200,304     52,323       26.1%
=====  ==========  ===========  =========

The wire length is 286,117 um. check_antennas finds no violation, because the ASAP7 technology LEF states no
antenna rules.

Failed run
----------

The first run repaired hold in the shift mode, and stopped when the strict constraint reading found the outputs
unconstrained there::

   Error: global_route.tcl, 30 unconstrained endpoints in constraints/bpd_engine.sdc:
     bist_fail[0]
     ...
     cmt_data[0]

OpenSTA passes no edge through a clock gate whose SE is held at 1, so in shift every register behind a gate is
untimed in the flow's own sessions. Hold of the scan paths is now repaired in the flow mode, in which scan_en is free
and every SI pin is timed, after setup and hold have been repaired in func.

Result
------

=================================  ==================  ==================
Figure                             After the tree      After global route
=================================  ==================  ==================
Setup WNS, SS, func                -66.0 ps (at grt)   +13.0 ps
Setup TNS, SS, func                -1,036 ps           0
Setup WNS, FF                                          +291.1 ps
Hold WNS, SS / FF                  -27.8 ps            +10.1 / +3.4 ps
Hold buffers added                 3,914               48
Design area                        6,853 um2           6,880 um2 (57%)
Overflow                           0 (estimate)        0
=================================  ==================  ==================

The electrical report still lists 23 slew violations (379 ps against 320 ps) on one scan-enable branch whose driver
lost its size to a late hold buffer. repair_design runs before the hold repair in this stage, so it does not see
them.
