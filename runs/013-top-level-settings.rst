013 Top placement at six PEs on the real tile views
===================================================

Runs 011 to 013 took the six-PE RTL through ``make tile-place`` and
``make top-place``, the top for the first time on the tile's own views
(abstract and SS Liberty of the placed tile, 67.230 x 134.460 um). The
top's die grew with the tile to 194.508 x 572.940 um. Timing is at SS in
func with ideal clocks, the 5% derates, 28 ps of setup uncertainty and
the port budgets.

Cause
-----

Run 012 sent the drain settings (scales, ReLU and the accumulate bit)
from the south end straight to every tile's pins in one cycle. That saved
about 770 flops, but the spine is now about 550 um long, and the path to
the level-3 tiles took 1.7 ns through a chain of slew buffers:

.. code-block:: text

   shadow_scale[28]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   load_slew25713/Y (BUFx2_ASAP7_75t_R)                    1681.6
   g_tile[6].u_tile/cfg_scale[28] (sca_tile)               1690.6
   -855.8   slack (VIOLATED)

The func-mode ``scan_out`` paths from the northern tiles failed the same
way (up to -102 ps in an earlier trial), because the ports take a token
10 ps outside and the chain ends lie up to 550 um away.

Fix
---

The settings go north through one register per level again, like
``cfg_start``, so each hop spans one level. Every ``scan_out`` port is
driven through an AND with ``scan_en``, inserted by the placement script
after stitching, so in func mode the ports hold low and carry no path.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 013
   * - Setup WNS (ps)
     - -855.8
     - -25.7
   * - Setup TNS (ps)
     - -77,243.9
     - -232.5
   * - Top's own cells after synthesis
     - 35,303
     - 36,557
   * - Flops at placement (core, fab)
     - 8,880 and 480
     - 9,462 and 480
   * - Own target check
     - 134 passed
     - 134 passed

The worst path left is ``s_axis_tvalid`` into the loader's word count
(-25.7 ps), inside the -47 ps target of this stage. Hold was not repaired
and no clock tree was built, so neither is judged here.
