043 Targets of the routed top
=============================

Until run 036 the SLVT share of the tile was read at placement and that
of the top after synthesis, although repair, hold buffers and the clock
trees change the cells after both, and the routed top had no target
check of its own. ``make top-final-check`` now holds the routed top to
the targets that sign-off does not measure, and ``make signoff`` runs it
with the other own checks.

Checks
------

``flow/check_top_targets.py --stage final`` reads the routed DEF, the
routed netlist, the LEFs of the tile and the SRAM, and the clock reports
of ``make top-clock-report`` (run 041):

- every signal port on the south edge;
- eight tiles, each on its side and level, unmirrored on the west and
  mirrored on the east, with its pin edge facing the spine, and channels
  of at most 10 um between the tiles of a side;
- eight SRAMs in the spine, one activation and one weight buffer a
  level, each with its pin edge toward the spine's centre line;
- every cell of the routed netlist a kit cell or a macro, and the SLVT
  share of the routed netlist at most 28%;
- at SS, TT and FF, the skew at the registers of the functional ports at
  most the clock's setup uncertainty (28 ps for ``core_clk``, 75 ps for
  ``fab_clk``), and the insertion delay at every port register at most
  one period.

The tile's final check (``make tile-final-check``) now counts the SLVT
share on the routed netlist as well, because the routed DEF also holds
the fill cells. Signal wires on M1 to M7 with nothing but the supplies on
M8 and M9 are judged by sign-off's ``routing`` check (``top_layer`` M7,
``top_supply_layer`` M9), so the project's check does not repeat it. The
skew limit and the one-period bound on insertion delay are the project's
own choice: neither the constraints nor the specification give one. The
scan ports are left out of the skew item, because the tiles' first scan
flops are clocked up to 25 ps before the top's registers and those ports
carry nothing in ``func``.

Seen to fail
------------

Each was made in a scratch folder from the routed files of run 037:

- A DEF with ``irq`` moved to the north edge, tile 3 moved 10 um up and
  the level-2 activation SRAM turned from FN to N failed the port edge,
  the channels (14.94 and -4.86 um), and that SRAM's orientation and pin
  edge.
- A netlist with every RVT cell renamed to SLVT failed the SLVT share
  (top 93.8%, tile 92.1%).
- The tile check with no netlist beside the DEF stopped with exit 1.
- Clock reports edited to a TT skew of 35.0 ps, to a word in place of a
  number in an FF row, or with the FF row removed, failed, and so did a
  missing report. The clock report given a missing SPEF stopped without
  its "done" line, and make removed the report.

Result
------

.. code-block:: text

   PASS SLVT share 3.5% of the routed netlist's 65191 cells, at most 28.0%
   PASS channels of 5.06, 5.06, 4.87 um, at most 10.0
   PASS SS core_clk: skew 9.7 ps at 231 interface port registers, at most 28.0
   PASS SS core_clk: insertion delay 555.3 to 599.5 ps at 382 port registers, at most 937.5
   39 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - SLVT share
     - Before
     - Run 039 and 041, routed
   * - ``sca_tile``
     - 8.3% at placement (run 036)
     - 3.4%
   * - ``sca_top``
     - 2.0% after synthesis (run 036)
     - 3.5%
