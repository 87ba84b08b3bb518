Integration notes
=================

You place ``sca_top`` in the engine as one hard block, with every port on
its south edge. It contains eight copies of the hardened ``sca_tile`` and
eight ``fakeram_256x128`` SRAMs. Its outline, floorplan and power grid are
derived in Sizing in :doc:`specification`, and its ports and registers
are given in :doc:`interface`. Unless another run is named, the tile's
figures on this page are those of run 039 and the top's those of run 041.

This page describes release 1.4. Its tile is the one that every release
since 1.0 has kept (byte for byte against release 1.3's, ``make
tile-release-check``). Its
top is a new layout inside release 1.1's abstract, with release 1.3's
function, a clock trunk rebuilt on M7 (Clock trunk in
:doc:`specification`) and a SPEF extracted as sign-off extracts, so that
the views, the SPEF and sign-off give the same clock arrival (runs 055
to 057). Figures on this page whose run is not named are those of run
056, on the layout that run 057 signs.

What stays as releases 1.1 to 1.3 have it:

* The outline, ports, pin shapes and pin order (sign-off's ``frozen``
  check against release 1.1's floorplan), and the places and
  orientations of the tiles and SRAMs, so the LEF abstract is release
  1.3's.
* The port budgets: 420 and 380 ps on the stream ports and 1,250 ps on
  the AHB ports, from the mean clock arrival (see `Port budgets`_).
* The supply grid and the bump pattern.
* The tile's GDS, LEF, timing views, netlist and SPEF.
* The function at the ports, cycle for cycle: ``irq`` follows DONE,
  ABORTED, SETTINGS_ERROR and WRITE_IGNORED, as release 1.3's.

What changes, and what you must redo:

* The clock arrival that the budgets count from. ``core_clk`` reaches the
  block's registers about 15 ps earlier at SS than release 1.3's hand-off
  said, and ``fab_clk`` about 28 ps earlier (see `Clock insertion
  delay`_ for the new reference arrivals). Move the launch and capture
  clocks of your paths to and from the block by the new figures, or time
  the block again from its new timing views.
* The timing views: every arc moves with the new arrival and the new
  layout's paths. At SS, against release 1.3's views and on the mean
  over each table, the ``s_axis`` data setup arcs move by +23 to +28 ps
  and their hold arcs by -20 to -27 ps, the ``m_axis_tdata`` output arcs
  by -44 to -57 ps, and the AHB write data arcs by +26 to +28 ps (setup)
  and -25 to -31 ps (hold). Single scan and AHB data bits whose paths
  changed move by up to about 200 ps either way. Run 056 splits the shift
  between the extraction and the new trunk and layout.
* The SPEF: a new layout, extracted with OpenROAD's extraction and the
  platform's rules, as sign-off extracts it. The tile's SPEF is release
  1.3's.
* The GDS and netlist of the top: a new layout, with 49,640 of its own
  cells against release 1.3's 49,189.
* The scan chains of the top: the same ports and lengths in a new
  order of flops (see `Scan`_).

Hand-off views
--------------

``make handoff`` builds both levels and gathers their views in
``build/handoff/sca_top/`` and ``build/handoff/sca_tile/``:

.. list-table::
   :header-rows: 1

   * - View
     - Files in each level's folder
   * - Layout
     - ``<level>.gds``, with the kit's cells and, in the top, the tile
   * - Abstract
     - ``<level>.lef``
   * - Timing
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``, each
       written in a session of its own with ``scan_en`` free, so that one
       view carries the arcs of both modes
   * - Netlist and parasitics
     - ``<level>.v`` and ``<level>.spef`` of the routed layout
   * - Constraints
     - ``<level>_func.sdc`` and ``<level>_shift.sdc``, as timed on the
       routed layout, with ``scan_en`` held at 0 or 1
   * - Clones
     - ``sca_tile_clones.txt``: every register of the tile's arithmetic
       pipelines that drove more sinks than the fan-out limit, with each
       copy, its sinks and its starting place (see Register clones in
       :doc:`specification`)
   * - Scan chains
     - ``sca_top_chains.txt`` and ``sca_tile_chains.txt``, traced from
       each level's routed netlist (see `Scan`_)

The source constraints are ``constraints/sca_top.sdc`` and
``constraints/sca_tile.sdc``, with ``SCA_MODE`` set to ``func`` or
``shift``.

Sign-off extracts one parasitic corner, from the kit's single extraction
rule set (``rcx_patterns.rules``), and times it at SS, TT and FF. The
hand-off therefore carries one SPEF per level and no set of SPEF files
by corner. The top's is extracted by OpenROAD with those rules and the
platform's cut resistances, as sign-off extracts it. The tile's comes
from the router's own extraction with the same rules, as in release 1.3.
Run 060 extracted the tile both ways: OpenROAD reads 8.8% less
capacitance over the tile (-9.2% on the median signal net, -12.4% on the
clock nets) and 2% more resistance. On the tile's views that moves the
port arcs by less than 1 ps on average at every corner, and by at most
14.3 ps on one pin (the setup of ``w_data[151]`` at SS, 5.6 ps at FF).
Where the hand-off views are the optimistic side, the largest moves are
that setup (+14.3 ps at SS), the hold of ``scan_in[6]`` (+6.8 ps at SS)
and the early clock-to-output of ``scan_out[0]`` (9.9 ps earlier at SS,
3.6 ps at FF). The tile alone keeps positive slack both ways (setup at SS
17.8 against 22.7 ps, hold at FF 9.3 against 9.6 ps).

Estimates and the SRAM
~~~~~~~~~~~~~~~~~~~~~~

The platform gives ``fakeram_256x128`` an abstract and a typical timing
view alone, with no layout. Everything that rests on them is an
estimate:

- The top's GDS holds the SRAM as a cell of that name with its outline
  on the boundary layer alone, so the SRAM is a black box there, as it is
  in the sign-off's DRC and LVS. You must merge the SRAM's own layout
  under the same cell name.
- Paths into and out of the SRAMs are timed at SS and FF from the typical
  view, with 10% taken off or added to the SRAM's own delays. This
  applies to the top's timing, to flat timing and to the clock trees,
  which load each SRAM's clock pin as the typical view gives it.
- Power and IR drop count each SRAM at the power that the specification
  gives (Static IR drop, under Sizing), not from a model.
- The top's routing over the SRAMs (M5 straps and M6 and M7 wires)
  follows the abstract, which blocks M1 to M4.

Placing the block
-----------------

Pins
~~~~

All 601 ports lie on the south edge (y = 0) on M5, grouped by interface,
with about 2 um between groups. Within a group they are at least five
tracks (0.24 um) apart, and wider where a port is moved on to keep three
tracks clear of an M5 supply strap (see Static IR drop in
:doc:`specification`). The floorplan writes the order and places to
``build/sca_top/pin_order.txt``:

.. list-table::
   :header-rows: 1
   :widths: 50 15 17 17

   * - Group
     - Ports
     - From x (um)
     - To x (um)
   * - ``s_axis_*``
     - 134
     - 10.188
     - 46.332
   * - ``m_axis_*``
     - 67
     - 48.348
     - 66.492
   * - ``ahb_*``
     - 86
     - 68.508
     - 91.212
   * - ``irq``
     - 1
     - 93.228
     - 93.228
   * - ``core_clk``, ``core_rst_n``, ``fab_clk``, ``fab_rst_n``
     - 4
     - 95.244
     - 95.964
   * - ``scan_en``, then ``scan_in[n]`` and ``scan_out[n]`` in pairs
     - 309
     - 97.980
     - 180.876

The router does not move ports, and it stops the flow if a port lies
within two tracks of a strap or of another port (run 040), so
``pin_order.txt`` is the pin list of the routed layout.

What you supply and keep clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Keep your wiring off the whole outline on every layer. The abstract
  blocks M1 to M9 over the block. M8 and M9 carry only the block's two
  supply meshes, and your bumps land directly on its M9 straps.
- Supply the bumps in the pattern below, and the SRAM layout (see
  `Estimates and the SRAM`_).
- Bring the signals to the south edge from the south, on M5.
- Drive both clocks and both resets as `Clocks and resets`_ describes.

Power and supply
----------------

Power and drop are analysed at TT, at the supply that Static IR drop in
:doc:`specification` gives. The power comes from the benches' sustained
workload on the routed netlists (``+test=workload`` of each level), and
the drop from the static analysis of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Level
     - Power at the workload
     - Static drop on VDD
     - Static drop on VSS
   * - ``sca_tile`` (run 039), from its M6 supply pins
     - 15.22 mW
     - 0.37% (2.6 mV)
     - 0.38% (2.6 mV)
   * - ``sca_top`` (run 056), from the bumps, with its tiles and SRAMs
     - 187.70 mW (187.84 mW in release 1.3)
     - 0.87% (6.1 mV)
     - 0.97% (6.8 mV)
   * - Both drops added
     -
     - 1.24%
     - 1.35%

The drops are read from ``build/signoff/sca_tile/ir/`` and
``build/signoff/sca_top/ir/``. The top counts every tile at the power of
the tile's own sign-off run and every SRAM at the specification's
figure. The added drops are an upper bound, because the worst points of
the two levels lie in different places. The top's worst point on both
supplies is the root buffer of a clock gate's tree (``clkbuf_0__13752_``)
in the spine between levels 1 and 2, 6 um east of the clock trunk, and no
longer the row of port buffers on the south edge, since every M5 strap
reaches the lowest rail there (run 040). Of the top's own 17.9 mW, the
clock network with its 702 gates takes 9.2 mW and the registers 5.4 mW
(run 056). The limits of each level
are derived in Sizing in :doc:`specification`.

Bump pattern
~~~~~~~~~~~~

The analysis assumes a bump of each supply every 40 um in both
directions, the two supplies offset by 20 um. In the block's coordinates,
from its south-west corner, VDD bumps lie at (5 + 40i, 5 + 40j) um and
VSS bumps at (25 + 40i, 25 + 40j) um. Each bump is fed as five points
4 um apart along its M9 strap, because one point would overstate the drop
of a pad about 16 um wide (``signoff/sca_top.sources.toml``, which
``flow/top/pdn.tcl`` writes from ``TOP_BUMP_PITCH`` and
``TOP_BUMP_OFFSET``).

The M9 straps (see Static IR drop in :doc:`specification`) run north to
south, VDD centred on x = 5 + 8k um and VSS on x = 9 + 8k um. A bump
array shifted north or south, or east or west by a multiple of 8 um,
still lands every bump on a strap of its own supply, but the drop must
then be analysed again with the bumps where they are.

Clocks and resets
-----------------

``core_clk`` is the LPDDR5X controller clock divided by eight, 1,066.625
MHz or slower, and ``fab_clk`` the fabric clock. The two need no relation.
Both reset pins are asynchronous and are synchronized inside, so they can
come from any reset controller. Hold each reset low for at least its
minimum length with both clocks running, and start bus and stream
traffic only after each side has left reset (Clocks and resets in
:doc:`specification`).

You can reset either side alone. A core reset aborts a running layer
(STATUS.ABORTED) and keeps the SRAM contents. A fabric reset clears the
registers and makes the core side drop any layer and all partial sums.

Port budgets
~~~~~~~~~~~~

Each budget is the part of the period that your logic may take outside
the block, counted from the clock edge as it arrives, on average, at the
block's own registers. Every minimum delay is 0. The budgets are set in
``constraints/sca_top.sdc`` and held by ``signoff/sca_top.toml`` and its
limits.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 17 17

   * - Ports
     - Clock
     - Direction
     - ``func``
     - ``shift``
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tlast``,
       ``s_axis_tdest``
     - ``core_clk``
     - input
     - 420 ps
     - 420 ps
   * - ``s_axis_tready``
     - ``core_clk``
     - output
     - 380 ps
     - 380 ps
   * - ``m_axis_tready``
     - ``core_clk``
     - input
     - 420 ps
     - 420 ps
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``
     - ``core_clk``
     - output
     - 380 ps
     - 380 ps
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - ``fab_clk``
     - input
     - 1,250 ps
     - 1,250 ps
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``, ``irq``
     - ``fab_clk``
     - output
     - 1,250 ps
     - 1,250 ps
   * - ``scan_in[0..151]``, ``scan_out[0..151]``
     - ``core_clk``
     - both
     - 10 ps, as they carry nothing
     - 5 ns, half the period
   * - ``scan_in[152..153]``, ``scan_out[152..153]``
     - ``fab_clk``
     - both
     - 10 ps
     - 5 ns
   * - ``scan_en``
     -
     - input
     - held at 0, not timed
     - held at 1, not timed
   * - ``core_rst_n``, ``fab_rst_n``
     - own clock
     - input
     - Arrival 0, at most one ``core_clk`` period to the synchronizers,
       no hold check
     - as ``func``, with the shift period

Every input is timed as driven by a BUFx4_ASAP7_75t_R, the clock ports
included, and every output as loaded with 10 fF. With a weaker driver or
a larger load, time the block again from its hand-off views.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the clocks' arrival at the block's own
registers, not from the clock ports, so you must know how long each
clock takes to get from its port to those registers. Launch the inputs
and capture the outputs with a clock that reaches your registers at the
same time as the block's, or take the difference from the budget. The
timing views carry these delays in their arcs.

``core_clk`` enters one buffer at its port and runs up the spine's
centre line on M7 as a trunk of BUFx16f buffers (SLVT) and equal runs,
none longer than 68 um between two buffers (Clock trunk in
:doc:`specification`). At the middle of each level a tap on the centre
line drives the tree of that level, which reaches both tiles' clock pins,
the spine's registers and both SRAMs. The south band hangs on level 0's
tap. Every tap lies behind eight BUFx16f and 491.6 um of wire from the port, so
the four levels see about the same delay. ``fab_clk`` has one buffer at
its port and one tap at the middle of its registers, 107 um away, and
from release 1.5 on a held delay stage of the same buffer between the tap
and its tree. Inside each tile, the tile's own tree runs from its clock
pin to its registers. In the top, 702 clock gates (``ICGx5``) each drive
4 to 16 registers that load on one enable, and those whose registers lie
more than 25 um apart drive a small tree of their own. The trees below
the taps are balanced against the gated ones. The interface registers on
the port paths have no gate.

The table gives the late arrival of each clock edge, from the clock port
to each group of sinks, with the sign-off derates, in ``func``, at SS,
TT and FF. It comes from ``make top-clock-report`` on the routed top
(``build/sca_top/clock/``), timed flat with each tile's own netlist and
parasitics and the top's SPEF of the hand-off. The port register rows
give the arrival at the registers that the ports reach in one stage. The
port budgets count from the mean over them (see `Port budgets`_).

The reference arrivals are those that the specification derives from
the planned trunk (Clock trunk), the same as release 1.4's, and ``make
top-final-check`` holds the layout's means within 10 ps of them at SS and
FF:

.. list-table:: Reference mean arrival (ps, late), derived, and the layouts of releases 1.4 and 1.5
   :header-rows: 1

   * - Clock, registers
     - SS derived
     - SS 1.4
     - SS 1.5
     - FF derived
     - FF 1.4
     - FF 1.5
   * - ``core_clk``, port registers
     - 568.7
     - 573.5
     - 572.0
     - 362.0
     - 365.3
     - 364.0
   * - ``core_clk``, top registers
     - 569.2
     - 574.8
     - 574.9
     - 361.5
     - 369.0
     - 368.8
   * - ``fab_clk``, port registers
     - 203.2
     - 184.9
     - 202.5
     - 126.7
     - 116.9
     - 128.8
   * - ``fab_clk``, top registers
     - 204.5
     - 186.5
     - 204.3
     - 128.2
     - 118.6
     - 130.6

Release 1.4's ``fab_clk`` came 18 ps early at SS, outside the band,
because the tree builder gave the tree below its tap one level less than
the derivation assumed. Release 1.5's delay stage puts that level in, so
``fab_clk`` now reaches its port registers 17.6 ps later at SS and
11.9 ps later at FF than in release 1.4. If you counted ``fab_clk`` from
release 1.4's layout figures, as its notes told you to, move your AHB and
``irq`` timing by these amounts, or take the new views (see `Changes
against release 1.4's views`_). ``core_clk`` stays within 1.5 ps of
release 1.4's means. These port registers are the clock report's: the 231
interface registers, 24 top registers on scan ports and the 128
registers inside the tiles that the tiles' scan ports reach. The
agreement check and sign-off's own mean take the 253 of them that are top
registers. Sign-off's own mean (the middle of early and late over the
top's registers) is given with the release run in the README, and the
hand-off SPEF and sign-off read the same figure (``make
clock-agreement``).

.. list-table:: Clock insertion delay (ps), min / mean / max
   :header-rows: 1
   :widths: 34 10 19 19 18

   * - Clock, sinks
     - Sinks
     - SS
     - TT
     - FF
   * - ``core_clk``, port registers (interface and scan)
     - 381
     - 547.9 / 572.0 / 605.5
     - 421.0 / 437.0 / 460.4
     - 352.2 / 364.0 / 384.6
   * - ``core_clk``, interface port registers
     - 231
     - 573.8 / 576.9 / 586.4
     - 436.2 / 439.1 / 445.3
     - 361.5 / 364.5 / 368.2
   * - ``core_clk``, top registers
     - 11,413
     - 543.3 / 574.9 / 610.4
     - 417.7 / 441.1 / 473.1
     - 349.6 / 368.8 / 401.3
   * - ``core_clk``, tile clock pins
     - 8
     - 329.8 / 334.2 / 340.0
     - 263.2 / 266.6 / 270.3
     - 229.3 / 232.2 / 234.8
   * - ``core_clk``, tile registers
     - 50,128
     - 551.4 / 564.6 / 578.1
     - 422.4 / 434.6 / 446.9
     - 352.8 / 364.4 / 377.3
   * - ``core_clk``, SRAM clock pins
     - 8
     - 564.7 / 575.5 / 587.0
     - 432.9 / 440.2 / 445.7
     - 359.8 / 366.6 / 370.4
   * - ``fab_clk``, port registers (all interface)
     - 372
     - 200.2 / 202.5 / 205.1
     - 152.2 / 154.8 / 156.4
     - 126.0 / 128.8 / 130.6
   * - ``fab_clk``, all its registers
     - 480
     - 198.3 / 204.3 / 218.6
     - 152.2 / 156.5 / 169.7
     - 126.0 / 130.6 / 144.0

Changes against release 1.4's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is a new layout of the top with the same ports, pins and
budgets. Its hold is repaired on sign-off's wires with delay cells and no
padding, so its input ports carry less delay than release 1.4's, and
``fab_clk`` arrives later. The table compares the views of the two
layouts (``flow/study/arrival/view_arcs.py``), as the change of each arc,
mean and range over the ports and both edges, in ps. A positive setup or
hold change asks more of your side of the port; a positive
clock-to-output change delivers later.

.. list-table::
   :header-rows: 1
   :widths: 36 12 18 12 18

   * - Ports, arc
     - SS mean
     - SS range
     - FF mean
     - FF range
   * - AHB inputs (``ahb_haddr``, ``hwdata``, ``hsize``, ``htrans``, ``hsel``, ``hready``, ``hwrite``), hold
     - +17.2
     - -54.7 to +37.6
     - +11.5
     - -13.5 to +24.5
   * - AHB inputs, setup
     - -14.3
     - -47.8 to +65.5
     - -9.6
     - -30.6 to +17.4
   * - ``ahb_hrdata``, ``hreadyout``, ``hresp``, clock to output
     - +16.0
     - -9.9 to +32.7
     - +11.1
     - +0.5 to +18.7
   * - ``irq``, clock to output
     - +30.9
     - +29.4 to +32.5
     - +18.6
     - +17.0 to +20.1
   * - ``s_axis`` inputs, hold
     - +53.9
     - +7.0 to +85.2
     - +26.5
     - +2.5 to +39.7
   * - ``s_axis`` inputs, setup
     - -60.4
     - -106.8 to -4.9
     - -29.9
     - -45.9 to -2.4
   * - ``s_axis_tready``, clock to output
     - -12.3
     - -14.2 to -10.4
     - -2.6
     - -4.6 to -0.7
   * - ``m_axis_tready``, hold
     - +57.1
     - +53.4 to +60.9
     - +28.1
     - +25.9 to +30.3
   * - ``m_axis_tready``, setup
     - -31.8
     - -39.9 to -23.6
     - -17.0
     - -18.3 to -15.7
   * - ``m_axis`` outputs, clock to output
     - -4.4
     - -81.6 to +41.6
     - -2.8
     - -33.7 to +13.5
   * - ``scan_in``, hold
     - +2.7
     - -88.8 to +133.3
     - -0.5
     - -46.5 to +46.9
   * - ``scan_in``, setup
     - -3.6
     - -136.2 to +91.7
     - +0.1
     - -52.7 to +59.9
   * - ``scan_out``, clock to output
     - +0.0
     - -164.4 to +163.1
     - -1.4
     - -68.3 to +56.4

The input ports' hold arcs grow because release 1.4's repair padded each
of them with five or six buffers beyond what the budget asks; release
1.5's meets the budget's minimum input delay of 0 from the mean arrival
with 5 ps to spare, as sign-off checks it. If you drive these inputs
within the budget, nothing changes for you; if you relied on release
1.4's views, take the new ones. The scan ports' arcs move by up to
164 ps either way at SS, within the half period that shift gives them.
The views' comparison arc by arc at SS and FF is in run 061.

Running a layer
---------------

1. Load the fibers. Send one ``s_axis`` packet per buffer, with
   ``s_axis_tdest`` naming the buffer and ``s_axis_tlast`` on the last
   word. A packet always starts at word 0.
2. Write TAPS, WSTART[0..5], ASTART[0..7], SCALE[0..5] and CTRL
   (ACCUMULATE, RELU, IRQ_EN).
3. Write CTRL with START set. An ERROR response means that the core side
   is in reset.
4. Wait for ``irq`` or poll STATUS until BUSY falls. With release 1.1,
   ``irq`` also rises when the start was refused with SETTINGS_ERROR,
   so check that bit before you wait for results. Take the layer's
   result beats from ``m_axis``, with ``m_axis_tlast`` on the last.
5. Read STATUS for FORMAT_ERROR and OVERFLOW, and the counters if you
   need them. Write 1 to DONE to clear it and ``irq``.

A layer whose fibers do not fit the buffers runs in passes. Start each
pass but the last with ACCUMULATE set, reload the buffers between passes,
and start the last pass with ACCUMULATE clear. Accumulate passes end with
DONE and send no beat. How many products the sums hold exactly over all
passes is given under Arithmetic in :doc:`specification`, and
STATUS.OVERFLOW reports a pass beyond that.

Scan
----

The block has full scan, in chains of at most 500 flops, each within one
clock (the chains are numbered in :doc:`interface`). To shift, hold
``scan_en`` at 1, run both clocks at 100 MHz, drive ``scan_in`` and read
``scan_out`` within the scan ports' budgets (see `Port budgets`_). A bit
driven on ``scan_in[n]`` appears on ``scan_out[n]`` after as many shift
cycles as the chain holds flops.
Every scan flop has an inverting output alone, so a chain of odd length
returns the bit inverted and a chain of even length returns it as
driven.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Chains
     - Flops
     - Polarity at ``scan_out``
   * - 16t to 16t+9 of tile t
     - 383
     - inverted
   * - 16t+10, 16t+11, 16t+12 and 16t+15 of tile t
     - 388, 400, 382 and 474
     - as driven
   * - 16t+13 and 16t+14 of tile t
     - 387 and 405
     - inverted
   * - 128 to 140
     - 476
     - as driven
   * - 141 to 151
     - 475
     - inverted
   * - 152 and 153 (``fab_clk``)
     - 240
     - as driven

The lengths are those of the chain lists of the tile of run 039 and the
top of runs 056 and 061, the same as release 1.2's, and the polarity
follows from the length. In release 1.1 the top's chains 128 to 146 held 475 flops
and 147 to 151 held 474. Release 1.2 adds the 18 spare flops to them,
and orders each chain by clock gate: a gate's flops follow one another,
so that a chain enters each gate's group once. The chains keep their
ports and clocks. ``make scan-shift SCAN_STAGE=6_final`` shifts every
chain of both final netlists in simulation. The longer chains of the
tile are those on which the clock tree stage put register clones, so
their lengths change whenever the clones do.

Chain lists. Build your test patterns from ``sca_top_chains.txt`` and
``sca_tile_chains.txt`` of the hand-off. ``flow/scan_trace.py`` writes
them by tracing each chain in the routed netlist, from its ``scan_in``
through each flop's SI and QN to its ``scan_out``, and the scan shift
check, the spare check and the target check read the same lists.
Release 1.5's chains are release 1.4's, flop for flop: its placement and
stitch are unchanged, and the two traced lists are equal. Lines that
begin with ``#`` are comments; at the top they also name the tile that
carries chains 0 to 127 as its own chains 0 to 15, which
``sca_tile_chains.txt`` lists.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Line
     - Fields
   * - ``chain``
     - index, scan-in port, scan-out port, ``length`` L, ``clock`` C,
       ``inverters`` (inverter cells on the links), ``inverted_links``
       (the links with an odd number of them, each given by the flops
       ahead of it, or ``none``), ``polarity`` (``inverting`` or
       ``noninverting``, ``scan_out`` against ``scan_in``)
   * - a flop, indented
     - instance name and cell, in shift order from ``scan_in``

The flop k places from ``scan_in`` (counting from 0) holds the bit
driven on ``scan_in`` inverted k times, and once more for each inverted
link at or before position k. Every link of both levels has an even
number of inverters, so ``inverted_links`` is ``none`` on every chain.

What ``scan_en`` does:

- It selects the scan input of every scan flop.
- It is the test enable of every PE's clock gate and of every clock gate
  of the top, so while it is 1 every gate passes the clock and every
  flop shifts.
- It gates every ``scan_out``, which stays low while ``scan_en`` is 0.

``scan_en`` is held constant in both modes by case analysis, so no path
from it is timed. Change it only between shift sequences, with the clocks
stopped. Capture cycles run with ``scan_en`` at 0, which the functional
mode times. The flops have synchronous resets or none, so the reset pins
do not disturb a shift. The SRAMs are not on the chains, and their
enables follow the shifted values, so their contents are lost in a scan
test. Load the buffers again afterwards.

The 1,200 MHz grade
-------------------

The 1,200 MHz grade is a second hard block with the same function, for
an engine that runs ``core_clk`` at 0.8333 ns. It is released as release
1.6, beside release 1.5, which stays as it is. Its module is still
``sca_top``, and ``make handoff`` gathers its views in
``build/handoff_1200/`` under the same file names as release 1.5's in
``build/handoff/`` (``make GRADE=1200 handoff`` gathers the grade's
alone). You place one grade or the other, never both under one name.

.. list-table:: The grade against release 1.5 (release 1.6's layouts, runs 066 to 068)
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.5
     - 1,200 MHz grade
   * - ``core_clk`` in ``func``
     - 0.9375 ns
     - 0.8333 ns
   * - Outline (LEF ``SIZE``)
     - 190.728 x 557.820 um
     - 189.648 x 553.500 um
   * - Ports and pin order
     - on the south edge
     - the same ports in the same order, each pin 0 to 1.34 um further
       west
   * - Scan chains
     - ``sca_top_chains.txt``, ``sca_tile_chains.txt``
     - the same scan ports; the chains are traced from the grade's own
       netlists and hold its own clones (``sca_tile_clones.txt``)
   * - Port budgets
     - 420 and 380 ps on the streams, 1,250 ps on AHB-Lite and ``irq``
     - the same, in picoseconds
   * - Reference arrivals (late mean at the port registers, SS and FF)
     - ``core_clk`` 568.7 and 362.0 ps, ``fab_clk`` 203.2 and 126.7 ps
     - the same references
   * - ``core_clk`` at the port registers, SS and FF
     - 572.0 and 364.0 ps
     - 568.4 and 367.4 ps
   * - ``fab_clk`` at the port registers, SS and FF
     - 202.5 and 128.8 ps
     - 203.1 and 125.9 ps
   * - Power at the workload, static drop
     - 187.5 mW, 0.94%
     - 208.5 mW, 0.91%
   * - Bumps
     - ``signoff/sca_top.sources.toml``
     - ``signoff/sca_top_1200.sources.toml``, the same pitch and offset
       on the new outline

Both grades keep one clock plan: the grade's top delays its interface
port registers' clock with short buffer chains so that their mean
arrival meets release 1.5's references at SS and FF (specification,
Release 1.6: the grade closed). Its port arcs therefore differ from
release 1.5's by the paths behind each port, which repair built for the
shorter period, and not by a moved clock. Mean moves of the Liberty
arcs, grade less release 1.5, over each table's entries
(``flow/study/arrival/view_arcs.py`` on the two ``make handoff`` views):

.. list-table:: Port arcs, grade against release 1.5, mean of the rise tables, ps
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port, arc
     - SS
     - FF
     - Ports
   * - ``s_axis_tdata`` setup / hold
     - +8.7 / -6.4
     - -1.6 / +3.6
     - 128
   * - ``s_axis_tvalid`` setup / hold
     - -42.3 / +13.8
     - -13.7 / +5.5
     - 1
   * - ``s_axis_tready`` clock to output
     - -169.9
     - -68.8
     - 1
   * - ``m_axis_tdata`` clock to output
     - -110.9
     - -37.3
     - 64
   * - ``m_axis_tvalid`` clock to output
     - -79.4
     - -33.8
     - 1
   * - ``m_axis_tready`` setup / hold
     - -48.1 / +2.7
     - -31.3 / +8.2
     - 1
   * - ``ahb_haddr`` setup / hold
     - +38.1 / +1.1
     - +10.8 / -1.4
     - 10
   * - ``ahb_hwdata`` setup / hold
     - -45.5 / +1.9
     - -20.6 / -1.0
     - 32
   * - ``ahb_hrdata`` clock to output
     - +21.2
     - +5.4
     - 32
   * - ``irq`` clock to output
     - -113.7
     - -60.4
     - 1

A negative move is an earlier output or a smaller setup need. Take the
grade's own Liberty views for the engine's timing, never release 1.5's
scaled to the new period.
