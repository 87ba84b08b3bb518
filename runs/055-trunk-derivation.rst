055 Clock trunk: routing trials, extraction and derivation
=========================================================

Release 1.3 left the top's clock arrival 16.2 ps apart between the
flow's extraction and sign-off's (run 052), with trunk input slews of up
to 103 ps at SS on sign-off's wires. This run tried the trunk's width,
spacing and layers in short routing trials on one placement, measured
both extractions on them, and wrote the derivation that the
specification's Clock trunk section gives. Every layout here is a trial
on the placement of the folded sources (release 1.3's RTL) and none is
signed. The trials' arrivals were not used in the derivation.

Tools and set-up: the router of ``tools/`` for the flow (8 threads
unless named), OpenROAD 26Q2 for the extraction as sign-off runs it (``signoff run
... --only parasitics`` on a copy of ``signoff/sca_top.toml`` naming the
trial's DEF), OpenSTA for the agreement sessions
(``flow/top/clock_agreement.tcl``), and ``flow/study/arrival/spef_nets.py``
for the nets' resistance, capacitance and Elmore delay.

Width on M6 and M7
------------------

``build/trial/trial.tcl`` (scratch) took the CTS database of a layout
with release 1.3's trunk, gave the trunk's eight nets a non-default rule
on M6 and M7 and the layer range M6 to M7 of their own, and
routed globally and in detail.

.. list-table::
   :header-rows: 1

   * - Rule (width, spacing)
     - Result
   * - 0.288 um, 0.288 um
     - 236 um of the rule's wire written as tapers at pins, and five
       violations left after 24 rounds of detailed routing
   * - 0.16 um, 0.16 um
     - clean; every trunk net on M7 at 0.16 um, with M6 jogs of 0.6 to
       4.9 um a net

On the 0.16 um trial the two extractions part (router's SPEF against
OpenROAD's, the same rules):

.. list-table::
   :header-rows: 1

   * - Net, to its load
     - Router: fF, ohm, Elmore ps
     - OpenROAD: fF, ohm, Elmore ps
   * - ``core_trunk_centre_lower_net``
     - 34.94, 629, 11.2
     - 22.38, 2,062, 22.9
   * - ``core_trunk_mid_net``
     - 30.79, 615, 8.2
     - 20.29, 1,894, 19.1
   * - ``core_trunk_south_net``
     - 29.41, 496, 7.3
     - 19.54, 1,754, 17.8
   * - ``fab_trunk_root_net``
     - 26.10, 461, 6.3
     - 16.04, 1,580, 13.5

OpenROAD's resistance is that of a 0.032 um wire of the same length
(12.5 ohm/um and the via stacks: 41.5 um of ``core_trunk_root_net`` read
704 ohm, against 686 ohm for 0.032 um), and its capacitance that of a
narrow wire too: the rules give M6 and M7 at 0.032 um alone. A wide rule
would therefore part the hand-off from sign-off by about 12 ps a net. The rule
keeps the layers' own width.

Spacing, repeaters and the two extraction engines
-------------------------------------------------

Trial t1 built a trunk by query in the flow's clock tree stage
(``flow/top/cts.tcl``, ``flow/top/trunk.tcl``): M7 at 0.032 um, a spacing
of 0.288 um on M6 and M7, repeaters on runs over 70 um, and BUFx16f in
SLVT, on the same placement. Its ``core_clk`` runs are those of the
derivation's 110 um, and its fabric run has a repeater that the
derivation's does not. On sign-off's extraction its ``fab_clk`` arrived
at 221.3 ps (middle, the top's registers), 31 ps later than the derived
190.3 ps, with the tap left to legalization. It routed clean (``make
top-route``, ``trunk wires: 13 nets, 0 faults``). Sign-off's extraction
of it against the router's, both on OpenSTA with the tile's view:

* Every trunk net carries 0.00 to 0.35 fF of coupling in both (6 to
  16 fF on release 1.3's trunk), and the two read the same resistance
  within 1%.
* OpenROAD reads 12 to 22% more ground capacitance on every trunk net,
  0.161 against 0.130 fF/um on the 54 um straight run of
  ``core_trunk_mid_net``. Each net's wire delay is 0.1 to 1.3 ps longer
  on sign-off's extraction, and the buffers see the larger loads: the
  taps' inputs arrive 10.8 to 13.3 ps later, and the mean middle arrival
  at the top's registers 10.4 ps later (529.4 against 539.8 ps). The
  slews at the trunk's inputs are 16 to 41 ps on both.
* The ground capacitance, not the coupling, now parts them. The 54 um
  run above crosses 351 M6 signal wires, 20 M6 supply straps and 13 M8
  straps. The rules give 2 x 7.58e-5 pF/um for M7 over M6 and under M8
  with no neighbour within 0.288 um, 0.152 fF/um, near OpenROAD's figure,
  and 2 x 6.54e-5 pF/um under M8 alone, 0.131 fF/um, the router's.
* The router's three older extraction engines read 8.24 fF on the same
  net against its present engine's 8.39 and OpenROAD's 10.20.
* Over 1,578 signal nets of the same layout with 85% or more of their
  wire on one layer, OpenROAD reads 6 to 7% less total capacitance than
  the router on M3 to M6 and 2% more on M7 (medians). The difference is
  largest on a wire with no neighbour.

The spacing does not close it. Two more trials changed the spacing
alone (``TOP_TRUNK_SPACING``):

.. list-table::
   :header-rows: 1

   * - Spacing
     - Largest trunk net difference
     - Top registers' mean, ``core_clk``, router / OpenROAD
   * - 0.032 um (the layer's own)
     - 3.09 ps
     - 540.6 / 550.3 ps (+9.7)
   * - 0.192 um
     - 1.16 ps
     - 524.2 / 533.8 ps (+9.5)
   * - 0.288 um (t1)
     - 1.27 ps
     - 529.4 / 539.8 ps (+10.4)

With the layer's own spacing the coupling comes back and one net parts
by 3.09 ps. With any spacing the ground capacitance keeps the mean about
10 ps apart, and shorter runs would not help enough: the extra 0.031
fF/um over the path's 492 um is about 15 fF, which the buffers and the
runs' own resistance turn into 9 to 10 ps, and halving every run would
add four buffer stages (about 90 ps of arrival) to save about 3 ps.

So the trunk keeps the spacing of 0.288 um, which leaves no coupling to
lump, and the flow takes the top's SPEF from OpenROAD's extraction with
the platform's rules and cut resistances (``flow/top/extract.tcl``), so
that the hand-off and sign-off read the same wires (run 056).

The clock agreement check on release 1.3
----------------------------------------

``make clock-agreement`` on release 1.3's layout (run 054's build: the
flow's ``6_final.spef`` against sign-off's ``parasitics/SS.spef``) fails
16 of its 43 items: six trunk nets part by 0.8 to 6.7 ps, the inputs of
``core_trunk_centre_lower``, ``core_trunk_centre_upper``,
``core_trunk_lower`` and ``core_trunk_upper`` see 86 to 103 ps on
sign-off's wires, and the means part by +16.2 ps over the top's
registers and +16.1 ps over the port registers of ``core_clk``:

.. code-block:: text

   registers        clock      count flow middle s-o middle    diff flow late  s-o late
   top registers    core_clk   11413       549.6      565.8   +16.2     589.0     606.1
   top registers    fab_clk      480       199.5      200.7    +1.2     214.4     215.7
   port registers   core_clk     254       559.2      575.3   +16.1     597.1     614.0
   port registers   fab_clk      372       198.6      199.6    +1.0     213.3     214.4
   clock agreement: 27 passed, 16 failed

Its means repeat run 052's.

The derivation
--------------

``flow/study/trunk/derive.py`` lays out the runs and repeaters from the
tap heights and the rules' values, and ``flow/study/trunk/trunk_sta.py``
times the planned path in ``sta``. Their figures are in the
specification's Clock trunk section. They were computed before the
layouts of run 056 were measured, and committed (3eef351) before the
layout that run 057 signs was built; t1's arrivals above were measured
before them and are not used in them:

.. code-block:: sh

   python3 flow/study/trunk/trunk_sta.py > build/derive/sta.tsv
   python3 flow/study/trunk/derive.py --old-spef RELEASE_1_3/signoff/sca_top_eco/parasitics/SS.spef \
       --sta-table build/derive/sta.tsv --reference build/derive/r13

where ``build/derive/r13`` holds ``make clock-agreement`` sessions on
release 1.3's layout at SS and FF (``CLOCK_AGREE_CORNER``). The planned
path's taps' inputs arrive at 221.1 ps (middle) at SS, with slews of 17
to 34 ps. On t1's layout the same inputs arrived at 227.9 to 233.9 ps on
sign-off's wires, where legalization had moved trunk buffers that the
plan put on one spot (the two centre buffers, and the repeaters beside
the taps of levels 1 and 2) and the router jogged to them on M6. The flow
now holds every trunk buffer on its site, and the taps' inputs arrive at
225.6 to 227.8 ps (run 056).

Not checked
-----------

- The trials' global-route estimates were not compared with the routed
  trunk.
- The trial with a spacing of 0.144 um was not kept: its first layout
  stopped on a shared file of a parallel run, and its figures equal t1's,
  so it may have been measured on t1's layout.
- Which extraction is closer to silicon was not judged.
