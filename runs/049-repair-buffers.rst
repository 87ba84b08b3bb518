049 Repair buffers cut at their cause
=====================================

Run 048 left 64,824 cells and 9,650.8 um2 on the top, with 19,517
buffers from timing-driven placement's repair and 5,590 hold buffers.
Run 047 had traced most repair buffers to crosstalk buffering before
routing. This run judges each candidate fix at the clock tree stage,
where the layout is legal and timed, from the same floorplan and scan
netlist, and keeps what each one gains.

Runs at the clock tree stage
----------------------------

Each row adds one change to the row above it, unless it says otherwise.
The cells are the top's own, counted on ``4_cts.odb``.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - Run
     - Change
     - Cells
     - Area (um2)
     - Setup SS (ps)
     - Kept
   * - r2
     - As run 048, chains kept by gate, scan hold margin 10 ps
     - 60,293
     - 9,195.8
     - +42.9
     - yes
   * - exp1
     - Timing-driven placement keeps no buffers (``-keep_resize_below_overflow 0``)
     - 58,132
     - 9,096.4
     - +22.2
     - yes
   * - exp2
     - Signal wires priced as M5 rather than the platform's mean
     - 57,753
     - 9,515.9
     - +30.2
     - no
   * - exp4
     - SDFHx4 on the 611 registers whose nets span over 60 um (on exp1)
     - placement repair 13,161 buffers against 13,218
     -
     -
     - yes
   * - exp5
     - No crosstalk buffering at placement and at the clock tree stage
     - 47,064
     - 7,797.5
     - +50.6
     - yes
   * - exp6
     - As exp5 with ``-max_wire_length 400``
     - 45,820
     - 7,737.9
     - +36.5
     - no

The placement log of exp1 shows the cause that run 047 found:

.. code-block:: text

   [INFO RSZ-0037] Found 4151 long wires.
   [INFO RSZ-9972] Found 423 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 13218 buffers in 4467 nets.

With crosstalk buffering off (exp5), as the flow already had it at
global routing since run 034, the same repair found no long wires and
inserted 4,389 buffers in 3,252 nets. Pricing the wires as M5 (exp2)
changed no count and made repair choose larger buffers, so it was
dropped. The stronger flops on long nets saved only 57 buffers at
placement, but they cost 0.09 um2 each against the buffers that
repair would add after them, and they stay. A wire length limit of
400 um (exp6) saved 1,244 more cells for 14 ps of setup, and was left
out because no limit asks for it.

The routed top (r3)
-------------------

With these changes the routed top came to 48,416 cells and 7,948.6 um2,
and sign-off (all checks but DRC and mutants, ``build/signoff-r3``)
passed the bench, gatesim (24 of 24), equivalence, the RTL proof,
``frozen``, slack (setup +106.4 ps, hold +4.8 ps), IR drop and LVS.
It failed two checks:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 189.87 ps (at most 60), level_astart[2][7][4]$_DFFE_PP_/CLK; 530 of 11893 pins over
   FAIL  goals        8 of 10 items passed
           fail clock_arrival_core_clk_func_SS_ns/min: 0.55583 (at least 0.5716)
           fail clock_arrival_fab_clk_func_SS_ns/min: 0.1711 (at least 0.1935)

A gate drives its registers without a tree, and where a gate's registers
lie far apart, as the settings' bits do beside their tiles, the edge is
slow. With a sixth of the leaf loads gone, the trees were shallower and
the clock came 26 ps (``core_clk``) and 32 ps (``fab_clk``) earlier than
in release 1.1. Run 050 takes up both.

Hold buffers. Ordering each band of a chain by gate group (r2 onward)
and giving the shift repair 10 ps took the hold buffers from 5,590 (run
048) to 3,308 in r3, on 861 D pins and 530 SI pins.

Not done: a search of placement density or seeds, which run 047 gave no
reason for.
