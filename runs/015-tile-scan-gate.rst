015 Tile scan outputs gated by scan_en
======================================

Run 014 failed every gate-level test on the routed tile, and with them
the power and IR-drop checks, which take their activity from the
workload test on the final netlist:

.. code-block:: text

   ERROR cycle=10 layer=1 scan_out not low
   SUMMARY test=workload layers=0 cycles=29 errors=20
   BENCH FAIL

Cause
-----

The RTL ties ``scan_out`` low, and the testbench checks in every cycle
that it stays low. After stitching, each ``scan_out`` is driven by the
last flop of its chain, an ordinary register in func mode, so the port
follows it. The sign-off's equivalence check leaves the scan outputs out,
so only simulation saw it. In func mode these ports also carried the
tile's longest port paths (330 ps at placement).

Fix
---

The clock-tree stage now starts by putting an AND2x2 with ``scan_en``
ahead of each scan output, in front of the port's output buffer, and
legalizes the 16 new cells before the tree is built (``gate_scan_outputs``
in ``flow/common/scan_gate.tcl``). The top gates its
own scan outputs the same way. In func mode the ports hold low and carry
no path, and in shift mode the AND passes the chain.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - Run 015
   * - Gate-level tests passed
     - 9 of 18
     - 18 of 18
   * - Power (mW, TT, workload)
     - not run
     - 15.10
   * - Static IR drop
     - not run
     - 0.27% (1.9 mV)
   * - Setup slack at SS (ps)
     - +29.6
     - +31.3
   * - Hold slack at FF (ps)
     - +9.6
     - +7.6
   * - Clock skew, port skew (ps)
     - 13.3, 6.4
     - 12.6, 6.5
   * - Cells
     - 35,054
     - 35,061

Open points
-----------

The AND gates belong beside the stitching in the placement stage, as at
the top. There ``tile-eqcheck``, ``tile-check`` and the scan shift check
would see them, while now they only reach the routed netlist.

A whole sign-off run of this layout passed 26 checks. Only the record
failed, because ``runs/signoff.csv`` has no row for the tile yet.
