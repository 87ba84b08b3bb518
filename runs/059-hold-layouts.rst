059 Release 1.5 layouts: hold, fabric clock and trunk spacing
============================================================

The layouts of this run carry out the Release 1.5 derivation of the
specification (committed in b8b1fd5, before the first of them): hold
repaired once on OpenROAD's extraction of the routed top, with the kit's
delay cells freed for it, and a delay stage for ``fab_clk``. Every layout
starts from release 1.4's placement, which the synthesis and placement
of this checkout give unchanged, and runs the flow's later stages with 8
threads (``make TOP_BUILD=build/t15X THREADS=8 build/t15X/6_final.spef``).
The arrivals are the clock report's late means (``make
top-clock-report``), against the reference arrivals of the integration
notes. The spacing figures are ``flow/top/trunk_spacing.py`` on the final
DEF.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Layout
     - Change
     - Result
   * - t15a
     - Hold repaired once on the routed top's extraction
       (``flow/top/hold_eco.tcl``), 5 ps margin, HB1 to HB4 freed; the
       fabric clock's stage put in ahead of the tree build
     - 2,289 hold cells (165 from setup repair, 2,009 in func, 115 with
       ``scan_en`` free), 1,761 of them HB1xp67. On sign-off's wires the
       repaired ends sit 30 to 40 ps past the margin.
   * - (session)
     - t15a's repair alone on its routed start, with and without the
       router's option that pads no end already meeting the margin
     - 2,663 cells by default, 789 without padding. By default the
       repair keeps slack in hand at every end near the margin: one
       ``level_astart`` D pin that missed by 20.3 ps took an HB4 and two
       HB1 to +47.8 ps. The option is the tool layer's
       ``TOP_PNR_HOLD_ARGS``.
   * - t15b
     - t15a with hold repair that pads no end (``TOP_PNR_HOLD_ARGS``)
     - 657 hold cells. ``fab_clk`` 217.3 ps at SS and 137.0 ps at FF at
       the port registers, 14.1 and 10.3 ps late of the references: the
       tree builder gave the tree below the stage four levels, one more
       than below release 1.4's tap. The trunk spacing check fails 173
       pairs on ``core_trunk_centre_lower_net`` and
       ``core_trunk_centre_repeater_1_net``, between y = 241 and 254 um.
   * - t15c
     - t15b with the fabric clock's tree laid by hand, and the trunk's
       nets routed first (``TOP_PNR_ROUTE_FIRST``)
     - The trunk spacing check fails 276 pairs: routed first with
       timing, the nets still gave up the rule where they meet.
   * - t15d
     - Hand-laid fabric tree (four levels), the trunk's rising run 3 um
       west of the centre line
     - Spacing clean. ``fab_clk`` 188.3 ps at SS at the port registers,
       and gated registers up to 325.9 ps, since the gates hung on the
       leaves. ``core_clk`` 549.1 ps at SS at the port registers, 19.6 ps
       early: with ``fab_clk`` out of the tree builder's call, the trees
       of taps 0 and 1 came out 40 ps shorter (the tree builder's report:
       289.6 against 331.8 ps of latency on tap 0).
   * - t15e
     - Tree builder as in release 1.4, the stage put in once the tree
       stands, rising run 3 um west
     - ``core_clk`` 573.3 / 364.9 ps and ``fab_clk`` 203.6 / 130.0 ps at
       the port registers (SS / FF), all in band. 624 hold cells. Spacing
       fails 84 pairs on ``core_trunk_upper_net``, where the upper
       branch and the stem of taps 2 and 3 run together.
   * - t15f
     - t15e with the rising run 4 um and the branches 2 um west of the
       centre line
     - The tree builder gave ``fab_clk`` another tree (239.7 ps at SS),
       and spacing fails 166 pairs: the router does not keep the nets to
       the lines of their buffers.
   * - (session)
     - t15f's global routes routed in detail with the trunk first, with
       and without timing
     - Clean with timing, 121 pairs without.
   * - t15h
     - t15f with the trunk routed first and routed again where the
       spacing check fails (``flow/top/route.tcl``)
     - Two rounds (26 nets, then 3), then held; clean on the final DEF
       after the hold repair.
   * - t15i
     - Hand-laid fabric tree with its gates on level 1, stage as the
       first level, offsets as t15f
     - ``core_clk`` 537.1 ps at SS at the port registers (31.6 ps
       early), ``fab_clk`` 215.1 ps (11.9 ps late). Not kept.
   * - t15j
     - Release 1.4's trunk and tree builder call, the stage after the
       build with its levels counted, hold on the extraction without
       padding, the trunk routed first and again where its spacing fails
     - Kept. See below.

Hold cells by class on the layouts that stayed on disk (``make
top-hold-classes``; t15a's counts by repair are above, and t15c, t15d and
t15i were not classed before their folders were cleared):

.. list-table::
   :header-rows: 1

   * - Layout
     - Input ports
     - SRAM inputs
     - D pins through logic
     - Scan hops
     - Ahead of logic gates, mixed
     - All
   * - Release 1.4
     - 833
     - 468
     - 1,403
     - 620
     - 355 (tile outputs 240, others 115)
     - 3,679
   * - t15b
     - 251
     - 208
     - 98
     - 60
     - 40
     - 657
   * - t15e
     - 250
     - 185
     - 83
     - 65
     - 41
     - 624
   * - t15h
     - 245
     - 230
     - 96
     - 66
     - 38
     - 675
   * - t15j
     - 220
     - 220
     - 93
     - 66
     - 36
     - 635

The fabric clock took three attempts: a stage ahead of the build
(t15b), a tree laid by hand (t15d, t15i), and the stage once the tree
stands (t15e, t15j). The tree builder answers small changes upstream with
another tree for ``fab_clk`` and for taps 0 and 1 of ``core_clk``, so the
kept flow leaves every input of the tree build as release 1.4 had it,
puts the stage in after it, and counts the levels from the tap to the
free registers (4, ``TOP_FAB_TREE_LEVELS``). A tree of another depth
stops the clock tree stage rather than moving the arrival unseen.

Trunk spacing. The trunk folds back on itself: from the centre, the
lower branch runs down beside the rising run, and the stems of the taps
run beside the branches. Where two of its nets meet in the crowded spine
the router writes the rule as a taper, at the layer's own spacing.
Moving buffers off the centre line did not keep the wires apart (t15f).
The kept flow routes the trunk's nets first, checks the spacing on the
routed DEF and, where it fails, clears the trunk nets and the nets
beside them and routes again, for up to three rounds
(``TOP_TRUNK_ROUTE_ROUNDS``). On t15j one round of 12 nets sufficed.

The kept layout
---------------

.. list-table:: t15j against release 1.4 (flow figures on OpenROAD's extraction)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - t15j
   * - Hold cells
     - 3,679
     - 635 (174 from setup repair, 461 in func, 0 with ``scan_en`` free)
   * - Placed cells
     - 49,640
     - 46,542
   * - Cell area
     - 8,178.1 um2
     - 7,919.6 um2
   * - Setup slack at SS, hold slack at FF
     - +104.8 ps, +10.9 ps
     - +106.4 ps, +5.6 ps
   * - ``core_clk`` at SS, port / top registers (ref. 568.7 / 569.2)
     - 573.5 / 574.8 ps
     - 572.0 / 574.9 ps
   * - ``core_clk`` at FF, port / top registers (ref. 362.0 / 361.5)
     - 365.5 / 369.0 ps
     - 364.0 / 368.8 ps
   * - ``fab_clk`` at SS, port / top registers (ref. 203.2 / 204.5)
     - 184.9 / 186.5 ps
     - 202.5 / 204.3 ps
   * - ``fab_clk`` at FF, port / top registers (ref. 126.7 / 128.2)
     - 116.9 / 118.6 ps
     - 128.8 / 130.6 ps
   * - Trunk spacing pairs under 0.288 um
     - 88 (run on release 1.4's DEF)
     - 0

The derivation expected about 690 hold cells and ``fab_clk`` at 204.0
and 128.3 ps at the port registers. Its classes on sign-off's wires:

.. code-block:: text

   t15j, make top-hold-classes
   class                     cells  ends  mean slack at FF, ps
   D pin, from an input port   220   128   17.5
   SRAM input pin              220   182   30.3
   D pin, through logic         93    85   15.1
   scan hops (all)              67    61   15.9 to 18.5
   ahead of logic gates         35

The SRAM inputs keep 122 cells that setup repair put in on the placement's
estimate, which the hold repair on the extraction cannot take back. Their
ends sit 30 ps past the margin.

Own checks seen to fail
-----------------------

* ``make top-trunk-spacing``: on release 1.4's DEF it fails 88 pairs on
  ``core_trunk_centre_repeater_1_net``, tapers 0.032 um from 15 signal
  nets and 0.183 um from the VSS strap. On a copy of that DEF with one M7
  segment of ``_06659_`` moved to 0.1 um from ``core_trunk_root_net`` it
  fails and names the pair (``FAIL core_trunk_root_net wire on M7:
  0.1000 um to _06659_``); a segment moved one database unit inside the
  spacing reads 0.2870 um and fails.
* ``flow/scan_trace.py``: on a copy of the top's routed netlist with one
  SI pin cut it fails (``chain 131 breaks after ...``, ``4 problems, no
  list written``). ``make scan-trace-faults`` breaks, forks, loops and
  shares links and turns a hold buffer on a link into an OR gate on each
  level: 5 of 5 faults caught on the tile and 7 of 7 on the top.
* ``make top-final-check`` on a traced list with two flops of chain 131
  swapped: ``FAIL chain 131 runs from scan_in[131] to scan_out[131]``,
  158 passed and 1 failed. With the three pending rows of release 1.4
  left in place on t15j, it failed each as passing and stale.

Not checked here: sign-off on t15j (its record run follows in run 061),
and layouts on other thread counts.
