042 Dead-element floods and the mutants that survived the top's bench
======================================================================

Two gaps in the top testbench were open after run 036. The cycle count of
the ``drift`` case's dead-activation layer was left unchecked, because
the feeders ran it at 1.5 entries a cycle, and four mutants of the tile's
RTL survived the top's draw (runs 035 and 036):

.. code-block:: text

   14  rtl/common/sca_clkgate.sv:9   g_tile[6]...g_pe[1].u_pe.u_clkgate.enable stuck at 1
   91  rtl/tile/sca_pe.sv:98         busy stuck at 1 in 'assign clock_enable = rst' (g_tile[7], g_pe[5])
   107 rtl/tile/sca_pe_head.sv:51    'count == PTR_W'(o)' inverted (g_tile[6], g_pe[0], u_a_head.cand_valid)
   110 rtl/tile/sca_drain.sv:158     read_valid's reset value inverted (g_tile[3])

Tests
-----

- ``drift`` checks its dead-activation layer's cycles again. With the
  feeder of run 036 it fails (455 against 354, allowed distance 75); with
  the feeder of run 038 it passes (358).
- A new run, ``+test=floods``, has 16 layers of dead activations or dead
  weights of 1, 5, 6, 7, 12, 13, 60 and 600 entries, and one that
  alternates the two. Each flood starts and ends at all six entry
  positions of a word and crosses word boundaries, which the generator
  asserts. Every layer's cycles are checked against the model (all
  within +0.3% to +7.2%). With the feeder of run 036 four layers fail,
  for example 1042 cycles against 790 for floods of 12.
- Mirror layers in ``floods``: channels 0 and 4 (and 1 and 5) share a
  weight buffer and a level, so swapping their weights must give exactly
  the same LAYER_CYCLES, and in accumulate layers tiles 2p and 2p + 1 swap
  activation streams. These catch mutants that change only timing, such
  as mutant 107 (211 against 212 cycles) and a feeder credit mutant of
  the new draw (448 against 478).
- White-box watches, compiled in with ``+define+WHITE_BOX_CHECKS`` from
  ``tb/sca_top.f``: from DONE (or the end of start-up) to the next CTRL
  write or reset no PE's gated clock may rise, and the bench fails unless
  all 48 gates are watched; each tile's ``r_data`` may change only in
  reset or between ``r_done`` rising and ``r_valid``. ``+test=resets``
  adds a core reset 0 to 7 cycles after the first beat with that beat
  held, and a negative scale on channel 0, so that a stray result shows
  as 0x80. The specification states when a PE's clock gate is enabled
  but not that it must be off otherwise, so the watch checks the rule
  above.

Each new check was seen to fail on scratch copies of the RTL with the
mutant planted in its drawn instance: 14 and 91 fail every run on the
gate watch, 110 fails every run on the result watch, 107 and the credit
mutant fail the mirrors, and the gate count fails with a wrong expected
count.

Result
------

``signoff run signoff/sca_top.toml`` of run 041: bench 15 of 15 items,
mutants pass with 29 of 30 and 19 of 20 caught. The drain mutant is no
longer in the draw of the new RTL. Mutant 107 and the new feeder mutant
are caught by ``floods``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1705 s
           note: survivor 14 (all): rtl/common/sca_clkgate.sv:9: ... u_clkgate.enable stuck at 1 ...
           note: survivor 91 (control): rtl/tile/sca_pe.sv:97: ... busy stuck at 1 in 'assign clock_enable = rst' ...

Mutants 14 and 91 still survive in sign-off's draw. They keep a PE's
clock running, which changes power and nothing at the ports, and only the
white-box watches see them. Sign-off's bench rules forbid a bench that
reaches inside the design, so the watches stay out of its build. A trial
that gave sign-off a second bench with ``WHITE_BOX_CHECKS`` defined
(``[[extra_bench]]``) failed, because the mutant check runs the bench on
the RTL as Yosys flattens it, where the watches find none of the 48 gates
("0 PE clock gates watched, expected 48"). The two survivors are listed
as a known weakness.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 036
     - Run 041
   * - Top bench runs
     - 10
     - 11
   * - Layers with their cycles checked
     - all but the dead-activation layer
     - all
   * - Mutants caught, all / control
     - 29 of 30, 17 of 20
     - 29 of 30, 19 of 20
   * - Survivors
     - 14, 91, 107, 110
     - 14, 91
