069 Release 1.6: make signoff on a clean clone
===============================================

``make THREADS=8 signoff`` on a clean clone of commit b87d25a (run 068's
records committed), in ``/var/cache/iguana/rel16f``, with an empty
``build/``, started at 03:22 UTC and timed by
``/var/cache/iguana/release16.sh``. It builds release 1.5's levels and
the 1,200 MHz grade's from the RTL, with their hand-off views, and then
runs every own check and the sign-off of each level with ``--release``.

Results
-------

.. code-block:: text

   SIGNOFF PASS sca_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sca_top: 31 passed; not applicable: antenna, rebuilt, faults
   clock agreement: 55 passed, 0 failed
   SIGNOFF PASS sca_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sca_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clock agreement: 55 passed, 0 failed
   signoff: every own check passed and all four runs ended
   release16: exit 0 after 13146 s at 2026-12-27T07:01:10Z

``record`` passed at all four levels (15, 19, 15 and 19 figures), as did
``levels`` and the goals at both tops (9 of 9 each). ``signoff/pending``
is empty.

Release 1.5's levels
~~~~~~~~~~~~~~~~~~~~

* ``release-digest-check``: the six files (both synthesis netlists, both
  final DEF and both GDS without dates) equal release 1.5's;
  ``release-digest-faults``: 4 cases as expected.
* ``tile-final-check`` 11 passed, ``top-final-check`` 162 passed,
  ``scan-shift`` 16 and 154 chains, the trace faults, the spare check,
  the trunk spacing, flat timing, ``xcheck``, ``settings-watch``,
  ``tile-release-check`` and ``top-eqcheck``, as the log shows.
* SIGNOFF PASS ``sca_tile`` (28 checks) and ``sca_top`` (31 checks), with
  ``--release``; the clock agreement.

The 1,200 MHz grade
~~~~~~~~~~~~~~~~~~~

* The clean clone's grade layouts equal run 068's: ``sca_tile_1200``'s
  and ``sca_top_1200``'s ``6_final.def`` have the same SHA-256 as those
  of the working build (de2e0759... and c9539e94...).
* ``tile-eqcheck`` and ``top-eqcheck``: equivalent (exit 0).
* ``tile-final-check`` 11 passed (1,534 arithmetic pipeline registers at
  16 sinks or fewer); ``top-final-check`` 162 passed, 0 open, 0 failed,
  with both clocks' means at SS and FF within their bands.
* ``top-spare-check`` 15 of 15; ``top-trunk-spacing``: 12 nets, 304
  trunk shapes, 0 violations.
* ``flat-timing``: worst of setup and hold 14.3 ps (func SS), 5.2 ps
  (func FF), 14.3 ps (shift SS), 5.2 ps (shift FF).
* ``scan-shift``: 16 tile chains and 154 top chains passed;
  ``scan-trace-faults``: 5 and 7 caught, none missed.
* SIGNOFF PASS ``sca_tile_1200`` (28 checks, ``record`` included) and
  ``sca_top_1200`` (30 checks, ``record``, ``levels`` and the goals included: setup +82.2 ps, hold +5.2 ps, 208.48 mW), both with ``--release``; the grade's clock agreement:
  55 passed, 0 failed.

Time
----

The whole command took 13,146 s (3 h 39 min) from an empty ``build/``
with eight threads, every build included. The hand-off builds both
grades first; release 1.5's own checks, sign-off runs and clock
agreement had ended by 1 h 51 min, and the grade's own checks and
sign-off runs took the rest.
Part of the run shared the machine with the CI dry run and the class
study of run 068 (four threads each). It stays within the six hours of a
working session, though not by the margin that run 064's 95 minutes for
release 1.5 alone gave.

CI
--

A clean clone of b87d25a ran ``.ci/run`` with an empty environment and
HOME beside this run, while its builds ran: 15 of 15 steps passed in
1,089 s (``tile-1200-function`` 22 s and ``top-1200-function`` 116 s),
within the 30 minutes.
