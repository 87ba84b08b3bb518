065 The 1,200 MHz grade's top: slews repaired on the routed wires
================================================================

Run 063 left ``sca_top_1200`` with one failing item: ``rebuffer93465/A``
had a slew of 331.1 ps at SS against the limit of 320 ps, in both modes.
Its net runs 201 um up the spine from an ``INVx4`` that setup repair put
in at y = 138 um to a buffer in front of ``scan_in[9]`` of tile 6. The
flow repairs slews and loads on the global routes, where the net's
estimate stayed under the limit with the 10% margin, and the hold stage
after detailed routing changes cells without repairing slews again.

Fix
---

The hold stage (``flow/top/hold_eco.tcl``) now repairs slews and loads on
the extracted wires of the routed top before it repairs hold, when
``TOP_HOLD_SLEW_REPAIR`` is 1, with the same slew margin and port
settings as the earlier repairs. Its cells are legalized and routed with
the hold cells. The grade sets it to 1, and the 1,066 MHz top keeps 0.

On the grade's top the repair resized the inverter to ``INVx2`` and put
one buffer (``load_slew93495``) on the long net. The stage then counted
390 cells added or resized against 388 and 641 nets routed again against
638, with no router violation. Setup and hold on the flow's wires stayed
at +79.5 ps and +11.7 ps at SS.

``make GRADE=1200 build-1200`` at commit 04dd0cd rebuilt the top from its
hold stage, and the same checkout's ``make release-digest-check`` rebuilt
release 1.5's top from its clock tree stage (whose inputs the settings had
changed) and found all six files equal to release 1.5's digest.

Results
-------

.. code-block:: text

   SIGNOFF PASS sca_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clock agreement: 55 passed, 0 failed

``electrical`` passed 13 of 13 items, ``levels`` took the tile's run of
run 063 (SIGNOFF PASS), ``record`` held the figures within 2% of run
063's row (19 of 19), and the goals passed (9 of 9). The figures moved by
no more than rounding: setup +80.57 ps at SS, hold +5.3 ps at FF, power
207.93 mW, cell area 8,019.1 um2, 46,470 placed cells, drop 0.93%.

The own checks on the changed top: equivalence proved, spares 15 of 15,
trunk spacing clean (12 nets, 361 shapes), flat timing +11.6 ps (func
SS) and +5.3 ps (func FF) as worst of setup and hold, the scan shift of
every chain and the trace faults as in run 063. ``make top-final-check``
still fails one item, ``core_clk``'s mean arrival at the port registers
(553.0 ps at SS against 568.7 ps +- 10 ps), which this fix does not touch.

Both levels of the grade now pass sign-off without ``--release``. The
grade is not released: the target check's arrival item and the tile's
fanout item stay open, and a release needs a run with ``--release`` at
both levels.
