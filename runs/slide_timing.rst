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

Fall of sts_busy after slide 0
------------------------------

The interface's Window load section had said that sts_busy falls after slide 0 48 cycles plus the number of
layers after the last window word is taken, 40 cycles with no layer. That holds only for a load without a stall,
in which the last word is taken 35 cycles after the first. The top never loads an engine that way, because it
distributes 12 words to each engine in turn, so the last word is taken 107 cycles after the first.

The first load after a reset writes the data priors and cleared messages of six rounds, one row a cycle from the
cycle after the first word, 72 cycles in all. The load ends when both these writes and the window words are
written, 75 cycles after the first word or 4 after the last, whichever is later. With no layer sts_busy falls
there, and otherwise the layers and the 8-cycle drain follow. A later slide writes the priors of three rounds
only, and its 65-cycle constant above was measured under the top's distribution alone. The interface now gives
the rule for slide 0.

Two runs at commit 98fe853 measure it, counting from the edge that takes a word to the edge after which
sts_busy is low. The first is the top's harness above, which now prints slide 0 at each engine:

::

   $ scripts/slide_timing/run.py 0 1 24 38 39 --build /tmp/st26/top
   max_iter 0 slide 0 engine 0 first_word_edge 2453 last_word_edge 2560 busy_low_edge 2564 layers 0 after_first 111 after_last 4
   max_iter 1 slide 0 engine 0 first_word_edge 2453 last_word_edge 2560 busy_low_edge 2644 layers 72 after_first 191 after_last 84
   max_iter 24 slide 0 engine 0 first_word_edge 2453 last_word_edge 2560 busy_low_edge 4300 layers 1728 after_first 1847 after_last 1740
   max_iter 38 slide 0 engine 0 first_word_edge 2453 last_word_edge 2560 busy_low_edge 5308 layers 2736 after_first 2855 after_last 2748
   max_iter 39 slide 0 engine 0 first_word_edge 2453 last_word_edge 2560 busy_low_edge 5380 layers 2808 after_first 2927 after_last 2820

Engines 1 to 3 gave the same offsets, 12 cycles apart, and the slide figures above did not change (1,939, 2,947
and 3,019 cycles). At the top sts_busy falls 4 cycles after slide 0's last word, plus 8 and the number of layers.

The second, ``engine_slide0_tb.sv``, resets one engine for each case and loads slide 0 with random cfg_max_iter
(0 to 3 in every eighth case), cfg_enable, cfg_norm, cfg_data_prior and cfg_check_type. Its four stall patterns
are none, the top's distribution, short random stalls and long random stalls, 500 cases each. It compares the
fall with either rule:

.. list-table::
   :header-rows: 1

   * - Rule
     - Cases
     - Matched
     - With layers
     - Load-bound
     - Word-bound
   * - interface, from the later of first + 75 and last + 4
     - 2,000
     - 2,000
     - 1,468
     - 999
     - 1,001
   * - earlier sentence, last + 48 + layers (40 with no layer)
     - 2,000
     - 500
     - 1,468
     - 999
     - 1,001

The earlier sentence matched only the 500 loads without a stall, and run.py exited 1 on it:

::

   $ scripts/slide_timing/run.py --slide0 last --cases 500 --build /tmp/st26/last
   MISMATCH pattern 1 case 0 max_iter 0 enable 1 layers 0 last_after_first 107 low_after_first 111 low_after_last 4 rule 40
   RESULT rule last cases 2000 matched 500 mismatched 1500 with_layers 1468 load_bound 999 word_bound 1001

Not run: the netlists, BIST before slide 0, and a reset in the middle of the load.
