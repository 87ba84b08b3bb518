044 Release 1.0: make signoff from a clean checkout
===================================================

``make signoff THREADS=8`` was run on a fresh clone of commit 6c56acb,
with an empty ``build/``. It built both levels from the RTL to GDS and
their hand-off views, ran every own check, and then
``signoff run signoff/sca_tile.toml --release`` and
``signoff run signoff/sca_top.toml --release``. ``signoff/pending`` was
empty. The run started at 16:01 and ended with exit 0 after 4,996 s
(83 minutes), part of it beside a CI dry run of commit 215472f (13 of 13
steps passed in 1,182 s with four jobs).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Hand-off (``make handoff``)
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both
       modes and the record of clones of both levels; no constraint file
       reads another
   * - Routed tile's targets (``tile-final-check``)
     - 11 passed, 0 failed
   * - Routed top's targets and clock report (``top-final-check``)
     - 39 passed, 0 failed
   * - Four-state check after reset (``xcheck``)
     - XCHECK PASS at both levels
   * - Flat timing, four runs
     - met; worst +23.1 ps (func SS), +9.3 ps (func FF), +27.8 ps
       (shift SS), +10.7 ps (shift FF)
   * - Scan shift of the final netlists
     - 16 tile chains (382 to 474 flops) and 154 top chains pass
   * - ``signoff run signoff/sca_tile.toml --release``
     - SIGNOFF PASS, 28 checks passed, the record among them
   * - ``signoff run signoff/sca_top.toml --release``
     - SIGNOFF PASS, 30 checks passed, the record among them

The layouts came out equal to those of runs 039 and 041: both sign-off
records were within 2% of ``runs/signoff.csv``, the tile's figures are
identical, and flat timing gave the same slacks as on the layouts of run
041.

.. code-block:: text

   SIGNOFF PASS sca_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing, func SS (``build/flat/func_SS.txt``):

.. code-block:: text

   setup_into_tiles 138.6
   setup_out_of_tiles 134.6
   setup_inside_tiles 23.1
   skew_into_tiles -28.5 to 0.4 over 1902 register pairs
   skew_out_of_tiles 0.2 to 29.3 over 562 register pairs

Sign-off noted what it did not prove or judge. The RTL-to-netlist proof
leaves 60 of 18,879 compare points of the tile and 1 of 42,023 of the top
to 20,000 random cycles. The DRC deck ran on 36 of the tile's 98 windows
and 224 of the top's 1,120. Power and
drop count the SRAM at the specification's 3 mW and paths through it
rest on its typical-only view, so they are estimates. Mutants 14 and 91
(a PE clock gate held enabled) survive in the top's draw, within the
bars (run 042). The excerpts are in ``runs/signoff-*.txt`` and
``runs/gatesim-*.txt``.
