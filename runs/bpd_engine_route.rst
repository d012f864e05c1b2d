Engine detailed route
=====================

Detailed routing of the engine (``make route``, ``flow/route.tcl``) started from the repaired global route on M2
to M6. Pin access took 3.6 minutes, and the first pass 14.4 minutes on 8 threads (1 h 46 min of processor time,
11.1 GB at its peak). It ended with 9,131 markers, most of them on M2 and M3:

================  ====  =====  ====  ====  ====  ====  ====
Marker            M2    M3     V3    M4    M5    V5    M6
================  ====  =====  ====  ====  ====  ====  ====
eolKeepOut        2508  439    0     197   21    0     3
Recheck           1838  1158   0     258   45    0     7
Short             984   182    0     72    7     2     43
Metal Spacing     231   221    0     55    11    0     6
EOL               459   122    0     45    6     0     0
CutSpcTbl         0     0      77    0     0     17    0
================  ====  =====  ====  ====  ====  ====  ====

The wire length after the first pass was 239,158 um with 343,435 vias.

The second pass had brought the count down to 4,725 at 70% of its work when the run was stopped by hand, 30
minutes after it started, for lack of time.
No routed database, GDS or sign-off result exists yet, and the figures of record are those of the global route.
A second run of ``make route`` from the same global route repeated the first
pass exactly (9,131 markers, as expected at a fixed thread count) and reached
4,725 markers at 60% of the second pass after 43 minutes, when it was stopped
again for lack of time. Whether the later passes converge was not seen. The next step is to rerun ``make route`` as it stands and to read
the marker count after each pass before changing anything.

The first attempt stopped at once on a flag that this OpenROAD build no longer takes::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers are now set by set_routing_layers ahead of detailed_route.
