060 Tile: the router's extraction against OpenROAD's
====================================================

The tile hands off the router's extraction. Its SPEF
(``build/sca_tile/6_final.spef``) comes from the router's own engine in
the finishing stage, and ``flow/tile/views.tcl`` writes the three timing
views from it. The top has taken OpenROAD's extraction since release 1.4
(run 056), because the router read about 20% less ground capacitance on
isolated M7 runs, and sign-off extracts with OpenROAD too. The tile keeps
the router's extraction in this release. This run extracted the routed
tile with OpenROAD the top's way and measured the two extractions against
each other on the wires, on the tile's timing views and on the tile's own
slack, so that you know how far apart they are when you integrate it.

Set-up
------

The tile in ``build/sca_tile`` is release 1.3's, byte for byte, built by
the tile flow of commit 2d61ad1, which b8b1fd5 leaves as it was. Its files
were read where they lay, and no stage of the tile was run. The study ran at commit 2d61ad1 and again at b8b1fd5,
whose ``flow/top/extract.tcl`` takes the stage to extract from
``EXTRACT_STAGE``. The study names ``6_final``, the default, and the two
runs wrote the same comparisons byte for byte.

.. list-table::
   :header-rows: 1

   * - Input
     - SHA-256, first 16 digits
   * - ``build/sca_tile/6_final.odb``
     - 04a6e3662f6613c2
   * - ``build/sca_tile/6_final.def``
     - b862799170824d6c
   * - ``build/sca_tile/6_final.spef``
     - 7df6f714314d9549
   * - ``build/sca_tile/views/sca_tile_SS.lib``
     - 86db8d611a694ebf
   * - ``build/sca_tile/views/sca_tile_TT.lib``
     - 040e2e654aca4b64
   * - ``build/sca_tile/views/sca_tile_FF.lib``
     - a1d17f44bdb1b3d1

Tools: OpenROAD 26Q2 for the extraction, the router of ``tools/`` for the
views and the timing, and Python 3.11 for the comparisons, each on 4
threads or one. The whole study took about 70 s:

.. code-block:: sh

   make -f flow/study/tile_extraction/study.mk

``study.mk`` takes the platform files, the extraction rules and the
router's command from ``tools/tools.mk``, ``flow/tile.mk`` and
``flow/top.mk``. It runs ``flow/top/extract.tcl`` on the tile's DEF with
the platform's ``setRC.tcl`` (``RC_TCL``) and ``rcx_patterns.rules``
(``TOP_RCX_RULES``, the same file as the tile's ``RCX_RULES``) and with
the top's macro abstracts left empty. It then writes each corner's view
from each SPEF with ``flow/tile/views.tcl`` in a session of its own, as
``make tile-views`` does, and times the tile in ``timing.tcl`` and
``corners.tcl``. The router reads OpenROAD's SPEF into the tile's
database. No rule names a file of ``build/sca_tile`` that ``flow/tile.mk``
can make, so no tile stage can start. The outputs:

.. list-table::
   :header-rows: 1

   * - File in ``build/tile_extraction``
     - Holds
   * - ``openroad.spef``
     - OpenROAD's extraction of the tile
   * - ``wires.txt``, ``wires.tsv``
     - the two SPEFs compared, in sum and net by net
   * - ``router/views``, ``openroad/views``
     - the views from each SPEF, SS, TT and FF
   * - ``arcs.txt``, ``arcs.tsv``
     - the views compared, in sum and arc by arc
   * - ``timing/*.txt``, ``*.rpt``, ``*_ends.tsv``
     - each side's slack, worst paths and slack at every end
   * - ``timing.txt``
     - the slack compared

The wires
---------

OpenROAD's log:

.. code-block:: text

   extract: 8 cut resistances from /opt/orfs/flow/platforms/asap7/setRC.tcl
   [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
   [INFO RCX-0045] Extract 36119 nets, 384938 rsegs, 384938 caps, 560845 ccs

A second extraction wrote the same SPEF but for its date line. Both SPEFs
hold the same 36,047 nets (``wires.txt``):

.. list-table::
   :header-rows: 1

   * - Sum over the tile
     - Router
     - OpenROAD
     - Change
   * - Total capacitance
     - 39.004 pF
     - 35.558 pF
     - -8.8%
   * - Ground capacitance
     - 29.349 pF
     - 16.882 pF
     - -42.5%
   * - Coupling capacitance
     - 9.654 pF
     - 18.675 pF
     - +93.4%
   * - Resistance
     - 11,755 kohm
     - 11,992 kohm
     - +2.0%

The split between ground and coupling does not compare. OpenROAD grounds
every coupling capacitor under 0.1 fF, which the router keeps, and still
reads twice the router's coupling, so the two engines divide a wire's
capacitance differently. The figures below compare the total.

Over the 12,323 nets of 0.5 fF or more on the router's SPEF, OpenROAD
reads less capacitance on almost every net and a little more resistance:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Total capacitance, median (5% to 95%)
     - Largest changes
     - Resistance, median
   * - Signal
     - 11,755
     - -9.2% (-19.8 to -3.8%)
     - -1.89 and +1.17 fF
     - +2.0%
   * - Port
     - 321
     - -5.4% (-11.1 to +0.5%)
     - -0.35 and +0.12 fF
     - +1.0%
   * - Clock
     - 247
     - -12.4% (-21.4 to -1.6%)
     - -1.79 and +0.82 fF
     - +2.2%

On the nets with 85% or more of their wire on one layer, the difference
shrinks with the layer's height and turns at M6 (total capacitance per
um of wire, and the median change per net):

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Wire
     - Router
     - OpenROAD
     - Median change
   * - M2
     - 298
     - 1,150 um
     - 0.2104 fF/um
     - 0.1779 fF/um
     - -14.6%
   * - M3
     - 701
     - 4,821 um
     - 0.1679 fF/um
     - 0.1538 fF/um
     - -8.2%
   * - M4
     - 557
     - 5,632 um
     - 0.1848 fF/um
     - 0.1740 fF/um
     - -6.0%
   * - M5
     - 171
     - 6,051 um
     - 0.1700 fF/um
     - 0.1623 fF/um
     - -4.7%
   * - M6
     - 23
     - 941 um
     - 0.1450 fF/um
     - 0.1546 fF/um
     - +5.4%

This repeats what run 055 found on the top, where OpenROAD read 6 to 7%
less on M3 to M6 and 2% more on M7. The largest changes of a single net
are -1.89 fF on ``net1567`` (20.27 against 18.38 fF) and -1.79 fF on the
clock net ``clknet_leaf_7__06128_`` (9.44 against 7.66 fF), and +146 ohm
on ``net1145`` (5,448 against 5,594 ohm).

The Elmore delay from driver to farthest load agrees within -0.2 to
+0.1 ps on 90% of these nets, but reaches +7.0 ps on ``net3157``, an M5 net
of 68 um (8.67 against 15.64 ps). OpenROAD keeps a straight run as one
resistor and hangs the run's coupling on one of its ends, as run 052
found on the top: 3,743 of its nets have a resistor of 100 ohm or more,
the longest 1,270 ohm, while the router cuts every wire into pieces of at
most 50 ohm. In ``build/tile_extraction/openroad.spef``, ``net3157`` is five
resistors, one of them 1,269.5 ohm, with 9.93 fF of its 9.99 fF of
coupling on that resistor's far node.

The views
---------

The router's views written here equal ``build/sca_tile/views`` byte for
byte at all three corners, so the router's side is the hand-off's. Each
view holds 1,516 arcs: 647 setup and 647 hold arcs, 93 clock-to-output
arcs each for the late and the early time, 16 arcs each way from
``scan_en`` to ``scan_out``, and four on ``core_clk``. ``compare_arcs.py``
reads each table at the router's view's entries, with OpenROAD's view
interpolated there, because the two views' axes differ slightly. Each
view takes its largest slew and smallest load from its own wires. The
change of an arc is the mean over its rise and fall entries.

OpenROAD's view less the router's, over the arcs of each kind, in ps
(``arcs.txt``):

.. list-table::
   :header-rows: 1

   * - Arcs
     - SS: mean, lowest, highest
     - TT: mean, lowest, highest
     - FF: mean, lowest, highest
   * - Setup (647)
     - -0.74, -7.74, +14.27
     - -0.67, -5.12, +8.68
     - -0.74, -3.89, +5.59
   * - Hold (647)
     - +0.81, -12.32, +6.77
     - +0.82, -7.66, +4.66
     - +0.74, -5.14, +3.53
   * - Clock to output, late (93)
     - -2.99, -10.35, -0.12
     - -1.61, -5.97, +1.29
     - -0.74, -3.31, +2.09
   * - Clock to output, early (93)
     - -3.01, -9.91, -0.09
     - -1.59, -6.18, +1.27
     - -0.77, -3.61, +2.01
   * - ``scan_en`` to ``scan_out``, late (16)
     - -0.04, -0.11, +0.03
     - -0.01, -0.06, +0.03
     - +0.00, -0.06, +0.04
   * - ``core_clk`` minimum period
     - -4.92
     - -3.18
     - -2.38
   * - ``core_clk`` latest clock tree path
     - +2.64
     - +3.19
     - +3.20

The output slews move by -0.11 to +0.57 ps. The input capacitances move
by -0.35 to +0.82 fF, the most on ``core_clk``, whose port net reads 7.40
against 6.58 fF.

The router's views are optimistic where OpenROAD's setup or hold
constraint is higher, its late clock-to-output later or its early
clock-to-output earlier. The pins that go furthest that way:

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - Setup, higher
     - ``w_data[151]`` +14.27, ``w_data[171]`` +13.56, ``w_data[150]`` +12.29
     - ``w_data[171]`` +8.68, ``w_data[151]`` +8.59
     - ``w_data[151]`` +5.59, ``w_data[171]`` +5.31
   * - Hold, higher
     - ``scan_in[6]`` +6.77, ``w_data[144]`` +6.12, ``w_data[159]`` +5.99
     - ``w_data[159]`` +4.66, ``scan_in[6]`` +4.60
     - ``w_data[159]`` +3.53, ``scan_in[6]`` +3.46
   * - Clock to output, late, later
     - none
     - ``scan_out[2]`` +1.29, ``scan_out[4]`` +1.13
     - ``scan_out[2]`` +2.09, ``scan_out[4]`` +1.72, ``r_step[1]`` +1.35
   * - Clock to output, early, earlier
     - ``scan_out[0]`` -9.91, ``scan_out[5]`` -9.28, ``scan_out[1]`` -8.97
     - ``scan_out[0]`` -6.18, ``scan_out[5]`` -5.58
     - ``scan_out[0]`` -3.61, ``scan_out[5]`` -3.27, ``scan_out[1]`` -3.05

So on OpenROAD's wires a tile pin can need up to 14.3 ps more setup at SS
and 3.5 ps more hold at FF than the hand-off views give, and a scan output
can change up to 3.6 ps earlier at FF. ``w_data[151]`` goes into its pin
register through an input buffer and ``net2783``, 62 um long with 47 um on
M6, which OpenROAD reads at 8.88 fF against the router's 7.72 fF, the
largest rise of any net.

The tile alone
--------------

Each side was timed in one session for each mode and corner, on one
corner's cells, with the tile's SDC as the finishing stage reads it and
``SCA_MODE`` set (``timing.txt``, paths in ``timing/*.rpt``). Both SPEFs
leave the same 9 drivers without wires, the ``CON`` outputs of 9 full
adders. In shift, all 6,266 register clock pins see a rising edge through
the clock gates, so the SDC's own case on ``scan_en`` was kept. The top's
flat timing moves that case onto the scan flops' SE pins, which the tile
alone does not need.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Router, ps
     - OpenROAD, ps
     - Worst end, router / OpenROAD
   * - func SS setup
     - +17.8
     - +22.7
     - ``u_drain.s4_exp[4]$_DFF_P_/D`` on both
   * - func SS hold
     - +24.5
     - +25.6
     - ``g_pe[3].u_pe.w_entries[478]$_DFFE_PP_/SI`` from ``scan_in[7]`` /
       ``w_data_pin[249]$_DFF_P_/D`` from ``w_data[249]``
   * - func FF setup
     - +255.7
     - +258.2
     - ``rst$_DFF_P_/D`` from ``core_rst_n`` on both
   * - func FF hold
     - +9.3
     - +9.6
     - ``g_pe[2].u_pe.sum[2]$_DFF_P_/SI`` /
       ``g_pe[4].u_pe.u_product.product[10]$_DFF_P_/SI``
   * - shift SS setup
     - +3,983.7
     - +3,984.5
     - ``scan_out[4]`` on both
   * - shift SS hold
     - +24.5
     - +25.6
     - as func SS
   * - shift FF setup
     - +4,246.6
     - +4,245.4
     - ``scan_out[4]`` on both
   * - shift FF hold
     - +9.3
     - +9.6
     - as func FF

Hold is the same in both modes, because the timer checks the scan flops'
D and SI pins in either mode and the worst hold ends are the same. The
worst setup path at SS keeps its cells. On OpenROAD's lighter wires its
launching clock arrives 1.8 ps later and its data 6.6 ps sooner after
that:

.. code-block:: text

   router      3.2   58.6  109.0  352.6 v u_drain.s3_high[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   router     16.2   46.5   41.1  728.5 v rebuffer1877/Y (BUFx3_ASAP7_75t_SL)
   router           11.2    0.1 1091.3 ^ u_drain.s4_exp[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   router                       17.8   slack (MET)
   OpenROAD    3.0   57.0  107.8  353.1 v u_drain.s3_high[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   OpenROAD   15.9   45.7   40.6  726.2 v rebuffer1877/Y (BUFx3_ASAP7_75t_SL)
   OpenROAD         10.9    0.1 1086.5 ^ u_drain.s4_exp[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   OpenROAD                     22.7   slack (MET)

The slack at each of the 12,608 timed ends in func (OpenROAD's less the
router's, ps):

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Mean
     - 5% to 95%
     - Lowest to highest
   * - SS setup
     - +4.79
     - +0.36 to +12.92
     - -15.38 to +18.10
   * - SS hold
     - -1.55
     - -3.65 to -0.14
     - -11.35 to +10.20
   * - FF setup
     - +1.98
     - +0.13 to +5.35
     - -5.97 to +10.98
   * - FF hold
     - -0.75
     - -1.71 to -0.06
     - -8.95 to +9.44

Shift gives the same spreads within 0.2 ps over 12,624 ends.

A session with both corners loaded, as the finishing stage times the
tile (``corners.tcl``), repeats the finishing stage's figures in
``build/sca_tile/6_final_report.txt`` exactly on the router's SPEF:

.. list-table::
   :header-rows: 1

   * - Both corners in one session, func
     - Finishing stage
     - Router
     - OpenROAD
   * - SS setup
     - +17.8
     - +17.8
     - +22.7
   * - SS hold
     - +22.0
     - +22.0
     - +25.9
   * - FF setup
     - +254.5
     - +254.5
     - +257.9
   * - FF hold
     - +9.3
     - +9.3
     - +9.6

On the router's SPEF the single-corner sessions read SS hold at +24.5
against +22.0 ps and FF setup at +255.7 against +254.5 ps. Their worst
ends lie on port paths (from ``scan_in[7]`` and ``core_rst_n``), whose
budgets count from the reference pin that ``at_mean_arrival`` picks over
the corners a session has loaded.

Not checked
-----------

- The tile's identity with release 1.3's was not checked again here, since
  ``make tile-release-check`` remakes the tile's stages in
  ``build/sca_tile``.
- The top was not timed on the views from OpenROAD's SPEF, nor flat with
  the tile's OpenROAD SPEF. What the tile's pins lose at the top is judged
  from the arcs alone.
- The tile was timed at SS and FF, not TT.
- Whether the router counts the cut resistances that ``setRC.tcl`` gives
  was not looked into. OpenROAD reads 2.0% more resistance.
- Sign-off's own extraction of the tile was not compared, and sign-off was
  not run.
- The paths behind ``scan_out[0]``, ``scan_in[6]`` and ``w_data[159]``
  were not traced.
- ``6_final.v`` was not read, since the router times the tile's database.
- Which extraction is nearer silicon was not judged.
