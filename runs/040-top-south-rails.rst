040 South-edge rails and ports clear of the straps
=================================================

In run 036 the top's static drop on VDD was 1.42% against the top's share
of 1.5%, at a port buffer in the bottom row, and it had moved between
1.03% and 1.42% over runs 034 to 036 with the placement of those buffers
alone. The drop map of run 036 (``flow/drop_map.py`` on sign-off's
``ir/VDD.voltage.csv``, worst point of each 8 x 4 um bin in mV) shows a
hot row along the south edge under the first 60 um and nothing like it
one row up:

.. code-block:: text

   worst drop 9.97 mV (1.42%) at input21304 (28.5, 0.3) um
       8  0.4  0.7  1.1  1.2  1.1  0.9  0.6  0.5  0.5  0.7  1.8  1.8  1.1  1.7 ...
       4  0.4  1.3  2.6  2.5  1.9  1.2  0.6  0.4  0.4  0.5  0.8  1.1  1.3  1.1 ...
       0  5.5  8.3  9.7 10.0  9.7  8.0  5.3  3.2  0.9  1.1  1.3  1.4  1.3  1.9 ...
    x/um    0    8   16   24   32   40   48   56   64   72   80   88   96  104 ...

Cause
-----

The distance to the nearest VDD bump (about 23 um) and the meshes above
M7 were the same as elsewhere. The via stacks were not. Of the 36 M5
straps of VDD that cross the south band, 5 reached the lowest VDD rail
(y = 0.27 um). The others began at y = 0.252 um and had their first M4
to M5 via on the next rail up, and 31 VSS straps likewise missed their
rail on the die's edge. The floorplan had spread
the ports along the south edge on M5 with no regard to the straps, and
the grid cut every strap short of a port beside it. The bottom row's
port buffers, the busiest cells of the south band, then drew their
current along the 18 nm M1 and M2 rails to the few straps that reached
them. Routing later moved 56 ports off the straps for access, so
``pin_order.txt`` no longer matched the layout either.

Fix
---

- ``flow/top/floorplan.tcl`` places each port on the first track at or
  after its place that keeps three tracks clear of both straps of an M5
  pair. The straps' width, spacing, pitch and offset are set once in
  ``flow/top.mk`` for the grid and the floorplan. With two tracks the VSS
  straps still lost their vias to the rail on the die's edge wherever a
  port stood at that distance (10 of 36).
- ``flow/top/pdn.tcl`` stops the flow if any M5 strap of either supply
  misses the lowest rail of that supply. It failed on run 036's grid
  (5 of 36 on VDD) and passes on the new one (36 of 36 on both).
- ``flow/top/route.tcl`` no longer moves ports. It stops the flow if a
  port lies within two tracks of a strap or of another port, so the pin
  list that the floorplan writes is the layout's.

Result
------

The same grid and bumps, with the ports placed clear of the straps, on
two placements: run 040a was the top of this change on the tile of run
036 and the first feeder, and run 040 is the top of commit 2fd7485 on the
tile of run 039 with the feeders of run 038 (a different netlist, outline
and placement).

.. code-block:: text

   run 040, worst drop 4.89 mV (0.70%) at clkbuf_leaf_35_core_tap_2_net (89.0, 397.7) um
       8  0.3  0.7  1.2  1.5  1.2  1.1  0.8  1.3  1.6  1.5  1.3  1.5  1.7  1.8 ...
       4  0.4  0.8  1.5  1.6  1.4  1.1  0.7  1.4  1.5  1.4  1.4  1.2  1.6  1.9 ...
       0  0.4  1.0  1.6  1.8  1.6  1.3  0.9  0.7  1.1  1.1  1.3  1.5  1.6  1.9 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 036
     - Run 040a
     - Run 040
   * - Straps joined to the lowest rail, VDD and VSS
     - 5 and 5 of 36
     - 36 and 36
     - 36 and 36
   * - VDD drop, worst (mV, %)
     - 9.97, 1.42
     - 3.89, 0.56
     - 4.89, 0.70
   * - VDD drop, worst below y = 20 um (mV)
     - 9.97
     - 2.55
     - 1.92
   * - VSS drop, worst (mV, %)
     - 6.20, 0.89
     - 3.96, 0.57
     - 5.25, 0.75
   * - Worst point
     - port buffer, south edge
     - leaf clock buffer, level 3
     - leaf clock buffer, level 2

The worst point no longer lies in the south band in either placement,
and it sits at a leaf buffer of the clock tree on the spine. The strap
counts of run 036 come from the new check run on the grid rebuilt from
commit 6069717, which is the same as run 036's. The first floorplan of
this change kept two tracks and joined 26 of 36 VSS straps. Power and
drop count each SRAM at the specification's 3 mW, so both are
estimates.
