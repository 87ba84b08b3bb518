054 Release 1.3: make signoff from a clean checkout
===================================================

``make signoff THREADS=8`` ran on a clean clone of commit 5360ab9, with
``build/`` empty. It built the tile from the RTL to GDS and its views,
built release 1.2's routed top from commit c19d119 in a worktree
(``build/release-1.2``) and release 1.1's top floorplan from c9a15e8 in
another, made the ECO on release 1.2's top with its GDS and views, ran
every own check, and then signed off the tile and the changed top with
the release bars. The run took 82 minutes and ended with exit 0 (``signoff: every own
check passed and both runs ended``).
Later commits change only ``runs/``, the documents and the README.

Release 1.2's routed DEF from the worktree equals run 051's byte for
byte, and the worktree's tile equals this checkout's (``make
eco-base``). The ECO's routed DEF equals run 053's.

Own checks
----------

.. code-block:: text

   make tile-final-check        11 passed, 0 failed
   make eco-final-check         53 passed, 0 failed
   make eco-spare-check         spares: 15 of 15 items passed
   make xcheck, eco-xcheck      XCHECK PASS sca_tile, sca_top, and sca_top on the patched RTL
   make eco-flat-timing         func_SS 23.1, func_FF 9.3, shift_SS 26.1, shift_FF 9.3 ps, every register clocked
   make eco-scan-shift          sca_top: 154 passed, 0 failed
   make scan-shift-tile         sca_tile: 16 passed, 0 failed
   make eco-eqcheck             EQUIVALENT, the routed netlist against the patched RTL
   make eco-run-check           ignored and interrupt: BENCH FAIL on release 1.2's RTL (292, 291 errors), BENCH PASS patched
   make lockstep                12 runs, every output equal to release 1.1's at every clock edge (release 1.2's RTL)
   make settings-watch          WATCH PASS on registers and workload

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sca_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  frozen       10 of 10 items passed, 221 s
   PASS  mutants      2 of 2 items passed, 1678 s
   PASS  drc          3 of 3 items passed, 1685 s
   PASS  goals        16 of 16 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sca_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both runs held the release bars. The changed top's figures equal run
053's: setup +92.6 ps at SS, hold +11.5 ps at FF, 187.84 mW, drop 0.69%
VDD and 0.86% VSS, clock slew 44.4 ps at TT, 1,016,876 um of wire, no
cell added, removed, moved or resized and 5 nets rerouted. The tile's
equal run 051's: setup +27.9 ps, hold +9.6 ps, 15.22 mW, drop 0.38%.
The mutants caught are 29 of 30 and 18 of 20, with survivors 14, 91 and
95 as in release 1.2.

The excerpts are in ``runs/signoff-sca_tile.txt``,
``runs/signoff-sca_top_eco.txt`` and ``runs/gatesim-sca_top_eco.txt``.

Continuous integration
----------------------

A CI dry run of commit 5360ab9 (``.ci/run`` on a clean clone, empty
``HOME``, four jobs, beside the release run) passed 16 of 16 steps in
1,258 s, against 30 minutes. The three new steps took 90 s together:

.. code-block:: text

   === top-function: pass (740 s)
   === eco-sources: pass (0 s)
   === eco-function: pass (87 s)
   === eco-run: pass (3 s)
   ci: 16 passed, 0 failed

``eco-function`` runs sign-off's lock, design and bench checks on the
changed top, and ``eco-run`` shows the new runs failing on release 1.2's
RTL and passing on the patched RTL.

Not checked
-----------

``make signoff`` does not sign off ``signoff/sca_top.toml``, the layout
of release 1.2 built from this checkout's scripts, since release 1.2 is
signed off from its own commit (run 051). CI still runs that
configuration's function checks and early checks on the placed top.
