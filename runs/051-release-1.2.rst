051 Release 1.2: make signoff from a clean checkout
===================================================

``make signoff THREADS=8`` ran on a clean clone of commit c19d119, with
``build/`` empty. It built the tile and the top from the RTL to GDS and
their views, built release 1.1's top floorplan from commit c9a15e8 in a
worktree of its own, ran every own check, and then signed off the tile
and the top with the release bars. The run took 75 minutes and ended
with exit 0. The same run on commit 65fd121, which lacked only the
settings watch, had passed in 75 minutes with the same figures. A CI dry
run of 65fd121 (``.ci/run`` on a clean clone, empty ``HOME``, four jobs,
beside that run) passed 13 of 13 steps in 1,134 s. The commits between
them touch no CI step.

Own checks
----------

.. code-block:: text

   make tile-final-check        11 passed, 0 failed
   make top-final-check         53 passed, 0 failed
   make top-spare-check         spares: 13 of 13 items passed
   make xcheck                  XCHECK PASS sca_tile, XCHECK PASS sca_top
   make flat-timing             func_SS 23.1, func_FF 9.3, shift_SS 26.1, shift_FF 9.3 ps, every register clocked
   make scan-shift (6_final)    sca_tile: 16 passed, 0 failed; sca_top: 154 passed, 0 failed
   make lockstep                12 runs, every output equal to release 1.1's at every clock edge
   make settings-watch          WATCH PASS on registers and workload

The layout equals run 050's r4 in every figure above, so the flow
repeats exactly from the RTL. Each new item of these checks was seen to
fail once on an edited input:

.. code-block:: text

   FAIL 16 tiles and SRAMs where build/ft/moved.def has them ['g_level[1].u_weight_sram.u_macro']
   FAIL 702 clock gates, 702 from synthesis, every test enable on scan_en ['\\clockgate$_1']
   FAIL 3214 hold buffers, at most 3000
   FAIL SS: 3 interface port registers behind a clock gate
   FAIL SS core_clk: mean arrival 556.4 ps at 382 port registers, release 1.1 581.5 +- 10
   chain 152 FAIL output is x after 508 cycles of flush, so the chain is broken or longer
   ERROR: tests/lockstep/sca_top_lockstep.sv:73: LOCKSTEP at 2796.00 ns on core_clk: ... tvalid 0/1 tdata xxxxxxxxxxxxxxxx/ce5062dedc54ce50

The first four come from a netlist with one gate's test enable tied low,
a reference floorplan with one SRAM moved by 1 um, a lower bound on the
hold buffers and a clock report with three gated interface registers and
r3's arrival. The scan shift failed on that netlist's two ``fab_clk``
chains, since the shift models ignore the functional enable. The
lockstep failed on a copy whose settings load on ``cfg_start`` at every
level, a cycle early north of level 1, where the bench failed too. The
spare check failed on run 048's layout, whose ties held 23 inputs each
(``tie load``, ``contents``), and on edited copies of a small test top.

Flat timing in shift now holds the scan flops' SE pins rather than the
``scan_en`` port. With the port held at 1, the timer gave 37,000 of
release 1.1's 62,011 register clock pins no rising edge (the PE
registers behind their gates), so release 1.1's flat shift figures left
them out. The new check counts a register without a rising edge as a
failure.

Sign-off
--------

Both sign-off runs hold the release bars, so nothing may stand open.
``signoff/pending`` is empty.

.. code-block:: text

   SIGNOFF PASS sca_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 95 (control): rtl/top/sca_top.sv:339: u_ctrl.cfg_start stuck at 1 as the condition of 'level_wstart[p][k] <= level_wstart[p-1][k];', in the logic of level_wstart
   PASS  goals        7 of 7 items passed
           note: clock_arrival_core_clk_func_SS_ns = 0.5658, with no bound
           note: clock_arrival_fab_clk_func_SS_ns = 0.20073, with no bound
   PASS  record       19 of 19 items passed
   figures: synth_cells=35750 cell_area_um2=8163.2 power_mw=187.84 setup_slack_ns=0.092635 hold_slack_ns=0.011527
   SIGNOFF PASS sca_top: 31 passed; not applicable: antenna, rebuilt, faults

``frozen`` found no change to the ports, pins, pin order and outline of
release 1.1's floorplan. The goals passed: ``power_mw`` 187.84 (at most
192), ``cell_area_um2`` 8,163.2 (at most 8,800), ``placed_cells`` 49,189
(at most 56,000), ``synth_cells`` 35,750 (at most 37,000) and setup at SS
+92.6 ps (at least 65). The record check compares the figures with
``runs/signoff.csv``, which the run of the same layout on the working
tree wrote (``--record``). The excerpts are ``runs/signoff-sca_tile.txt``,
``runs/signoff-sca_top.txt`` and ``runs/gatesim-sca_top.txt``. With the
project's own file list, which defines the white-box watches, the locked
bench still prints ``gates: 48 PE clock gates`` on this RTL and finds no
gated edge between layers.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 046)
     - Release 1.2
   * - Power at the workload (mW)
     - 196.85
     - 187.84
   * - The top's own power (mW)
     - 26.93
     - 18.01
   * - The top's own cells, routed
     - 65,191
     - 49,189
   * - Cell area (um2)
     - 9,584.6
     - 8,163.2
   * - Cells after synthesis
     - 39,373
     - 35,750
   * - Setup at SS, top (ps)
     - +88.5
     - +92.6
   * - Hold at FF, top (ps)
     - +13.4
     - +11.5
   * - Static drop, VDD and VSS
     - 0.71%, 0.77%
     - 0.69%, 0.86%
   * - Clock slew at the registers, TT (ps)
     - 37.8
     - 44.4
   * - Mean clock arrival at the port registers, SS, clock report (ps)
     - 581.5, 217.4
     - 588.4, 213.3
   * - Sign-off's own mean arrival at the top's registers, SS (ps)
     - 581.6, 203.5
     - 565.8, 200.7
   * - Hold buffers
     - 2,162
     - 3,214
   * - Mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20

Views. The SS timing views of both releases were compared port by port.
Every functional input keeps its port buffer. The largest functional
input capacitance is 2.45 fF (3.46 fF in release 1.1), and no input's
grew by more than 0.43 fF (``ahb_hwdata[6]``, 0.76 to 1.19 fF). The scan
inputs, which had no buffer in release 1.1 (up to 12.7 fF), now have one
(up to 1.40 fF).

Open
----

Sign-off's own mean clock arrival reads 15.8 ps earlier on ``core_clk``
than in release 1.1. The clock report reads 2.4 ps later at the top's
registers, and sign-off's own averaging (``::clock_arrival::latencies``)
run on the flow's parasitics with the tiles' netlists reads 549.6 against
550.0 ps. For one register, ``u_collector.m_axis_tdata[0]``, sign-off
gives 586.0 and then 575.0 ps, the flat timing 552.2 and then 558.4 ps
(the mean of early and late). The trunk's nets carry the same
capacitance in both extractions within 4%. The cause was not found, and
the goals on sign-off's figure record it without bounds.

A third mutant survives the top's draw, survivor 95: the condition that
loads ``level_wstart`` stuck at 1. The register then loads every cycle
from a level that holds the same value, as in release 1.1, so no value
at any port differs and only the power changes. ``make settings-watch``
binds a watch to the top that fails when a level's settings change at
an edge that its start pulse did not reach, and runs the bench with the
top's registers powered up at random values, so that a load without a
start shows. It passes on this RTL (``registers`` and ``workload``) and
fails on a copy with survivor 95's change:

.. code-block:: text

   ERROR: tests/watch/sca_top_settings_watch.sv:47: WATCH level 2 settings changed at 1.00 ns without its start
   BENCH PASS

Sign-off's bench rules keep such white-box watches out of its draw, so
the mutant stays a survivor there.
