031 Top supply meshes every 8 um
================================

Run 022 left the static drop on VSS at 1.61%, at tile 7 in the
north-east corner, against the top's 1.5%. The grid of that run had M8
and M9 straps of 1.6 um on the bump lines alone, one of each rail every
40 um, and M7 straps of 0.544 um every 10.8 um.

Cause
-----

A load midway between the bump lines reached its bump through up to
20 um of M7, then up to 20 um of M8 and of M9. At about 1.7 uW/um2 an
M7 strap collects some 27 uA/um, and a 20 um run of it at 0.74 ohm/um
drops about 4 mV. The M8 and M9 straps, each carrying a 40 um band, add
about 5 mV between them. Together with the rails this matched the 11.3 mV
that sign-off read on VSS.

Fix
---

``flow/top/pdn.tcl`` now draws straps of 2.0 um, the widest that the
kit allows on M8 and M9, every 8 um for each rail, the two rails
alternating every 4 um. The pitch divides the 20 um offset between the
rails' bumps an odd number of times, so every bump still lands on an M9
strap of its own net. The M7 runs between M8 straps of one rail are now
4 um long.

The top was rebuilt from the power grid to routing with the tile views
of run 016 and judged by ``signoff run --only power,ir`` on a copy of the
configuration that counts each tile at the 15.2 mW of its own run, as
the whole run does (``build/exp/sca_top_ir2.toml``, not kept).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022
     - Run 031
   * - Power (mW)
     - 192.3
     - 192.1
   * - Drop on VDD (%)
     - 1.31
     - 1.05, at an input buffer on the south edge
   * - Drop on VSS (%)
     - 1.61, at tile 7
     - 0.87, at an input buffer on the south edge

The worst point has moved from the tiles to the row of port buffers on
the south edge, which is the local drop of the rails and lower straps.
The whole run of the top on the tile of run 032 is run 034.
