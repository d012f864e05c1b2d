Placement of both levels
========================

Both levels were placed from the first synthesis with scan flops (`make place`,
8 threads). The engine outline was derived from that netlist: 4,335 um2 of cells
and 2,200 um2 of macros need a core of about 12,100 um2 at 54%, which with the
2:1 die gives 178.416 x 68.58 um. The die is 367.2 x 183.6 um.

Timing is reported at the SS corner with 5% derates, 10% on the macros, ideal
clocks and the func-mode SDC, after repair_design and repair_timing. The scan
enable is timed as data during repair (the SDC's flow mode), so repair also
buffers it.

Results
-------

==================================  ===============  ===============
Figure                              bpd_engine       longan_bpd
==================================  ===============  ===============
Setup WNS, SS, func                 +151.9 ps        +191.2 ps
Setup TNS                           0                0
Utilization (cells, taps, macros)   52.4%            spine and channel only
Global-route usage, overflow        26.6%, 0         6.7%, 0
Slew, capacitance, fanout misses    0                0
==================================  ===============  ===============

The engine's worst path is the forwarding loop, from
``u_writeback.forward_hit[1]_reg`` into the check-node input register
``g_check[4].u_check_node.difference[53]_reg``. The top's worst path runs in
the output packer, from ``u_pauli_frame.beat_index[0][0]_reg`` to
``packet_bits[31]_reg``.

Chains stitched in the flow
---------------------------

With the chains stitched after global placement (flow/scan/stitch.tcl), the
figures moved as below. The top's new worst path starts at the core reset
synchronizer's second stage, which now also drives the next flop's scan input.
It is still met, and its cause was not confirmed.

==================================  ===============  ===============
Figure                              unstitched       stitched
==================================  ===============  ===============
Engine WNS, SS, func                +151.9 ps        +151.9 ps
Engine global-route wirelength      255,019 um       268,181 um
Top WNS, SS, func                   +191.2 ps        +154.7 ps
Top global-route wirelength         117,530 um       125,429 um
==================================  ===============  ===============

Not checked here: hold (clocks are ideal), the shift and bist modes, and
timing through the engines at the top, which uses the placed engine's
ideal-clock views.
