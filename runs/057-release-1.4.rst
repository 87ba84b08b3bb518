057 Release 1.4: make signoff on a clean clone
==============================================

``make signoff THREADS=8`` on a clean clone of commit 5386369, with
``build/`` a link to an empty folder under ``/var/cache``, and beside it
a CI dry run of the same commit (``HOME=$(mktemp -d) CI_JOBS=4 bash
.ci/run`` on a second clean clone).

The run
-------

It built the tile, the top from the synthesis with its trunk, release
1.1's floorplan from c9a15e8 and release 1.3's tile from 5360ab9, each in
a worktree of its own, and the hand-off views (``make handoff``). Then it
ran the own checks, ``signoff run signoff/sca_tile.toml -j 8 --release``,
``signoff run signoff/sca_top.toml -j 8 --release`` and ``make
clock-agreement``, and ended with exit 0 after 84 minutes 28 seconds:

.. code-block:: text

   SIGNOFF PASS sca_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sca_top: 31 passed; not applicable: antenna, rebuilt, faults
   clock agreement: 55 passed, 0 failed
   signoff: every own check passed and both runs ended

The top's layout is run 056's byte for byte (its DEF and netlist), so its
sign-off figures repeat run 056's, which ``record`` holds within 2% (19
of 19). Its goals: ``power_mw`` 187.7 (at most 192), ``cell_area_um2``
8,178.1 (8,800), ``placed_cells`` 49,640 (56,000), ``synth_cells``
35,892 (37,000), ``setup_slack_func_SS_ns`` 0.11281 (at least 0.065),
``clock_arrival_core_clk_func_SS_ns`` 0.53597 (at most 0.5658) and
``clock_arrival_fab_clk_func_SS_ns`` 0.17279 (at most 0.2107).
``frozen`` holds the ports, pins, pin order and outline against release
1.1's floorplan. Excerpts are in ``runs/signoff-sca_tile.txt``,
``runs/signoff-sca_top.txt`` and ``runs/gatesim-sca_top.txt``.

The own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make tile-final-check``
     - 16 passed
   * - ``make tile-release-check``
     - DEF, GDS (dates left out), netlist, SPEF, clones, LEF, the three
       timing views and both constraint files equal release 1.3's
   * - ``make top-final-check``
     - 50 passed, 3 open under their rows in ``signoff/pending``: 3,679
       hold buffers against 3,600, and ``fab_clk`` at SS over the port
       and top registers, 184.9 and 186.5 ps against the derived 203.2
       and 204.5 ps
   * - ``make top-spare-check``
     - 15 passed
   * - ``make xcheck``
     - both levels pass
   * - ``make flat-timing``
     - func SS +23.1 ps, func FF +9.3 ps, shift SS +26.1 ps, shift FF
       +9.3 ps (worst of setup and hold)
   * - ``make scan-shift SCAN_STAGE=6_final``
     - 16 tile chains and 154 top chains pass
   * - ``make top-eqcheck``
     - equivalent
   * - ``make settings-watch``
     - both runs pass, the settings changing six times, each behind its
       start
   * - ``make clock-agreement``
     - 55 passed: every trunk net 0.00 ps apart, trunk input slews up to
       46.0 ps, means 0.0 ps apart (536.0 and 172.8 ps middle at the top's
       registers)

The log of the run begins with the lines of a run of an older commit on
the same log file, stopped before this one started; that run's build
folder was emptied and laid anew for this one.

The CI dry run
--------------

``HOME=$(mktemp -d) CI_JOBS=4 bash .ci/run`` on a clean clone of
5386369 passed 13 of 13 steps in 1,246 s (20 min 46 s), beside the
release run, against 16 steps and 1,258 s for release 1.3 with its ECO
steps. The sign-off of the top's sources, benches, coverage and mutants
took 810 s of it with four jobs.

.. code-block:: text

   model: pass (2 s)
   tile-function: pass (76 s)
   top-function: pass (810 s)
   xcheck: pass (0 s)
   tile-place: pass (13 s)
   tile-eqcheck: pass (8 s)
   tile-check: pass (1 s)
   top-place: pass (63 s)
   top-check: pass (2 s)
   scan-shift: pass (14 s)
   tile-views: pass (7 s)
   tile-early: pass (131 s)
   top-early: pass (118 s)
   ci: 13 passed, 0 failed

A first dry run, started on a clone that a stopped run of an older
commit was still writing into, failed the top's function step on files
it had not written; it was run again on a fresh clone.

Not checked
-----------

- The clean clone shares the machine's tools and ``/var/cache`` with the
  working tree; it was not run on another machine.
