052 Clock arrival between the flow and sign-off
===============================================

Release 1.2 left one item open (run 051). Sign-off's mean clock arrival
on ``core_clk`` at the top's registers fell from 581.6 ps in release 1.1
to 565.8 ps at SS, while the clock report, which times the routed top
flat with the tiles' own netlists, read 2.4 ps later. This run timed
both releases' routed tops once for each choice that differs between the
two (the wires, the tile model, the libraries, the derates, the delay
calculator and the averaging), one choice at a time, and followed the
clock path of a few registers stage by stage.

The two part in the extraction alone, and only on the trunk's long
wires. With the flow's SPEF and sign-off's SPEF swapped, each timing
setup gives the other's figures to 0.001 ps. Sign-off extracts the top
afresh with OpenROAD, and that extraction keeps each straight run of a
wire as one resistor, shares the run's ground capacitance between its
two ends, but hangs all of the run's coupling capacitance on one end.
The flow's SPEF, from the router's own extraction, cuts every wire into
pieces of at most 50 ohm with their capacitance along them. The trunk's
nets are 1.7 to 2.0 kohm long, and about half of their capacitance is
coupling, so where that capacitance lands at the far end of a long run
the wire is read several picoseconds slower. Which end it lands on
depends on how the router drew each run, so the error changed when
release 1.2 was laid out anew: 31.6 ps at the mean in release 1.1 and
16.2 ps in release 1.2. Nothing after the taps differs by more than
4 ps.

Sessions
--------

Every figure here comes from an ``sta`` session (OpenSTA 3.1.0, four
threads) run by ``flow/study/arrival/run.sh``, with ``RELEASE_BUILD``
set to the build folders of the release runs (release 1.1: run 046's
clean clone of c9a15e8, top ``sca_top_eco``; release 1.2: run 051's
clean clone of c19d119). The scratch output is in ``build/arrival/``. The flow's setup reads each
tile copy's netlist and SPEF, as ``make top-clock-report`` does.
Sign-off's setup reads the tile's SS view and sign-off's
``parasitics/SS.spef``, as its ``timing/func/SS/sta.tcl`` does. Both
read the committed ``constraints/sca_top.sdc`` in ``func``.

The sessions repeat both tools' own figures. On the flow's wires they
give the clock report of run 046 and run 051 (late arrival at the port
registers 581.5 and 588.4 ps, at the top registers 586.6 and 589.0 ps).
On sign-off's wires and the tile view they give sign-off's own figure at
every register (``against_signoff.py`` on ``sta.tsv``):

.. code-block:: text

   against_signoff: 11875 of 11875 sinks compared, largest difference 0.0005 ps     (release 1.1, SS)
   against_signoff: 11893 of 11893 sinks compared, largest difference 0.0005 ps     (release 1.2, SS)
   against_signoff: 11893 of 11893 sinks compared, largest difference 0.0005 ps     (release 1.2, FF)
   reference core_clk u_loader.write_data[75]$_DFF_P_/CLK 0.581574                        (1.1 sta.tsv)
   reference core_clk g_level[0].g_feeder[1].g_weight.u_weight.word_inverted[38]$_DFFE_PP_/CLK 0.565802   (1.2 sta.tsv)

Mean arrival at the top's registers at SS, in ps (``compare.py``). The
middle is the mean of early and late, which sign-off reports, and the
late arrival is the clock report's measure.

.. list-table::
   :header-rows: 1

   * - Wires and tiles
     - 1.1 middle
     - 1.2 middle
     - Change
     - 1.1 late
     - 1.2 late
     - Change
   * - Flow's SPEF, tile netlists (clock report)
     - 550.0
     - 549.6
     - -0.4
     - 586.6
     - 589.0
     - +2.4
   * - Flow's SPEF, tile views
     - 550.0
     - 549.6
     - -0.4
     - 586.6
     - 589.0
     - +2.4
   * - Sign-off's SPEF, tile netlists
     - 581.6
     - 565.8
     - -15.8
     - 619.6
     - 606.1
     - -13.5
   * - Sign-off's SPEF, tile views (sign-off)
     - 581.6
     - 565.8
     - -15.8
     - 619.6
     - 606.1
     - -13.5
   * - Sign-off's SPEF, coupling shared on long runs
     - 559.6
     - 553.3
     - -6.3
     - 596.7
     - 593.0
     - -3.7
   * - ``fab_clk``, flow's SPEF
     - 203.4
     - 199.5
     - -3.9
     - 217.4
     - 214.4
     - -3.0
   * - ``fab_clk``, sign-off's SPEF
     - 203.5
     - 200.7
     - -2.8
     - 217.5
     - 215.7
     - -1.8

The tile netlists and the tile views give the same arrival at every top
register to 0.0000 ps in all four pairs of sessions, because no top
register shares a driver with a tile clock pin.

Segment by segment
------------------

``segments.py --summary`` on the traces of six registers. The middle
arrival in ps, flow's SPEF against sign-off's, for the port register
``u_collector.m_axis_tdata[0]`` (behind ``core_tap_0``):

.. list-table::
   :header-rows: 1

   * - Segment
     - 1.1 flow
     - 1.1 sign-off
     - 1.2 flow
     - 1.2 sign-off
   * - Port to the trunk's root buffer
     - 4.9
     - 4.9
     - 4.6
     - 4.5
   * - Trunk buffers (root, south, mid, centre, lower)
     - 153.9
     - 160.4
     - 154.6
     - 157.0
   * - Trunk wires (to the tap's input)
     - 72.3
     - 96.9
     - 75.0
     - 90.7
   * - Tap buffer
     - 27.9
     - 28.6
     - 26.8
     - 27.4
   * - Tree below the tap
     - 292.5
     - 294.6
     - 295.7
     - 293.8
   * - Leaf net to the CLK pin
     - 0.7
     - 0.7
     - 1.6
     - 1.6
   * - Total
     - 552.2
     - 586.0
     - 558.4
     - 575.0

The other registers show the same pattern:

.. list-table::
   :header-rows: 1

   * - Register (kind)
     - Release
     - Trunk, flow / sign-off
     - Gate, flow / sign-off
     - Tree, flow / sign-off
     - Total, flow / sign-off
   * - ``u_regs.ahb_hrdata[0]`` (AHB port, ``fab_clk``)
     - 1.1
     - 35.5 / 36.3
     - none
     - 133.9 / 133.4
     - 202.8 / 203.7
   * - 
     - 1.2
     - 36.4 / 38.2
     - none
     - 129.4 / 127.7
     - 199.0 / 199.8
   * - ``u_loader.write_data[75]`` (free leaf)
     - 1.1
     - 226.2 / 257.3
     - none
     - 289.4 / 290.2
     - 549.1 / 581.6
   * - 
     - 1.2
     - 229.6 / 247.8
     - none
     - 299.5 / 296.7
     - 562.1 / 577.9
   * - ``level_scale[0][48]`` (on a gate's output in 1.2)
     - 1.1
     - 226.2 / 257.3
     - none
     - 296.2 / 298.7
     - 555.6 / 589.9
   * - 
     - 1.2
     - 229.6 / 247.8
     - 18.2 / 17.9
     - 283.0 / 279.5
     - 563.4 / 578.2
   * - ``g_level[0]...last_tap[0]`` (gate with its own tree in 1.2)
     - 1.2
     - 229.6 / 247.8
     - 16.2 / 16.0
     - 284.9 / 281.1
     - 562.2 / 577.0
   * - ``g_level[3]...address[0]`` (upper branch)
     - 1.1
     - 215.6 / 244.6
     - none
     - 293.6 / 292.2
     - 541.8 / 570.0
   * - 
     - 1.2
     - 225.3 / 240.6
     - 18.9 / 18.7
     - 282.5 / 281.4
     - 559.0 / 573.2

The tile clock pins hang below the same trunk and differ by about the
same amount. Their mean middle arrival is 316.5 ps on the flow's wires
against 347.7 ps on sign-off's in release 1.1, and 319.2 against
336.4 ps in release 1.2. The tile's own latency comes from the same
netlist, SPEF and views in both releases (equal checksums), and
sign-off leaves the tiles out of its mean.

The wires
---------

``spef_nets.py --match '^core_trunk'`` gives the Elmore delay from
each trunk buffer to the next on the path to ``core_tap_0`` (level 0)
and ``core_tap_2``, in ps. Sign-off's SPEF gives the trunk
nets 1 to 9% more capacitance than the flow's, and the same resistance
within 1%:

.. list-table::
   :header-rows: 1

   * - Net, to the load
     - 1.1 flow
     - 1.1 sign-off
     - 1.2 flow
     - 1.2 sign-off
   * - ``core_trunk_south_net``, ``core_trunk_mid/A``
     - 17.1
     - 16.9
     - 15.4
     - 15.7
   * - ``core_trunk_mid_net``, ``core_trunk_centre_lower/A``
     - 17.6
     - 20.5
     - 23.6
     - 28.1
   * - ``core_trunk_centre_lower_net``, ``core_trunk_lower/A``
     - 24.9
     - 39.1
     - 26.1
     - 30.5
   * - ``core_trunk_lower_net``, ``core_tap_0/A``
     - 8.0
     - 7.6
     - 6.2
     - 7.2
   * - ``core_trunk_centre_upper_net``, ``core_trunk_upper/A``
     - 19.5
     - 28.0
     - 22.7
     - 23.3
   * - ``core_trunk_upper_net``, ``core_tap_2/A``
     - 6.4
     - 9.0
     - 8.4
     - 6.5

Release 1.1's ``core_trunk_centre_lower_net`` (26.2 fF and 1,901 ohm in
the flow's SPEF, 28.6 fF and 1,908 ohm in sign-off's) shows the cause
best. Sign-off's SPEF has it in nine resistors, one of them the whole
straight run, and the run's coupling (15.95 fF of the net's 16.70) sits
on its far node, 1,642 ohm from the driver (``spef_nets.py --profile
core_trunk_centre_lower_net``, ohms from the driver, ground and
coupling fF):

.. code-block:: text

   4 *42858:22 *42858:24 1542.37                       sign-off's SS.spef, *RES
   core_trunk_centre_lower_net:22  99.4    5.11  0.04
   core_trunk_centre_lower_net:24  1641.8  5.07  15.95
   4 *62066:3 *62066:4 49.7188                         6_final.spef, 41 resistors, none over 50 ohm

The flow's SPEF spreads the coupling along the run, 0.6 to 0.8 fF a
piece. In release 1.2 the same net's longest run is 800 ohm with 7.5 fF
at its far end, and ``core_trunk_mid_net`` has a run of 1,081 ohm with
8.7 fF at its far end. On ``core_trunk_upper_net`` sign-off reads 2 ps
less than the flow, so the error takes either sign. The slew at the
inputs of ``core_trunk_centre_lower`` and ``core_trunk_lower`` follows:
93 and 112 ps on sign-off's wires against 70 and 80 ps on the flow's in
release 1.1.

``split_coupling.py`` wrote a copy of sign-off's SPEF in which half of
the coupling at the end of each run of 100 ohm or more moves to the
run's other end, as the ground capacitance already is. On that copy the
mean falls from 581.6 to 559.6 ps in release 1.1 and from 565.8 to
553.3 ps in release 1.2, so the lumping accounts for 22.0 of 31.6 ps and
12.5 of 16.2 ps. The rest is in the same nets: sign-off's extraction
finds 9 to 19% more coupling on the long ones (16.70 against
14.65 fF on the net above), and the halving is only a first cut at where
the capacitance lies.

Hypotheses
----------

Each line changed one thing against the sessions above, on release 1.2
at SS unless noted.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Hypothesis
     - What it showed
   * - The tiles' clock latency and model (view against netlist)
     - No effect. Every top register within 0.0000 ps in both releases
       and on both extractions. The view's clock pin is 8.84 fF, the
       netlist's entry net 6.58 fF and a BUFx16f.
   * - Different SPEF per corner
     - No. Sign-off's SS, TT and FF SPEFs are one file (equal checksums
       in both releases), and the flow has one SPEF too.
   * - Different extraction
     - The whole difference. Swapping the top's SPEF moves the mean by
       +31.6 ps (1.1) and +16.2 ps (1.2) in both tile models.
   * - Wire delay model
     - Both tools use the default calculator (``dmp_ceff_elmore``). With
       ``arnoldi`` both means rise (557.5 and 575.4 ps) and the gap is
       17.9 ps, so the networks differ, not the model.
   * - Slew and driver at the clock port
     - No. The same ``set_driving_cell`` (BUFx4) on both clock ports,
       since ``SCA_VIEWS`` is unset in both. Port to the trunk's root
       agrees within 0.1 ps, and so does the root buffer.
   * - OCV derates of 5%
     - No. Both read the same lines (``effective.sdc``: 0.95 and 1.05 on
       cells and nets, 0.90 and 1.10 on the SRAM). Without derates the
       flow's middle moves by 0.6 ps (549.0 ps).
   * - CRPR
     - Not applicable. It changes slack, not arrival, and neither
       figure uses slack.
   * - Early against late
     - A fixed offset, not the cause. Late less middle is 36.6 ps (1.1)
       and 39.4 ps (1.2) on the flow's wires, so the clock report's
       late figure rose 2.4 ps where the middle fell 0.4 ps. The part
       between the tools is nearly the same in both measures (31.6 and
       33.0 ps in 1.1, 16.2 and 17.1 ps in 1.2).
   * - Which registers are averaged
     - The same. Both take the 11,413 (11,395 in 1.1) ``core_clk`` and
       480 ``fab_clk`` register clock pins without the macros and
       clock gates. Sign-off's figure is its reference register, within
       0.01 ps of the mean.
   * - Latency through the clock gates
     - No. The ICGx8DC step is 16 to 19 ps on either extraction, within
       0.3 ps. Sign-off's copies of the sequential libraries drop one
       ``when`` on the gates' falling arcs, and give the same arrival at
       every pin (0.0 ps).
   * - Ideal or propagated generated clocks
     - Not applicable. The top's constraints have two clocks and no
       generated one, and both tools propagate both.
   * - Liberty corner files
     - The same NLDM files of the kit, the same SRAM view, and the same
       tile views in both releases (equal checksums), apart from the
       gates' ``when`` above.
   * - Via resistance
     - No. Sign-off sets the cut layers' resistance before extraction,
       and the path resistance of every trunk net agrees within 1% with
       the flow's SPEF.
   * - SPEF read again after the constraints
     - Not needed. Sign-off reads its SPEF before and after the
       constraints, and a session that reads it once before repeats its
       figures to 0.0005 ps.

The fix and its effect
----------------------

The cause is not in how the flow times the top: with the same wires the
clock report and sign-off agree at every register. It is in the wires
that each takes, and the flow's choice there is to time on the router's
extraction while sign-off signs on OpenROAD's. If the flow is to count
its port budgets, its views and its arrival check from the arrival that
sign-off signs, the change for a later release is to extract
``6_final.def`` with ``openroad`` as sign-off does
(``extract_parasitics`` with ``rcx_patterns.rules`` after the cut
layers' resistance of V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8
and V9 6.3 ohm, as its ``parasitics/SS.tcl`` sets) and to pass that SPEF
to ``top-clock-report``, ``flat-timing`` and the views. Release 1.1's
references in ``flow/check_top_targets.py`` must then be measured again
on its own layout with the same extraction. The tile, whose SPEF the
flat timing also reads, was not looked at.

The estimated effect on the arrival check (late arrival, as the check
reads it, from the flat sessions on both extractions; the flow's FF
figures are the clock reports of runs 046 and 051):

.. list-table::
   :header-rows: 1

   * - Check
     - Now: 1.1, 1.2, change
     - With the fix: 1.1, 1.2, change
   * - SS ``core_clk``, 382 port registers
     - 581.5, 588.4, +6.9
     - 615.2, 605.6, -9.6
   * - SS ``core_clk``, top registers
     - 586.6, 589.0, +2.4
     - 619.6, 606.1, -13.5 (fails, 10 allowed)
   * - SS ``fab_clk``, 372 port registers
     - 217.4, 213.3, -4.1
     - 217.6, 214.4, -3.2
   * - SS ``fab_clk``, top registers
     - 217.4, 214.4, -3.0
     - 217.5, 215.7, -1.8
   * - FF ``core_clk``, 382 port registers
     - 367.6, 370.7, +3.1
     - 397.8, 387.3, -10.5 (fails)
   * - FF ``core_clk``, top registers
     - 368.8, 370.3, +1.5
     - 398.4, 386.8, -11.6 (fails)
   * - FF ``fab_clk``, 372 port registers
     - 133.2, 129.8, -3.4
     - 134.3, 131.5, -2.8
   * - FF ``fab_clk``, top registers
     - 133.2, 131.3, -1.9
     - 134.3, 133.0, -1.3

With the fix, release 1.2 fails three of the eight comparisons. On
OpenROAD's extraction release 1.1's trunk is read 10 to 14 ps slower
than release 1.2's, and the split test shows that most of that comes
from where the extraction puts the coupling of two long runs rather
than from the layouts. The team has to choose on which extraction the
integrator's 10 ps is held before the change is made. A trunk drawn
without runs of more than a few hundred ohm would make the two
extractions agree on it, but was not tried.

The effect on the port arcs comes from two SS views of release 1.2 that
``view.tcl`` wrote in the flow's way (``SCA_VIEWS=1``, ``scan_en``
free), one on each extraction (``view_arcs.py``). Shifts are the
sign-off extraction's view less the flow's, the mean over each table's
entries and both edges, in ps, with the range over the bits:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Setup arc
     - Hold arc
     - Clock to output
   * - ``s_axis_tdata``, ``tvalid``, ``tlast``, ``tdest`` (133)
     - ``core_clk``
     - -17.5 (-24.9 to -14.7)
     - +17.5 (+14.9 to +25.4)
     -
   * - ``m_axis_tready``
     - ``core_clk``
     - -18.3
     - +17.4
     -
   * - ``m_axis_tdata`` (64), ``tlast``, ``tvalid``
     - ``core_clk``
     -
     -
     - +12.3 (+2.9 to +20.2), +12.7, +8.1
   * - ``s_axis_tready``
     - ``core_clk``
     -
     -
     - +12.9
   * - AHB inputs (49)
     - ``fab_clk``
     - -12.3 (-19.1 to -4.6)
     - +8.1 (+1.9 to +15.9)
     -
   * - ``ahb_hrdata`` (32), ``hreadyout``, ``hresp``, ``irq``
     - ``fab_clk``
     -
     -
     - -4.5 (-12.1 to +4.4), -5.9, +0.7, -6.8
   * - ``core_rst_n``, ``fab_rst_n``
     - ``core_clk``, ``fab_clk``
     - -15.3 to -16.8, -2.0 to -5.1
     -
     -
   * - ``scan_in`` (152, 2)
     - ``core_clk``, ``fab_clk``
     - -16.9 (-34.3 to +6.8), -4.7
     - +16.7 (-7.0 to +34.1), +4.7
     -
   * - ``scan_out`` (152, 2)
     - ``core_clk``, ``fab_clk``
     -
     -
     - +8.4 (-21.4 to +29.7), +2.0
   * - ``scan_en``
     - ``core_clk``, ``fab_clk``
     - -44.1, -23.8
     - +18.3, +9.4
     - -27.5 to ``scan_out``

The ``core_clk`` arcs move by about the clock's +17 ps, and the rest
comes from the data wires, which the two extractions also read
differently (the AHB inputs by about -11 ps). The budgets' reference
registers change too, to ``g_level[0].g_feeder[0].g_weight.u_weight.word_inverted[89]``
and ``u_regs.taps[7]``, and the budgets stay 420, 380 and 1,250 ps from
them.

Not checked
-----------

- TT was not timed, and FF only on sign-off's extraction (the flow's FF
  figures are the clock reports').
- The views' shifts are for SS and release 1.2 only, and the flow's own
  view script was not run; ``view.tcl`` repeats its steps in ``sta``.
- The extraction itself was not run again. The cause is read from the
  two SPEF files and tested by rewriting one of them, so which end of a
  run gets the coupling, and why, is seen in the output but not in the
  extractor.
- Which model is closer to the silicon was not judged beyond the split
  test.
- The first flat session of release 1.2 on the flow's wires stopped
  after writing its arrivals, because ``arrivals.tcl`` was edited while
  it ran. Its port register list is the one of the same netlist on
  sign-off's wires, and its clock paths are the tile-view session's,
  which gives the same arrival at every top register.
