008 Top placement in level bands
================================

Runs 006 to 008 took the first top RTL through ``make top-place`` against a
tile stand-in of the planned 55 x 110 um outline, so the die was
170.046 x 475.200 um. Timing is at SS in func with ideal clocks, the 5%
derates, 28 ps of setup uncertainty and the port budgets.

Cause
-----

In run 006 the chains were stitched after a first global placement, and a
second, timing-driven global placement followed with the scan nets in place.
It pulled a few spine registers of level 3 back to the south end, so the last
hop to the level-3 SRAM crossed about 330 um in one cycle:

.. code-block:: text

   level_write_dest[3][0]$_DFF_P_     78.52    46.44 SDFHx1_ASAP7_75t_L
   rebuffer7779                       91.85   222.21 INVx3_ASAP7_75t_L
   158.4 1016.2 v g_level[3].u_weight_sram.u_macro/addr_in[4] (fakeram_256x128)
   -156.7   slack (VIOLATED)

Run 007 placed once, timing-driven, and stitched on that placement. The
spine registers then stayed at their levels, but the placer still put the
address logic of the level-3 weight feeder near level 1, so the read address
ran back up to the SRAM:

.. code-block:: text

   g_level[3].g_feeder[0].u_weight.address[8]$_DFFE_PP_    89.15   182.25
   rebuffer9758                                              91.85   191.43
   205.2  948.1 ^ g_level[3].u_weight_sram.u_macro/addr_in[5] (fakeram_256x128)
   -88.6   slack (VIOLATED)

Wire length alone does not tie a feeder to its SRAM, because the feeder's
credits and starts come from every level.

Fix
---

Before global placement, ``flow/top/place.tcl`` now gives every cell a level.
Registers under ``g_level[p]`` or in a spine array ``level_*[p]``, the tiles
and the SRAMs fix level p, the other registers of the top level 0, and each
gate takes the level of its nearest register by net hops, corrected by a
majority vote of its neighbours. Each level is a placement group fenced to
the spine at its tiles' height, with the south band added to level 0. The
groups are removed after global placement, so that repair and legalization
are free.

.. list-table::
   :header-rows: 1

   * - Figure
     - 006
     - 007
     - 008
   * - Setup WNS (ns)
     - -0.1567
     - -0.0886
     - +0.0352
   * - Setup TNS (ns)
     - -2.0551
     - -0.6593
     - 0.0
   * - Cells after placement
     - 65,608
     - 59,008
     - 59,121
   * - Row utilization
     - 58.7%
     - 55.2%
     - 55.2%

In 008 every path of the top's own logic meets. The worst path goes from the
tiles of level 3 to ``scan_out``, which is timed in func with a token 10 ps
outside. The RTL changed from run to run (55,266, 49,543 and 49,208 own
cells), and the func budget of the scan ports fell from half the period (006)
to 10% (007) and to 10 ps (008), so the columns compare the flow rather than
one netlist. The worst paths of 006 and 007 do not touch the scan ports.

Open
----

The own check fails in all three runs on the chain length. The top has
11,494 ``core_clk`` flops (560 on ``fab_clk``), and 14 chains of at most 500
hold 7,000, so the runs were stitched with 821 flops a chain:

.. code-block:: text

   flow: 11494 flops on core_clk need chains of 821, over the limit of 500
   80 passed, 14 failed

Not checked: the clock tree, hold after it, routing and congestion (the
groups leave global placement at an overflow of 0.167), and the real tile
views, which did not exist yet.
