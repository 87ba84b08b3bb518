066 The 1,200 MHz grade's tile: no register gains sinks after the clone stage
=============================================================================

Run 063's routed ``sca_tile_1200`` failed one item of ``make
tile-final-check``: ``g_pe[3].u_pe.u_product.product[36]`` drove 20 sinks
and ``g_pe[4]``'s 18, against the cloning rule's 16.

Cause
-----

The clone stage (``flow/common/clone_registers.tcl``, in the clock tree
stage) had split both registers: ``clones.txt`` gives ``g_pe[3]``'s
register 15 functional sinks and its clone 14, and ``g_pe[4]``'s 14 and
14, each with one scan link. The sinks were traced (through buffers and
inverters, as the check counts them) on DEFs written from the saved
stages ``4_cts``, ``5_1_grt`` and ``6_final`` of run 063. All three give
20 and 18, so the change lies in the clock tree stage, after the clones.
The extra sinks are cells named ``remap3887``, ``remap3888``,
``remap3975`` and ``remap3977`` (``g_pe[3]``) and ``remap3526``,
``remap3942``, ``remap3943``, ``remap4014`` and ``remap4015``
(``g_pe[4]``): cells of the cones that setup repair rebuilt
(``RSZ-9903``, 472 cones, the row ``3r`` of its table). A rebuilt cone
reads the register's net in more places than the cone that it replaced.

Fix
---

Setup repair after the clone stage, in the clock tree stage and on the
global routes (``flow/tile/cts.tcl``, ``flow/tile/route.tcl``), takes
``-skip_remap -skip_gate_cloning`` when ``TILE_CLONE_FANOUT_KEPT`` is 1:
it rebuilds no cones and copies no gates, the two moves that add sinks to
a net that they read. It may still size cells, buffer the registers' nets
(buffers do not change the count through them) and swap pins. The clone
stage stays where it was, so the clones are still repaired, placed on
the chains and hold-repaired. No cell or net is set dont_touch. The grade
sets it to 1 (``flow/grade_1200.mk``), and release 1.5 keeps 0.

A trial on run 063's placed tile first compared two ways, each from the
same ``3_place.odb`` through the clock tree stage:

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Clock tree stage
     - Setup after repair, flow's estimate
     - Registers over 16 sinks
   * - Run 063 (rebuilt cones)
     - +14.9 ps
     - 2 (20, 18)
   * - ``-skip_remap`` on setup repair
     - +14.3 ps
     - 0
   * - ``set_opt_config -default_max_fanout 16``
     - +13.3 ps
     - 4 (20, 17, 17, 17), and 1,470 buffers on 1,247 nets

A fanout limit counts the pins of one net, so repair met it by buffering,
and the sinks behind the buffers still grew. Keeping cones as they are
costs 0.6 ps at this stage.

Results
-------

``make GRADE=1200 tile-route tile-views tile-sdc tile-final-check`` at
commit 2a85b84, then ``signoff run signoff/sca_tile_1200.toml -j 8
--record``:

.. code-block:: text

   PASS 1534 arithmetic pipeline registers drive at most 16 sinks []
   11 passed, 0 failed
   SIGNOFF PASS sca_tile_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Run 063
     - Run 066
   * - Setup, func SS
     - +36.2 ps
     - +21.4 ps
   * - Hold, FF
     - +10.3 ps
     - +10.0 ps
   * - Cells (placed)
     - 33,461
     - 33,521
   * - Hold cells
     - 1,384
     - 1,379
   * - Cell area
     - 5,167.0 um2
     - 5,165.2 um2
   * - Power
     - 17.09 mW
     - 17.11 mW
   * - SLVT share (target check)
     - 5.3%
     - 6.1%

The setup repair on the global routes explains most of the setup move.
In run 063 the clock tree stage left +2.5 ps for that repair, which then
sized the whole tile (3,216 cells) and ended at +26.5 ps. In this run the
clock tree stage left +14.3 ps, the repair found no end to mend, and the
routed tile kept what it had. Both meet the tile's goals (power at most
17.5 mW, cell area at most 5,260 um2).

Setup by class at SS on sign-off's extraction
(``flow/study/grade_pass/study.mk`` with ``GRADE_BUILD=build/study_grade_r16``,
its ``tile_func_SS`` session and ``classes.py``):

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Class
     - Worst, ps
     - Worst path
   * - PE product and accumulator
     - +21.4
     - ``sum[0]`` to ``sum[47]``
   * - Drain stage 4, product sum and FP32 round
     - +23.2
     - ``s3_high[1]`` to ``s4_exp[8]``
   * - Drain stage 3, FP32 scale multiply
     - +24.6
     - ``s2_sum_sig[16]`` to ``s3_high[31]``
   * - Drain stage 1, magnitude and leading zeros
     - +61.5
     - ``read_sum[1]`` to ``s1_lead[1]`` (a clone)
   * - PE compare and advance
     - +69.9
     - ``u_w_head.head[13]`` to ``u_a_head.head[11]``
   * - Ports, input to register
     - +78.8
     - ``w_data[232]`` into its pin register
   * - Activation buffer
     - +83.5
     - ``u_a_head.read_ptr[0]`` to ``u_abuf.free_ptr[4]``
   * - Ports, register to output
     - +96.1
     - ``r_step[2]``

Hold at FF is +9.98 ps (``tile_func_FF``), and shift mode keeps +219.5
ps of setup at SS. The product to accumulator class, +36.4 ps in run 063,
is now the tile's worst path; the RTL stays.

The same commit's ``make release-digest-check`` rebuilt release 1.5's
tile from its clock tree stage (whose script had changed) and found all
six files equal to release 1.5's digest.

Open after this run
-------------------

* The top's clock plan is derived on this tile's views (run 067).
