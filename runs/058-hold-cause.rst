058 Hold buffers of release 1.4: cause
=====================================

Release 1.4's top carries 3,679 hold buffers, 7.4% of its 49,640 placed
cells. This run classes every one of them by the repair that made it and
by the pin that it feeds, and times the ends behind them on sign-off's
extraction, before any change to the flow. The figures come from release
1.4's layout (``build/sca_top`` of commit 5386369, copied aside) and its
SPEF from OpenROAD's extraction, which sign-off reads too.

Tools and set-up:

* ``make top-hold-classes HOLD_CORNER=FF`` and ``HOLD_CORNER=SS``
  (``flow/top/hold_classes.tcl``, the router's timer with one corner
  loaded, ``scan_en`` free as hold repair has it).
* The repair that made each buffer. Release 1.4's flow did not list it,
  so its CTS and route stages were run again from its placement with the
  listing of ``flow/top/hold.tcl`` (``build/r14_log``, 8 threads). The
  rebuilt layout has the same hold buffers by name. The 175 that no hold
  repair listed were put in by setup repair, which also mends hold.
* ``flow/study/hold/derive.py`` for the cells that each end needs, and
  ``flow/study/hold/cell_delays.sh`` for the cells' delays in ``sta``.

The repairs
-----------

Run 056 put 3,401 of the buffers down to the repair with ``scan_en``
free. That was read from the order of the log's messages and is wrong.
The kit's SDFH cells check hold on SI in either state of SE, so the
repair in func already times every scan hop, and the pass with
``scan_en`` free found little left.

.. list-table::
   :header-rows: 1

   * - Repair
     - Clock tree stage
     - Global routes
     - All
   * - Setup repair (mends hold where it can)
     - 115
     - 60
     - 175
   * - Hold repair in func (15 ps)
     - 1,718
     - 1,683
     - 3,401
   * - Hold repair with ``scan_en`` free (10 ps)
     - 0
     - 103
     - 103

The classes
-----------

Each buffer is followed forward through buffers to the pins that it
feeds, and back to the pin that drives its path. A scan hop is an SI pin
fed from another flop's QN, and is classed by the clock gates and taps of
its two flops.

.. list-table:: Hold buffers by class, and their ends on sign-off's wires at FF
   :header-rows: 1
   :widths: 30 9 7 8 12 12 22

   * - Class
     - Buffers
     - Share
     - Ends
     - Mean slack, ps
     - Mean slack without the buffers, ps
     - Ends that meet hold without them
   * - D pin, through logic
     - 1,403
     - 38.1%
     - 847
     - 40.7
     - 15.4
     - 791
   * - D pin, from an input port
     - 833
     - 22.6%
     - 128
     - 44.3
     - -41.3
     - 0
   * - SRAM input pin
     - 468
     - 12.7%
     - 320
     - 41.0
     - 0.1
     - 145
   * - Scan hop between two gates' groups
     - 256
     - 7.0%
     - 187
     - 31.7
     - 7.6
     - 170
   * - D pin, from a tile output
     - 240
     - 6.5%
     - 93
     - 70.0
     - 28.4
     - 93
   * - Scan hop from a free register into a group
     - 229
     - 6.2%
     - 105
     - 37.4
     - 0.8
     - 78
   * - Ahead of a logic gate on the way to a D pin
     - 98
     - 2.7%
     - not timed
     -
     -
     -
   * - Scan hop between free registers of one tap
     - 64
     - 1.7%
     - 64
     - 28.0
     - 11.8
     - 64
   * - Scan hop out of a group
     - 39
     - 1.1%
     - 38
     - 30.1
     - 12.5
     - 37
   * - Scan hop from a ``scan_in`` port
     - 25
     - 0.7%
     - 8
     - 43.8
     - -10.0
     - 4
   * - Buffers feeding ends of two classes
     - 14
     - 0.4%
     - 13
     - 47.5
     - 15.3
     - 10
   * - Scan hop within one group
     - 4
     - 0.1%
     - 4
     - 27.3
     - 13.0
     - 4
   * - Scan hop between trees of two taps
     - 3
     - 0.1%
     - 3
     - 37.5
     - 16.4
     - 3
   * - D pin, from a register
     - 3
     - 0.1%
     - 2
     - 48.1
     - 8.2
     - 2

No buffer sits on a tile's scan input. At SS every class but the input
ports meets hold without its buffers (mean slack without them 34.7 to
68.7 ps), and the input ports' ends read -43.0 ps.

Sample hops
-----------

From ``hold_classes_6_final_FF.txt``, late and early arrivals at FF with
the sign-off derates. The clock paths part at the last cell that both
pass. The derate's share is 5% of each side's delay after that cell, and
the 8 ps of uncertainty comes on top.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 8 8 22 8

   * - End (class)
     - Slack, ps
     - Without, ps
     - Launch, ps
     - Capture, ps
     - Paths part at
     - Derate, ps
   * - ``level_scale[2][96]/SI`` (between groups)
     - 84.5
     - -16.5
     - 375.0
     - 389.5
     - ``core_trunk_centre_repeater_1``
     - 29.5
   * - ``level_scale[3][48]/SI`` (into a group)
     - 89.8
     - -31.5
     - 350.5
     - 377.7
     - ``core_trunk_centre_repeater_1``
     - 27.6
   * - ``level_cfg_start[2]/SI`` (out of a group)
     - 31.8
     - 15.6
     - 382.3
     - 359.5
     - ``core_trunk_centre_repeater_1``
     - 28.4
   * - ``u_loader.write_dest[0]/SI`` (free, one tap)
     - 22.3
     - 7.8
     - 360.9
     - 368.9
     - ``clkbuf_3_0_0_core_tap_0_net``
     - 9.9
   * - ``head[1][13]/SI`` (within a group)
     - 25.7
     - 11.6
     - 337.9
     - 360.6
     - ``clockgate$_347``
     - 1.5
   * - ``u_loader.write_data[1]/D`` (input port)
     - 40.9
     - -38.0
     - 320.9
     - 364.9
     - none (reference pin)
     - 34.3
   * - ``g_level[0]...payload[14]/D`` (through logic)
     - 70.3
     - 38.1
     - 356.3
     - 385.7
     - ``core_trunk_lower``
     - 21.7

Many of the settings registers that a chain crosses (``level_scale``,
``level_astart``, ``level_write_data``) lie about the middle of the spine
and hang on taps 1 and 2, so their hops part at the trunk's centre, and
290 ps of unshared clock on each side give the derate 28 to 30 ps. Over
all the top's registers, the tree builder leaves the gated ones late by
little: 369.6 ps against 363.5 ps for the free ones of ``core_clk`` at
FF, and 125.2 against 117.0 ps on ``fab_clk`` (the clock report's
session, ``build/r14_top/gated.tcl``, scratch). Single hops into a group
capture 22 to 33 ps after they launch, where the gate's own small tree
adds a level.

Cause
-----

Two causes make the count.

1. The repair ran on estimates that put the clock 20% late. On the
   global routes a trunk repeater's stage reads 25.1 ps at FF, 17.6 ps
   extracted, and the scan hop above launches and captures at 431.5 and
   471.4 ps, against 375.0 and 389.5 ps extracted. Skews and the
   derate's share grow with the clock, so the repair aimed at hold
   requirements that the routed top does not have: the 1,812 ends behind
   the buffers reach sign-off with 40.7 ps of hold slack at FF on
   average, and 1,403 of them would meet hold without any buffer. A fit of each layer's
   resistance and capacitance to the extracted SPEF
   (``flow/study/hold/layer_rc.py``) reads the clock nets' capacitance
   15 to 24% below the platform's figures on M4 to M6, and the trunk's
   spaced M7 runs lower still, so no single layer setting mends the
   estimate.
2. The input ports' paths need their delay. The budget's minimum input
   delay of 0 counts from the mean arrival at a register near the mean,
   whose clock path shares nothing with the capturing register's, so the
   derate takes 34 ps at FF on top of a 44 ps later capture. The
   smallest buffer gives 13 ps at FF into a flop's pin, and each port
   took five or six.

Scan hops hold 620 buffers, 17% of the count, and no class of hop more
than 7%, so the chains are not the cause that the release 1.5 plan took
them for.

Derivation inputs
-----------------

``flow/study/hold/derive.py`` gives each end the hold margin less its
slack without buffers, at FF and at SS, in cells of a given delay at
each corner:

.. code-block:: text

   cell delays into 0.6 fF (flow/study/hold/cell_delays.sh), early, ps
                 FF     SS
   BUFx2_R      13.0   26.2
   HB1xp67_R    13.7   28.2
   HB2xp67_R    20.4   41.7
   HB3xp67_R    27.8   56.4
   HB4xp67_R    36.1   72.7

   cells needed on sign-off's wires     15 ps margin   5 ps margin
   BUFx2 alone                              2,164         1,153
   with HB4xp67                             1,341           687
   ends needing any                         1,164           546

These are the figures of the specification's Release 1.5 derivation,
committed (b8b1fd5) before the first layout of the change.

Not checked: the 98 buffers ahead of logic gates were not timed end by
end, and the slack without buffers takes out their cells' delay alone,
leaving each net's wire as routed.
