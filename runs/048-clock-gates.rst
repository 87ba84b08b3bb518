048 Clock gates on the top's registers
======================================

Run 047 found that the top's 11,875 registers take 15.1 mW of its own
26.9 mW, nearly all on their clock pins, while most of them load only now
and then. This run puts clock gates on them and measures the power on the
same workload.

Changes
-------

RTL (``rtl/top/sca_top.sv``). The layer settings north of level 0 had no
enable and loaded every cycle. They now load when the start pulse reaches
their level (``cfg_start`` at level 1, ``level_cfg_start[p-2]`` above),
which is the cycle in which the new settings first reach it. The load
words up the spine load with their valid bit, and every weight link,
activation link and result slice holds its payload between valid beats
(``HOLD`` set). The locked bench passes all twelve runs on the new RTL.

Synthesis. ``set_clock_gating`` turns register enables into gates:
``ICGx5_ASAP7_75t_R``, 4 to 16 registers a gate, with the interface
registers on the port paths excepted (``TOP_UNGATED_REGISTERS``). The
test enable comes out tied low, and the scan stage joins it to
``scan_en``.

.. code-block:: text

   release 1.1: synth: 39373 cells, 11875 flops, 0 clock gates
   this run:    synth: 35766 cells, 11875 flops, 702 clock gates, SLVT 1.9%

The 702 gates drive 10,279 registers (87%): 3,224 of the activation
feeders, 2,418 of the weight feeders, 1,920 slice payloads, 960 result
registers, 1,068 settings, 556 load words, and 133 counters of ``u_regs`` and ``u_ctrl``.
With the RTL enables alone and no gating, synthesis gave 453 gates for
6,472 registers (``build/cg1``), so the enables added 3,800.

Same function at the ports
--------------------------

``make lockstep`` runs release 1.1's top (commit c9a15e8 with its
interrupt patch) beside this one under one wrapper on every bench run,
and compares every output at every clock edge, four-state. All twelve
runs pass with no difference (``LOCKSTEP PASS 7034 edges compared`` on
``+test=interrupt``). It was seen to fail on a copy whose settings north
of level 1 load on ``cfg_start``, a cycle before they arrive. A copy that
loads them a cycle late passed, which is right: the settings are read
long after the start.

The layout and its power
------------------------

The first layout (r1) kept the flow as it was, with hold repaired in
func and then with ``scan_en`` free. Sign-off's power on the routed top,
with activity from its own netlist run at the workload, every pin
annotated (``unannotated.txt`` empty):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.1 (run 046)
     - r1
   * - Registers
     - 15.09
     - 5.29
   * - Clock network with the gates
     - 7.19
     - 8.66
   * - Repair buffers
     - 3.20
     - 2.73
   * - Data logic and the rest
     - 1.46
     - 1.34
   * - Top's own cells
     - 26.93
     - 18.02
   * - Array (``power_mw``)
     - 196.85
     - 187.88

The registers save 9.8 mW and the 702 gates cost 1.5 mW of clock, so the
array's power falls by 9.0 mW, past the goal of 192.0 mW. But r1 had
64,824 cells and 9,650.8 um2, more area than release 1.1, and 5,590 hold
buffers, 2,387 of them on scan inputs: the chains entered and left gated
groups at almost every flop, and each entry needed hold buffers in
shift. Run 049 takes up the buffers.

Not checked here: timing sign-off of r1, which run 049's layouts replace.
