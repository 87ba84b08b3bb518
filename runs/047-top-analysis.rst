047 Where the top's power, area and cells go in release 1.1
===========================================================

Release 1.1's top carries 65,191 own cells against a plan of about
14,000. Before any change for release 1.2, the routed top of run 046 was
read with sign-off's power of each instance at the workload, to find what
the cells and the power are spent on and why.

The run
-------

``flow/top/analysis.py`` reads the routed DEF and netlist of release 1.1
(``build/sca_top_eco/6_final.def`` and ``6_final.v`` of run 046) and the
per-instance power that sign-off's ``power`` check wrote for that run
(``build/signoff/sca_top_eco/power/instances.tsv``, TT, the bench's
workload). It checks that the three agree instance by instance and net by
net, and stops on any cell it can't classify. It ran in 16 s. Its own
figures match the flow's and sign-off's: 65,191 own cells, 9,584.6 um2,
11,875 registers, and 51.09 mW for the own cells and SRAMs. The script was
seen to fail on a netlist with one master renamed to an unknown cell.

Registers are put into the units of the specification's sizing table by
their names. A gate goes with the nearest register, SRAM pin, tile pin or
port that it feeds, and a repair or hold buffer with the root driver of its
buffer tree. Gates and buffers that end only at scan pins form a row of
their own.

Power and cells by group
------------------------

.. code-block:: text

   Group                      Cells  Area um2  Internal  Switching  Leakage   Total
   SRAMs                          8  11235.84    22.962      0.166    1.031  24.159
   Clock network                648    112.02     2.567      4.619    0.002   7.187
   Registers                  11875   4345.66    14.793      0.289    0.004  15.086
   Data logic                 28218   2811.83     0.539      0.774    0.016   1.329
   Repair buffers             21715   2097.04     0.779      2.398    0.026   3.203
   Hold buffers                2162    168.02     0.079      0.032    0.000   0.111
   Port buffers                 419     36.57     0.009      0.006    0.000   0.015
   Scan cells and ties          154     13.47     0.000      0.000    0.000   0.000
   Own cells                  65191   9584.60    18.765      8.118    0.048  26.931

The registers take 56% of the top's own power, nearly all of it internal,
which for a register that holds its value is the clock pin's. The clock
network adds 7.2 mW. The tiles (145.8 mW) and the SRAMs are outside the
top's reach.

By unit
-------

.. code-block:: text

   Unit                                 Flops  Gates Repair Hold  Cells  Area um2  Reg mW  Total mW
   Activation feeders                    3368  10600   1578  198  15744   2574.06   4.309    5.500
   Weight feeders                        2736   8477   1219  139  12571   2071.96   3.583    4.619
   Weight link and credit slices         1704   2169   6343  358  10574   1394.90   2.277    3.404
   Activation link and credit slices      512   1038    429   11   1990    281.77   0.690    0.810
   Layer settings up the spine           1084   1611   3200  135   6030    825.49   1.350    1.353
   Result registers                      1020    838   2530  424   4812    721.55   1.260    1.262
   Result collector                        78    363    283    6    730     96.13   0.097    0.101
   Fiber loader and write path            714    252    187  796   1949    352.24   1.052    1.178
   SRAM port arbiters and SRAM inputs       6    680   2100   73   2859    238.60   0.009    0.996
   ahb_regs                               476   1587    320    9   2392    358.16   0.227    0.252
   core_ctrl and reset synchronizers      131    367     59    4    561     90.35   0.172    0.181
   Step, match and error sums              46    236    243    2    527     65.42   0.059    0.060
   Scan chain pins (SI, SE, scan ports)     0      0   3224    7   3231    351.92   0.000    0.013

The layer settings show no gate power, because they don't change during
the workload, yet their registers draw 1.35 mW of clock and their wires
3,200 repair buffers.

Repair buffers
--------------

The 21,715 repair buffers form 7,506 trees over 62,059 leaf loads. By the
span of driver and leaves, 9,300 buffers sit in trees of 100 to 200 um,
the hop from one level to the next, and 2,606 in trees over 400 um. The
largest trees are ``scan_en`` (923 buffers to every SE pin), the tiles'
scan outputs (14 to 42 buffers each on their 580 um way to the south
edge, one every 40 um or less), and the level-3 feeders' credit counts.
Their nets are routed on M5 (31%), M7 (20%), M3 (19%) and M6 (16%).

A buffer every 40 um is far closer than slew needs on those layers. The
placement log of the same run shows where the buffers came from.
Timing-driven placement kept the buffers of its own repair (21,695 cells
named ``rebuffer`` in ``3_place.v``), and the repair after it found long
wires and nets to sharpen against crosstalk:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 382.638 um^2 (+inf%)
   [INFO RSZ-0037] Found 842 long wires.
   [INFO RSZ-9972] Found 216 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 2931 buffers in 841 nets.

No limit asks for the sharpening. The flow had already turned it off at
global routing (run 034), where it had added 22,245 buffers into the
spine, but not at placement or at the clock tree stage.

Hold buffers and inverters
--------------------------

Of the 2,162 hold buffers, 1,572 feed register D pins, 501 SI pins and 71
SRAM pins, 797 of them on the fiber loader's write path. 7,290 inverters
are driven by a register's QN, and 967 lie between a QN and a D, most on
the slices, where the payload passes a level unchanged.

Conclusions
-----------

The plan of release 1.2 in the specification ("Engineering changes")
follows from three findings: most registers clock every cycle although
they load only now and then; most repair buffers come from timing-driven
placement's own repair and from crosstalk buffering that no limit asks
for; and gating will make the scan hops
between gated and free registers a hold risk in shift, which the flow
had not repaired. ``make top-analysis`` writes the full report, here with the
release 1.1 files named by ``TOP_BUILD`` and ``ANALYSIS_POWER``.

Not measured here: the tiles' power split, and the activity of each
register's enable, which only a run with gates can show.
