050 Trees behind the clock gates, and the clock arrival at the ports
====================================================================

Run 049's routed top (r3) failed sign-off's clock slew and the goals on
the clock arrival at the port registers. Both came from the gates'
registers having no tree of their own: where a gate's registers lie far
apart the edge was slow, and with a sixth of the leaf loads gone the
trees were shallower and every clock came earlier than in release 1.1.

Runs
----

All runs start from r3's placement (``3_place.odb``). Arrivals are the
clock report's, at SS on the routed top, with the sign-off derates.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 10 15 15

   * - Run
     - Trees behind the gates
     - Cells
     - Area (um2)
     - ``core_clk`` at the port registers (ps)
     - ``fab_clk`` (ps)
   * - release 1.1
     - no gates
     - 65,191
     - 9,584.6
     - 581.5
     - 217.4
   * - r3
     - none
     - 48,416
     - 7,948.6
     - 556.4
     - 183.1
   * - exp7
     - every gate, with the tap trees' BUFx16f roots
     - stopped
     -
     -
     -
   * - exp8
     - every gate, built first of BUFx4 and BUFx2
     - 51,746
     - 8,572.9
     - 588.4
     - 251.6
   * - exp9
     - only the 167 gates whose registers span over 25 um
     - 49,934
     - 8,200.9
     - 585.4
     - 215.4
   * - r4
     - as exp9, with the SRAMs kept off gated leaves
     - 49,189
     - 8,163.2
     - 588.4
     - 213.3

exp7 named every gate's net in the one tree build. Each got a BUFx16f
root, and one of those stood in the strip between the east tile and its
SRAM, which every tile pin crosses, so global routing overflowed there
and the flow stopped. exp8 builds the trees behind the gates first, of
small buffers, and then the trees below the taps, which keep the gated
trees and balance them against the rest. It met the slew, but every gate
took at least one buffer and ``fab_clk`` came 34 ps late. The ICGx5
drives 16 registers alone within about 27 um of wire (the specification
derives it), so exp9 builds trees only behind the gates whose registers
span more than 25 um: 167 of 702.

exp9 also showed a fault of the flow: the SRAMs' clocks were taken from
the nearest leaf buffer, and with trees behind the gates that can be a
leaf behind a gate, which would stop the SRAM's clock with it. The flow
now takes only leaves that no gate drives (r4).

An attempt to place the arrival by buffers in the trunk was dropped. The
flow can only estimate the arrival from the placement, and on exp9 that
estimate (576.7 ps at the interface registers) lay 16.5 ps below the
routed figure (593.1 ps), more than the 10 ps allowed, while a trunk
buffer moves it by 19.8 ps.

The routed top r4
-----------------

.. code-block:: text

   Port registers         clock       pins      min     mean      max     skew
   interfaces             core_clk     231    593.5    598.1    601.4      8.0
   all ports              core_clk     382    557.0    588.4    606.9     49.9
   interfaces             fab_clk      372    211.0    213.3    216.2      5.2
   Gated port registers        0

The port budgets count from the mean over the port registers (588.4 and
213.3 ps), 6.9 ps later and 4.1 ps earlier than in release 1.1. The
interface registers alone arrive 10.4 ps later on ``core_clk`` than in
release 1.1, and their skew is 8.0 ps against the limit of 28 ps. The
slowest clock edge at a register is 61.8 ps at SS (18 pins over 60), and
sign-off judges the limit at TT.

Not judged here: the other corners, which ``make top-clock-report`` and
sign-off give in run 051.
