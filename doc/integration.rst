Integration notes
=================

This page is for you if you place ``sca_top`` in the engine. The ports
and registers are in :doc:`interface`, and the function in
:doc:`specification`.

Hand-off views
--------------

``make handoff`` builds both levels and gathers their views in
``build/handoff/sca_top/`` and ``build/handoff/sca_tile/``:

.. list-table::
   :header-rows: 1

   * - View
     - Files in each level's folder
   * - Layout
     - ``<level>.gds``, with the kit's cells and, in the top, the tile
   * - Abstract
     - ``<level>.lef``
   * - Timing
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``, each
       written in a session of its own with ``scan_en`` free
   * - Netlist and parasitics
     - ``<level>.v`` and ``<level>.spef`` of the routed layout
   * - Constraints
     - ``<level>_func.sdc`` and ``<level>_shift.sdc``, as timed on the
       routed layout
   * - Clones
     - ``sca_tile_clones.txt``: every register of the tile's arithmetic
       pipelines that drove more than 16 sinks, with each copy, its sinks
       and its starting place

The SRAM ``fakeram_256x128`` is a black box in the top's GDS, so you need
its own layout at your level. The timing views carry the arcs of both
modes, and the constraint files hold ``scan_en`` at 0 (``func``) or 1
(``shift``). The source constraints are ``constraints/sca_top.sdc`` and
``constraints/sca_tile.sdc``, with ``SCA_MODE`` set to ``func`` or
``shift``.

Clocks and resets
-----------------

``core_clk`` is the LPDDR5X controller clock divided by eight (1,066.625
MHz or slower), and ``fab_clk`` the 400 MHz fabric clock. They need no
relation. Both reset pins are asynchronous and are synchronized inside,
so they can come from any reset controller. Hold ``core_rst_n`` low for at
least 30 ns and ``fab_rst_n`` for at least 10 ns, with both clocks
running. Start bus and stream traffic no sooner than two cycles of each
clock after its reset pin rises.

You can reset either side alone. A core reset aborts a running layer
(STATUS.ABORTED) and keeps the SRAM contents. A fabric reset clears the
registers and makes the core side drop any layer and all partial sums.

Running a layer
---------------

1. Load the fibers: one ``s_axis`` packet per buffer, with
   ``s_axis_tdest`` naming the buffer and ``s_axis_tlast`` on the last
   word. A packet always starts at word 0.
2. Write TAPS, WSTART[0..7], ASTART[0..7], SCALE[0..7] and CTRL
   (ACCUMULATE, RELU, IRQ_EN).
3. Write CTRL with START set. Check for an ERROR response, which means
   that the core side is in reset.
4. Wait for ``irq`` or poll STATUS until BUSY falls. Take the eight result
   beats from ``m_axis``, in tile order, with ``m_axis_tlast`` on the last.
5. Read STATUS for FORMAT_ERROR and OVERFLOW, and the counters if you
   need them. Write 1 to DONE to clear it and ``irq``.

A layer whose fibers do not fit the buffers runs in passes: start each
pass but the last with ACCUMULATE set, reload the buffers between passes,
and start the last pass with ACCUMULATE clear. Accumulate passes end
with DONE and send no beat. The sums stay exact while each output
receives at most 10,699 products of the largest magnitude over all
passes, and STATUS.OVERFLOW reports a pass beyond that.

Floorplan and power
-------------------

Every port of ``sca_top`` is on the south edge of its outline, and the
top uses metal up to M7 for signals. M8 and M9 carry only the two supply
meshes, which take the engine's bump array directly (a bump of each rail
every 40 um in both directions, the rails offset by 20 um). Keep your own
wiring off M8 and M9 over the block. The block's static IR drop stays
within 2.5% of the supply when fed at those bumps.

Scan
----

In test mode hold ``scan_en`` high to shift and drive ``scan_in``, and
read ``scan_out`` after the chain's length in ``core_clk`` or
``fab_clk`` cycles at 100 MHz. Each chain holds at most 500 flops and
stays within one clock. Chains 0 to 127 run through the tiles, chains 128
to 151 through the top's ``core_clk`` flops, and chains 152 and 153
through its ``fab_clk`` flops. ``scan_out`` is held low while ``scan_en``
is low. Every chain inverts, because the scan
flops have only an inverting output. The chain lists are written by the
flow to ``build/<level>/scan_chains.txt``. The tile's routed chains, with
the register clones, are in ``build/sca_tile/scan_chains_final.txt``.
