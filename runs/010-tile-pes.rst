010 PEs per tile from the first tile synthesis
==============================================

The tile may hold 6 to 10 PEs, chosen after its first synthesis so that
it comes nearest its planned 26,000 cells. The first complete tile RTL,
with 8 PEs, was synthesized at SS with LVT, RVT and SLVT cells against
0.9375 ns (a trial synthesis outside the flow, and then ``make
tile-synth``, run 002).

.. code-block:: text

   trial:  36,960 cells, 8,021 registers
   flow:   39,911 cells, 7,872 flops, 8 clock gates, SLVT 5.9%   (run 002)

A synthesis that kept the module borders gave each module's share:

.. list-table::
   :header-rows: 1

   * - Module
     - Cells (trial)
     - Registers
   * - ``sca_pe``, each of 8
     - 3,847
     - 776
   * - ``sca_drain``
     - 3,593
     - 453
   * - ``sca_abuf``
     - 1,728
     - 491

Most of a PE is its 16-element weight buffer (480 flops with their hold
muxes, since ASAP7 has no enable flop) and its two head reads of 30-bit
elements. The buffer depth is set by the credit loop (13 cycles), so it
cannot shrink.

Decision
--------

Per PE the tile costs about 3,850 cells, and the drain, the activation
buffer and the pin registers about 6,200 together. That gives an
estimate of 29,300 cells with 6 PEs, 33,200 with 7 and 37,000 with 8,
so ``PES_PER_TILE`` was set to 6. Peak throughput falls in proportion,
from 64 to 48 multiply-accumulates per cycle, and the drain's beat comes
11 cycles after the last accumulator update instead of 13.

The count at 6 PEs is measured in the next tile run.
