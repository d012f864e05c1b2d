Longan-BPD interface
====================

longan_bpd has three clock domains, each with its own reset. The input stream
runs on clk_in, the decoder and the output stream on clk_core, and the test
access port on tck. Beats on s_axis cross into clk_core through a FIFO of 16
entries and a one-beat output register, so 17 beats can wait behind a stopped
parser. The packet parser writes round packets into the window buffer and
configuration packets into the shadow configuration set. Four bpd_engine
instances decode the slides, and their commits leave on m_axis as Pauli-frame
updates. The decoding rules behind the data are in :doc:`specification`.

Top-level ports
---------------

Both streams follow AXI4-Stream without tkeep, tstrb, tid or tuser. A beat is
transferred at a rising clock edge with tvalid and tready high. An output takes
the reset value given in the table with the latency given under Resets.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Side
     - Function
   * - clk_in
     - in
     - 1
     -
     -
     - west
     - input stream clock, 250 MHz
   * - rst_in_n
     - in
     - 1
     - asynchronous, sampled on clk_in
     -
     - west
     - input-side reset, active low
   * - s_axis_tdata
     - in
     - 64
     - clk_in
     -
     - west
     - input beat
   * - s_axis_tvalid
     - in
     - 1
     - clk_in
     -
     - west
     - beat valid
   * - s_axis_tlast
     - in
     - 1
     - clk_in
     -
     - west
     - last beat of a packet
   * - s_axis_tready
     - out
     - 1
     - clk_in
     - 0
     - west
     - the FIFO takes a beat. Low while the FIFO's 16 entries are full (17
       beats wait behind a stopped parser, one of them in the output
       register), while either side of the FIFO is in reset or in its reset
       handshake, and from the start of a memory BIST run to the next core
       reset
   * - clk_core
     - in
     - 1
     -
     -
     - south
     - core clock, 1.0 GHz
   * - rst_core_n
     - in
     - 1
     - asynchronous, sampled on clk_core
     -
     - south
     - core reset, active low
   * - m_axis_tdata
     - out
     - 32
     - clk_core
     - 0
     - east
     - Pauli-frame update beat
   * - m_axis_tvalid
     - out
     - 1
     - clk_core
     - 0
     - east
     - beat valid
   * - m_axis_tlast
     - out
     - 1
     - clk_core
     - 0
     - east
     - last beat of a packet (beat 5)
   * - m_axis_tready
     - in
     - 1
     - clk_core
     -
     - east
     - the sequencer takes the beat
   * - tck
     - in
     - 1
     -
     -
     - west
     - TAP clock, 50 MHz (100 MHz in scan shift)
   * - tms
     - in
     - 1
     - tck, rising edge
     -
     - west
     - TAP mode select
   * - tdi
     - in
     - 1
     - tck, rising edge
     -
     - west
     - TAP data in
   * - trst_n
     - in
     - 1
     - asynchronous
     -
     - west
     - TAP reset, active low
   * - tdo
     - out
     - 1
     - tck, falling edge
     - 0
     - west
     - TAP data out
   * - scan_en
     - in
     - 1
     - static
     -
     - west
     - scan shift enable, low in functional operation and memory BIST
   * - test_mode
     - in
     - 1
     - static
     -
     - west
     - test mode, which takes each reset straight from its pin in place of
       its synchronizer and leaves all other logic as in functional operation
   * - scan_in
     - in
     - 10
     - [7:0] clk_core, [8] clk_in, [9] tck
     -
     - west
     - scan chain inputs
   * - scan_out
     - out
     - 10
     - as scan_in
     - not reset
     - west
     - scan chain outputs, tied to 0 in the RTL and driven by the chains
       after stitching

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

A configuration packet is one header beat with tlast high. It writes the
shadow configuration set, which is the only configuration register of the
design. The set is write-only. No register or port reads it back, and the
engines' sts_converged and sts_iterations outputs are left open at the top.
Bits not listed are ignored and should be sent as 0.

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

Any value of a field is accepted. An engine with enable 0, or with max_iter 0,
loads and commits each slide but issues no layer.

The configuration passes through three stages:

#. A configuration packet writes the whole shadow set at its tlast beat.
#. The header beat of a round packet that starts filling a window-buffer half
   copies the shadow set into that half's snapshot.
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

Words of a dropped round may already have been written to the window buffer,
but the round does not count, and the next accepted round overwrites all 48 of
its words. The next accepted round therefore takes the dropped round's place
in the slide. The source must send a one-beat dummy packet (any header but a
configuration header, tlast high) after it starts and after each reset of the
decoder, offered no earlier than 20 ns after the last reset pin rises, so that
it is taken after the FIFO handshake and the discard after the reset ends on
it. At the rated clocks the core side is reset within 4 ns of the pin's fall,
and s_axis_tready falls within 16.2 ns after that, so a dummy offered earlier
can be taken before the fall and lost with the FIFO. A configuration header is
excluded because the discard ends on the first tlast, which can belong to the
rest of a packet sent after the handshake, and a configuration dummy would
then be parsed.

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

* Each commit beat of engine e is XORed into its pending update in the cycle
  after it is taken, and the count of e increments with its cmt_last beat,
  saturating at 255.
* A packet for engine e starts only when its count is not zero and no commit
  of e is in progress, from its first beat up to and including its cmt_last
  beat. Starting takes a snapshot of the pending update and count and clears
  both in the same cycle, so a packet always holds whole commits.
* A packet starts in a cycle in which no packet is in progress. A packet
  counts as in progress until its beat 5 has been loaded into the output
  register.
* When several engines can start, they are served round robin, starting from
  the engine after the last one served (after a core reset, engine 0 is
  served first).
* A started packet is sent through its tlast beat, holding its beat while
  m_axis_tready is low.
* Slide 0 after a core reset commits nothing, so no packet is sent for it.

Between two core resets, and once every commit has been sent, the XOR of all
packets of an engine equals the XOR of all its commits, whatever the
back-pressure.

Test access port
----------------

The TAP follows IEEE 1149.1 for its state machine and for the instruction and
data register protocol. There is no boundary-scan register because this level
has no I/O cells, so EXTEST and SAMPLE/PRELOAD are not provided.

The instruction register is 4 bits wide, captures 4'b0001 and is set to
IDCODE in Test-Logic-Reset. Registers shift least significant bit first
toward tdo. tdo changes on the falling edge of tck and is driven only in
Shift-IR and Shift-DR. It is 0 in the other states and is not tri-stated.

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

.. list-table::
   :header-rows: 1

   * - Register
     - Access
     - Captures
     - Update
     - Reset value
   * - Instruction
     - write
     - 4'b0001
     - at the falling edge of tck in Update-IR
     - 4'h1 (IDCODE), by trst_n and in Test-Logic-Reset
   * - IDCODE
     - read only
     - 32'h1B9D_0001 (version 4'h1, part number 16'hB9D0, manufacturer
       11'h000, bit 0 set)
     - none
     -
   * - Bypass
     - read only
     - 0
     - none
     -
   * - BIST request
     - read and write
     - the request
     - at the falling edge of tck in Update-DR, as described below
     - 0, by trst_n
   * - BIST result
     - read only
     - the status of the BIST controller, through a two-stage synchronizer
       on tck
     - none
     - done 1, aborted 1, fail flags 0 after a core reset

MBIST_CTRL captures the current request. At the falling edge of tck in
Update-DR, a 1 in the register raises the request when no handshake is in
progress, that is, when both the request and the synchronized acknowledge are
low. A 0, or a 1 during a handshake, changes nothing. The TAP lowers the
request at the first falling edge of tck at which it sees the synchronized
acknowledge.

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

done is 0 from the start of a run until the run ends. aborted is 1 from a
core reset until the next run starts. A fail flag is sticky from the first
mismatch of its macro until the next run starts or the next core reset.

Memory BIST
-----------

A run is started and read through the TAP:

#. Load MBIST_CTRL, shift in 1 and pass Update-DR. The request rises.
#. The BIST controller sees the request through a two-stage synchronizer on
   clk_core, in the cycle after the second rising clk_core edge after the
   request rises (the third if the first synchronizer stage settles late),
   and raises the acknowledge for as long as it sees the request high. It starts a run on a rising edge of the synchronized request when it
   has seen the request low since its reset and no run is in progress. A run
   sets bist_mode, halts the parser and decoding, and clears done, aborted
   and the fail flags.
#. Load MBIST_STATUS and capture it until done reads 1. At least ten tck
   cycles pass between the Update-DR of step 1 and the first capture of
   MBIST_STATUS, which is longer than the synchronizers need, so that capture
   already shows the new run.
#. The memories pass when done is 1, aborted is 0 and bits 39:2 are 0.

A run lasts 2,609 clk_core cycles from the cycle in which the controller sees
the rising request. It holds 16 cycles in which the fail flags are cleared,
2,560 March C- operations (ten on each of 256 addresses) and 32 cycles in
which the last reads are compared. The fail flags stop changing four cycles
before done rises, so a capture that reads done 1 holds the final flags.

A run overwrites all macros, so the decoding state is lost. bist_mode stays
high and decoding stays halted after the run until the next core reset. A
further request after done has risen starts another run without a reset. From
the start of the run the input FIFO is held as during a core reset, so beats
already in it are dropped and s_axis_tready stays low until that reset ends.
The status must be read before that reset, because the reset clears it.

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
   * - TAP reset
     - unchanged
     - unchanged
     - unchanged

Engine ports
------------

All bpd_engine pins are on the edge that faces the spine, with clk_core at its
middle. All inputs are registered inside the engine (a handshake may use a few
gates ahead of its register), and all outputs come from registers. Every pin
but scan_en and test_mode, which are static, is synchronous to clk_core.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Reset value
     - Function
   * - clk_core
     - in
     - 1
     -
     - core clock
   * - rst_core_n
     - in
     - 1
     -
     - synchronous reset, active low, driven by a top register
   * - win_valid
     - in
     - 1
     -
     - window word valid
   * - win_ready
     - out
     - 1
     - 0
     - the engine takes a window word
   * - win_data
     - in
     - 36
     -
     - row word, lane j likelihood at [6j+5:6j]
   * - win_last
     - in
     - 1
     -
     - last window word of the slide (the 36th)
   * - cmt_valid
     - out
     - 1
     - 0
     - commit beat valid
   * - cmt_ready
     - in
     - 1
     -
     - the top takes the commit beat
   * - cmt_data
     - out
     - 12
     - 0
     - beat i (0 to 11): [5:0] commit bits of L(i), [11:6] of R(i)
   * - cmt_last
     - out
     - 1
     - 0
     - last commit beat (beat 11)
   * - cfg_check_type
     - in
     - 1
     -
     - 0 for X, 1 for Z, tied at the top
   * - cfg_max_iter
     - in
     - 6
     -
     - iteration limit
   * - cfg_data_prior
     - in
     - 5
     -
     - data-error prior
   * - cfg_norm
     - in
     - 4
     -
     - normalization numerator over 16
   * - cfg_enable
     - in
     - 1
     -
     - 0: the engine loads and commits but issues no layer
   * - sts_busy
     - out
     - 1
     - 0
     - a window is in flight
   * - sts_converged
     - out
     - 1
     - 0
     - the last slide converged
   * - sts_iterations
     - out
     - 6
     - 0
     - iterations of the last slide, ceil(layers issued / 72)
   * - bist_mode
     - in
     - 1
     -
     - memory BIST owns the macros, decoding halted
   * - bist_clear
     - in
     - 1
     -
     - clears the fail flags
   * - bist_read
     - in
     - 1
     -
     - broadcast read of bist_addr
   * - bist_write
     - in
     - 1
     -
     - broadcast write of bist_pattern to bist_addr
   * - bist_addr
     - in
     - 8
     -
     - address. A macro is not written at or above its depth, and a read
       there is not compared
   * - bist_pattern
     - in
     - 1
     -
     - data bit written to every bit and expected on reads
   * - bist_fail
     - out
     - 9
     - 0
     - sticky fail flag per macro: 0 to 6 banks, 7 message A, 8 message B
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, static
   * - test_mode
     - in
     - 1
     -
     - test mode, static
   * - scan_in
     - in
     - 8
     -
     - scan chain inputs, clk_core
   * - scan_out
     - out
     - 8
     - not reset
     - scan chain outputs, tied to 0 in the RTL and driven by the chains
       after stitching

Window load
~~~~~~~~~~~

A slide loads 36 words, new round 0 to 2 major and row 0 to 11 minor, with
win_last on the 36th. win_ready is high while the engine waits for or takes
window words. Once high, it stays high until the transfer that carries
win_last and falls in the next cycle, so a source that has seen it high may
send all 36 words without a stall. win_ready is low in reset, during the
initialization pass and while bist_mode is high, from the first rising edge
that samples bist_mode high. A word offered with win_ready low is not taken.

The ``cfg_`` pins are sampled into engine registers with the first window word
of each slide, and the engine ignores them at every other time. The top
changes them only when distribution starts, with all engines idle.

sts_busy rises in the cycle after the first window word is taken and falls in
the cycle after the last commit beat is taken. For slide 0, which commits
nothing, it falls 75 cycles after the first window word is taken or 4 cycles
after the last, whichever is later, plus 8 cycles and the number of layers when
any layer is issued. sts_converged and sts_iterations are updated at the end of
each drain and hold until the next.

Commit
~~~~~~

A commit is 12 beats with cmt_last on beat 11. The engine holds cmt_valid and
cmt_data until the beat is taken, and cmt_ready may stay high. The top keeps
cmt_ready high except in reset.

Memory BIST at the engine
~~~~~~~~~~~~~~~~~~~~~~~~~

With bist_mode high, the wrappers take their macro ports from the ``bist_``
inputs after the engine's input registers. An operation at the pins in cycle
c reaches the macros in cycle c+1, and a read mismatch sets its bist_fail bit
from cycle c+3. A bist_clear at the pins in cycle c clears all nine flags from
cycle c+2. It removes the result of every read issued at the pins before
cycle c, and a read issued in cycle c or later sets its flag as usual. While bist_mode is high the engine's control state holds, no layer
is issued and no commit beat is loaded (a beat already on ``cmt_`` is held
until it is taken). The macros are then no longer valid for decoding, so the
engine must be reset after bist_mode has been high.

Inside the engine the load, the layers and the commit use the memories in
separate phases of a slide and never meet on one address. A layer that reads
a word in the cycle in which it is written receives the old data from the
macro and the new data by forwarding, as given in the specification's
Schedule section.

Engine reset
~~~~~~~~~~~~

rst_core_n of bpd_engine is synchronous to clk_core and must be low for at
least one cycle. It is registered at the pin, and every engine flop is reset
at the second rising edge with rst_core_n low. The registered reset opens the
root clock gate, so the gated flops are reset at that edge too, and the
outputs take their reset values then. After the release the engine runs its
initialization pass, restarts at slide 0 and clears its boundary. win_ready
rises at the 39th rising edge after rst_core_n rises, counting the first edge
that samples it high: the input register, 36 cycles of initialization, the
change to idle and the ready register.

Resets
------

Each clock domain has a reset of its own. rst_in_n and rst_core_n are each
sampled by a two-stage synchronizer in their own domain, with no asynchronous
path, so the clock of the domain must run while its reset is low. Everything
behind them resets synchronously. trst_n resets the TAP state machine, the
instruction register and the MBIST request asynchronously, and the other tck
flops synchronously through a two-stage synchronizer. With test_mode high
each synchronizer is bypassed, and the pin acts directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Reason for the length
   * - rst_core_n
     - 16 clk_core cycles
     - core side of the FIFO, parser, configuration, window buffer and
       distribution, engines, frame accumulation, BIST controller and its
       status
     - Counting the first rising edge that samples the pin low as the first,
       the top's core flops are reset at the third edge, behind the two
       synchronizer stages. The engines' flops are reset at the fifth, behind
       the top register that drives their rst_core_n and their own input
       register. The registered engine reset opens the root clock gate, so
       the gated flops see the fifth edge as well. 16 cycles hold the pin low
       past the fifth edge, with margin.
   * - rst_in_n
     - 8 clk_in cycles
     - input side of the FIFO (write pointer, reset flag, s_axis_tready)
     - Counting the same way, s_axis_tready is masked by the synchronized
       reset from the second edge, and the input-side flops are reset at the
       third. 8 cycles hold the pin low past the third edge, with margin.
   * - trst_n
     - 2 tck cycles, or tms high for 5 tck rising edges
     - TAP state machine, instruction register and MBIST request at once,
       and the instruction and data shift registers and the tdo flop through
       the synchronizer
     - The asynchronous part needs no clock edge. 2 cycles make sure that the
       synchronizer samples the pin low at least once. The last reset edge of
       the synchronized part comes at most two rising edges after the pin
       rises, while the state machine needs four rising edges from
       Test-Logic-Reset to its first capture, so no scan sees a register
       before it is reset.

.. list-table::
   :header-rows: 1

   * - Internal reset
     - Source
     - Clock
     - Resets
   * - in_rst_n
     - rst_in_n through u_reset_sync_in
     - clk_in
     - input side of the FIFO
   * - core_rst_n
     - rst_core_n through u_reset_sync_core
     - clk_core
     - core side of the FIFO, parser, window buffer and its macro wrappers,
       frame accumulation, BIST controller
   * - engine_rst_n
     - core_rst_n, registered once
     - clk_core
     - rst_core_n of the four engines
   * - reset, in each engine
     - the engine's rst_core_n, registered once and inverted
     - clk_core
     - every engine flop, through the free and the gated clock
   * - tck_rst_n
     - trst_n through u_reset_sync_tck
     - tck
     - instruction and data shift registers, tdo flop

While the logic behind a port is in reset, the port accepts no transfer, so
s_axis_tready, win_ready, cmt_ready, m_axis_tvalid and cmt_valid are low. Each
falls at the edge given in the table above for its domain (m_axis_tvalid and
cmt_ready at the third, win_ready and cmt_valid at the fifth).

Core reset
~~~~~~~~~~

A core reset alone has these effects:

* The core side of the FIFO sets its reset flag, which the input side sees
  through its synchronizer. s_axis_tready falls within four rising edges of
  clk_in after the core side is reset, and beats taken before then are lost
  with the rest of the FIFO. Within those four edges s_axis_tready can also
  rise, when the input side's own handshake ends there, and beats taken then
  are lost. Both pointers are held at zero, and
  s_axis_tready stays low until both sides are out of reset and the
  handshake is done.
* The parser discards through the first tlast after the reset. Both
  window-buffer halves are empty.
* The shadow set, both snapshots and the ``cfg_`` pins take their reset values.
* Each engine is held in reset for as long as the synchronized core reset,
  two cycles later. After the release it runs the initialization pass,
  restarts at slide 0 and clears its boundary. win_ready rises at the 42nd
  rising edge after rst_core_n rises, counting the first edge that samples
  it high.
* The pending updates and counts are cleared. m_axis_tvalid falls, so a packet
  in progress ends without its tlast beat.
* A BIST run in progress stops and bist_mode falls. The status reads done 1,
  aborted 1 and no fail flag, and a request found high after the reset is
  acknowledged without a run.
* The TAP state and the request are not affected. A capture of MBIST_STATUS
  from the fourth rising edge of tck after the core side is reset reads the
  cleared status.

Input-side reset
~~~~~~~~~~~~~~~~

A reset of rst_in_n alone holds the write pointer at zero and raises the input
side's reset flag, which stays set until the core side has seen it.
s_axis_tready falls after the second rising clk_in edge that samples the pin
low, so a beat can still be taken at those two edges. The core side sees the
flag within three rising clk_core edges after the input side is reset, and
the beats that the parser takes before then are parsed as usual. Both
pointers are then held at zero, so the other beats, up to 17 with the one in
the FIFO's output register, are lost, and s_axis_tready stays low until both sides are out of reset and the handshake
is done.

The parser then drops the packet that it was reading and discards through the
first tlast that it reads after the handshake. A round packet whose 28 beats
have all been taken is not dropped but completed. Complete rounds in the
window buffer, the configuration, the engines, the output and any BIST run
are not affected.

TAP reset
~~~~~~~~~

A low trst_n sets the TAP state machine to Test-Logic-Reset, the instruction
register to IDCODE and the MBIST request to 0 asynchronously. The other tck
flops reset synchronously from the synchronized trst_n. tms should be high
when trst_n rises, because the release is asynchronous to tck and the state
machine leaves Test-Logic-Reset at the first rising edge with tms low.

Holding tms high for five rising edges of tck also reaches Test-Logic-Reset,
and IDCODE is loaded at the next falling edge. This leaves the MBIST request
as it is, and a handshake in progress completes. A TAP reset alone does not
start or stop a BIST run. A run in progress completes, and its status can be
read after the reset.

After a release
~~~~~~~~~~~~~~~

In the first cycles after a reset ends:

* s_axis_tready stays low until the FIFO handshake is done, and a beat offered
  meanwhile is not taken. It is low in the first clk_in cycle after rst_in_n
  rises. After a core reset alone it is low from the fall given under Core
  reset, which can come after the release when rst_core_n is held for its
  minimum length. s_axis_tready is high from the tenth rising clk_in edge
  after the later reset pin rises at the latest, counting the first edge that
  samples that pin high as the first, or from the seventh when no
  synchronizer settles late. The bound holds with four clk_core periods in
  one clk_in period, as at the rated clocks.
* win_ready stays low until its rise given under Core reset, and no output
  packet is sent before the first commit of slide 1.
* The TAP is in Test-Logic-Reset with IDCODE selected, so the first DR scan
  returns the IDCODE.

When several resets overlap, each takes the effects listed for it. The FIFO
handshake completes after the later release.

Requests that meet
------------------

Stream and window buffer
~~~~~~~~~~~~~~~~~~~~~~~~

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
       starts filling the half.
   * - Parser write and distribution read of one window-buffer half
     - They never meet. A half is written only while it is not full and read
       only while it is full, and its last write reaches the macro before
       distribution of the half starts. Each half is a single-port macro.
   * - Parser filling one half, distribution reading the other
     - The halves are separate macros, so both proceed.
   * - Snapshot write and the start of distribution
     - They never meet, because the snapshot written belongs to the half
       being filled and the snapshot read to the full half.
   * - Both halves full and beats arriving
     - The parser stops reading. The FIFO's 16 entries and its output
       register fill with 17 beats, and s_axis_tready falls.
   * - ``cfg_`` pins and a slide in flight
     - The pins change only when distribution starts, with all four engines
       idle, and an engine samples them only with its first window word.

Commits and output
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Commit beat of engine e and the start of a packet for e
     - The packet waits until the commit's cmt_last beat has been taken and
       XORed into the pending update.
   * - Commits of several engines in one cycle
     - Each goes to the pending update of its engine.
   * - m_axis back-pressure and new commits
     - Commits are not stalled. They compose by XOR into the pending update
       and the count, and the next packet carries them all.
   * - Several engines ready to send
     - Round robin, as in Output stream.
   * - More than 255 slides pending for one engine
     - The count stays at 255 and the update still composes every commit.

Memory BIST and TAP
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - BIST request during decoding
     - The run wins. The parser, distribution and engines halt, the FIFO is
       held, and the decoding state is lost. The frame accumulation is not
       halted. The packet in progress on m_axis is completed, and packets
       still start for engines whose count is not zero and which have no
       commit in progress. An engine whose commit the run cut off sends
       nothing more. Decoding resumes only after a core reset.
   * - BIST request during a run
     - The request is acknowledged and no second run starts.
   * - BIST request after a run, before a core reset
     - A new run starts and clears the status.
   * - TAP access during a run
     - The order is free. IDCODE, BYPASS and instruction scans do not touch
       the run. MBIST_STATUS reads done 0, aborted 0 and the fail flags found
       so far. A flag that changes at the capture may read either value, and
       only a capture with done 1 is final.
   * - BIST request and core reset
     - The core reset wins, with the outcome given under Core reset. The
       handshake cannot deadlock.
   * - BIST request and trst_n
     - trst_n lowers the request. A run that has started continues. If the
       core has not yet seen the request, the run may or may not start, and
       the status shows which.
   * - BIST request and Test-Logic-Reset through tms
     - The request and its handshake are not affected.
   * - MBIST_CTRL write of 1 during a handshake
     - Ignored.
   * - Core reset during a run
     - The run stops, and the status reads done 1, aborted 1 and no fail
       flag.
   * - TAP reset during a run
     - The run completes, and its status can be read after the reset.
   * - Input-side reset during a run
     - The run is not affected, and s_axis_tready stays low until the core
       reset that follows the run.

Resets during transfers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Reset of one FIFO side during a transfer
     - The beats in the FIFO and the packet being parsed are lost, as given
       under Core reset and Input-side reset, in whichever cycle of the
       transfer the reset arrives.
   * - Reset of one FIFO side during the other side's reset handshake
     - Each side holds its pointer at zero until its own flags are clear and
       it sees those of the other side clear, so the handshake completes
       after the later release.
   * - Core reset during an m_axis packet
     - The packet ends without its tlast beat, and its updates are lost.
   * - Core reset during a commit or a window load
     - The engine and the top are both reset, and the slide is lost.
