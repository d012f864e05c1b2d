Slide time at the iteration limit
=================================

The specification's Slide timing section had given 39 as the largest cfg_max_iter that keeps a slide at
maximum noise within 3,000 cycles, from the plan's estimate. This run measures the slide in an RTL simulation
of longan_bpd at 24, 38 and 39 iterations.

``scripts/slide_timing/run.py`` builds ``scripts/slide_timing/slide_timing_tb.sv`` with the RTL of
``design.json`` and the macro models in Verilator, then sends a dummy packet, a configuration packet with
the given max_iter and norm 0, and 15 round packets of random likelihoods one microsecond apart, with
m_axis_tready high. Norm 0 zeroes every check message, so no slide stops early. The harness reads internal
signals, since it is a measurement and not the bench. A slide starts in the first cycle with
``u_window_buffer.dist_active`` high and ends in the cycle of the last commit beat (``cmt_valid``,
``cmt_ready`` and ``cmt_last``) of the slowest engine. A slide counts only when every engine issued
72 * max_iter layers (``u_control.layer_request`` cycles) and ``cfg_max_iter`` held the configured value.

Run at commit 45bd844 (RTL of release 1.1), with a new build folder:

::

   $ scripts/slide_timing/run.py --build /tmp/slide_timing_fresh
   build 22 s
   max_iter 24 slide_cycles 1939 slides 4 from_first_word 1936
   max_iter 38 slide_cycles 2947 slides 4 from_first_word 2944
   max_iter 39 slide_cycles 3019 slides 4 from_first_word 3016

Slides 1 to 4 gave the same figure at each setting, and every engine sent 12 commit beats in each. The log
of 39 iterations, slide 1:

::

   slide 1 start 5449 first_word 5452 last_word 5595 last_commit 8468 cycles 3019 cfg_max_iter 39 layers 2808 2808 2808 2808 beats 12 12 12 12 full 1

A slide is 3 cycles from the start of distribution to the first window word, 143 cycles to the last, and
65 cycles plus one for each layer to the last commit beat, which is 211 + 72 * max_iter in all. At 39
iterations distribution starts 3,023 cycles apart, so the decoder falls 23 cycles a slide behind an input
of one round a microsecond. At 38 the starts stay 3,000 apart, paced by the input.

Not run: the default norm of 12 at maximum noise, under which some slides stop early; back-pressure on
m_axis; the netlists. Two further random seeds at 39 and one at 38 gave the same figures.
