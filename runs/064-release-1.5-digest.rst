064 Release 1.5 with the grade's flow: make signoff and CI on clean clones
==========================================================================

The 1,200 MHz grade shares the flow with release 1.5, and the grade's
settings made the fabric clock's delay stage a setting of the clock tree
stage (``TOP_FAB_STAGE``). This run shows that release 1.5's levels came
out of that flow unchanged, and times CI with the grade's checks in it.

make signoff
------------

``make signoff THREADS=8`` on a clean clone of commit 972eb2a, with
``build/`` inside the clone and empty, ended with exit 0 after 93 minutes
57 seconds:

.. code-block:: text

   release_digest: 6 files equal release 1.5's
   digest_faults: 4 cases as expected
   SIGNOFF PASS sca_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sca_top: 31 passed; not applicable: antenna, rebuilt, faults
   clock agreement: 55 passed, 0 failed
   signoff: every own check passed and both runs ended

The digest check read the synthesis netlists, final DEF and GDS of both
levels (the GDS record by record, without dates) and found each equal to
``flow/release-1.5.sha256``, which ``make release-digest`` wrote from run
061's build. The faults check altered copies: a changed DEF, netlist and
GDS each failed the comparison, and a GDS whose date alone changed passed
it. The own checks gave run 061's results item for item (tile target
check 11, top target check 162 with 635 hold cells, spares 15, trunk
spacing 12 nets and 355 shapes, flat timing +7.3 and +5.6 ps, 16 and 154
chains, 5 and 7 trace faults, both equivalence checks, both settings-watch
runs). Sign-off's ``record`` held the top's figures within 2% of
``runs/signoff.csv`` (19 of 19) and the tile's (15 of 15), and the goals
passed (9 of 9).

Two later commits touch the 1,066 MHz levels' flow. One moves the
synthesis effort into ``tools/tools.mk`` with the same value for them.
The other (04dd0cd, run 065) adds a slew repair to the hold stage that
these levels leave off, which changes the stage's script and so its
signature. At 04dd0cd the working tree rebuilt release 1.5's top from its
clock tree stage, and ``make release-digest-check`` found all six files
equal to the digest. ``make signoff THREADS=8`` on a clean clone of
commit bfc68c2, which holds both changes, then gave the same verdicts
again in 95 minutes 19 seconds: the digest equal, every own check passed,
SIGNOFF PASS at ``sca_tile`` (28) and ``sca_top`` (31), and the clock
agreement 55 of 55.

CI
--

A CI dry run (``HOME=$(mktemp -d) CI_JOBS=4 bash .ci/run`` on a clean
clone of commit b6c2e78) ran beside the grade's sign-off runs and passed
15 of 15 steps in 22 minutes 11 seconds (1,331 s), within the 30 minutes
that CI allows. The two steps of the grade judge ``lock``, ``design`` and
``bench`` of its configurations, so the locked testbenches run at
0.8333 ns:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``model``
     - 3 s
   * - ``tile-function`` (lock, design, bench, coverage, mutants)
     - 85 s
   * - ``top-function`` (the same)
     - 793 s
   * - ``tile-1200-function`` (lock, design, bench)
     - 17 s
   * - ``top-1200-function`` (lock, design, bench)
     - 88 s
   * - ``xcheck``, ``tile-place``, ``tile-eqcheck``, ``tile-check``
     - 23 s
   * - ``top-place``, ``top-check``, ``scan-shift``, ``tile-views``
     - 76 s
   * - ``tile-early``, ``top-early``
     - 245 s

The grade adds 105 s to run 061's 1,224 s. The machine was also running
the grade top's sign-off, so the times are an upper bound.
