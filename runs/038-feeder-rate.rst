038 Activation feeders at two entries a cycle
=============================================

The specification and the model remove dead activations two a cycle, but
the top testbench's layer "dead activations" (case ``drift``, layer 4)
ran at LAYER_CYCLES 455 against a prediction of 354, 28.5% over and
outside the allowed distance of 75. The bench generator left the cycles
of that layer unchecked, so the run still passed. A waveform of
``poppy sim -f tb/sca_top.f --top sca_top_tb +test=drift -vcd`` showed
that tile 0's activation feeder sent 600 elements in 407 cycles after
its start, 1.49 a cycle.

Cause
-----

The feeder held one word register and asked for a word only once that
register was empty (``word_position`` 6). The word lands a cycle after
the grant, and in that cycle the heads are empty, so nothing is taken
and the output register is empty a cycle later. Six entries therefore
took four cycles. When the other feeder of the same SRAM won the port
(both requested at cycle 7564, ``activation_grant`` 2), the word took
five. Credits, the word layout and the element in hand played no part.
Signals of ``g_level[0].g_feeder[0].u_activation``, sampled at each
clock edge:

.. code-block:: text

   cycle  read_request  read_grant  landing  word_position  head_count  take_two  link_valid
   7550   1             1           0        6              2           1         3
   7551   0             0           1        6              0           0         3
   7552   0             0           0        2              2           1         0
   7553   0             0           0        4              2           1         3
   7554   1             1           0        6              2           1         3
   7555   0             0           1        6              0           0         3
   7556   0             0           0        2              2           1         0

Fix
---

``rtl/top/sca_feeder.sv`` keeps the current word register and its entry
selection, and adds a next word register. A word is read whenever the
next register is free and no read is in flight, which is the room for a
whole word that the interface and the model's feeder assume. Every word
lands in the next register. In the cycle that takes the last entry of
the current word, the current register is loaded from the next one, and
an entry past the end of the current word is taken from entry 0 of the
next word, so no bubble is left at a word boundary at any entry offset.
The entries are still selected from the current word alone.

A first version of the fix had two equal word registers, used in turn,
and selected the entries from both of them and from the landing word.
It reached two entries a cycle but took the top to 44,355 cells, over
the sign-off limit of 42,000 (1.5 times 28,000). The final version cuts
this in three ways:

- The entries are selected from one register only, with the next
  word's entries 0 and 1 as the only extra inputs.
- The SRAM data goes only to the next register, never into the entry
  selection, and that register's load enable is ``in_flight``, a flop.
- Both word registers hold the complement of the word. The flops have
  only an inverted output, so each held bit needs one inverting mux and
  no inverter.

Because a word now reaches the heads a cycle after it lands, a stream
starts one cycle later than in the first version, and every layer takes
one cycle more. The element logic, the credits and ``sca_sram_port.sv``
are unchanged.

Result
------

All eleven runs of the design's bench plusargs, which now include the
case ``floods``, pass in the simulator as ``run_sim`` calls it.
``signoff run signoff/sca_top.toml --only bench -j 4`` passes 15 of 15
items, with ``bench_cycles`` 1,398 against 1,397 committed. In the
committed cases LAYER_CYCLES is one cycle above the first version in
every layer.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 74 s
   layer 4: LAYER_CYCLES 359, model predicts 354 (allowed distance 75)
   feeder check: 2000 cases, CONSUMERS 1, 0 failed, 0 overflows
   feeder check: dense cases took 107425 entries in 56712 cycles, 1.894 a cycle
   synth: 39550 cells, 11875 flops, 0 clock gates, SLVT 1.9%

.. list-table::
   :header-rows: 1

   * - Layer
     - Prediction
     - Committed (cycles, over)
     - First version (cycles, over)
     - Final (cycles, over)
   * - ``drift`` layer 4, dead activations
     - 354
     - 455, +28.5%
     - 358, +1.1%
     - 359, +1.4%
   * - ``errors`` layer 4, TAPS 255
     - 214
     - 225, +5.1%
     - 218, +1.9%
     - 219, +2.3%
   * - Flood, 700 dead activations
     - 404
     - 523, +29.5%
     - 408, +1.0%
     - 409, +1.2%
   * - Flood, dead activations from every entry offset
     - 424
     - 523, +23.3%
     - 426, +0.5%
     - 427, +0.7%
   * - Flood, dead activations with zero entries
     - 377
     - 488, +29.4%
     - 380, +0.8%
     - 381, +1.1%
   * - Flood, taps alternating dead activations and dead weights
     - 431
     - 470, +9.0%
     - 440, +2.1%
     - 441, +2.3%
   * - Flood, 700 dead weights
     - 621
     - 626, +0.8%
     - 627, +1.0%
     - 628, +1.1%

The flood layers are a case of five layers built with the bench
generator's own functions and cycle checks, run from a build folder.
The committed feeder fails the first three on their cycle check.

A second testbench drove the feeder alone with 2,000 random buffers
(zero, out-of-order and empty-fiber entries, reserved bits, streams that
run off word 255), a second reader taking the SRAM port at random, and
consumers that free entries at random. The elements and FORMAT_ERROR
matched the model's feeder rules in every case, in three runs (one
consumer with credits back after 2 and after 6 cycles, eight consumers
after 12). Dense streams went at 1.894 entries a cycle, start included,
against 1.911 in the first version and 1.454 in the committed one.

Synthesis of the top with the project's script and settings, at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed
     - First version
     - Final
   * - Cells, without the 16 macros
     - 36,503
     - 44,355
     - 39,534
   * - Registers
     - 10,083
     - 11,931
     - 11,875
   * - Standard-cell area (um2)
     - 5,349.3
     - 6,498.0
     - 6,190.2
   * - Worst path by the layout estimate (ps)
     - +0.1, in a feeder
     - +1.9, in a feeder
     - +1.9, in a feeder
   * - Spare time of a build for speed (ps)
     - 206
     - 195
     - 202
   * - Worst feeder endpoint, before repair (ps)
     - -230.8
     - -224.7
     - -184.5
   * - Feeder alone, fastest period, activation and weight (ps)
     - 765 and 751
     - 765 and 750
     - 804 and 767

The synthesis trades spare time for area, so the estimate's worst path
sits near zero by design. In the final netlist it runs through a weight
feeder's credit counters, which this run leaves alone. The figures
before repair count wires by fan-out alone. The feeder alone was timed
with port budgets of its own (SRAM data at 230 ps, read request out by
400 ps). Its activation feeder is slower than before because the load
enable of the current word follows the take, but it still leaves 130 ps
of the 937.5 ps period. The final version adds 128 flops, about 217
cells and about 60 um2 to each of the 14 feeders, and leaves 2,466
cells below the sign-off limit.

What went unchecked
-------------------

The top was not placed, routed or signed off with the new feeder, so
its slack, hold, equivalence, scan chains, power and drop are open, and
the larger feeders have not been fitted into the spine. Of sign-off only
the bench group was run. The flood case and the feeder's own testbench
are not in the repository.
