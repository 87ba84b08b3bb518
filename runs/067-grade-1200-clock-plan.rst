067 The 1,200 MHz grade's top: the clock plan
==============================================

Run 063's routed ``sca_top_1200`` failed one item of ``make
top-final-check``: ``core_clk`` reached the port registers at 553.0 ps
(late mean) at SS, 15.7 ps before the reference of 568.7 ps, and at
359.3 ps at FF (reference 362.0 ps). This run finds why, on the tile of
run 066, and derives the plan that the released top was then laid out
against (run 068). The plan was committed at c5161cc, before that layout.

Method
------

``flow/study/clock_1200/run.sh`` traces the clock path of each port
register pin by pin, with the tiles as their timing views, and with
``SAMPLE=20`` every 20th other register of the top (558). It read the
interface registers' mean exactly as the flow's clock report did (525.3
ps at SS in study A). The trial tops were laid out in their own build
folders from study A's placement, with the settings given, by ``make
GRADE=1200 TOP_BUILD=build/study_clk_X ... top-route``, and the flat
means come from the flow's clock report (``top-clock-report``).

Where the clock moved
---------------------

.. list-table:: ``core_clk`` at the 231 interface port registers, late mean, ps
   :header-rows: 1
   :widths: 26 18 18 18 20

   * - Top
     - Port to tap, SS / FF
     - Tap to register, SS / FF
     - Register, SS / FF
     - Buffers below the tap, per path
   * - Release 1.5
     - 265.7 / 188.4
     - 311.2 / 176.1
     - 576.9 / 364.5
     - 7: x16f 1, x12 0.9, x8 2.6, x4 2.5
   * - Run 063
     - 266.5 / 189.0
     - 280.3 / 167.6
     - 546.8 / 356.5
     - 7: x16f 1, x12 3.2, x8 1.8, x4 1.0
   * - Study A (run 066's tile, flow as at 2a85b84)
     - 264.4 / 187.1
     - 261.0 / 155.6
     - 525.3 / 342.7
     - 6: x16f 1, x12 2.5, x8 2.5

Hypotheses and what each showed:

* The trunk or its wires: the tap outputs lie within 2.2 ps of release
  1.5's at SS and 1.3 ps at FF. Not the cause.
* SLVT in the trees: every cell below the taps on these paths is LVT in
  all three tops (the trunk's own buffers are SLVT, as in release 1.5).
  Not the cause.
* The tile's latency: the tiles' registers reach 561.1 ps at SS in study
  A against 564.6 ps in release 1.5 (3.5 ps), and 361.7 against 364.4
  ps at FF. A small share.
* The leaf trees: the tap-to-register part is 30.9 ps shorter at SS and
  8.5 ps at FF in run 063, with the same seven levels but stronger
  buffers, and 50.2 and 20.5 ps shorter in study A, with one level less.
  A stronger buffer sharpens the edges, and the delay that slow edges
  cost is about three times larger at SS than at FF. The same shows over
  the sample of the top's other registers: the tap-to-register part is
  297.9 / 172.0 ps in release 1.5 and 284.7 / 168.0 ps in study A, with
  1,316 ``BUFx12`` and 1,208 ``BUFx4`` on the sampled paths against
  1,618 and 856. This is the cause: the tree builder's choice of cells
  for the grade's netlist.

Study A's flat means, against the references (568.7, 362.0, 569.2 and
361.5 ps for ``core_clk``; 203.2, 126.7, 204.5 and 128.2 ps for
``fab_clk``):

.. code-block:: text

   study A, SS: core_clk port registers 539.4 (-29.3), top registers 556.8 (-12.4)
                fab_clk  port registers 201.8 (-1.4),  top registers 202.3 (-2.2)
   study A, FF: core_clk port registers 350.5 (-11.5), top registers 361.2 (-0.3)
                fab_clk  port registers 124.8 (-1.9),  top registers 126.2 (-2.0)

Trials
------

.. list-table:: Trial tops on run 066's tile (flat late means, ps; ports = all port registers)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Trial
     - Ports SS
     - Ports FF
     - Top regs SS
     - Top regs FF
     - Routed
   * - A: flow unchanged
     - 539.4
     - 350.5
     - 556.8
     - 361.2
     - yes
   * - B1: ``BUFx4``, ``BUFx4`` ahead of the port registers
     - 569.4
     - 368.1
     - 557.5
     - 361.8
     - yes
   * - B2: ``BUFx2``, ``BUFx4``
     - 
     - 
     - 
     - 
     - overflow 1
   * - B3: ``BUFx4``
     - 
     - 
     - 
     - 
     - overflow 1
   * - C1: trees of ``BUFx8`` and ``BUFx4``, chain of B1, NDR half
     - (interfaces 648.3)
     - (interfaces 406.1)
     - (sample 589.5)
     - (sample 372.9)
     - yes
   * - C2: trees without timing, chain of B1, NDR half
     - 
     - 
     - 
     - 
     - stopped: ``fab_clk`` at 3 levels
   * - B4: chain of B1, NDR half
     - 571.1
     - 369.5
     - 559.3
     - 363.2
     - yes
   * - B5: chain of B2, NDR half
     - 568.4
     - 367.4
     - 561.3
     - 364.1
     - yes

C1 figures are from the trace sessions (interface registers, and the
sample of the top's other registers), not the flat report. On the routed
chain of B1 the interface registers moved by +50.1 ps at SS and +29.5 ps
at FF (0.59), and the chain's two cells took 60.1 and 34.3 ps on their
wires. Single cells in the libraries, each driving one buffer of its own
kind, give FF over SS of 0.59 to 0.60 for LVT ``BUFx4`` to ``BUFx16f``,
0.56 for ``BUFx2``, 0.52 to 0.53 for RVT buffers, 0.50 for the hold
cells and 0.64 for SLVT buffers (``flow/study/clock_1200/stage_delay.sh``).
The hold cells' lower ratio would centre the corners better, but they
are not clock cells, and the tree keeps the LVT buffers that it is
built of.

B2, B3 and C1 stopped at global routing with one horizontal track over
capacity in the gcell at (124.3, 230.3) um, the pin of tile 3's
``core_clk``. The net into the tiles (``clknet_leaf_0_core_tap_1_net``)
carried the tree's non-default rule (``CTS_NDR_1``), whose spacing took
the fifth track of four. With ``-apply_ndr half`` the nets into the tiles
route at the default rule (694 nets with the rule in B1, 319 in B4), and
B4, B5 and C1 routed.

Plan
----

* ``TOP_PORT_CLOCK_DELAY`` = ``core_clk {BUFx2_ASAP7_75t_L
  BUFx4_ASAP7_75t_L}``: B5, which leaves 9.7 ps of room at SS and 4.6 ps
  at FF for the port registers, against 6.3 and 2.5 ps for B4.
* ``TOP_CTS_NDR`` = half.
* The references stay release 1.5's (release 1.4's), for both clocks,
  corners and rows. The top's registers keep the least room (561.3 ps
  at SS against 569.2, 2.1 ps inside the band), because the grade's
  trees are faster at SS everywhere; meeting the reference more closely
  would mean slower trees under all 11,413 registers against the tiles',
  which C1 showed overshoots.
* ``fab_clk``: no chain and no delay stage; within 2.2 ps at both
  corners in A and B5.

The specification's section "Release 1.6: the grade closed" gives the
derivation, committed at c5161cc. The release layout of run 068 was then
built by ``make GRADE=1200 build-1200`` from that commit, and its
``6_final.def`` has the same SHA-256 as study B5's (c9539e94...), so the
plan's figures are the released top's. The same commit's ``make
release-digest-check`` rebuilt release 1.5's top from its clock tree
stage (no chain, the default rule) and found all six files equal.
