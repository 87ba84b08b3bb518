037 Whole sign-off from a clean checkout
========================================

``make signoff THREADS=6`` was run on a fresh clone of commit ece763f,
with an empty ``build/``. It built both levels from the RTL to GDS and
their hand-off views, ran every own check and both sign-off runs, and
ended with exit 0 after 4,796 s (80 minutes), part of it beside a CI
dry run on the same machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Routed tile's targets (``tile-final-check``)
     - 11 passed, 0 failed
   * - Four-state check after reset (``xcheck``)
     - XCHECK PASS at both levels
   * - Flat timing, four runs
     - met; worst +15.2 ps (func SS) and +10.3 ps (func FF)
   * - Scan shift of the final netlists
     - 16 and 154 chains pass
   * - ``signoff run signoff/sca_tile.toml``
     - SIGNOFF PASS, 27 checks passed, the record among them
   * - ``signoff run signoff/sca_top.toml``
     - SIGNOFF PASS, 30 checks passed, the record among them

The layouts came out equal to those of run 036: both sign-off records
were within 2% of ``runs/signoff.csv``, and flat timing gave the same
slacks.
