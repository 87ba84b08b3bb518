056 Release 1.4: the layouts tried, and the agreement measured
==============================================================

This run laid the top out with the trunk of run 055's derivation and
measured each layout on the flow's extraction and on OpenROAD's, as
sign-off extracts, then built the chosen flow from the synthesis in
``build/sca_top`` and ran sign-off on it with ``--record`` (the rows of
``runs/signoff.csv``) and the own checks. Every layout here starts from
the same placement of the folded sources (release 1.3's RTL in ``rtl/``)
but for the last, which starts from the synthesis.

Tools: the router of ``tools/`` (8 threads unless named), OpenROAD 26Q2 for the
top's extraction (``flow/top/extract.tcl``) and in sign-off, OpenSTA for
the agreement sessions and the clock report, signoff 1.6d.

The layouts
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Layout
     - Change
     - Result
   * - base
     - Release 1.3's scripts and trunk on the folded sources
     - Flow setup +34.4 ps at SS on the router's extraction; 3,917 hold
       buffers.
   * - t2
     - The trunk of the derivation (M7, spacing 0.288 um, repeaters on
       runs over 110 um, so none on the fabric clock's 107 um run, SLVT),
       every trunk buffer held on its site, and the top's SPEF from
       OpenROAD's extraction
     - The agreement check passes all 55 items, with every trunk net and
       both means equal on the two SPEFs. ``core_clk`` 536.6 ps and
       ``fab_clk`` 173.9 ps (middle, top registers, SS). Sign-off's setup
       slack at SS fell to +41.1 ps, against the goal's 65 ps: three hold
       buffers (107 ps at SS) on the stem of ``m_axis_tready`` delay
       ``u_ctrl.clearing`` and the collector's data registers, while the
       stem's hold slack at FF ends 48 ps over the 15 ps margin.
   * - t3
     - t2 with repair aiming at 70 ps of setup slack, and hold repair in
       both modes keeping that margin (``TOP_SETUP_MARGIN``)
     - Sign-off's setup slack +112.8 ps at SS and hold +11.0 ps at FF
       (``--only parasitics,slack``). Agreement 55 of 55. ``core_clk``
       536.0 ps and ``fab_clk`` 172.8 ps. 3,679 hold buffers.
   * - t4
     - t3 with the fabric clock's tap left to legalization instead of
       held on its site
     - ``fab_clk`` 209.9 ps (middle), 0.8 ps inside its goal, and 225.5
       ps late over the top registers, 21.0 ps over the derived 204.5 ps:
       the tree builder gave the tree below the tap five levels (release
       1.3's had four and t3's three). Not kept.
   * - t5
     - t3 with hold repair keeping no setup margin when ``scan_en`` is
       free
     - 3,680 hold buffers and flow setup +82.1 ps (t3: 3,679 and
       +104.8). Not kept.
   * - t6
     - t3's flow on 6 threads
     - 3,640 hold buffers and flow setup +97.3 ps: the result depends on
       the thread count, so every build takes 8 (``THREADS=8``).
   * - t7
     - t3 without hold repair at the clock tree stage
     - The repair on global routes inserted 3,403 hold buffers, 3,720 in
       all. Not kept.
   * - final
     - t3's flow from the synthesis in ``build/sca_top`` (``make
       top-route THREADS=8``)
     - Equal to t3 byte for byte (``cmp`` of the DEF and the netlist);
       its SPEF differs in its date line alone.

The hold buffers are mostly on scan inputs: 3,401 of t3's 3,679 were
inserted in shift-mode repair (1,718 at the clock tree stage and 1,683
on global routes), on the hops between gated and free registers that
the chains stitch by place, as in release 1.2 (3,214). The count moves
by hundreds between layouts of one netlist (3,640 to 3,917 here).

Agreement on the final layout
-----------------------------

``make clock-agreement`` on the final layout, with sign-off's SPEF from
the ``--record`` run below:

.. code-block:: text

   trunk net                        load                                flow ps sign-off ps  diff ps slew flow  slew s-o
   core_clk                         core_trunk_root/A                      5.51        5.51    +0.00      19.3      19.3
   core_trunk_centre_lower_net      core_trunk_lower_repeater_1/A          7.62        7.62    +0.00      28.4      28.4
   core_trunk_centre_repeater_1_net core_trunk_centre_lower/A              9.11        9.11    +0.00      32.7      32.7
   core_trunk_centre_repeater_1_net core_trunk_centre_upper/A              9.16        9.16    +0.00      32.8      32.8
   core_trunk_centre_upper_net      core_trunk_upper_repeater_1/A          7.37        7.37    +0.00      27.4      27.4
   core_trunk_lower_net             core_tap_0/A                           9.64        9.64    +0.00      39.7      39.7
   core_trunk_lower_net             core_tap_1/A                           9.40        9.40    +0.00      39.2      39.2
   core_trunk_lower_repeater_1_net  core_trunk_lower/A                     8.21        8.21    +0.00      29.9      29.9
   core_trunk_mid_net               core_trunk_centre_repeater_1/A         6.47        6.47    +0.00      24.7      24.7
   core_trunk_mid_repeater_1_net    core_trunk_mid/A                       7.07        7.07    +0.00      26.4      26.4
   core_trunk_root_net              core_trunk_south/A                     3.58        3.58    +0.00      16.1      16.1
   core_trunk_south_net             core_trunk_mid_repeater_1/A            6.09        6.09    +0.00      23.2      23.2
   core_trunk_upper_net             core_tap_2/A                           8.82        8.82    +0.00      37.0      37.0
   core_trunk_upper_net             core_tap_3/A                           8.37        8.37    +0.00      36.1      36.1
   core_trunk_upper_repeater_1_net  core_trunk_upper/A                     8.06        8.06    +0.00      29.4      29.4
   fab_clk                          fab_trunk_root/A                       5.43        5.43    +0.00      19.2      19.2
   fab_trunk_root_net               fab_tap/A                             14.00       14.00    +0.00      46.0      46.0

   registers        clock      count flow middle s-o middle    diff flow late  s-o late
   top registers    core_clk   11413       536.0      536.0    +0.0     574.8     574.8
   top registers    fab_clk      480       172.8      172.8    +0.0     186.5     186.5
   port registers   core_clk     253       540.3      540.3    +0.0     578.8     578.8
   port registers   fab_clk      372       171.3      171.3    +0.0     184.9     184.9

   largest trunk delay difference 0.00 ps, largest trunk input slew 46.0 ps
   clock agreement: 55 passed, 0 failed

On a missing sign-off SPEF the check stops:

.. code-block:: text

   Error: cannot read file build/no_such/SS.spef.
   top: the session on build/no_such/SS.spef did not end
   make: *** [flow/top.mk:458: clock-agreement] Error 1

Against the derivation
----------------------

The clock report (``make top-clock-report``) against the derived
reference arrivals (late, ps):

.. list-table::
   :header-rows: 1

   * - Corner, clock, registers
     - Derived
     - Layout
     - Difference
   * - SS ``core_clk``, port registers
     - 568.7
     - 573.5
     - +4.8
   * - SS ``core_clk``, top registers
     - 569.2
     - 574.8
     - +5.6
   * - SS ``fab_clk``, port registers
     - 203.2
     - 184.9
     - -18.3, outside the 10 ps band
   * - SS ``fab_clk``, top registers
     - 204.5
     - 186.5
     - -18.0, outside the 10 ps band
   * - FF ``core_clk``, port registers
     - 362.0
     - 365.3
     - +3.3
   * - FF ``core_clk``, top registers
     - 361.5
     - 369.0
     - +7.5
   * - FF ``fab_clk``, port registers
     - 126.7
     - 116.9
     - -9.8
   * - FF ``fab_clk``, top registers
     - 128.2
     - 118.6
     - -9.6

The trunk itself lands on the plan: the taps' inputs arrive at 225.6 to
227.8 ps (middle, SS) against the planned 221.1 ps, and the fabric tap's
output at 60.3 ps against the planned 61.0 ps. ``fab_clk`` misses the band
at SS because the tree below its tap has three levels where release
1.3's had four, which the derivation took as staying: release 1.3's tree
took 129.3 ps (middle) from the tap's output to the registers, this one
112.5 ps. Holding the tap where legalization would put it (t4) gave the
tree five levels and a ``fab_clk`` arrival 21 ps late of the band, and a
repeater on the fabric run (run 055, t1) 20 ps later still; the tree
builder chooses the levels, and the trunk does not set them. The miss
stays open, as two items of the target check.

The port arcs
-------------

Timing views of the top at SS written in ``sta`` the flow's way
(``flow/study/arrival/run.sh ... VIEW=1``, ``scan_en`` free) and compared
by ``flow/study/arrival/view_arcs.py``, mean over each table's entries
and both edges, in ps: release 1.3's layout on OpenROAD's extraction
against the flow's (the extraction's part), release 1.4's layout against
release 1.3's, both on OpenROAD's (the trunk's and the new layout's
part), and release 1.4's hand-off views against release 1.3's (the
whole):

.. list-table::
   :header-rows: 1

   * - Ports, arc
     - Extraction
     - Trunk and layout
     - Whole (hand-off views)
   * - ``s_axis_tdata``, setup
     - -17.3 to -17.7
     - +39.1 to +43.9
     - +23.2 to +27.7
   * - ``s_axis_tdata``, hold
     - +17.2 to +17.9
     - -33.7 to -41.2
     - -20.2 to -26.7
   * - ``m_axis_tready``, setup
     - -18.3
     - +25.8 to +45.1
     - +11.8 to +33.3
   * - ``m_axis_tdata``, clock to output
     - +12.0 to +12.6
     - -54.9 to -64.0
     - -44.1 to -57.0
   * - ``s_axis_tready``, clock to output
     - +12.6 to +13.2
     - -24.1 to -25.3
     - -17.2 to -18.7
   * - ``ahb_hwdata``, setup
     - -11.6 to -12.7
     - +36.5 to +37.6
     - +25.8 to +27.8
   * - ``ahb_hwdata``, hold
     - +8.5 to +9.8
     - -29.0 to -34.0
     - -24.9 to -31.1
   * - ``ahb_hrdata``, clock to output
     - -4.4 to -4.5
     - -23.2 to -25.8
     - -37.2 to -39.4
   * - ``irq``, clock to output
     - -6.6 to -6.9
     - -4.8 to -16.0
     - -22.1 to -32.8
   * - ``scan_in`` (``core_clk``), setup
     - -16.6 to -17.1
     - +34.1 to +34.7
     - +20.2 to +21.8

The ``core_clk`` arcs move by the clock's earlier arrival (about 17 ps
by the extraction, and about 30 ps by the trunk) and by the new layout's
paths, single bits by up to about 200 ps. The extraction's part repeats
run 052's for release 1.2.

Sign-off on the working tree
----------------------------

``signoff run signoff/sca_tile.toml -j 8`` gave SIGNOFF PASS (28
checks), and then ``signoff run signoff/sca_top.toml -j 8 --record`` on
the final layout gave SIGNOFF PASS (30 checks; antenna, rebuilt, faults
and record not applicable) and wrote the top's rows of
``runs/signoff.csv``. A first top run before the tile's (its own GDS
had been written again since the tile's last run) failed only
``levels``, and without the tile's run it counted no tile power (65.9
mW); its rows were dropped. The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3 (run 054)
   * - Setup slack, func SS
     - +112.8 ps
     - +92.6 ps
   * - Hold slack, func FF
     - +11.0 ps
     - +11.5 ps
   * - Setup slack, shift SS
     - +3,552.2 ps
     - +3,562.6 ps
   * - ``clock_arrival_core_clk_func_SS_ns``
     - 0.53597 (goal at most 0.5658)
     - 0.56580
   * - ``clock_arrival_fab_clk_func_SS_ns``
     - 0.17279 (goal at most 0.2107)
     - 0.20073
   * - Clock slew (TT)
     - 47.6 ps
     - 44.4 ps
   * - Power at the workload
     - 187.70 mW (goal at most 192.0)
     - 187.84 mW
   * - Static drop, VDD and VSS
     - 0.87% and 0.97%, worst at ``clkbuf_0__13752_`` (101.7, 262.7 um), a
       gate tree's root 6 um east of the trunk
     - 0.69% and 0.86%
   * - Cell area, placed cells, synthesized cells
     - 8,178.1 um2, 49,640, 35,892
     - 8,163.2 um2, 49,189, 35,892
   * - Wire
     - 1,017,642 um
     - 1,016,876 um
   * - Mutants caught
     - 29 of 30, 18 of 20 (survivors 14, 91, 95 as before)
     - the same
   * - Coverage, lines and branches
     - 100.0% and 99.7%
     - the same

Sign-off's routing check notes that it held nets with a non-default rule
to the LEF's spacing and not to the rule's; the trunk's rule spacing is
the router's, and the listing gives its layers and widths.

Own checks on the final layout
------------------------------

Each run on the final layout (``make ... THREADS=4``), all passing but
the three listed items of the target check:

- ``make top-final-check``: 50 items pass and three stay open under
  their rows in ``signoff/pending`` (the hold buffers, and ``fab_clk``'s
  arrival at SS over the port and the top registers). A row added for an
  item that passes fails the check.
- ``make top-spare-check``: 15 of 15; 18 groups, every cell within
  48.62 um of one.
- ``make flat-timing``: func SS setup +23.1 ps and hold +26.1 ps, func FF
  hold +9.3 ps, shift SS setup +3,545.6 ps, shift FF hold +9.3 ps.
- ``make scan-shift SCAN_STAGE=6_final``: 154 of 154 top chains and
  every tile chain.
- ``make top-eqcheck``: the routed netlist equals the RTL.
- ``make xcheck``, ``make settings-watch`` and ``make tile-final-check``
  pass.
- ``make tile-release-check``: every file of the tile equals release
  1.3's, built from 5360ab9 (the GDS by ``flow/gds_same.py``: 6,360,976
  records equal with the dates left out; a plain compare differs at byte
  20, its date). ``flow/gds_same.py`` fails on the top's GDS against the
  tile's and on a file that is no GDS.

The clock report at SS gives the sinks' slews up to 66.0 ps, against the
tree's aim of 70 ps, and the tree cells' input slews up to 138.8 ps at
``clkbuf_0__13559_/A``, as in release 1.3 (137.4 ps at the same pin).
Sign-off's clock slew at TT is 47.6 ps, against its limit of 60 ps.

Not checked
-----------

- The views were compared at SS only.
- The trunk rule's spacing of 0.288 um was checked by no tool: sign-off's
  routing check holds the rule's nets to the LEF's spacing. The trunk
  nets' extracted coupling of 0.00 to 0.35 fF shows no neighbour close
  along their runs.
- The fabric tree's levels were not steered; which layout gives release
  1.3's four levels was not searched.
