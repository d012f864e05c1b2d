Longan-BPD specification
========================

Design
------

Longan-BPD decodes two [[144,12,12]] bivariate-bicycle code blocks for a
quantum-memory readout controller. The readout front end sends one syndrome
round every 1.0 us, made of 288 soft measurements, over a 64-bit AXI4-Stream
on an asynchronous 250 MHz clock. Four engines, one for each block and check
type, each hold a six-round window of the stream and run layered normalized
min-sum on it. Once in 3,000 core cycles each engine commits the three oldest
rounds of its window, and the top level sends the resulting Pauli-frame
updates to the sequencer over a 32-bit AXI4-Stream on the core clock.

The design is built in ASAP7 at 1.0 GHz. It is planned at about 117,000 cells
and 38 SRAM macros, in two levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros per instance
   * - Partition
     - bpd_engine
     - u_engine0 to u_engine3
     - 27,000
     - 7 fakeregfile_64x64, 2 fakeregfile_128x64
   * - Top
     - longan_bpd
     - 1
     - 9,500
     - 2 fakeram_256x64

The four engines are one hardened layout, instantiated without parameter
overrides. The check type is the input pin cfg_check_type, tied at the top.

.. list-table::
   :header-rows: 1

   * - Engine
     - Block
     - Checks
     - cfg_check_type
   * - u_engine0
     - 0
     - X
     - 0
   * - u_engine1
     - 0
     - Z
     - 1
   * - u_engine2
     - 1
     - X
     - 0
   * - u_engine3
     - 1
     - Z
     - 1

Data flow
~~~~~~~~~

Beats enter at the west edge and cross from clk_in to clk_core in the input
FIFO. The packet parser writes round packets into one half of the window
buffer and configuration packets into the shadow configuration set. When a
half holds a complete slide of three rounds and all four engines are waiting,
distribution reads its 144 row words in address order and sends each engine
its 36. An engine writes the priors of its three new rounds, iterates over its
six-round window, and sends the commit of its three oldest rounds as 12 beats.
The frame accumulation XORs each commit into a pending update for that engine
and sends the update as a six-beat packet on m_axis at the east edge. The
port-level formats are given in :doc:`interface`.

Decoding graph
--------------

The code has l = 12 and m = 6, with A = x^3 + y + y^2 and B = y^3 + x + x^2,
H_X = [A | B] and H_Z = [B^T | A^T]. A check or data qubit is indexed (i, j),
with row i in Z_12 and lane j in Z_6. Each block has 72 left data qubits
L(i, j) and 72 right data qubits R(i, j). The monomial x^a y^b maps row
position (i, j) to column position (i + a, j + b). Row indices are taken
modulo 12 and lanes modulo 6 throughout.

An X check (i, j) joins L(i, j+1), L(i, j+2), L(i+3, j), R(i, j+3), R(i+1, j)
and R(i+2, j). A Z check (i, j) joins R(i, j-1), R(i, j-2), R(i-3, j),
L(i, j-3), L(i-1, j) and L(i-2, j). The Z layer is the X layer with L and R
swapped and the row and lane offsets negated.

In round r, check (r, i, j) enforces even parity over its six data-error nodes
of round r, the syndrome node s(r, i, j) and the syndrome node s(r-1, i, j).
A data-error node's prior is +cfg_data_prior, on the side of no error. A
syndrome node's prior is its measured likelihood. A value below zero is a
hard decision of 1 (an error, or a syndrome of 1).

A layer is one row of one round, the six checks (r, i, 0) to (r, i, 5), so a
six-round window holds 72 layers. The eight inputs of check lane j in layer
(r, i) are numbered in the fixed order below. Lane j+b means that check lane j
reads lane (j+b) mod 6 of the stored row word, which is a rotation by b on
read and its inverse on write. Inputs 0 and 1 come from one word, the
twice-read row.

.. list-table::
   :header-rows: 1

   * - k
     - X engine
     - Z engine
   * - 0
     - L(i), lane j+1
     - R(i), lane j-1
   * - 1
     - L(i), lane j+2
     - R(i), lane j-2
   * - 2
     - L(i+3), lane j
     - R(i-3), lane j
   * - 3
     - R(i), lane j+3
     - L(i), lane j+3
   * - 4
     - R(i+1), lane j
     - L(i-1), lane j
   * - 5
     - R(i+2), lane j
     - L(i-2), lane j
   * - 6
     - s(r, i), lane j
     - s(r, i), lane j
   * - 7
     - s(r-1, i), lane j
     - s(r-1, i), lane j

Arithmetic
----------

The engine arithmetic is bit exact with the reference model.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - Likelihood
     - 6-bit two's complement, log-likelihood ratio of "syndrome bit is 0"
     - -32 to 31
   * - Posterior
     - 10-bit two's complement, saturated (sat10)
     - -511 to 511
   * - Message
     - sign and 5-bit magnitude
     - -31 to 31
   * - Syndrome posterior at load
     - sign-extended likelihood (-32 is stored as -32)
     - -32 to 31
   * - Data posterior at load
     - +cfg_data_prior
     - 0 to 31
   * - cfg_norm
     - unsigned numerator over 16
     - 0 to 15

A posterior word holds six posteriors, lane j at bits [10j+9:10j], with bits
63:60 zero.

Check-node unit
~~~~~~~~~~~~~~~

For one check, with current posterior P_k and old message m_k of each input
k = 0 to 7:

#. q_k = sat10(P_k - m_k).
#. sign_k = (q_k < 0) and mag_k = min(abs(q_k), 31).
#. min1 is the smallest mag_k, idx is the smallest k with mag_k = min1, and
   min2 is the smallest mag_k over k other than idx.
#. par is the XOR of all sign_k.
#. n1 = (min1 * cfg_norm) >> 4 and n2 = (min2 * cfg_norm) >> 4.
#. The new message to input k has sign par XOR sign_k and magnitude n2 when
   k = idx, n1 otherwise.

A message with sign s and magnitude a has the value -a when s is 1 and +a
when s is 0. The old message of a layer is the one from its previous visit,
and +0 after the load.

Each stored lane is updated once per layer, to
P_new = sat10(P_old + the sum over its uses in the layer of (m_new - m_old)).
A lane of the twice-read row has two uses (inputs 0 and 1 of two different
checks). The other lanes have one.

Boundary input
~~~~~~~~~~~~~~

When round r-1 is the window's boundary round, input 7 is not read from
memory. q_7 is +511 when the boundary bit of the check is 0 and -511 when it
is 1, so its magnitude is 31. Its message is computed and stored, but nothing
is written back for it.

Message word
~~~~~~~~~~~~

The messages of one layer are stored in compressed form as one 126-bit word,
check lane j at bits [21j+20:21j]. Word bits 62:0 (lanes 0 to 2) go to
message macro A and bits 125:63 (lanes 3 to 5) to message macro B, each at
macro bits 62:0, with macro bit 63 zero. A cleared word is all zero, so all
old messages are +0.

.. list-table::
   :header-rows: 1

   * - Bits within a lane
     - Field
   * - [4:0]
     - n1
   * - [9:5]
     - n2
   * - [12:10]
     - idx
   * - [20:13]
     - sign of the new message to input k at bit 13+k

Layer status
~~~~~~~~~~~~

A layer is good when both of these hold:

* each of its six checks had even parity over the hard decisions of its
  eight P_k, read before the update (input 7 at the boundary uses the
  boundary bit), and
* no stored lane that the layer wrote changed its hard decision, that is, the
  sign of P_new equals the sign of P_old.

Window and schedule
-------------------

Slides
~~~~~~

Slides are numbered s = 0, 1, 2 and onward from the engine's reset. Slide s
loads rounds 3s to 3s+2 and decodes the window of rounds r0 = 3s-3 to 3s+2,
window position w = r - r0 from 0 to 5. Its boundary round is r0-1. Within an
engine a slide runs: load of 36 row words, iteration, drain, commit of rounds
r0 to r0+2 (12 beats and the boundary update), then idle with win_ready high.

The schedule fixes the engine's timing. With cmt_ready held high, the last
commit beat follows the transfer of the last window word by 65 cycles plus
the number of layers issued in the slide, so two slides that
issue the same number of layers take the same time. A slide that issues no
layer has no pipeline to drain and is 8 cycles shorter than that sum.

After a core reset, an initialization pass of 36 cycles runs before the first
load with win_ready low. It writes the syndrome posteriors of rounds -3 to -1
as +511, and all 72 boundary bits are 0. The first load then writes the data
priors and cleared messages of rounds -3 to -1 together with its own three
rounds, using the cfg_data_prior sampled with its first window word. The
commit of slide 0
(rounds -3 to -1) is suppressed, so nothing is sent on ``cmt_`` and the
boundary is left unchanged.

Commit and boundary
~~~~~~~~~~~~~~~~~~~

The commit vector has 144 bits. Bit 6i + j is the XOR over the three
committed rounds of the hard decision of L(i, j), and bit 72 + 6i + j is the
same for R(i, j). Both engine types use physical L and R.

The 72 boundary bits are a register, not memory. At each commit that is sent,
boundary(i, j) is XORed with the parity of the commit vector over the six data
nodes of check (i, j) of the engine's type, and round r0+2 becomes the new
boundary round. The boundary therefore always equals the syndrome that the
sent commits imply, whatever the next window decides.

Memory map
~~~~~~~~~~

Round r is held in slot r mod 10 (mathematical modulo, so round -3 is in
slot 7). The map below is for an X engine. A Z engine uses the same map with L
and R swapped.

.. list-table::
   :header-rows: 1

   * - Word
     - Macro
     - Address
   * - R(k) of round r
     - bank k mod 3
     - 4 * slot + (k div 3)
   * - L(k) of round r
     - bank 3 + ((k div 3) mod 2)
     - 6 * slot + (k mod 3) + 3 * (k div 6)
   * - s(r, i)
     - bank 5 + (r mod 2)
     - 12 * (slot div 2) + i
   * - message word of layer (r, i)
     - message macros A and B
     - 12 * slot + i

With this map a layer reads each of the data banks 0 to 4 once, and s(r) and
s(r-1) are never in the same bank.

Schedule
~~~~~~~~

One layer is issued per cycle in a cyclic order of 72 issue slots per
iteration, and iterations run back to back. Issue slot n (0 to 71) issues
window position w = n mod 6 and row i = ((n div 6) + 6 * (w mod 2)) mod 12.
Consecutive layers of one round are therefore issued six cycles apart, and
odd rounds run six rows behind even rounds.

The reference model processes layers one at a time in issue order. The RTL
must give the same results, which forwarding makes possible.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - c
     - memory read (the layer is issued)
   * - c+1
     - rotate
   * - c+2
     - subtract old message, check-node input register
   * - c+3, c+4
     - check-node stages
   * - c+5
     - new message
   * - c+6
     - new posterior
   * - c+7
     - inverse rotate and merge of the twice-read row
   * - c+8
     - memory write

Consecutive layers of one round share two data words (X: R(i+1) and R(i+2),
Z: L(i) and L(i-1)). The word in the write stage is rotated to the reading
layer's lanes and forwarded into the check-node input register of the layer
issued six cycles later. An update thus reaches the next layer's check-node
inputs nine cycles after its read.

Iteration limit and early stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limit of a slide is 72 * max_iter issued layers, where max_iter is
cfg_max_iter when cfg_enable is 1 and 0 otherwise. Layers are numbered from 0
within the slide.

Early stop keeps a count of consecutive good layers, updated at each layer's
write stage and cleared by a bad layer and at the start of each slide. If the count reaches 72 at layer n,
the layers up to n+8 that are already in flight are completed and no later
layer is issued, so the slide issues min(limit, n+9) layers. The slide is
converged when the count is at least 72 after the write of the last issued
layer. sts_iterations is ceil(layers issued / 72).

Engine
------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Schedule and control
     - initialization pass, slide sequence, issue order, iteration count
   * - Check-node units (6)
     - one check of the layer each, eight inputs
   * - Posterior rotate networks
     - rotation by 0 to 5 on read (six rotators), the inverse on write
   * - Write-back with forwarding
     - merges the two updates of the twice-read row, writes the banks,
       forwards to the next dependent layer
   * - Message store
     - one compressed message word per layer
   * - Early stop
     - good-layer count and stop
   * - Window load and commit
     - writes the priors of three new rounds and clears their messages, reads
       the three oldest rounds, sends their XOR and updates the boundary
   * - Memory wrappers
     - macro, BIST multiplexers and read compare

Six check-node units match the six checks of a row, so a layer is issued
in each cycle. The number of units is the sizing parameter (3 to 12 accepted).
The memory plan below is for six units. Another count is taken only if the
first synthesis misses 24,000 cells by more than 25%, and only with a bank
plan that keeps nine macros per engine.

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Word
     - Depth used
   * - Data-error posteriors
     - banks 0 to 4, fakeregfile_64x64
     - six 10-bit posteriors
     - 40 of 64 (banks 0 to 2), 60 of 64 (banks 3 and 4)
   * - Syndrome posteriors
     - banks 5 and 6, fakeregfile_64x64
     - six 10-bit posteriors
     - 60 of 64
   * - Check messages
     - message A and B, fakeregfile_128x64
     - three lanes of 21 bits each
     - 120 of 128

Both clocks of each macro (rclk, wclk) connect to the gated core clock. A
read returns the old data when the same address is written in that cycle.

Clock gating
~~~~~~~~~~~~

Each engine has one root clock gate (ICGx1_ASAP7_75t_R behind the wrapper
bpd_clock_gate) right after its clock pin. Its enable is a window in flight,
the engine reset or bist_mode, and its SE input is scan_en. The gate feeds the
layer pipeline, rotators, write-back, early stop, commit registers, memory
wrappers and macros. The control state, load input registers, port registers,
configuration registers and boundary register run on the free clock. The gate
is forced open by the engine reset so that the gated flops see the
synchronous reset. Further gates are inferred from register enables in
synthesis (ICGx1 with SE on scan_en).

Slide timing
~~~~~~~~~~~~

The following figures are estimates from the plan. The measured figure is the
bench's FIGURE line slide_cycles (the longest slide of any engine) in the
sustained run at maximum noise, which must not exceed 3,000 cycles.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles (plan estimate)
   * - Load (one row word per cycle to the four engines)
     - about 150
   * - 24 iterations
     - 1,728
   * - Drain
     - 9
   * - Commit
     - about 20
   * - Slide
     - about 1,907

A cfg_max_iter of up to 38 keeps a slide at maximum noise within 3,000
cycles. In an RTL simulation at maximum noise with every engine at its
iteration limit (run record Slide time at the iteration limit), a slide takes
211 cycles plus 72 for each iteration, from the first cycle of distribution to
the slowest engine's last commit beat: 1,939 cycles at 24, 2,947 at 38 and
3,019 at 39. The first window word reaches the engines 3 cycles after
distribution starts. Larger values are accepted, and the input stream is then
back-pressured once both window-buffer halves are full.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Input synchronizer
     - asynchronous FIFO, 16 entries of 65 bits (tdata, tlast) and a
       one-beat output register, Gray pointers, clk_in to clk_core
   * - Packet parser
     - round and configuration packets, framing, resynchronization after a
       reset
   * - Configuration registers
     - shadow set, one snapshot per window-buffer half, ``cfg_`` pins
   * - Window buffer
     - two fakeram_256x64, ping-pong by slide
   * - Distribution
     - reads a complete slide and sends each engine its 36 row words
   * - Pauli-frame accumulation
     - pending update and slide count per engine, output packets
   * - TAP
     - IEEE 1149.1 state machine, 4-bit instruction register
   * - Memory BIST controller
     - one March C- controller on clk_core for all 38 macros
   * - Reset synchronizers
     - one for each clock domain

A slide occupies one window-buffer half as 3 rounds of 48 row words, row word
(w, e, i) at address 48w + 12e + i in bits [35:0], so 144 of the 256 words are
used. The parser fills one half while the other is distributed. When both
halves are full the parser stops reading the FIFO, and the back-pressure
reaches s_axis_tready.

Distribution starts when a half is full and all four engines show win_ready.
It reads the 144 words in address order, one per cycle, and sends word
(w, e, i) to engine e with win_last on w = 2, i = 11. At the same time the
``cfg_`` pins take the snapshot that belongs to the half, which is safe because
all engines are idle.

The frame accumulation keeps a 144-bit pending update and an 8-bit count for
each engine. Because pending updates compose by XOR, back-pressure on m_axis
does not stall or drop a commit. The packet format and the order rules are in
:doc:`interface`.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name = port)
     - Function
     - Period in func and bist
     - Period in shift
     - Setup / hold uncertainty
   * - clk_core
     - engines, spine, output
     - 1.0 ns
     - 10 ns
     - 30 ps / 8 ps
   * - clk_in
     - input stream
     - 4.0 ns
     - 10 ns
     - 120 ps / 8 ps
   * - tck
     - TAP
     - 20 ns
     - 10 ns
     - 600 ps / 8 ps

The three clocks are mutually asynchronous. The modes are func, shift (scan
shift) and bist (memory BIST at speed). Setup is signed off at SS (0.63 V,
100 C) and hold at SS and FF, with 5% OCV on cells and nets. The SRAM views
are typical-only and carry a 10% derate, so all SRAM timing and power figures
are estimates.

The clk_core tree starts at the south pin, runs up the channel between the
lower engines to the die centre and branches along the spine to the four
engine clock pins and the spine's registers. The top tree is balanced to the
engines' internal insertion delay, root gate included.

Each domain has its own reset (rst_in_n, rst_core_n, trst_n). rst_in_n and
rst_core_n pass through a two-stage synchronizer in their domain, with
synchronous assertion and release, bypassed to the pin in test_mode.
Everything behind them resets synchronously, and the engines take
rst_core_n from a top register. trst_n resets the TAP state machine and the
TAP's update stages (instruction register, MBIST request) asynchronously, as
IEEE 1149.1 requires, and the other tck flops synchronously from a
synchronized trst_n. The outcome and minimum length of each reset are given in
:doc:`interface`.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - FIFO data, clk_in to clk_core
     - qualified by the synchronized write pointer
   * - FIFO Gray pointers, both ways
     - two-stage synchronizer, maximum delay one core period
   * - FIFO reset flags, both ways
     - four-phase handshake through two-stage synchronizers
   * - BIST request, tck to clk_core
     - level request through a synchronizer, with an acknowledge back
   * - BIST acknowledge, done, aborted and fail flags, clk_core to tck
     - two-stage synchronizer, flags held once done
   * - Reset inputs
     - reset synchronizer in each domain

Test
----

Scan
~~~~

Full scan uses mux-D scan flops (SDFH). Their QN output inverts the data at
each stage, so the scan-shift script predicts scan_out from the chain length
and the stitched order. The flops are swapped and stitched by odb scripts in
the flow. No chain mixes clocks or ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Content
   * - engine scan_in[k] to scan_out[k], k = 0 to 7
     - clk_core
     - the engine's flops, 8 chains
   * - top scan_in[k] to scan_out[k], k = 0 to 7
     - clk_core
     - top segment k, then chain k of u_engine0 to u_engine3
   * - top scan_in[8] to scan_out[8]
     - clk_in
     - input side of the FIFO and its synchronizers
   * - top scan_in[9] to scan_out[9]
     - tck
     - TAP shift and data registers, tck-side synchronizers

In shift mode the three clocks run at 10 ns, scan_en is high and test_mode is
high, which bypasses the reset synchronizers and opens the clock gates
through SE. Only the TAP state machine and the update stages that trst_n
resets asynchronously stay out of scan, because no ASAP7 scan flop has an
asynchronous reset. Their behaviour is covered by the testbench.

Memory BIST
~~~~~~~~~~~

One March C- controller in the core domain runs over addresses 0 to 255, one
operation per cycle:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 1
     - up
     - w0
   * - 2
     - up
     - r0, w1
   * - 3
     - up
     - r1, w0
   * - 4
     - down
     - r0, w1
   * - 5
     - down
     - r1, w0
   * - 6
     - up
     - r0

That is 10 operations per address, or 2,560 cycles for a run plus the
pipeline latency. The operations are broadcast over a registered ``bist_`` bus
with two stages to each engine's macros (a top register, then the engine's
input register), and the top's wrappers see the same delay. A macro ignores
addresses at or above its depth. It is not written there, and a read there is
not compared. Writes use an all-ones mask and write
bist_pattern to all bits. A read in cycle c returns data in c+1, which the
wrapper compares on all 64 bits with bist_pattern delayed to match, and a
mismatch sets that macro's sticky fail flag. The TAP access and the status
register are in :doc:`interface`.

Size
----

The first synthesis (``make synth``, ASAP7 LVT flops and logic, before scan)
gives the cell counts below. The engine is 12% over the first estimate of 24,000 cells,
inside the 25% that would call for another number of check-node units, so the
six units stand. The per-unit figures come from a mapping with each unit kept
as its own module, which gives about 28,700 cells for the engine against
26,887 when it is mapped flat.

.. list-table::
   :header-rows: 1

   * - Level or unit
     - Cells
   * - bpd_engine, flat
     - 26,887
   * - write-back with forwarding
     - 11,148
   * - posterior read and rotate
     - 3,080
   * - commit
     - 1,755
   * - check-node unit (each of six)
     - 1,610 to 1,627
   * - layer issue
     - 731
   * - window load
     - 332
   * - control
     - 232
   * - memory wrapper (each of nine)
     - 173 to 178
   * - early stop
     - 40
   * - longan_bpd, own cells
     - 9,406
   * - Pauli-frame accumulation and output
     - 3,244
   * - input FIFO
     - 2,756
   * - packet parser
     - 1,555
   * - window buffer and distribution
     - 1,158
   * - memory BIST controller
     - 492
   * - TAP
     - 399
   * - Whole design (engine counted four times)
     - 116,954

The planned sizes in the level table at the start of this document are
those of this synthesis, rounded: 27,000 cells for the engine, 9,500 for the
top and about 117,000 for the whole design, against the first estimate of
24,000, 14,000 and 110,000. The top carries every function of the plan at
9,406 cells: the input FIFO, the packet parser, the window buffer, the
Pauli-frame accumulation and output, the memory BIST controller and the TAP,
each in the table above, with the window itself in the two fakeram_256x64
macros. The first estimate came before any synthesis and is replaced by these
figures. The engine's 12% excess lies in the write-back with its forwarding
network, as the table shows. No logic was added to or removed from either
level to meet a figure. The layout adds scan, clock-tree, hold and port
buffers, which are not counted here (31,822 placed cells in the engine's
fourth sign-off run and 15,262 in the top's second).

Floorplan
---------

The floorplan follows the data flow. The stream enters on the west, the
window buffer and distribution sit on a horizontal spine between the two
engine rows, and the output leaves on the east. The sizes below are derived
from the first synthesis with scan flops (flow/engine/floorplan.tcl and
flow/top/floorplan.tcl set them).

The RTL is frozen at commit b4782bc, the last commit that changed rtl/ or
models/, and this outline is frozen with it. Coverage (every line and branch
at both levels, with four exclusions listed in the sign-off configurations),
the mutant bars and the first full layout pass called for no further RTL
change. A later RTL change needs a reason from a report, a review or a
failing test.

Engine outline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - 234.1
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 280.9
   * - fakeram_256x64
     - 16.72 x 42.0
     - 702.2

An engine holds 2,200 um2 of macros (7 x 234.1 + 2 x 280.9). The first
scan netlist of the engine took 4,335 um2 of cells, so at 54% utilization
(cells and macros over the core) the engine needs a core of about 12,100 um2.

The die must be about 2:1. With two engine columns of width W and a 10 um
channel, and two engine rows of height H around a 46 um spine, a 2:1 die
gives W = 2H + 41. With W * H = 12,100 um2 the engine is 178.416 x 68.58 um
(254 rows of 0.27 um, and a width that is a multiple of 0.432 um so that the
site, M3 and M5 grids repeat in every copy). The core is one row short of
the outline at the north and south edges.

Inside the engine the nine macros stand in a row along the outer long edge
in four mirrored pairs and one single, so that their pin edges face five
shared pin channels of 19.3 um. The pairs sit back to back with a 1.08 um
halo. The rotators and write-back sit directly above the macro row, the six
check-node units above them, and the load, commit, control, BIST interface
and port registers along the spine edge. All 121 engine pins are on M5 on
the spine-facing edge in data-flow order (window load and configuration to
the west, commit, status, BIST and scan to the east), with clk_core at its
middle.

Die and spine
~~~~~~~~~~~~~

The spine height is set by the 42 um window-buffer macros with 2.2 um above
and below, so 46.44 um. The channel is 10.368 um, the nearest step of
0.432 um above 10 um and inside the 12 um limit. The die is then
2 x 178.416 + 10.368 = 367.2 um wide and 2 x 68.58 + 46.44 = 183.6 um tall
(ratio 2.0). The engines stand flush with the die edges, so the top's own
rows lie in the spine and the channel only.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Content
   * - Lower-left engine, R0
     - 0 to 178.416
     - 0 to 68.58
     - u_engine0
   * - Lower-right engine, R0
     - 188.784 to 367.2
     - 0 to 68.58
     - u_engine1
   * - Spine, west end
     - from 0
     - 68.58 to 115.02
     - input synchronizer, parser, TAP, BIST controller, window buffer
   * - Spine, middle
     - around 183.6
     - 68.58 to 115.02
     - distribution, configuration registers, clock root
   * - Spine, east end
     - to 367.2
     - 68.58 to 115.02
     - frame accumulation, output registers
   * - Upper-left engine, MX
     - 0 to 178.416
     - 115.02 to 183.6
     - u_engine2
   * - Upper-right engine, MX
     - 188.784 to 367.2
     - 115.02 to 183.6
     - u_engine3
   * - Channel, lower
     - 178.416 to 188.784
     - 0 to 68.58
     - clock trunk and core reset from the south pins
   * - Channel, upper
     - 178.416 to 188.784
     - 115.02 to 183.6
     - top routing

The lower engines are placed R0 with their pins north, and the upper engines
MX with their pins south, so that all four pin edges face the spine.
Partitions route M1 to M6 and the top M1 to M7. M8 and M9 carry power.

Power grid
----------

Bump array
~~~~~~~~~~

Bumps at 50 um pitch cover the die in a VDD and VSS checkerboard. On 367.2 x
183.6 um that gives 7 columns and 4 rows (28 bumps, 14 a net) with 16 um pads.
Columns are at x = 33.6, 83.6 and onward to 333.6, rows at y = 16.8, 66.8,
116.8 and 166.8, and bump (column c, row r) is VDD when c + r is even. The
bump map is written by flow/bumps/bump_map.py from the die size and
committed with it.

Column 3 (x = 183.6) falls on the channel and no bump row falls on the spine,
so each engine is fed by three columns and two rows. Seen in the engine's
own coordinates, the four placements differ in bump offset and polarity:

.. list-table::
   :header-rows: 1

   * - Placement
     - Bump x in the engine (um)
     - Bump y in the engine (um)
     - VDD bumps at (x, y)
   * - Lower left, R0
     - 33.6, 83.6, 133.6
     - 16.8, 66.8
     - (33.6, 16.8), (133.6, 16.8), (83.6, 66.8)
   * - Lower right, R0
     - 44.8, 94.8, 144.8
     - 16.8, 66.8
     - (44.8, 16.8), (144.8, 16.8), (94.8, 66.8)
   * - Upper left, MX
     - 33.6, 83.6, 133.6
     - 16.8, 66.8
     - (33.6, 66.8), (133.6, 66.8), (83.6, 16.8)
   * - Upper right, MX
     - 44.8, 94.8, 144.8
     - 16.8, 66.8
     - (44.8, 66.8), (144.8, 66.8), (94.8, 16.8)

Grid
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
   * - Top
     - M9 vertical straps of 2 um, VDD and VSS in turn every 3.125 um; M8
       horizontal pairs of 2 um straps (VDD and VSS, 1 um apart) every
       6.25 um, one pair centred on each bump row; M7 vertical straps of
       0.544 um every 5.4 um a net over the engines and the spine
   * - Spine and channel
     - M1 and M2 rails, M5 and M6 straps as in the engine, joined to M7
   * - Engine
     - M1 and M2 rails, M5 vertical straps of 0.12 um every 2.7 um a net, two
       more a net over each macro to reach its M4 stripes, and M6 horizontal
       straps of 0.288 um every 5.4 um that are the block's power pins

The rails are 18 nm wide, so their drop grows with the square of the
distance between M5 feeds. The engine's M5 straps (one 0.12 um strap a net
every 2.7 um) take 8 of the 56 M5 tracks of 48 nm in each pitch, and the
macro row keeps its own straps, so the posterior buses still cross it on M5
and M6. The vias
between M6 and M7 and between M8 and M9 are placed at a cut pitch wider
than the tool's default, because the default breaks the via spacing rules.
Sign-off feeds the top grid at five points on each of the bump's own M9
straps under its pad (signoff/longan_bpd.sources.toml, written by the grid stage).

IR-drop budget
~~~~~~~~~~~~~~

The static drop must stay within 3% per rail at 1.25 times peak power. Drop is
linear in current, so the limit at peak power is 2.4%. The drops of the two
levels add along the path from a bump through the top grid to an engine pin
and on through the engine grid to a cell, so the 2.4% is shared out between
them.

.. list-table::
   :header-rows: 1

   * - Share
     - At peak power
     - At 1.25 times peak
   * - Top (bumps to engine pins)
     - 1.7%
     - 2.125%
   * - Engine (pins to cells)
     - 0.7%
     - 0.875%
   * - Total
     - 2.4%
     - 3.0%

The top takes the larger share because its current runs laterally for up to
half a bump pitch through the M9 and M8 straps before it reaches the M7 mesh,
while an engine's current enters through M6 pins spread over its whole area.
A resistor model of the top grid as first drawn (one 2 um M8 strap per net on
each bump row, one 2 um M9 strap per net on each column, 0.544 um M7 every
5 um) at the engines' estimated peak of 4.2 uA/um2 drops 18 mV, or 2.6%,
whereas the engine grid needs only about 0.4%. The share was therefore moved
towards the top, and the M9 straps were widened to at least 4 um, for which
the same model gives 1.7% (1.2% at 8 um). These figures come from the
resistor model of finding R10 in :doc:`design_review`, not from a run.

Sign-off measures each level against its share at peak power. The
IR-per-placement script adds the top's drop at each engine placement's pins
to the engine's worst drop and checks the sum against 2.4% for all four
placements.

Peak power is taken over the power window, set at both levels to the iterating
part of a maximum-noise slide with all four engines busy, between two FIGURE
lines that the bench prints in the sustained run. A window over the whole run
would read about 0.79 of peak, because the gated engine logic runs about 1,737
of 3,000 cycles.

Macro power is set by fixed figures at 1.0 GHz, 1.5 mW for a
fakeregfile_64x64, 2.0 mW for a fakeregfile_128x64 and 3.0 mW for a
fakeram_256x64, which makes 14.5 mW per engine and 6.0 mW for the top's
macros. The kit's register-file Liberty carries about 5.4 mW of clock-pin
energy at 1 GHz, so the flow hands sign-off a run-time copy of each macro's
Liberty with internal power and leakage removed and timing unchanged.

Timing budgets
--------------

Cycle
~~~~~

.. list-table::
   :header-rows: 1

   * - clk_core, SS, func
     - ps
   * - Period
     - 1,000
   * - Setup uncertainty
     - 30
   * - OCV, 5% on cells and nets (estimate)
     - about 50
   * - Left for clock-to-output, logic, wires and setup
     - about 920

Two paths set the pipeline. The SRAM read stage starts with the macro's
clock-to-output of 218 ps in the typical Liberty, 240 ps with the 10% derate,
which leaves about 680 ps to the rotate register. The forwarding loop runs
from the write-stage register through a rotator and the subtract to the
check-node input register in one cycle. The macro row and the check-node array
are placed to keep that loop short, and it is timed from the first placement.

Ports
~~~~~

Each port is driven by a BUFx4_ASAP7_75t_R and loaded with 10 fF in
constraints.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference edge
     - Period
     - Outside
     - Inside, after uncertainty
   * - s_axis_*
     - clk_in rising
     - 4.0 ns
     - 2.0 ns
     - 1.88 ns
   * - m_axis_*
     - clk_core rising
     - 1.0 ns
     - 0.4 ns
     - 0.57 ns
   * - tms, tdi
     - tck rising
     - 20 ns
     - 10 ns
     - 9.4 ns
   * - tdo
     - tck falling
     - 20 ns
     - 10 ns
     - 9.4 ns

The s_axis and m_axis budgets hold in all modes, and the TAP budgets in func
and bist. In shift, tck runs at 10 ns and the TAP pins take their budgets from
the shift constraints.

IEEE 1149.1 launches tdo on the falling edge of tck. If its 10 ns output delay
were taken against the next rising edge, tdo would have to reach the pin 0.6
ns before its launch edge, and the path fails by about 0.7 ns in all
modes. The output delay is therefore taken against the falling edge, at which
the test equipment strobes tdo, and the constraint carries that reason.

Engine boundary
~~~~~~~~~~~~~~~

Each engine port is registered inside the engine and driven or captured by a
register in the top, so each boundary path is one register-to-register cycle.
The longer part of the path is the top's route across the spine, up to about
130 um, while inside the engine the port register sits at the pin. The
engine's constraints therefore give 400 ps (40% of the cycle) to the outside
at each input and output, and the flat-timing script checks the joined paths.

Targets that sign-off does not measure
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - Flat timing across the hierarchy
     - no negative slack in any mode or corner
     - flat-timing script in OpenSTA, both netlists and all SPEF files, with
       the macro derates of both levels
   * - Static IR drop at each engine placement
     - 2.4% per rail at peak power (3.0% at 1.25 times peak)
     - IR-per-placement script on both levels' IR results
   * - Standard-cell idle power, no window in flight
     - at most 15% of full load
     - idle-power script, two windows of the sustained run
   * - SLVT cells
     - at most 32% of cells
     - SLVT script on the final netlists
   * - Memory BIST of all 38 macros through the TAP
     - done = 1, aborted = 0, no fail flag
     - bench run +test=bist on the final netlists, and a flat gate-level run
   * - Scan shift
     - each chain shifts its predicted pattern
     - scan-shift script
   * - Control outputs after reset
     - no unknown value
     - four-state script in Icarus
   * - Utilization, channels, pin sides, macro orientation, routing layers,
       scan chains
     - as in Floorplan and Test
     - floorplan check script in CI on the placed design
