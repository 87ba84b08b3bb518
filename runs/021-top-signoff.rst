021 Top sign-off
================

The layout of run 020 was judged by one whole run,
``signoff run signoff/sca_top.toml -j 4 --out build/signoff/sca_top``,
which took 53 minutes, most of it in DRC (232 windows of 1,160) and the
mutants. Partial runs before it found the netlist faults that run 020
mends.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3182 s
           note: 147121 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  ir           1 of 2 items passed, 1440 s
           fail drop/VDD: 1.5703 % (at most 1.5), 11 mV at input21226 (36.099, 0.27)
   FAIL  rtl          4 of 6 items passed, 1472 s
           fail registers: 159 of 9987 registers' next states differ from the RTL: ...
   FAIL  constrained  18 of 19 items passed, 1303 s
           fail endpoints/shift: 128 endpoints are unconstrained: scan_out[0], scan_out[100], ...
   SIGNOFF FAIL sca_top (not signed off): 25 passed; failed: rtl, ir, constrained, levels, record

Timing, clocks, electrical, crossings, structure, equivalence with the
synthesized netlist, gate-level simulation, routing, LVS and DRC passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (extracted)
     - Sign-off
   * - Setup slack, func, SS (ps)
     - +91.1
     - +110.0
   * - Setup slack, func, TT and FF (ps)
     - +270.4 (FF)
     - +215.4 and +262.9
   * - Hold slack, func, SS, TT and FF (ps)
     - +15.5 and +7.1 (FF)
     - +15.7, +10.5 and +7.1
   * - Setup slack, shift, SS (ps)
     -
     - +4,004
   * - Clock latency (ps)
     - 520 mean at SS
     - 517 (SS)
   * - Clock skew (ps)
     - 21 at SS, own registers
     - 17.3
   * - Clock-pin slew (ps)
     - 61.2 (SS)
     - 42.8 (TT)
   * - Port skew (ps)
     -
     - 7.9
   * - Power (mW)
     -
     - 70.5, of which 48.1 in the tiles and SRAMs
   * - Static drop, VDD and VSS (%)
     -
     - 1.57 and 1.40
   * - Utilization, with macros (%)
     - 83.1
     - 83.1
   * - DRC markers
     - 0 (router)
     - 0 judged, 147,121 in stock rules

Failing checks
--------------

The static drop on VDD is 0.07 points over the top's 1.5%. The worst
point is a port buffer in the first row of the south band, where the
grid is fed from the north side alone. The grid is built by the floorplan
stage and needs more feed along the south edge.

The rtl check cannot pair three registers that synthesis keeps under
their module names (``u_loader.write_valid``, ``shadow_relu``,
``u_ctrl.cfg_accumulate``) with the RTL's names at the top
(``level_write_valid[0]`` and its kin), and what they feed then differs:
159 registers and 96 tile and SRAM inputs. The final netlist is proved
equal to the synthesized one, but the top has no proof of its synthesis
against the RTL yet.

In shift mode the 128 ``scan_out`` ports of the tile chains have no start
point, because the tile's timing views are written in func, where the
tile's own gate holds its ``scan_out`` low.

The levels check failed in this run because the tile was routed again
while it ran. The GDS was merged again with the tile's new GDS, whose own
run passes, and ``--only levels,lvs`` then passed both. The tile's
abstract and Liberty views were unchanged, so the layout stands. DRC was
not repeated on the new GDS. The record check needs a row in
``runs/signoff.csv``, which a whole run with ``--record`` writes once the
layout is committed.

The remaining failures are listed in ``signoff/pending``.
