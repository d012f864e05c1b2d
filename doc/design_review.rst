Longan-BPD design review
========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Only faults that could
be shown with a failing case were entered. R1 to R10 come from that review and
R11 to R14 from a second reading of the fixed plan. Every fix is part of
:doc:`specification` and :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - tdo is launched on the falling edge of tck, so a 10 ns output delay
       against the next rising edge fails by about 0.7 ns in every mode.
     - high
     - Output delay taken against the falling edge, at which the test
       equipment strobes, with the reason in the SDC.
     - sign-off timing of tdo in func and bist at SS and FF, +test=tap
       (tdo changes only after a falling edge)
   * - R2
     - With a toggle start, a core reset alone or a TAP reset alone after a
       completed run starts a March C- run in mid-traffic.
     - medium
     - Level request with acknowledge. A run starts only on a rising edge of
       the synchronized request seen low since the core's reset.
     - +test=bist (each reset alone after a completed run, in traffic)
   * - R3
     - An engine reset with no window in flight leaves the gated flops at
       power-up values, and a random cmt_valid corrupts the frame.
     - medium
     - The engine reset forces the root clock gate open. Reset lengths cover
       one edge of every gated clock.
     - four-state script, +test=reset_length
   * - R4
     - About 170 tck flops, the BIST crossings among them, are left out of
       full scan.
     - medium
     - A tck chain on scan_in[9], tck at 10 ns in shift. Only the TAP state
       machine and its asynchronous update stages stay out.
     - scan-shift script through all ten chains, with the unscanned flops
       listed
   * - R5
     - The kit's register-file Liberty gives 5.38 mW per fakeregfile_64x64 at
       1 GHz, about 50 mW per engine instead of 14.5 mW.
     - medium
     - Run-time Liberty copies without internal power and leakage, so macro
       power is the specification's figure alone.
     - sign-off power (14.5 mW of macros per engine, 6.0 mW in the top)
   * - R6
     - A layer with even parity whose write-back flips two hard decisions lets
       early stop end with odd checks and report convergence.
     - medium
     - A layer counts only with even parity and no changed hard decision,
       in-flight layers included.
     - +test=directed (case early_stop_flip), model assertions
   * - R7
     - The first window after a core reset reads unwritten round slots, and
       its commit XORs 144 random bits per engine into the frame.
     - medium
     - An initialization pass presets rounds -3 to -1 and the boundary, and
       the commit of slide 0 is suppressed.
     - +test=resets (first commits zero after a random start),
       +test=reset_length, four-state script
   * - R8
     - A configuration packet in mid-window mixes two normalizations, or
       lowers max_iter below the running count.
     - medium
     - The ``cfg_`` pins change only at a slide boundary with all engines idle.
     - +test=config
   * - R9
     - Power averaged over the whole run reads about 0.79 of peak, and a grid
       that just passes at the average drops about 3.8% at 1.25 times peak.
     - medium
     - Power window on the iterating part of a maximum-noise slide with all
       four engines busy, at both levels and for the idle ratio.
     - sign-off power and ir, idle-power script
   * - R10
     - A resistor model of the planned top grid drops 2.6% against the top's
       1.6% share, while the engine needs about 0.4%.
     - medium
     - Shares at peak of 1.7% for the top and 0.7% for the engine. M9 straps
       of at least 4 um per net per bump column, several M8 straps per row.
     - sign-off ir at both levels, IR-per-placement script
   * - R11
     - After a commit, the next window can flip the syndrome of the newly
       committed boundary round, so later corrections disagree with the
       frame already sent.
     - high
     - A 72-bit boundary register, updated with the parity of each sent
       commit, feeds the window's first checks.
     - +test=directed (case boundary_flip), model assertions
   * - R12
     - After a reset of one domain alone the parser stays inside a packet, and
       a payload beat can be taken as a header or a configuration packet.
     - medium
     - The parser discards through the first tlast after a reset of either
       domain, and the source sends a one-beat dummy packet without a
       configuration header, after the FIFO handshake.
     - +test=resets (case skip_round), +test=reset_length
   * - R13
     - A core reset while the BIST request is high leaves the request waiting
       for an acknowledge that never comes, and the handshake deadlocks.
     - medium
     - A request found high after a core reset is acknowledged with status
       aborted, and after a core reset the status reads done 1, aborted 1.
     - +test=bist (core reset around the request's update, request during
       a core reset)
   * - R14
     - A configuration packet sent while a complete slide waits in the window
       buffer applies to that earlier slide, or applies in part.
     - medium
     - The shadow set is written at tlast and copied into a snapshot per
       window-buffer half at the header of the slide's first round.
     - +test=config (config_midslide and config_stall)
   * - R15
     - The MBIST request loaded on the rising edge leaving Update-DR, so a
       core reset that covered the falling edge in Update-DR still let the
       core see a clean rising request and start a run.
     - medium
     - The instruction register and the request load on the falling edge in
       Update-IR and Update-DR, as IEEE 1149.1 requires.
     - +test=bist
   * - R16
     - After a BIST run the parser is halted, yet the input FIFO took 16 more
       beats, which the source counts as delivered.
     - low
     - The FIFO is held as during a core reset from the start of a run, so
       s_axis_tready stays low until the core reset that follows.
     - +test=bist

R15 and R16 were found by the testbench. Every bench run named above passes
on the RTL (signoff run --only design,bench,mutants, commit bb80ed2). R1, R5,
R9 and R10 are shown by the release build of commit 329739a: the sign-off timing,
power and ir checks pass at both levels, the IR-per-placement script reads
2.07% at worst against 3%, and the idle-power script reads 5.1% of full load.
The top grid that meets R10 differs from the one planned here: M9 straps are
2 um wide (the deck's width limit), VDD and VSS in turn every 3.125 um, and M8
carries pairs every 6.25 um (1.20% against the top's 1.7%).

The review also checked the bank map, the slot depths, forwarding within nine
cycles, the slide length of about 1,907 of 3,000 cycles, the window-buffer
occupancy, the output bandwidth, the floorplan arithmetic, the derated SRAM
read, the port budgets and an idle ratio near 7%, and found them sound. These
are estimates from reading the plan, not measurements.
