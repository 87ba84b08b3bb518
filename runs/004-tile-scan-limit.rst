004 Tile flops exceed the scan chains
=====================================

After the tile RTL changed, ``make tile-place`` stopped while stitching:

.. code-block:: text

   synth: 39754 cells, 8004 flops, 8 clock gates, SLVT 3.8%
   scan stitch: 8004 flops on core_clk exceed 16 chains of 500

Cause
-----

The tile has 16 scan chains of at most 500 flops, so it can hold 8,000 flops.
The RTL now has 8,004. Synthesis keeps every register bit, equal copies
included, so that the sign-off's RTL check can pair them. A trial synthesis
that was allowed to merge equal registers gave 7,891 flops, and the 113 bits
that it dropped are register copies written into the RTL:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits kept
     - Bits without copies
   * - ``sca_pe_product`` ``mag_sign``
     - 32
     - 8
   * - ``sca_pe_product`` ``product_sign``, ``product_carry``
     - 32
     - 0
   * - ``sca_drain`` ``s1_lead``
     - 30
     - 6
   * - ``sca_drain`` ``s2_sum_sig``
     - 48
     - 24
   * - ``sca_drain`` ``read_sign``, ``read_sum``, ``s2_sum_exp``
     - 62
     - 56
   * - ``sca_drain`` ``s2_round_up``, ``s2_scale_sig``, ``s3_exp``
     - 36
     - 33

Fix
---

The RTL must stay at or below 8,000 flops. Removing four copies is enough,
and the copies in ``sca_drain`` are not on the worst paths. Run 005 repeats
this RTL with 501 flops a chain allowed, only to read the timing:

.. list-table::
   :header-rows: 1

   * - Figure
     - 003 (7,984 flops)
     - 005 (8,004 flops)
   * - Longest chain
     - 499
     - 501
   * - Setup WNS at placement
     - +0.0465 ns
     - +0.0342 ns
   * - Cells after placement
     - 42,509
     - 42,723
   * - Own check
     - 28 passed, 0 failed
     - 28 passed, 1 failed (chain length)

The worst paths of 005 are the accumulator additions of the PEs, from
``u_product.product`` and ``u_product.product_carry`` through the 50-bit sum
into ``sum[49]`` and ``overflow_flag`` (832.8 ps of 866.9 ps). They meet the
target, but they are the first RTL paths to shorten if the clock tree or
routing takes the slack.
