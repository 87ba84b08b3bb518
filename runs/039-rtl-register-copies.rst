039 Register copies out of the tile's RTL
==========================================

The specification says that register clones come from placed timing, and
the record of clones (``clones.txt``) listed only the flow's copies. The
tile's RTL also copied registers by hand for fanout: ``read_sign`` (4),
``s1_lead`` (5), ``s2_sum_sig`` (2) and ``s2_round_up`` (2) in
``sca_drain``, ``clear_sum`` (5) in ``sca_pe``, and ``mag_sign`` (4) and
``product_sign`` (3) in ``sca_pe_product``. ``product_carry``, and the top
bit of ``product``, held the same bit as ``product_sign`` as well. None of
these copies was a split of the datapath. Each was the same function of
the same inputs on the same clock, so placed cloning can make all of them.

Change
------

Each of the seven registers is now one register. ``product_sign`` and
``product_carry`` are gone, and the PE takes the product's sign and the
carry in that completes a negation from the product's top bit. The RTL
keeps no copy of its own, so ``clones.txt`` is the whole record of
register copies.

Proof and tests
---------------

- Old RTL (commit 5f25073) against the single registers of commit
  09bc768: a Yosys SAT proof with every register everted into a state
  input and a next-state output, each old copy's state tied to the new
  register, compared on every output, every next state, every register's
  clock and the inputs of the six clock gates. It passed, and failed with
  a planted fault (``s2_round_up <= round_up & s1_valid``). It holds from
  any state in which the old copies agree, which every state after the
  first clock edge does.
- Commit 09bc768 against commit c00e374 (product sign and carry from the
  top bit): ``equiv_make`` of the two flattened tiles, ``equiv_simple -seq
  2``, ``equiv_status -assert``: 27,365 points proved, none open. With the
  carry in taken from the wrong bit, 300 points stayed unproved and the
  run failed.
- The flow's equivalence check proves the placed netlist equal to the RTL
  (``make tile-eqcheck``, exit 0).
- ``signoff run signoff/sca_tile.toml --only bench,mutants``: 12 of 12
  bench items, no mutant survives. The top's ten bench runs pass on the
  new tile.

Result
------

``signoff run signoff/sca_tile.toml`` on the tile built from commit
c00e374 gives SIGNOFF PASS (28 checks).

.. code-block:: text

   synth: 30357 cells, 6122 flops, 6 clock gates, SLVT 4.8%
   flow: die 65.340 x 130.680 um
   flow: 73 registers over 15 sinks, 144 clones added behind them on their chains
   SIGNOFF PASS sca_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 036
     - This run
   * - Cells after synthesis
     - 30,964
     - 30,357
   * - Registers after synthesis
     - 6,240
     - 6,122
   * - Copies in the RTL
     - 156
     - 0
   * - Registers cloned by place, copies added
     - 100, 104
     - 73, 144
   * - Cells, routed
     - 35,443
     - 34,762
   * - Die (um)
     - 65.88 x 131.76
     - 65.34 x 130.68
   * - Setup slack at SS (ps)
     - +20.1
     - +27.9
   * - Hold slack at FF (ps)
     - +8.5
     - +9.6
   * - Power (mW)
     - 15.50
     - 15.22

The tile is smaller because the core is sized from its cells at 62%.
Synthesis estimated 1 ps of setup margin on the path from
``u_drain.read_sign`` to ``u_drain.s1_lead`` before cloning. After it,
sign-off's worst setup path has 27.9 ps.
