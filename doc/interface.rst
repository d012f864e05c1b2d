Longan-BPD interface
====================

This is what is seen at the ports and registers of longan_bpd and bpd_engine.
The decoding rules behind the data are in :doc:`specification`.

Top-level ports
---------------

Both streams follow AXI4-Stream without tkeep, tstrb, tid or tuser. A beat is
transferred at a rising clock edge with tvalid and tready high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - clk_in
     - in
     - 1
     -
     - west
     - input stream clock, 250 MHz
   * - rst_in_n
     - in
     - 1
     - clk_in
     - west
     - input-side reset request, active low
   * - s_axis_tdata
     - in
     - 64
     - clk_in
     - west
     - input beat
   * - s_axis_tvalid, s_axis_tlast
     - in
     - 1 each
     - clk_in
     - west
     -
   * - s_axis_tready
     - out
     - 1
     - clk_in
     - west
     -
   * - clk_core
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz
   * - rst_core_n
     - in
     - 1
     - clk_core
     - south
     - core reset request, active low
   * - m_axis_tdata
     - out
     - 32
     - clk_core
     - east
     - Pauli-frame update beat
   * - m_axis_tvalid, m_axis_tlast
     - out
     - 1 each
     - clk_core
     - east
     -
   * - m_axis_tready
     - in
     - 1
     - clk_core
     - east
     -
   * - tck
     - in
     - 1
     -
     - west
     - TAP clock, 50 MHz
   * - tms, tdi
     - in
     - 1 each
     - tck
     - west
     -
   * - trst_n
     - in
     - 1
     -
     - west
     - TAP reset, asynchronous, active low
   * - tdo
     - out
     - 1
     - tck, falling edge
     - west
     -
   * - scan_en, test_mode
     - in
     - 1 each
     - static
     - west
     - scan shift enable, and test mode, which takes each reset straight
       from its pin in place of its synchronizer and leaves all other logic
       as in functional operation
   * - scan_in
     - in
     - 10
     - [7:0] clk_core, [8] clk_in, [9] tck
     - west
     - scan chain inputs
   * - scan_out
     - out
     - 10
     - as scan_in
     - west
     - scan chain outputs

Input stream
------------

A packet starts with a header beat and ends with a beat that has
s_axis_tlast high. The type is in the header.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Value
     - Packet
   * - [63:60]
     - 4'h1
     - round packet, 28 beats
   * - [63:60]
     - 4'h2
     - configuration packet, 1 beat
   * - [63:60]
     - any other
     - discarded through its tlast beat

Round packet
~~~~~~~~~~~~

A round packet is the header (bits 59:0 ignored) followed by 27 payload beats,
with tlast on the last payload beat. The 288 likelihoods of one round form a
1,728-bit payload. Payload beat b (b = 0 to 26, stream beat b+1) carries
payload bits [64b+63:64b].

.. list-table::
   :header-rows: 1

   * - Item
     - Payload bits
   * - Likelihood n (n = 0 to 287)
     - [6n+5:6n]
   * - Likelihood of check (i, j) for engine e
     - n = 72e + 6i + j
   * - Row word (e, i), lane j at [6j+5:6j] of the word
     - [36(12e+i)+35 : 36(12e+i)]

For example, row word (1, 0) is payload bits 467:432, which are bits 63:48 of
payload beat 6 and bits 19:0 of payload beat 7. A likelihood is the
log-likelihood ratio of "syndrome bit is 0" in 6-bit two's complement.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet is one header beat with tlast high. Bits not listed are
ignored and should be sent as 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Width
     - Reset value
     - Drives
   * - [5:0]
     - max_iter
     - 6
     - 24
     - cfg_max_iter of all engines
   * - [12:8]
     - data_prior
     - 5
     - 10
     - cfg_data_prior of all engines
   * - [19:16]
     - norm
     - 4
     - 12
     - cfg_norm of all engines
   * - [27:24]
     - enable
     - 4
     - 4'b1111
     - cfg_enable of engine e from bit 24+e
   * - [63:60]
     - type
     - 4
     -
     - 4'h2

The configuration is write-only and passes through three stages:

#. A configuration packet writes the whole shadow set at its tlast beat.
#. The header beat of a round packet that starts filling an empty
   window-buffer half copies the shadow set into that half's snapshot.
#. When distribution of the half starts, the ``cfg_`` pins of the engines take
   its snapshot.

A configuration therefore applies from the first slide whose first accepted
round header follows the configuration packet in the stream. A core reset sets
the shadow set, both snapshots and the ``cfg_`` pins to the reset values.

Framing
~~~~~~~

The parser accepts a packet only when its tlast arrives on the expected beat.

* A round packet with tlast before its 28th beat is dropped whole, through its
  tlast beat.
* A round packet without tlast on its 28th beat is dropped, and the parser
  discards further beats through the next tlast.
* A configuration packet without tlast on its header is dropped through the
  next tlast, and the shadow set is unchanged.
* After a reset of either domain, the parser discards beats up to and
  including the first beat with tlast, then expects a header.

A dropped round leaves the window buffer as it was, and the next accepted
round takes its place in the slide. The source must send a one-beat dummy
packet (any header, tlast high) after it starts and after each reset of the
decoder, so that the discard after a reset ends on it.

Output stream
-------------

Each output packet carries the pending Pauli-frame update of one engine as six
32-bit beats, with tlast on beat 5.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - [1:0]
     - engine e (block e div 2, X checks for even e, Z for odd e)
   * - 0
     - [15:8]
     - number of slides composed in this packet (1 to 255)
   * - 0
     - [31:28]
     - 4'h5
   * - 0
     - other bits
     - 0
   * - k = 1 to 4
     - [31:0]
     - update bits [32(k-1)+31 : 32(k-1)]
   * - 5
     - [15:0]
     - update bits 143:128
   * - 5
     - [31:16]
     - 0

Update bit 6i + j is data qubit L(i, j) and bit 72 + 6i + j is R(i, j) of the
engine's block, the same numbering as the commit vector. An update is the XOR
of the commits of the slides it composes.

The rules for sending are:

* Each commit beat of engine e is XORed into its pending update as it
  arrives, and its count increments at cmt_last, saturating at 255.
* A packet for engine e starts only when its count is not zero and no commit
  of e is in progress, from its first beat up to and including its cmt_last
  beat. Starting takes a snapshot of the pending update and count and clears
  both in the same cycle, so a packet always holds whole commits.
* When several engines can start, they are served round robin, starting from
  the engine after the last one served (engine 0 after a core reset).
* A started packet is sent through its tlast beat, holding its beat while
  m_axis_tready is low.
* Slide 0 after a core reset commits nothing, so no packet is sent for it.

Beyond these rules, packets of different engines leave in the order in which
their commits end. The XOR of all packets of an engine equals the XOR of all
its commits, whatever the back-pressure.

Test access port
----------------

The TAP follows IEEE 1149.1 for its state machine and for the instruction and
data register protocol. There is no boundary-scan register because this level
has no I/O cells, so EXTEST and SAMPLE/PRELOAD are not provided.

The instruction register is 4 bits wide, captures 4'b0001 and is set to
IDCODE in Test-Logic-Reset. Registers shift least significant bit first
toward tdo. tdo changes on the falling edge of tck and is driven only in
Shift-IR and Shift-DR. It is 0 in the other states and is not
tri-stated.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Width
   * - 4'h1
     - IDCODE
     - 32'h1B9D_0001
     - 32
   * - 4'h8
     - MBIST_CTRL
     - BIST request
     - 1
   * - 4'h9
     - MBIST_STATUS
     - BIST result
     - 40
   * - 4'hF
     - BYPASS
     - bypass, captures 0
     - 1
   * - any other
     - BYPASS
     - bypass, captures 0
     - 1

MBIST_CTRL captures the current request. The instruction register and the
request load on the falling edge of tck in Update-IR and Update-DR. There a 1
raises the request
when no handshake is in progress, that is, when both the request and the
synchronized acknowledge are low. A 0, or a 1 during a handshake, changes
nothing. The TAP lowers the request when it sees the acknowledge.

MBIST_STATUS is captured from the synchronized core flags. Fail flag bit
2 + 9e + b belongs to macro b of engine e, numbered as bist_fail.

.. list-table::
   :header-rows: 1

   * - Bits
     - Flag
   * - 0
     - done
   * - 1
     - aborted
   * - 10:2
     - u_engine0, macros 0 to 8
   * - 19:11
     - u_engine1, macros 0 to 8
   * - 28:20
     - u_engine2, macros 0 to 8
   * - 37:29
     - u_engine3, macros 0 to 8
   * - 38
     - window-buffer half 0
   * - 39
     - window-buffer half 1

Memory BIST
-----------

A run is started and read through the TAP:

#. Load MBIST_CTRL, shift in 1 and pass Update-DR. The request rises.
#. The core starts a run on the rising edge of the synchronized request,
   provided it has seen the request low since its reset. It raises the
   acknowledge until the request falls, sets bist_mode, halts the parser and
   decoding, and clears done, aborted and the fail flags.
#. Load MBIST_STATUS and capture it until done reads 1. A run takes 2,560
   core cycles plus the pipeline latency. At least ten tck cycles pass between
   the Update-DR of step 1 and the first capture of MBIST_STATUS, which is
   longer than the synchronizers need, so that capture already shows the new
   run.
#. The memories pass when done is 1, aborted is 0 and bits 39:2 are 0.

A run overwrites all macros, so the decoding state is lost. bist_mode stays
high and decoding stays halted after the run until the next core reset. From
the start of the run the input FIFO is held as during a core reset, so beats
already in it are dropped and s_axis_tready stays low until that reset ends. The
status must be read before that reset, because the reset clears it.

.. list-table::
   :header-rows: 1

   * - Event
     - done
     - aborted
     - Fail flags
   * - Core reset
     - 1
     - 1
     - 0
   * - Run starts
     - 0
     - 0
     - 0
   * - Run ends
     - 1
     - 0
     - as found, held until the next run
   * - Request found high after a core reset (no run)
     - 1
     - 1
     - 0

Engine ports
------------

All bpd_engine pins are on the edge that faces the spine, with clk_core at its
middle. All inputs are registered inside the engine (a handshake may use a few
gates ahead of its register), and all outputs come from registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk_core
     - in
     - 1
     - core clock
   * - rst_core_n
     - in
     - 1
     - synchronous reset, active low, driven by a top register
   * - win_valid, win_last
     - in
     - 1 each
     - window load handshake
   * - win_ready
     - out
     - 1
     - window load handshake
   * - win_data
     - in
     - 36
     - row word, lane j likelihood at [6j+5:6j]
   * - cmt_valid, cmt_last
     - out
     - 1 each
     - commit handshake
   * - cmt_ready
     - in
     - 1
     - commit handshake
   * - cmt_data
     - out
     - 12
     - beat i (0 to 11): [5:0] commit bits of L(i), [11:6] of R(i)
   * - cfg_check_type
     - in
     - 1
     - 0 for X, 1 for Z, tied at the top
   * - cfg_max_iter
     - in
     - 6
     - iteration limit
   * - cfg_data_prior
     - in
     - 5
     - data-error prior
   * - cfg_norm
     - in
     - 4
     - normalization numerator over 16
   * - cfg_enable
     - in
     - 1
     - 0: the engine loads and commits but issues no layer
   * - sts_busy
     - out
     - 1
     - a window is in flight, from the first load word to the last commit
       beat
   * - sts_converged
     - out
     - 1
     - the last slide converged
   * - sts_iterations
     - out
     - 6
     - iterations of the last slide
   * - bist_mode
     - in
     - 1
     - memory BIST owns the macros, decoding halted
   * - bist_clear
     - in
     - 1
     - clears the fail flags
   * - bist_read, bist_write
     - in
     - 1 each
     - broadcast operation
   * - bist_addr
     - in
     - 8
     - address, ignored by a macro at or above its depth
   * - bist_pattern
     - in
     - 1
     - data bit written to every bit and expected on reads
   * - bist_fail
     - out
     - 9
     - sticky fail flag per macro: 0 to 6 banks, 7 message A, 8 message B
   * - scan_en, test_mode
     - in
     - 1 each
     - scan
   * - scan_in, scan_out
     - in, out
     - 8 each
     - scan chains (scan_out tied low in RTL, stitched in the flow)

A slide loads 36 words, new round 0 to 2 major and row 0 to 11 minor, with
win_last on the 36th. win_ready is high only while the engine waits for or
takes window words. It falls in the cycle after the transfer that carries
win_last, so the source does not see it high after the last word. It is low in
reset and during the initialization pass.

The ``cfg_`` pins are sampled into engine registers with the first window word
and must not change while sts_busy is high. The top changes them only when
distribution starts, with all engines idle.

A commit is 12 beats with cmt_last on beat 11. The engine holds cmt_valid and
cmt_data until the beat is taken, and cmt_ready may stay high. The top keeps
cmt_ready high except in reset.

With bist_mode high, the wrappers take their macro ports from the ``bist_``
inputs after the engine's input registers.

Resets
------

Each clock domain has a reset of its own. The clock of a domain must run for
the whole minimum length of its reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - rst_core_n
     - 16 clk_core cycles
     - core side of the FIFO, parser, window buffer, configuration,
       engines, frame accumulation, BIST controller
   * - rst_in_n
     - 8 clk_in cycles
     - the input side of the FIFO
   * - trst_n
     - 2 tck cycles, or tms high for 5 tck rising edges
     - the TAP

While the logic behind a port is in reset, the port accepts no transfer, so
s_axis_tready, win_ready, cmt_ready and m_axis_tvalid are low.

Core reset
~~~~~~~~~~

A core reset alone has these effects:

* The core side of the FIFO raises its reset flag. Both pointers are held at
  zero and s_axis_tready stays low until both sides are out of reset and the
  handshake is done, so beats in the FIFO are lost.
* The parser discards through the first tlast after the reset. Both
  window-buffer halves are empty.
* The shadow set, both snapshots and the ``cfg_`` pins take their reset values.
* Each engine is held in reset for as long as the synchronized core reset,
  with its root clock gate forced open. After release it runs the 36-cycle
  initialization pass, restarts at slide 0 and clears its boundary.
* The pending updates and counts are cleared. m_axis_tvalid falls, so a packet
  in progress ends without its tlast beat.
* A BIST run in progress stops and bist_mode falls. The status reads done 1,
  aborted 1 and no fail flag, and a request found high after the reset is
  acknowledged without a run.
* The TAP is not affected.

The 16 cycles cover the two synchronizer stages, the top register that drives
the engine reset, the engine's input register and one edge of each gated
clock, with margin.

Input-side reset
~~~~~~~~~~~~~~~~

A reset of rst_in_n alone holds the write pointer at zero and raises the input
side's reset flag, which stays set until the core side has seen it. Both
pointers are then held at zero, so beats in the FIFO are lost, and
s_axis_tready stays low until both sides are out of reset and the handshake
is done. The parser drops the packet it was reading and discards through the
first tlast that it reads after the handshake. Complete rounds in the window
buffer, the configuration, the engines, the output and any BIST run are not
affected.

TAP reset
~~~~~~~~~

A low trst_n sets the TAP state machine to Test-Logic-Reset, the instruction
register to IDCODE and the MBIST request to 0 asynchronously. The other tck
flops reset synchronously from the synchronized trst_n. Holding tms high for
five tck rising edges also reaches Test-Logic-Reset and loads IDCODE. It may
also lower the MBIST request, with the same outcome as trst_n. A TAP reset
alone does not start or stop a BIST run. A run in progress completes, and
its status can be read after the reset.

After a release
~~~~~~~~~~~~~~~

In the first cycles after a reset ends:

* s_axis_tready stays low until the FIFO handshake is done, and a beat offered
  meanwhile is not taken.
* win_ready stays low for the 36-cycle initialization pass, and no output
  packet is sent before the first commit of slide 1.
* The TAP is in Test-Logic-Reset with IDCODE selected, so the first DR scan
  returns the IDCODE.

When several resets overlap, each takes the effects listed for it. The FIFO
handshake completes after the later release.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Configuration packet and the first round of a slide
     - Stream order decides. The configuration applies to the slide when its
       tlast beat comes before the round's header beat, and otherwise from the
       next slide.
   * - Two configuration packets before one slide
     - The later packet wins, because each writes the whole shadow set.
   * - Configuration packet while both halves are full
     - It is read when the parser resumes, and stream order decides as above.
   * - Dropped first round of a slide
     - The snapshot is taken again at the header of the next round that
       starts filling the empty half.
   * - Commit beat of engine e and the start of a packet for e
     - The packet waits until the commit's cmt_last beat has been taken.
   * - Commits of several engines in one cycle
     - Each goes to the pending update of its engine.
   * - m_axis back-pressure and new commits
     - Commits are not stalled. They compose by XOR into the pending update
       and the count, and the next packet carries them all.
   * - Several engines ready to send
     - Round robin, as in Output stream.
   * - Parser filling one half, distribution reading the other
     - The halves are separate macros, so both proceed.
   * - Both halves full and beats arriving
     - The parser stops reading, the FIFO fills and s_axis_tready falls.
   * - Reset of one FIFO side during a transfer
     - The beats in the FIFO and the packet being parsed are lost, as given
       under Core reset and Input-side reset, in whichever cycle of the
       transfer the reset arrives.
   * - BIST request during decoding
     - The run wins. The parser and decoding halt and the decoding state is
       lost. m_axis carries nothing valid from the start of the run until the
       core reset that must follow it.
   * - BIST request and core reset
     - The core reset wins, with the outcome given under Core reset. The
       handshake cannot deadlock.
   * - BIST request and trst_n
     - trst_n lowers the request. A run that has started continues. If the
       core has not yet seen the request, the run may or may not start, and
       the status shows which.
   * - MBIST_CTRL write of 1 during a handshake
     - Ignored.
