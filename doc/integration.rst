Longan-BPD integration
======================

longan_bpd is handed over as one hardened block of 367.2 x 183.6 um in ASAP7.
It has one supply pair (VDD and VSS) with no power gating, 28 bumps over its
whole area and no I/O cells. Inside it are four instances of the hardened
bpd_engine (u_engine0 to u_engine3), one layout placed R0 in the lower row and
MX in the upper row, so that every engine's pin edge faces the spine. The
ports, registers and reset outcomes are specified in :doc:`interface`, and the
floorplan, clocking and budgets are derived in :doc:`specification`.

The runs of record are those of release 1.1, one make signoff of commit
45bd844 from a clean checkout (run record Release 1.1 build, section Build of
45bd844), which repeated every sign-off figure of the earlier release 1.1
builds; every figure in this document comes from them unless it names another
run. Release 1.1 is release 1.0 with a hold
ECO on the engine: the same RTL, the same engine pins, outline and LEF, and a
top database byte-equal to release 1.0's. Only the engine's cells on thin
hold paths (3,005 swapped in place and 9 hold buffers) and their wires
changed, so the engine's timing views, GDS, netlist and SPEF are new, and the
top's views follow from them. Both levels give SIGNOFF PASS on that build's
outputs, with and without the release bars. The project's own checks pass on
its outputs: flat timing (with the engines' hold at least 15 ps and every
macro of both levels derated by 10%), IR drop at
each engine placement, standard-cell idle power, memory BIST and the
four-state run on the final netlists, scan shift through every chain, and the
SLVT share. The hand-off views of release 1.1 are gathered from that build by
``make handoff``.

Hand-off views
--------------

Every view is a build output and none is kept in the repository. ``make
handoff`` gathers the views of both levels from their final databases into
build/handoff, and ``make signoff`` runs it once the top's final stage is done.

.. list-table::
   :header-rows: 1

   * - View
     - Top
     - Engine
     - Written by
   * - Layout (GDS)
     - longan_bpd.gds, with the engine's layout merged
     - bpd_engine.gds
     - flow/final.tcl writes the DEF and flow/gds.py streams it with the kit's
       cell layouts (``make top-final``, ``make final``)
   * - Abstract (LEF)
     - longan_bpd.lef
     - bpd_engine.lef
     - write_abstract_lef in flow/abstract.tcl (``make handoff``, ``make
       abstract``)
   * - Timing model (Liberty)
     - longan_bpd_ss.lib, _tt.lib, _ff.lib
     - bpd_engine_ss.lib, _tt.lib, _ff.lib
     - write_timing_model in flow/abstract.tcl, one session a corner
   * - Netlist
     - longan_bpd.v
     - bpd_engine.v
     - write_verilog in flow/final.tcl, without tap, filler and decap cells
   * - Parasitics (SPEF)
     - longan_bpd.spef
     - bpd_engine.spef
     - extract_parasitics in flow/final.tcl
   * - Constraints (SDC)
     - longan_bpd_func.sdc, _shift.sdc, _bist.sdc
     - bpd_engine_func.sdc, _shift.sdc, _bist.sdc
     - write_sdc in flow/constraints.tcl, one session a mode
   * - Scan description (JSON)
     - longan_bpd_scan.json
     - bpd_engine_scan.json
     - scripts/handoff/scan_description.py (``make handoff-scan``)
   * - BIST description (JSON)
     - longan_bpd_bist.json
     -
     - scripts/handoff/bist_description.py (``make handoff-bist``)

The top's LEF has 133 signal pins, on M4 at the west and east edges and on M5
for clk_core and rst_core_n at the south edge, and VDD and VSS with shapes on
M1, M2, M6, M8 and M9. The engine's LEF has its 121 signal pins on M5 along
the spine-facing edge and its supply pins on M6. The two JSON formats are
described with their scripts in scripts/handoff. ``make handoff-check`` reads
the views back (LEF and Liberty in fresh OpenROAD and OpenSTA sessions, each
SPEF against its netlist, each GDS against its LEF and netlist, each netlist
against its scan description), and ``make handoff-check-bad`` shows each of
these checks failing on a spoiled copy.

Timing models
~~~~~~~~~~~~~

Each Liberty file is written by OpenSTA's write_timing_model in a session that
loads its corner alone, because with several corners loaded every view gets
the slow clock-to-output. The session reads the final database with its SPEF
and the level's constraints in their flow mode (func periods, test_mode held
at 0 and scan_en timed as a data input). The driving cell is set on the data
inputs only. write_timing_model folds the clock port's driver into every arc,
which would give the level above about 25 ps of hold margin that flat timing
does not have.

.. list-table::
   :header-rows: 1

   * - Corner
     - Libraries
     - Conditions
   * - SS
     - bpd_engine_ss, longan_bpd_ss
     - 0.63 V, 100 C
   * - TT
     - bpd_engine_tt, longan_bpd_tt
     - 0.70 V, 25 C
   * - FF
     - bpd_engine_ff, longan_bpd_ff
     - 0.77 V, 0 C

The models hold timing arcs only (setup and hold at each input, clock to
output, and the clock tree's minimum and maximum path), with no power or
leakage. The top's models rest on the engine's models for every path that
crosses an engine.

write_timing_model gives VDD and VSS as plain input pins, so ``make handoff``
passes every model through scripts/handoff/liberty_supplies.py on its way to
build/handoff. The hand-off copies carry a voltage_map for VDD at the corner's
nominal voltage and for VSS at 0 V, both pins as pg_pin groups of type
primary_power and primary_ground, and VDD and VSS as the related power and
ground pins of every signal pin. The supply names come from the USE POWER and
USE GROUND pins of the level's LEF, and the timing arcs are unchanged. The
flow's own models in the build folders, on which the top is built and signed
off, keep the plain pins. ``make handoff-check`` reads the models of both
levels in OpenROAD and OpenSTA and confirms their pg_pin groups, voltages and
related pins. The engine's models are linked to the top's netlist and timed
there, and the top's models are compared with the ports of that netlist.

Parasitics and corners
~~~~~~~~~~~~~~~~~~~~~~

The kit gives one RC extraction model (rcx_patterns.rules), so each level has
one SPEF. Sign-off reads it at all three Liberty corners and spreads the
corners with a 5% derate on nets and cells (0.95 early, 1.05 late). No
separate slow or fast RC corner exists.

Constraints
~~~~~~~~~~~

Each hand-off SDC is one mode of the level's constraints as the routed layout
resolves them. A port budget counts from the mean clock arrival at the
level's registers, and the written file names the register that stands for
that mean through -reference_pin, so it can be read without the level's own
clock tree. Times are in ps. write_sdc keeps no comment, so the reasons for
the exceptions are those of the constraints in constraints/, repeated under
Timing exceptions below.

Typical-only macro views
~~~~~~~~~~~~~~~~~~~~~~~~

The register files (fakeregfile_64x64 and fakeregfile_128x64) and the window
RAM (fakeram_256x64) have a typical Liberty view only, which is read at every
corner with a 10% derate on the macro's own delays. Every figure that rests on
these views is an estimate:

* the slack of every path that starts or ends at a macro, at both levels, and
  every Liberty arc of either level that such a path sets,
* the power of the macros, which is the requirements' fixed figure at
  1.0 GHz (1.5 mW for a fakeregfile_64x64, 2.0 mW for a fakeregfile_128x64,
  3.0 mW for a fakeram_256x64), applied through a copy of each Liberty with
  its internal power and leakage removed,
* the static IR drop at both levels and at each engine placement, since it
  rests on that power.

The kit ships no layout for the macros, so they are empty cells in both GDS
files. DRC and LVS take them as their LEF pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - func and bist
     - shift
     - Source
     - Pin
     - Insertion delay at SS
   * - clk_core
     - 1.0 GHz
     - 100 MHz
     - the controller's core clock, shared with the sequencer that takes
       m_axis
     - south edge, in the channel between the lower engines
     - 405.5 ps
   * - clk_in
     - 250 MHz
     - 100 MHz
     - the readout front end, launched with s_axis
     - west edge
     - 204.3 ps
   * - tck
     - 50 MHz
     - 100 MHz
     - test equipment
     - west edge
     - 200.3 ps

The insertion delay is the mean clock arrival at the top's registers in its
sign-off. The three clocks are
mutually asynchronous, and no phase relation between them is needed. No clock
is generated or divided inside the block. The setup and hold uncertainties are
given in the specification's Clocks, resets and crossings section. Each
engine's own tree, root clock gate included, takes 331.4 ps at SS from its
clock pin, and the top tree is balanced to it.

Resets and start-up
-------------------

Each clock domain has its own active-low reset (rst_core_n, rst_in_n,
trst_n). The clock of a domain must run while its reset is low, because every
reset but the TAP's asynchronous part acts through a synchronizer. The
minimum lengths and outcomes are given in the interface's Resets section.

The block starts as follows:

#. Power up with rst_core_n, rst_in_n and trst_n low, scan_en and test_mode
   low, tms high and the three clocks running.
#. Hold each reset for at least its minimum length, and hold trst_n low
   whenever the TAP is not in use.
#. Release the resets in any order, trst_n with tms high.
   s_axis_tready rises once both sides of the input FIFO are out of reset and
   their handshake is done.
#. Send a one-beat dummy packet (any header but a configuration header, tlast
   high), offered no earlier than 20 ns after the last reset pin rises, so
   that it is taken after the FIFO handshake. The parser discards beats
   through the first tlast after a reset, so without it the first real packet
   would be lost.
#. Send a configuration packet if the reset values do not serve, then one
   round packet every 1.0 us.

The first output packet of each engine carries rounds 0 to 2. It follows the
arrival of round 5 and the decoding of slide 1, which takes at most 3,000
core cycles. The sustained bench run at maximum noise measured 1,958 cycles
(bench_slide_cycles).

.. list-table::
   :header-rows: 1

   * - Event
     - What the system does
   * - Any reset of the decoder
     - sends the dummy packet again before the next round (any header but a
       configuration header, tlast high), no earlier than 20 ns after the last
       reset pin rises
   * - Core reset
     - restarts its Pauli frame, because decoding restarts with a zero
       syndrome history, and drops the partial m_axis packet that the reset
       ends without tlast
   * - Input-side reset
     - nothing more. The packets in the FIFO and the one being parsed are
       lost, and the rounds on either side of a lost round are decoded as
       adjacent rounds.
   * - Memory BIST run
     - ignores m_axis from the start of the run, reads MBIST_STATUS, then
       resets the core, because the run overwrites every macro and leaves
       decoding halted

Port budgets
------------

The budgets below are the time outside the block, counted from the mean clock
arrival at the block's registers. Every input is driven by a
BUFx4_ASAP7_75t_R and every output is loaded with 10 fF, and every port has a
minimum delay of 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference edge
     - func and bist
     - shift
   * - s_axis_tdata, s_axis_tvalid, s_axis_tlast (in), s_axis_tready (out)
     - clk_in rising
     - 2.0 ns
     - 2.0 ns
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast (out), m_axis_tready (in)
     - clk_core rising
     - 0.4 ns
     - 0.4 ns
   * - tms, tdi (in)
     - tck rising
     - 10 ns
     - 4.0 ns
   * - tdo (out)
     - tck falling
     - 10 ns
     - 4.0 ns
   * - scan_in[7:0], scan_out[7:0]
     - clk_core rising
     - 0.4 ns
     - 4.0 ns
   * - scan_in[8], scan_out[8]
     - clk_in rising
     - 1.6 ns
     - 4.0 ns
   * - scan_in[9], scan_out[9]
     - tck rising
     - 8.0 ns
     - 4.0 ns
   * - rst_core_n, rst_in_n, trst_n
     - none
     - at most 1.0 ns to the first stage, hold not timed
     - held at 1
   * - scan_en, test_mode
     - none
     - held at 0
     - held at 1

The scan ports take 40% of their clock's period on each side, and the TAP
pins in shift take the same 4.0 ns. The engine gives 40% of the period to the
outside at every port (0.4 ns in func and bist, 4.0 ns in shift), because each
of its ports is met by a top register across the spine. The skew of the port
registers at SS is 37.8 ps on clk_core at the top and 20.6 ps at the engine,
against a limit of 50 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, func and bist, SS
     - Setup, shift, SS
     - Hold, worst mode, FF
   * - Engine sign-off
     - +13.5 ps
     - +5,458.8 ps
     - +18.6 ps
   * - Top sign-off, engines as their Liberty models
     - +69.0 ps
     - +108.9 ps
     - +7.8 ps
   * - Flat timing, both final netlists with their SPEF, every macro derated
     - +13 ps
     - +105 ps
     - +16.4 ps inside the engines, +7.8 ps at the top's own endpoints

Timing exceptions
-----------------

The top's constraints hold the exceptions below, each with its reason in
constraints/longan_bpd.sdc. The engine's constraints hold no false path or
delay bound, only the case analysis of scan_en and test_mode. Sign-off's
exceptions check counted 13 exceptions at the top, touching 838 endpoints,
and 2 at the engine, touching none. It found a written reason and a matching
path for each, and no blanket false path.

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - set_max_delay 1.0 ns without clock latency from rst_core_n, rst_in_n
       and trst_n, and no hold check from them
     - Each reset passes a two-stage synchronizer in its own domain, and
       trst_n also clears the TAP state asynchronously. The bound keeps the
       first stages and the TAP's recovery timed. The pins are asynchronous,
       so hold has no meaning.
   * - set_max_delay 1.0 ns without clock latency between clk_in and
       clk_core, both ways, and no hold check
     - The FIFO pointers cross in Gray code through two-stage synchronizers,
       and a FIFO word is read only once the synchronized write pointer
       covers it. The bound keeps the pointer bits within a core cycle of
       each other and the words settled before they are read.
   * - set_max_delay 1.0 ns without clock latency between tck and clk_core,
       both ways, and no hold check
     - The BIST request and acknowledge are levels through two-stage
       synchronizers, and the status flags are held once done is raised.
   * - tdo output delay against the falling edge of tck
     - IEEE 1149.1 launches tdo on the falling edge and the tester strobes it
       on a falling edge. Against the next rising edge a 10 ns budget would
       leave no time at 50 MHz.
   * - rst_core_n, rst_in_n and trst_n held at 1 in shift
     - The tester holds every reset inactive while it shifts. With the
       synchronizer bypass on, a reset pin would otherwise reach
       s_axis_tready and the reset logic through gates alone.
   * - 10% derate on the delays of the macros
     - Their views are typical only.

The BIST state is not held in bist mode. The BIST multiplexers in front of
every macro are timed at speed in func as well, and holding the state would
only hide the decoding paths. The clock-domain crossings that sign-off checks
are listed with their schemes and reasons in the crossing tables of
signoff/longan_bpd.toml.

Power
-----

Bump map
~~~~~~~~

The 28 bumps stand at 50 um pitch in 7 columns and 4 rows, VDD and VSS
alternating in a checkerboard, each with a 16 um pad. The map is
flow/bumps/longan_bpd.csv, written by flow/bumps/bump_map.py from the die size
and committed. Coordinates are pad centres from the block's lower left
corner.

.. csv-table::
   :header: Bump, Net, x (um), y (um)

   B0_0, VDD, 33.6, 16.8
   B0_1, VSS, 83.6, 16.8
   B0_2, VDD, 133.6, 16.8
   B0_3, VSS, 183.6, 16.8
   B0_4, VDD, 233.6, 16.8
   B0_5, VSS, 283.6, 16.8
   B0_6, VDD, 333.6, 16.8
   B1_0, VSS, 33.6, 66.8
   B1_1, VDD, 83.6, 66.8
   B1_2, VSS, 133.6, 66.8
   B1_3, VDD, 183.6, 66.8
   B1_4, VSS, 233.6, 66.8
   B1_5, VDD, 283.6, 66.8
   B1_6, VSS, 333.6, 66.8
   B2_0, VDD, 33.6, 116.8
   B2_1, VSS, 83.6, 116.8
   B2_2, VDD, 133.6, 116.8
   B2_3, VSS, 183.6, 116.8
   B2_4, VDD, 233.6, 116.8
   B2_5, VSS, 283.6, 116.8
   B2_6, VDD, 333.6, 116.8
   B3_0, VSS, 33.6, 166.8
   B3_1, VDD, 83.6, 166.8
   B3_2, VSS, 133.6, 166.8
   B3_3, VDD, 183.6, 166.8
   B3_4, VSS, 233.6, 166.8
   B3_5, VDD, 283.6, 166.8
   B3_6, VSS, 333.6, 166.8

Grid
~~~~

The top grid is drawn by flow/top/pdn.tcl and the engine grid by
flow/engine/pdn.tcl. A pitch is that of one net, and the two nets of a layer
alternate at half the pitch unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Extent
   * - Top
     - M9
     - vertical
     - 2.0
     - 6.25
     - whole die, each 16 um pad over three straps of its own net
   * - Top
     - M8
     - horizontal
     - 2.0
     - 6.25, as VDD and VSS pairs 1 um apart, one pair centred on each bump
       row
     - whole die
   * - Top
     - M7
     - vertical
     - 0.544
     - 5.4
     - over the engines, the spine and the channel
   * - Top
     - M6
     - horizontal
     - 0.288
     - 5.4
     - spine and channel
   * - Top
     - M5
     - vertical
     - 0.12
     - 2.7
     - spine and channel, joined to the window RAMs' M4 pins
   * - Top
     - M1, M2
     - horizontal
     - 0.018
     - rails on every row
     - spine and channel
   * - Engine
     - M6
     - horizontal
     - 0.288
     - 5.4
     - whole engine, the block's supply pins, met by the top's M7
   * - Engine
     - M5
     - vertical
     - 0.12
     - 2.7, and two more straps a net at 4.0 over each register file
     - whole engine, joined to the register files' M4 pins
   * - Engine
     - M1, M2
     - horizontal
     - 0.018
     - rails on every row
     - whole engine

The vias between M6 and M7 and between M8 and M9 use a cut pitch of 0.078 um
and 0.114 um, because the tool's default cut arrays break the V6 and V8
spacing rules. Sign-off feeds the top grid at five points on each of a bump's
own M9 straps under its pad (signoff/longan_bpd.sources.toml, written by the
grid stage).

.. figure:: ../runs/longan_bpd_grid.png

   M8 and M9 supply straps of longan_bpd under the 28 bumps, with the
   outlines of the four engines, from the final database of the release build of
   commit 329739a.

IR drop
~~~~~~~

The static drop is analysed at TT (0.70 V) with the power of the bench's
iterating window at maximum noise, all four engines busy (6,457.3 to
7,973.4 ns of the sustained run), which is the peak. The limit is 3% per rail
at 1.25 times peak. Drop is linear in current, so sign-off measures each
level at peak against its share, 1.7% for the top (bumps to engine pins) and
0.7% for the engine (pins to cells).

.. list-table::
   :header-rows: 1

   * - Level
     - Power at TT
     - VDD
     - VSS
     - Limit at peak
   * - Top, from the bumps
     - 157.1 mW, of which the engines 149.5 mW and the window RAMs 6.0 mW
     - 1.19% (8.34 mV, at u_engine1)
     - 1.17% (8.22 mV, at u_engine2)
     - 1.7%
   * - Engine, from its M6 pins
     - 37.4 mW, of which the macros 14.8 mW
     - 0.38% (2.64 mV)
     - 0.48% (3.34 mV)
     - 0.7%

``make ir-placement`` adds, for each engine placement and rail, the top's worst
drop at that engine's supply pins to the engine's own worst drop, scales the
sum by 1.25 and checks it against 3% of 0.70 V (21.0 mV). Every placement
meets it, with 2.06% at worst.

.. list-table::
   :header-rows: 1

   * - Engine
     - Placement
     - Rail
     - Top at the engine's pins (mV)
     - Engine (mV)
     - Sum at 1.25 times peak (mV)
     - Share of 0.70 V
   * - u_engine0
     - lower left, R0
     - VDD
     - 7.414
     - 2.640
     - 12.567
     - 1.80%
   * - u_engine0
     - lower left, R0
     - VSS
     - 7.183
     - 3.341
     - 13.155
     - 1.88%
   * - u_engine1
     - lower right, R0
     - VDD
     - 8.345
     - 2.640
     - 13.731
     - 1.96%
   * - u_engine1
     - lower right, R0
     - VSS
     - 5.905
     - 3.341
     - 11.557
     - 1.65%
   * - u_engine2
     - upper left, MX
     - VDD
     - 6.337
     - 2.640
     - 11.221
     - 1.60%
   * - u_engine2
     - upper left, MX
     - VSS
     - 8.222
     - 3.341
     - 14.454
     - 2.06%
   * - u_engine3
     - upper right, MX
     - VDD
     - 7.454
     - 2.640
     - 12.617
     - 1.80%
   * - u_engine3
     - upper right, MX
     - VSS
     - 7.091
     - 3.341
     - 13.040
     - 1.86%

Test
----

Scan
~~~~

Full scan uses mux-D scan flops whose only output is QN, so every hop inverts.
Each engine has 8 chains on clk_core, 5,135 flops in all. Chain 4 has 641
flops and gives scan_out inverted, and the other chains have 642 and give it
as applied. Each top chain 0 to 7 threads its own top segment and then
chain k of u_engine0 to u_engine3.

.. list-table::
   :header-rows: 1

   * - Top chain
     - Clock
     - Top flops
     - Engine flops
     - Shift cycles
     - scan_out
   * - 0
     - clk_core
     - 207
     - 2,568
     - 2,775
     - inverted
   * - 1
     - clk_core
     - 206
     - 2,568
     - 2,774
     - as applied
   * - 2
     - clk_core
     - 207
     - 2,568
     - 2,775
     - inverted
   * - 3
     - clk_core
     - 206
     - 2,568
     - 2,774
     - as applied
   * - 4
     - clk_core
     - 207
     - 2,564
     - 2,771
     - inverted
   * - 5
     - clk_core
     - 206
     - 2,568
     - 2,774
     - as applied
   * - 6
     - clk_core
     - 207
     - 2,568
     - 2,775
     - inverted
   * - 7
     - clk_core
     - 206
     - 2,568
     - 2,774
     - as applied
   * - 8
     - clk_in
     - 1,068
     -
     - 1,068
     - as applied
   * - 9
     - tck
     - 129
     -
     - 128
     - inverted

Chain k uses scan_in[k] and scan_out[k]. The 21 flops of the top that are in
no chain are the TAP state machine and the update stages that trst_n resets
asynchronously, because no ASAP7 scan flop has an asynchronous set or reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Resets
     - Clocks
   * - func
     - 0
     - 0
     - in use
     - 1.0 GHz, 250 MHz, 50 MHz
   * - shift
     - 1
     - 1
     - held at 1
     - all three at 100 MHz
   * - bist
     - 0
     - 0
     - in use
     - as in func

scan_en and test_mode are held constant in every sign-off mode, so the tester
changes them only while the clocks are stopped. test_mode takes each reset
straight from its pin in place of its synchronizer, and scan_en opens every
clock gate through its SE pin.

A scan load and unload runs as follows:

#. Hold rst_core_n, rst_in_n and trst_n high and set test_mode and scan_en
   high, then start clk_core, clk_in and tck at 10 ns.
#. Apply each chain's bits at scan_in before a rising edge of its clock and
   strobe scan_out before the next rising edge. The bit applied first leaves
   after the chain's shift cycles, inverted where the table says so.
#. Chain 9 ends on the falling-edge flop that drives tdo, so it shifts one
   cycle fewer than its length.

``make -f scripts/scan.mk scan-shift SCAN_DB=final`` shifted 78 bits through
every chain of both levels on the final netlists with no bit wrong.

Memory BIST
~~~~~~~~~~~

One March C- controller on clk_core tests all 38 macros at speed. It is
started and read through the TAP, and the BIST description gives the same
sequence for a tester:

#. Reset the TAP (trst_n low for 2 tck cycles, or tms high for 5 rising
   edges).
#. Scan MBIST_CTRL (4'h8) into the instruction register, then scan a 1 into
   its 1-bit data register. The request rises at Update-DR.
#. Wait at least 10 tck cycles.
#. Scan MBIST_STATUS (4'h9) into the instruction register and scan its 40-bit
   data register until bit 0 (done) reads 1.
#. Judge the last capture. The memories pass when done is 1, aborted is 0 and
   bits 39:2 are 0, so the register reads 40'h00_0000_0001.
#. Reset the core (rst_core_n low for 16 clk_core cycles) before decoding
   resumes.

A run takes 2,609 clk_core cycles from the cycle in which the controller sees
the rising request, which is 2.61 us at 1.0 GHz, or about 131 tck cycles at
50 MHz. The status bit of each macro is given in the interface's Test access
port section and in the BIST description.

``make bist-gates`` ran this sequence on the final netlists of both levels,
flat, with a capture about every 0.9 us. The fourth capture read done 1,
3.9 us after the request, with no fail flag and all 38 macros covered. The
bench's BIST test also passed on the final netlist in the top's sign-off, from
four start states.

Known limits and what was not run
---------------------------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Effect
   * - The register files and the window RAM have a typical Liberty view only
     - every timing, power and IR figure that rests on them is an estimate
   * - The macros ship no layout
     - they are empty cells in both GDS files, and DRC and LVS read them as
       their LEF pins
   * - The supply pins of the hand-off Liberty models are added from the LEF
       after write_timing_model
     - no power-aware tool has read them; OpenSTA and OpenROAD ignore
       voltage_map and related pins, which a text check reads instead
   * - No Liberty model carries power or leakage
     - the block's power comes from sign-off's power check on the netlists and
       SPEF
   * - One RC extraction model
     - one SPEF per level, and the corners differ in parasitics only by the
       5% derate
   * - The kit has no LVS deck
     - LVS traced the GDS metal and vias to the cells' pins, and no device was
       extracted
   * - The kit has no antenna rules
     - no antenna check was run
   * - The DRC deck runs on a sample of windows
     - 141 of the top's 703 windows and 36 of the engine's 126 were checked
   * - Static IR drop only
     - dynamic drop and electromigration were not analysed, and the drop in
       the package and board is outside the 3%
   * - No capture mode is constrained
     - shift is timed and simulated through every chain, but no scan capture
       was timed and no test pattern was generated
   * - Equivalence and the RTL comparison hold scan_en at 0
     - the scan paths are covered by the scan-shift simulation only
   * - Power activity comes from a run without cell delays
     - glitch power is left out
   * - The Liberty supply pins and the white-box monitors were added after
       commit 329739a
     - they were not part of its ``make signoff``; ``make handoff``, its
       read-back checks and the monitors ran from the release commit on that
       build's outputs
   * - No boundary-scan register, because the block has no I/O cells
     - EXTEST and SAMPLE/PRELOAD are not provided
