053 Release 1.3: irq on WRITE_IGNORED, on release 1.2's spare cells
====================================================================

Releases up to 1.2 do not raise ``irq`` on WRITE_IGNORED, so a START
that meets a running layer, or the very edge that sets DONE, leaves a
driver that took the interrupt for DONE waiting for a layer that never
started. Release 1.3 adds WRITE_IGNORED to the sources of ``irq``. The
change is made on release 1.2's routed top in metal alone: one spare
AO21x1 is taken off its tie and wired into the next state of
``u_regs.irq``, and no cell is added, removed, moved or resized.

The patches
-----------

``eco/rtl.patch`` changes one line of ``rtl/top/sca_ahb_regs.sv`` in the
copy that ``make eco-sources`` makes:

.. code-block:: diff

   -      irq <= irq_en_next && (done_next || aborted_next || settings_error_next);
   +      irq <= irq_en_next && (done_next || aborted_next || settings_error_next || write_ignored_next);

``eco/tb.patch`` adds WRITE_IGNORED to the bench's sources of ``irq``
and a directed task, run alone by ``+test=ignored`` and after a fabric
reset by ``+test=interrupt``, since sign-off allows the bench twelve
runs. It holds a ReLU layer's first result beat so that BUSY stays 1,
then writes START with IRQ_EN at 0 and at 1, writes TAPS, WSTART, ASTART
and SCALE while BUSY, and writes CTRL with IRQ_EN alone (RELU 0), which
sets WRITE_IGNORED and raises ``irq`` with BUSY still at 1. It moves a
second START one cycle at a time after the first result beat until the
START lands in the edge that sets DONE (STATUS 0x82, third try), and
checks that ``irq`` stays high after the W1C of DONE until WRITE_IGNORED
is cleared. It ends with a fabric reset that lowers ``irq`` at the third
edge. ``irq`` is checked after every ``fab_clk`` edge around each write.

``make eco-run-check`` runs both on release 1.2's RTL and on the patched
RTL:

.. code-block:: text

   eco: +test=ignored on release 1.2's RTL
   BENCH FAIL 292 errors in test ignored
   eco: +test=ignored on the patched RTL
   BENCH PASS
   eco: +test=interrupt on release 1.2's RTL
   BENCH FAIL 291 errors in test interrupt
   eco: +test=interrupt on the patched RTL
   BENCH PASS

The first error on release 1.2's RTL is ``IRQ_EN set with
WRITE_IGNORED: irq 0 after fab_clk edge 677, expected 1``. All twelve
runs pass on the patched sources (7.1 s together in the simulator).
Four altered copies of the patched RTL were tried, and the combined
``+test=interrupt`` run failed on each: ``irq`` an edge late (16
errors), falling while WRITE_IGNORED stands once BUSY is 0 (14), IRQ_EN
taken from the register rather than the write (4) and WRITE_IGNORED
unmasked by IRQ_EN (12).

The cone and the spare
----------------------

``make eco-route`` builds release 1.2's routed top from commit c19d119
in ``build/release-1.2`` (``make eco-base``), finds its tile equal to
this checkout's byte for byte, synthesizes the patched RTL with release
1.2's settings (35,908 cells, 702 clock gates, as release 1.2) and runs
the spare search (``build/sca_top_eco/patch.txt``):

.. code-block:: text

   eco patch: u_regs.irq: layout u_regs.irq$_DFF_P_/D on _27352_, 35 registers read, 42 layout nets to build on
   eco patch: u_regs.irq: 24 mappings on 1 gates in 3587146 trials
   eco patch: u_regs.irq: spare_7_7, 77.8 um to the pins they join
   used spare_7_7 AO21x1_ASAP7_75t_R A1=_26884_ A2=_26881_ B=_27352_ Y=eco_net_0

The new cone of ``u_regs.irq`` did not contain the next states of
IRQ_EN and WRITE_IGNORED as nets, because synthesis built it from other
pieces. Both registers are ungated, so their data nets (``_26884_`` and
``_26881_``) are those next states, and the search found the new next
state as one AO21 over them and the old next state (``_27352_``). The
24 matches are that AO21 with A1 and A2 swapped and the AO22s with a
pair on the tie, all one gate. Group 7 sits on the spine, above the
AHB registers, and its AO21x1 is 17.7, 21.2 and 19.1 um from the three
drivers and 19.8 um from the register, the nearest of the 18 groups.

``flow/eco/rewire.tcl`` lifted dont_touch on ``spare_7_7`` alone,
moved its three inputs off ``spare_7_low_1``, gave its output the new
net ``eco_net_0`` and moved the register's D onto it. It found all
528,653 cells with the same master, place, orientation and status as
before, 287 other spare cells still dont_touch, and no open input or
second driver. The router wired the five changed nets in about a second
with no violation:

.. code-block:: text

   flow: 5 nets to route: _26881_ _26884_ _27352_ eco_net_0 spare_7_low_1
   [INFO DRT-0199]   Number of violations = 0.
   flow: changed nets' shapes by layer: M2 27 M3 21 M5 9 M4 14 M4/M5 12 M3/M4 14 M2/M3 23 M1/M2 16 M6 1 M5/M6 2

The change's wires use M1 to M6 and V1 to V5 (``eco_layers.txt``).
Release 1.2 had these nets on M1 to M3. The router was given the
design's signal layers, M2 to M7, and ``[frozen]`` holds M8, M9, V7 and
V8. A comparison of the two DEFs net by net found exactly these five
nets changed. ``doc/images/sca_top_eco.png`` (``make eco-picture``)
shows the window around the spare with the five nets' wires alone.

Before and after
----------------

The figures come from ``signoff run signoff/sca_top_eco.toml --record``
on the working tree (SIGNOFF PASS, 30 checks, which wrote the
``sca_top_eco`` rows of ``runs/signoff.csv``) against run 051, and from
the ECO's own checks. Mutants caught are 29 of 30 and 18 of 20, with
release 1.2's three survivors (14, 91 and 95).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 051)
     - Release 1.3
   * - Setup slack, func SS / FF (sign-off)
     - +92.6 / +267.4 ps
     - +92.6 / +269.4 ps
   * - Setup slack, shift SS / FF
     - +3,562.5 / +4,275.9 ps
     - +3,562.6 / +4,273.9 ps
   * - Hold slack, FF / SS, both modes
     - +11.5 / +33.3 ps
     - +11.5 / +33.3 ps
   * - ``u_regs.irq`` data pin, setup SS / hold FF (sign-off)
     - +505.6 / +76.6 ps
     - +425.5 / +91.6 ps
   * - ``u_regs.irq_en`` data pin, setup SS (sign-off)
     - +641.6 ps
     - +612.8 ps
   * - Flat timing, func SS / func FF / shift SS / shift FF
     - +23.1 / +9.3 / +26.1 / +9.3 ps
     - +23.1 / +9.3 / +26.1 / +9.3 ps
   * - Power at the workload
     - 187.84 mW
     - 187.84 mW
   * - Static drop, VDD / VSS
     - 0.69 / 0.86%
     - 0.69 / 0.86%
   * - Cells routed / cell area / wire length
     - 49,189 / 8,163.2 um2 / 1,016,801 um
     - 49,189 / 8,163.2 um2 / 1,016,876 um
   * - Spare gates used
     - 0 of 198
     - 1 of 198
   * - Mean clock arrival at the top's registers, SS (sign-off)
     - 565.8 / 200.7 ps
     - 565.8 / 200.7 ps

The changed path lost 80.1 ps of setup slack at SS, which the
specification's derivation for an x1 spare at the reach (90 ps for the
spare's stage, 120 to 150 ps with the source net's new load) bounds,
and ``irq_en``'s data pin lost 28.8 ps to its longer net. Every other
figure is release 1.2's within sign-off's rounding. Sign-off's
``frozen`` check against release 1.2's routed DEF found the base
layers, ports, pins, pin order, outline and clock tree unchanged and
nothing on M8, M9, V7 or V8:

.. code-block:: text

   cells_added 0 (at most 0)
   cells_removed 0 (at most 0)
   cells_moved 0 (at most 0)
   cells_resized 0 (at most 0)
   nets_rerouted 5 (at most 8)

Own checks on the changed top
-----------------------------

- ``make eco-eqcheck``: the routed netlist is equivalent to the patched
  RTL, with the tiles and SRAMs as black boxes and ``scan_en`` at 0.
- ``make eco-final-check``: 53 of 53 items, the same as release 1.2's
  routed top, against release 1.1's floorplan.
- ``make eco-spare-check``: 15 of 15. The new items ``used`` (one used
  spare wired as the patch records) and ``dont touch`` (287 unused
  spare gates, ties and flops dont_touch, the used one free) were seen
  to fail on an edited record that names ``spare_7_9`` and a list with
  ``spare_3_4`` freed, and ``used`` on release 1.2's layout:

  .. code-block:: text

     FAIL used: 1 used spare gate wired as the ECO records (spare_7_9), 1 rewired in the DEF, 6 faults: spare_7_7 rewired but not recorded, spare_7_9 is AO22x1_ASAP7_75t_R, ...
     FAIL dont touch: 285 unused spare gates, ties and flops dont_touch, 1 used and free, 3 faults: spare_3_4 unused and free, spare_7_7 unused and free, spare_7_9 used but dont_touch

- ``make eco-flat-timing``: as in the table.
- ``make eco-scan-shift``: all 154 of the top's chains shifted on the
  routed netlist with the routed tiles, 128 to 151 of 475 or 476 flops
  and 152 and 153 of 240, as in release 1.2.
- ``make eco-xcheck``: ``XCHECK PASS sca_top`` on the patched RTL.

The views
---------

``make eco-views`` wrote release 1.3's abstract, timing views and
constraints with the scripts of release 1.2, and ``make -C
build/release-1.2 tile-views top-views`` wrote release 1.2's. The LEF and
both modes' SDC are equal byte for byte. In the Liberty views, no table
value moved by more than 0.23 ps at SS, 0.14 ps at TT and 0.10 ps at FF
(``ahb_hwdata[3]``, whose setup and hold paths run through the rerouted
next state of IRQ_EN, then ``ahb_hwdata[4]`` and a few ``scan_out``
arcs), and 24, 20 and 19 of the 601 pins moved by more than 0.05 ps. At
TT the writer sampled the ``scan_out[78]`` arc from ``scan_en`` at five
input slews instead of four, and its values at the common points moved
by up to 1.4 ps. The ``irq`` output arc is unchanged, since the change
lies ahead of ``irq``'s register.

Not proved or not checked
-------------------------

The spare search is by random simulation, not a proof, and the result
rests on ``make eco-eqcheck`` and sign-off's ``equiv`` and ``rtl``
checks. The bench forces the START that meets DONE, but no run forces a
setting written in that edge. The bench's fabric reset task checks
``irq`` at the reset's third rising edge itself, before that edge's
update, so it would fail a correct design whose ``irq`` is high when
the reset comes. No run of release 1.2 or 1.3 reaches that case, and the
new task samples ``irq`` after each edge instead. The fix belongs in the
locked bench and is left for a later release. The two PE clock-gate
mutants and survivor 95 of release 1.2 are not touched by this change.
