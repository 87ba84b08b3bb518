046 Release 1.1: make signoff from a clean checkout
===================================================

``make signoff THREADS=8`` was run on a fresh clone of commit c9a15e8,
with an empty ``build/``. It built release 1.0 from the RTL to GDS as
before, made the change of run 045 on its routed top, gathered the hand-off
views of release 1.1, ran every own check, and then
``signoff run signoff/sca_tile.toml --release`` and
``signoff run signoff/sca_top_eco.toml --release``. ``signoff/pending``
was empty. The run started at 21:24 and ended with exit 0 after
69 minutes. A CI dry run of commit 96f0b87 beside it (``.ci/run`` on a
clean clone with an empty HOME and four jobs) passed 16 of 16 steps in
1,085 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Hand-off (``make handoff``)
     - the tile's views of release 1.0 and the changed top's GDS, LEF,
       Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes and the
       record of the change; no constraint file reads another
   * - The change (``make eco-route``)
     - the same patch as in run 045: one OA33x2 added, one OA21x2
       removed, four nets reused
   * - Routed tile's targets (``tile-final-check``)
     - 11 passed, 0 failed
   * - Changed top's targets and clock report (``eco-final-check``)
     - 39 passed, 0 failed
   * - Equivalence with the patched RTL (``eco-eqcheck``)
     - equivalent (exit 0)
   * - Four-state check after reset (``xcheck-tile``, ``eco-xcheck``)
     - XCHECK PASS for the tile and for the patched top
   * - Flat timing of the changed top, four runs (``eco-flat-timing``)
     - met; worst +23.1 ps (func SS), +9.3 ps (func FF), +27.8 ps
       (shift SS), +10.7 ps (shift FF)
   * - Scan shift of the final netlists
     - 16 tile chains and 154 top chains pass
   * - Interrupt run on both releases' RTL (``eco-interrupt-check``)
     - 20 errors on release 1.0's RTL, BENCH PASS on the patched RTL
   * - ``signoff run signoff/sca_tile.toml --release``
     - SIGNOFF PASS, 28 checks passed, the record among them
   * - ``signoff run signoff/sca_top_eco.toml --release``
     - SIGNOFF PASS, 31 checks passed, ``frozen``, the ECO's goals and
       the record among them

.. code-block:: text

   SIGNOFF PASS sca_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sca_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's checks in the top's run:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
           note: placement: frozen.except allows 1 changes
   PASS  goals        7 of 7 items passed
   cells_added 1 (at most 2), cells_removed 1 (at most 2), cells_moved 0 (at most 0),
   cells_resized 0 (at most 0), nets_rerouted 7 (at most 12), die_area_um2 1.0639e+05 (at most 1.08e+05)
   PASS  record       19 of 19 items passed

The top's figures equal those of run 045 and of release 1.0's top (run
044): setup +88.5 ps at SS, hold +13.4 ps at FF, 196.85 mW at the
workload, 0.714% drop on VDD and 0.766% on VSS, 65,191 cells routed.

Sign-off noted what it did not prove or judge, as in release 1.0. The
RTL-to-netlist proof leaves 1 of 42,023 compare points of the top to
20,000 random cycles, which ``eco-eqcheck`` covers with a full proof
against the patched RTL. The DRC deck ran on a sample of the die's
windows, and the markers of the rules that stock blocks break too are
not judged. Paths and power through the SRAM rest on its typical-only
view. The two PE clock-gate mutants of release 1.0 survive in this draw
too (29 of 30, 19 of 20 caught). The excerpts are in
``runs/signoff-sca_top_eco.txt`` and ``runs/gatesim-sca_top_eco.txt``.
