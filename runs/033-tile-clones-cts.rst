033 Tile clones made at the clock tree stage
============================================

Run 032 cloned the arithmetic registers at the place stage, and the
equivalence check of the placed netlist could then give no answer (run
032, what followed). The clones are now made at the start of the clock
tree stage (``flow/tile/cts.tcl``), on the placed netlist that the check
proves without them. The sign-off's own equiv and rtl checks compare the
final netlist with its clones against the synthesized netlist and the RTL.

Fix
---

The chains are stitched by then, so ``clone_wide_registers`` now treats
the scan input that a register drives as its one scan link, leaves it out
of the sinks it shares, and puts the copies on the chain right behind
the register: the register feeds the first copy's scan input, and the
last copy feeds the flop that followed. It writes the chain list again
with the copies as ``scan_chains_final.txt``, which the routed tile's
target check and the scan shift simulation of the final netlists read.
A register whose sinks reach a port is left alone; none did. The placed
tile's target check no longer counts sinks, since the clones come after
it.

Result
------

100 registers got 104 copies, as in run 032. The placed netlist was
proved equal to the RTL (``make tile-eqcheck``: EQUIVALENT, exit 0).
``signoff run signoff/sca_tile.toml -j 6 --record``: SIGNOFF PASS, 26
checks passed (``runs/signoff-sca_tile.txt``; the netlist bench's taps
and latencies in ``runs/gatesim-sca_tile.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 032
     - Run 033
   * - Cells routed
     - 35,457
     - 35,357
   * - Utilization of the core rows, routed (%)
     - 62.6
     - 62.4
   * - Registers over 16 sinks
     - 0
     - 0
   * - Chains
     - 16 of 396 or 397
     - 16 of 390 to 437
   * - Setup at SS, func (ps)
     - +31.8
     - +43.9
   * - Hold at FF (ps)
     - +10.2
     - +5.4, ``scan_in[8]`` to a weight entry's scan input
   * - Static drop, worst rail (%)
     - 0.55
     - 0.43
   * - Power at the workload (mW)
     - 15.18
     - 15.32

The worst hold path starts at a tile input with the tile's own minimum
input delay of 0. In the top, that input comes from a top register, and
flat timing reads it with the top's wires and clock (run 035).
