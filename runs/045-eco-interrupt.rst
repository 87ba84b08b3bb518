045 Release 1.1: irq on SETTINGS_ERROR, as an ECO on the routed top
=====================================================================

A driver that sets IRQ_EN and starts a layer while TAPS is still 0 gets
SETTINGS_ERROR, and neither DONE nor ABORTED follows. Release 1.0 raises
``irq`` on DONE and ABORTED alone, so the driver waits forever. Release
1.1 adds SETTINGS_ERROR to the sources of ``irq`` as an ECO on the
routed top of release 1.0 (``build/sca_top/6_final.odb``), with the RTL
and testbench of release 1.0 left as they are.

The patch
---------

``eco/rtl.patch`` changes one line of ``rtl/top/sca_ahb_regs.sv`` in the
copy that ``make eco-sources`` makes:

.. code-block:: diff

   -      irq <= irq_en_next && (done_next || aborted_next);
   +      irq <= irq_en_next && (done_next || aborted_next || settings_error_next);

``eco/tb.patch`` adds the run ``+test=interrupt`` to the top testbench.
It reads STATUS once a ``fab_clk`` cycle and checks ``irq`` against
IRQ_EN and the three sources after every edge around each write and
event. It covers each source with IRQ_EN 0 and 1, the rise at the edge
that sets the bit, the fall on W1C and on IRQ_EN cleared, two sources
with one cleared, and three STARTs refused during a core reset. It adds
lines only, so the eleven runs of release 1.0 are unchanged. The reference
model computes the layers' results and has no interrupt, so it needs no
patch.

The run on release 1.0's RTL and on the patched RTL
---------------------------------------------------

``make eco-interrupt-check`` runs the patched testbench's interrupt run
on both. On release 1.0's RTL it fails with 20 errors, the first where
IRQ_EN is set while SETTINGS_ERROR stands:

.. code-block:: text

   ERROR at   1576.55 ns: IRQ_EN set with SETTINGS_ERROR: irq 0 after fab_clk edge 630, expected 1 with STATUS 00000010 and IRQ_EN 1
   ERROR at   2351.55 ns: irq low with SETTINGS_ERROR left after W1C of DONE
   BENCH FAIL 20 errors in test interrupt

On the patched RTL it passes, in the simulator and in Verilator (0.43 s
and 0.11 s), and so do the other eleven runs. Two altered copies of the
patched RTL were also tried, one that raises ``irq`` an edge late and one
that lets it fall while SETTINGS_ERROR stands, and the run failed on
both. The check itself was seen to fail once on a bad input: with
``eco/rtl.patch`` removed from a clean clone, ``make
eco-interrupt-check`` stopped on the patched RTL's run.

The layout change
-----------------

``make eco-route`` synthesized the patched RTL with release 1.0's
settings (39,389 cells, against 39,928 for release 1.0, as synthesis
restructured other cones too) and mapped the new cone of ``u_regs.irq``
onto the routed top (``build/sca_top_eco/patch.txt``):

.. code-block:: text

   cells_added 1
   cells_removed 1
   added eco_cell_0 OA33x2_ASAP7_75t_R _68839_/Y
   removed _69927_ OA21x2_ASAP7_75t_L
   reused _17448_ _17435_
   reused _40903_ _41450_
   reused _40907_ _41462_
   reused _40918_ _41473_

Four nets of the new cone were found in the layout, the next states of
IRQ_EN, DONE and SETTINGS_ERROR (the data nets of their registers) and a
term of ABORTED's. The new OA33x2 takes them, and the OA21x2 that formed
the old next state drives nothing afterwards and was removed. The new
cell went to 90.67, 84.24 um with every start cell locked, and the
router wired the six changed nets in 2 s with no violation. The stages
took 12 s from the patch to the final database.

Before and after
----------------

The figures come from ``signoff run signoff/sca_top_eco.toml --record``
on the working tree (SIGNOFF PASS, 30 checks) against run 044, from the
ECO's own checks, and from the routed reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 044)
     - Release 1.1
   * - Setup slack, SS / hold slack, FF (sign-off)
     - +88.5 / +13.4 ps
     - +88.5 / +13.4 ps
   * - Flat timing, func SS / func FF / shift SS / shift FF
     - +23.1 / +9.3 / +27.8 / +10.7 ps
     - +23.1 / +9.3 / +27.8 / +10.7 ps
   * - ``u_regs.irq`` data pin, setup SS / hold FF
     - +492.1 / +79.0 ps
     - +470.5 / +90.7 ps
   * - Static drop, VDD / VSS
     - 0.71 / 0.77%
     - 0.714 / 0.766%
   * - Power at the workload
     - 196.85 mW
     - 196.85 mW
   * - Cells routed / wire length
     - 65,191 / 1,047,825 um
     - 65,191 / 1,047,833 um
   * - Routed top's own targets (``eco-final-check``)
     - 39 passed
     - 39 passed
   * - Mutants caught (all / control)
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

The data pin's slacks were read with OpenSTA on the top's netlist and
SPEF with the tile's timing views, without sign-off's 5% derates, in a
session that is not part of the flow. They show only that the changed
path keeps hundreds of picoseconds of setup slack and more hold slack
than before. Sign-off's own slack check covers the path with its
derates.

Sign-off's ``frozen`` check against ``build/sca_top/6_final.def`` found
no change to the ports, pin shapes, pin order, outline, clock tree or
the supply layers M8, M9, V7 and V8, and one removed start cell,
``_69927_``, listed under ``except``. Its figures, against the goals
that the specification derives:

.. code-block:: text

   cells_added 1 (at most 2)
   cells_removed 1 (at most 2)
   cells_moved 0 (at most 0)
   cells_resized 0 (at most 0)
   nets_rerouted 7 (at most 12)

The seven nets are the six that the patch stage rerouted and the old
data net, which it removed.

The placement stage refuses a start cell that moved, and was seen to
fail once: a copy of the patch with one start cell shifted by a site
stopped with ``eco: 1 start cells moved``.

Not proved or not judged
------------------------

The cone match is a search by random simulation, not a proof. The
result is proved by ``make eco-eqcheck`` (the routed netlist against
the patched RTL, with the tiles and SRAMs as black boxes and scan_en
held at 0), which found them equivalent in 10 s and, given release
1.0's RTL instead, found ``irq`` different. Sign-off's ``equiv`` check
compares it with the patched RTL's netlist (6 of 6), and its ``rtl``
check with the patched RTL, which leaves 1 of 42,023 compare points to
20,000 random cycles, as in release 1.0. The two PE clock-gate mutants that survive release 1.0's
draw survive here too. The top's layout picture is release 1.0's, since
the change is one cell. A CI dry run of this work (16 steps, with four
jobs beside a sign-off run) passed in 1,114 s.
