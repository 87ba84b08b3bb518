061 Release 1.5: make signoff on a clean clone
==============================================

``make signoff THREADS=8`` on a clean clone of commit ae43625, with
``build/`` a link to an empty folder under ``/var/cache``, and beside it
a CI dry run of the same commit (``HOME=$(mktemp -d) CI_JOBS=4 bash
.ci/run`` on a second clean clone).

The run
-------

It built the tile, the top from the synthesis, release 1.1's floorplan
from c9a15e8 and release 1.3's tile from 5360ab9, each in a worktree of
its own, and the hand-off views with both levels' traced chain lists
(``make handoff``). Then it ran the own checks, ``signoff run
signoff/sca_tile.toml -j 8 --release``, ``signoff run
signoff/sca_top.toml -j 8 --release`` and ``make clock-agreement``, and
ended with exit 0 after 88 minutes 5 seconds:

.. code-block:: text

   SIGNOFF PASS sca_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sca_top: 31 passed; not applicable: antenna, rebuilt, faults
   clock agreement: 55 passed, 0 failed
   signoff: every own check passed and both runs ended

The top's layout is trial t15j's of run 059 byte for byte (its DEF and
netlist), and its flow ran as there: 12 trunk nets routed again in one
round before the spacing held, 174 hold cells from setup repair and 461
from the hold repair in func, none with ``scan_en`` free, and ``fab_clk``'s
free registers four buffer levels below the tap. Sign-off's
``record`` holds the top's figures within 2% of the record that the
working tree's run of t15j wrote (19 of 19), and the goals pass (9 of 9):
``power_mw`` 187.53 (at most 187.7), ``cell_area_um2`` 7,919.6 (8,030),
``placed_cells`` 46,542 (47,120), ``synth_cells`` 35,892 (37,000),
``setup_slack_func_SS_ns`` 0.10643 (at least 0.065),
``clock_arrival_core_clk_func_SS_ns`` 0.53614 (at most 0.5460) and
``clock_arrival_fab_clk_func_SS_ns`` 0.18952 (at most 0.2107). Hold at
FF is +5.6 ps, and shift setup at SS +3,505.4 ps. ``frozen`` holds the
ports, pins, pin order and outline against release 1.1's floorplan, and
the mutants' survivors are release 1.4's three (14, 91 and 95).
Excerpts are in ``runs/signoff-sca_tile.txt``,
``runs/signoff-sca_top.txt`` and ``runs/gatesim-sca_top.txt``.

The own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make tile-final-check``
     - 11 passed (run 057 gave its count as 16; its log reads 11 too)
   * - ``make tile-release-check``
     - the tile equals release 1.3's, file by file
   * - ``make top-final-check``
     - 162 passed, none open: 635 hold cells (at most 900), the arrival
       band at SS and FF, and the chain items on the traced list
   * - ``make top-spare-check``
     - 15 passed, on the traced list
   * - ``make top-trunk-spacing``
     - 12 nets, 355 trunk shapes, no other shape within 0.288 um
   * - ``make xcheck``
     - both levels pass
   * - ``make flat-timing``
     - func SS +7.3 ps, func FF +5.6 ps, shift SS +6.3 ps, shift FF
       +5.6 ps (worst of setup and hold; setup alone +23.1 ps at SS)
   * - ``make scan-shift SCAN_STAGE=6_final``
     - every chain of both final netlists, on the traced lists: tile 16,
       top 154
   * - ``make scan-trace-faults``
     - 5 of 5 faults caught on the tile, 7 of 7 on the top, the swapped
       list among them
   * - ``make top-eqcheck``
     - equivalent
   * - ``make settings-watch``
     - both runs pass
   * - ``make clock-agreement``
     - 55 passed: every trunk net's wire delay and both clocks' means
       equal on the two SPEFs (core 536.1 ps, fab 189.5 ps middle over
       the top registers), trunk input slews at most 46.4 ps

Arrivals, against the reference arrivals of the integration notes
(``make top-clock-report``, late means, ps):

.. list-table::
   :header-rows: 1

   * - Clock, registers
     - SS reference
     - SS
     - FF reference
     - FF
   * - ``core_clk``, port registers
     - 568.7
     - 572.0
     - 362.0
     - 364.0
   * - ``core_clk``, top registers
     - 569.2
     - 574.9
     - 361.5
     - 368.8
   * - ``fab_clk``, port registers
     - 203.2
     - 202.5
     - 126.7
     - 128.8
   * - ``fab_clk``, top registers
     - 204.5
     - 204.3
     - 128.2
     - 130.6

The derivation expected ``fab_clk`` at 204.0 and 128.3 ps at the port
registers and about 690 hold cells; the layout gives 202.5 and 128.8 ps
and 635 cells.

The views against release 1.4's
-------------------------------

``flow/study/arrival/view_arcs.py`` on release 1.4's views
(``build/sca_top/views`` of commit 5386369) and release 1.5's, at SS
and FF, mean and range of each group's change over both edges, ps:

.. code-block:: text

   group                              SS mean  SS range          FF mean  FF range
   AHB inputs, hold                    +17.2   -54.7 to +37.6     +11.5   -13.5 to +24.5
   AHB inputs, setup                   -14.3   -47.8 to +65.5      -9.6   -30.6 to +17.4
   AHB outputs, clock to output        +16.0    -9.9 to +32.7     +11.1    +0.5 to +18.7
   irq, clock to output                +30.9   +29.4 to +32.5     +18.6   +17.0 to +20.1
   s_axis inputs, hold                 +53.9    +7.0 to +85.2     +26.5    +2.5 to +39.7
   s_axis inputs, setup                -60.4  -106.8 to -4.9      -29.9   -45.9 to -2.4
   s_axis_tready, clock to output      -12.3   -14.2 to -10.4      -2.6    -4.6 to -0.7
   m_axis_tready, hold                 +57.1   +53.4 to +60.9     +28.1   +25.9 to +30.3
   m_axis_tready, setup                -31.8   -39.9 to -23.6     -17.0   -18.3 to -15.7
   m_axis outputs, clock to output      -4.4   -81.6 to +41.6      -2.8   -33.7 to +13.5
   scan_in, hold                        +2.7   -88.8 to +133.3     -0.5   -46.5 to +46.9
   scan_in, setup                       -3.6  -136.2 to +91.7      +0.1   -52.7 to +59.9
   scan_out, clock to output            +0.0  -164.4 to +163.1     -1.4   -68.3 to +56.4

The ``fab_clk`` arcs move with the clock's 17.6 ps (SS) and 11.9 ps
(FF). The input ports' hold arcs grow because release 1.4's padding is
gone; sign-off holds every port to its budget on both layouts.

The CI dry run
--------------

.. code-block:: text

   failed steps: none
   ci: 13 passed, 0 failed
   real	20m23.977s

All 13 steps passed in 1,224 s, within the 30 minutes, beside the
release run.

Not checked: layouts on other thread counts, and the top's hold on
silicon-like extraction beyond the kit's one rule set.
