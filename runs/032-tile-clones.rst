032 Tile with register clones, sized for 62%
============================================

Two of the tile's own targets were not checked until now: the fanout of
the arithmetic pipelines (no register drives more than 16 sinks) and the
utilization of the routed core (62%). Counted through buffers and
inverters, the routed tile of run 016 had 99 registers of the PEs'
multiply-accumulate pipelines and of the drain over 16 sinks, up to 36
(``u_drain.s1_lead[0]``), and its cells filled 59.8% of the core rows.
``flow/check_targets.py --stage final`` fails on that layout on both.

Fix
---

The place stage now clones the registers after the first global
placement (``flow/common/clone_registers.tcl``). It takes out the
buffers and inverters behind each register of the patterns in
``CLONE_PATTERNS``, splits the sinks by place into groups of at most 15
(the 16th sink is the scan link that the stitch adds next), and gives
each group a copy of the register with an inverter of its own where the
sinks took the inverted value. The first trial used groups of 16 and
left 22 registers at 17 sinks once the chains were stitched.

.. list-table::
   :header-rows: 1

   * - Registers cloned
     - Count
   * - Drain scale multiplier operand ``s2_sum_sig``
     - 48
   * - PE alignment shift ``coarse_shift``
     - 18
   * - PE accumulator clear ``clear_sum``
     - 13
   * - Drain normalizer shift ``s1_lead``
     - 9
   * - Others (``mag_sign``, ``read_sign``, ``s2_round_up``, ``s2_scale_sig``)
     - 12

The 100 registers got 104 copies. The core is now sized with 5% growth
after placement in place of 10%. Global routing of the smaller tile left
one vertical gcell edge one track over the capacity that 15% of held-back
tracks leaves, with free tracks under it, so 10% is held back now.

A second place-and-route from the same inputs gave the same netlist,
DEF and timing views, byte for byte.

Result
------

``signoff run signoff/sca_tile.toml -j 8 --record``: SIGNOFF PASS, 26
checks passed. Excerpt in ``runs/signoff-sca_tile.txt``, the netlist
bench's taps and latencies in ``runs/gatesim-sca_tile.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
     - Run 032
   * - Die (um)
     - 67.23 x 134.46
     - 65.88 x 131.76
   * - Utilization of the core rows, routed (%)
     - 59.8
     - 62.6
   * - Registers over 16 sinks
     - 99
     - 0
   * - Cells routed
     - 35,360
     - 35,457
   * - Setup at SS, func (ps)
     - +37.2
     - +31.8
   * - Hold at FF (ps)
     - +9.8
     - +10.2
   * - Static drop, worst rail (%)
     - 0.29
     - 0.55
   * - Power at the workload (mW)
     - 15.22
     - 15.18

The drop rose with the smaller core's higher power density and stays
within the tile's 1.0%.

What followed
-------------

The equivalence check of the placed netlist, which CI runs, could not
relate the clones to their registers: with mode ``replace``, ``settled``
and ``reset`` (core reset held two cycles) it ended each time with no
answer after its 900 s budget, naming 104 candidate registers without a
partner. The clones were therefore moved to the clock tree stage, on the
placed and proved netlist (run 033). The layout of this run is replaced.
