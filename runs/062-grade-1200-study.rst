062 Release 1.5 at 0.8333 ns: classes and the SLVT gain
======================================================

Before any layout of the 1,200 MHz grade, release 1.5's routed netlists
were timed at 0.8333 ns on sign-off's own extraction, to learn which path
classes fail, by how much, and how much of it the Vt alone recovers. The
figures feed the grade's derivation in the specification (The 1,200 MHz
grade).

Set-up
------

The tile and top in ``build/sca_tile`` and ``build/sca_top`` are release
1.5's (their digests equal ``flow/release-1.5.sha256``). The parasitics
are sign-off's SPEF of run 061's release run, read where that run left
them. The constraints are ``constraints/sca_tile_1200.sdc`` and
``constraints/sca_top_1200.sdc``. Each study is OpenROAD's ``sta`` on 4
threads, one session at a time:

.. code-block:: sh

   make -f flow/study/grade_tile/study.mk THREADS=4   # about 5 minutes
   make -f flow/study/grade_top/study.mk THREADS=4    # about 35 minutes, 6.6 GB at most

Both studies reproduce sign-off at 0.9375 ns first: the tile reads
+27.9 ps of setup and +23.6 ps of hold at SS, the top alone +106.4 ps,
each as sign-off read them. The SLVT swaps are made in the timer's memory
on the same wires, since the flavours share footprints and pins.

The tile
--------

At 0.8333 ns the tile misses by 76.3 ps at SS (TNS -7,413 ps, 223 ends).
On the router's own SPEF it reads -81.1 ps and 294 ends. Hold keeps
+9.6 ps at FF, and shift passes (+4,011 ps setup, +25.9 ps hold at SS).

.. list-table:: Failing ends by class at SS, and after each SLVT step
   :header-rows: 1

   * - Class
     - Released
     - Worst path of each end
     - Every failing cone
     - Cones and clock buffers
   * - Drain stage 4, product sum and FP32 rounding
     - 20, -76.3
     - 7, -31.1
     - none
     - none
   * - PE product and accumulator
     - 95, -73.8
     - none
     - none
     - none
   * - Drain stage 3, FP32 scale multiply
     - 38, -65.3
     - 18, -24.8
     - 3, -5.9
     - 3, -5.0
   * - PE compare-and-advance loop
     - 46, -45.1
     - none
     - none
     - none
   * - Drain stage 1, magnitude and leading zeros
     - 21, -35.8
     - none
     - none
     - none
   * - Activation buffer
     - 3, -27.0
     - none
     - none
     - none
   * - Cells swapped
     -
     - 1,174
     - 2,492
     - 2,738
   * - SLVT share (limit 28%)
     - 3.4%
     - 6.8%
     - 10.5%
     - 11.3%
   * - Hold at FF
     - +9.6
     - -4.4 (5 ends)
     - -4.3 (5 ends)
     - -2.6 (3 ends)

Every failure is deep logic (14 to 28 cells) with 3 to 10 ps of wire. The
Vt recovers 70.4 of the 76.3 ps on the failing cones at 10.5% SLVT. The
hold misses after a swap are scan hops from swapped ``sum`` flops (QN to
the next flop's SI), which sign-off times in func too.

The tile's port paths keep their margins inside 347 ps (45% of the period
less the uncertainty): inputs at least +70.8 ps (``w_valid``), outputs at
least +95.5 ps (``a_credit``). Its clock reaches the registers at 229.0 ps
on average at SS (220.3 to 237.0 ps), the port registers within 7.2 ps of
the mean at SS and 7.1 ps at FF, against 41.7 ps.

The top and flat timing
-----------------------

The top alone keeps +2.2 ps at SS (its +106.4 ps less the 104.2 ps cut),
with no failing end. The ends nearest are the feeders' credit counters
(+2.2 ps), the clock gates' enables (+28.2 ps), ``m_axis_tready`` into
the collector (+36.2 ps) and ``u_ctrl.step_count`` (+50.7 ps). Hold at FF
stays +5.6 ps. Swapping the 459 top cells of the cones under +65 ps took
the top to +39.0 ps (9.1% to 10.1% SLVT), where ``m_axis_tready``'s port
path stops it.

Flat timing fails by 76.3 ps at SS with 1,784 ends, all inside the tiles
(drain 632, PE 1,128, activation buffer 24), and none in the top or
across the tiles' pins. The crossings keep these margins:

.. list-table:: Crossing margins, flat, SS
   :header-rows: 1

   * - Period
     - Into the tiles
     - Out of the tiles
   * - 0.9375 ns
     - +215.1 ps
     - +174.6 ps
   * - 0.8333 ns
     - +110.9 ps
     - +70.4 ps

The top's interface port registers lie within 9.5 ps of their mean at SS
(576.9 ps) and 3.8 ps at FF, and all its port registers, the scan ports'
included, within 33.4 and 20.3 ps. Swapping 1,157 tile cells in the flat
netlist took flat timing to -28.8 ps in four rounds, still converging.

What was not measured
---------------------

Sign-off's SS, TT and FF SPEF files are one extraction, so hold at FF
uses the slow corner's wires. The swaps keep the wires and do not check
legality or leakage. The top's swap takes only the worst path of each
end, so its +39.0 ps is a lower bound for SLVT alone. The flat run at
0.9375 ns reads +27.9 ps, where run 061's flat timing gave +23.1 ps on
the router's tile SPEF.
