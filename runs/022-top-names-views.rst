022 Top on paired register names and two-mode tile views
========================================================

Run 021 left three failures that the layout could not explain: the rtl
check, the top's shift-mode scan outputs and the static drop. Two of
them were mended and the top was rebuilt from synthesis to GDS, then
judged by ``signoff run signoff/sca_top.toml -j 8 --record``.

Cause and fix
-------------

The rtl check could not pair three registers with the RTL. At level 0
the RTL aliased ``level_write_*[0]``, ``level_relu[0]``,
``level_scale[0]`` and ``level_accumulate[0]`` to registers of other
modules (the loader's write port, the shadow settings, the control's
``cfg_accumulate``), and the check took the alias names while synthesis
kept the originals. The level-0 signals are now registers of their own,
which also makes the spine one register per level at every level. The
load path to the SRAMs is one cycle longer, which no specified figure
counts, and the settings still reach the tiles together with
``cfg_start``.

The tile's timing views were written with ``scan_en`` held at 0, so the
gated ``scan_out`` pins had no arc, and the top's 128 tile-chain scan
outputs had no start in shift. The views are now written with
``scan_en`` free, so one view carries the arcs of both modes.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - Run 021
     - Run 022
   * - rtl
     - 159 registers and 96 macro inputs differ
     - pass
   * - constrained, shift
     - 128 endpoints unconstrained
     - pass
   * - Static drop, VDD and VSS (%)
     - 1.57 and 1.40
     - 1.31 and 1.61
   * - Setup slack at SS, func (ps)
     - +110.0
     - +84.1
   * - Hold slack at FF (ps)
     - +7.1
     - +0.2
   * - Clock latency and skew (ps)
     - 517 and 17.3
     - 492 and 17.7
   * - Clock-pin slew at TT (ps)
     - 42.8
     - 40.0
   * - Power (mW)
     - 70.5
     - 192.3, of which 169.9 in the tiles and SRAMs
   * - Top's own cells after synthesis
     - 36,557
     - 36,684

Every other check passed, DRC and the mutants included (four survivors,
which run 021's record of the bench work explains as unreachable at the
top's ports). The power now counts each tile at its own sign-off run's
power, which moved the worst drop from a port buffer on VDD to tile 7 on
VSS.

What is still open
------------------

The drop on VSS, 1.61% at tile 7 in the north-east corner, is over the
top's 1.5%. It stands in ``signoff/pending``. The tiles are fed through
M7 straps of 0.544 um every 10.8 um from the bump meshes on M8 and M9,
and the grid over the tiles needs more metal or feed; no change was
tried. Hold at FF has 0.2 ps left, so the next change to the top will
need its hold margin raised.
