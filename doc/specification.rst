Specification
=============

Iguana-SCA is a sparse convolution array for FP8 (E4M3) data. It is
output-stationary: each of its eight tiles computes one output position
for six output channels, one channel in each of its six processing
elements (PEs), and keeps the sums in place until the layer ends. It runs at
1,066.67 MHz on ASAP7 and is built from two levels, the tile ``sca_tile``
(hardened once, placed eight times) and the top ``sca_top``, which holds
the eight fiber buffers (256 x 128 SRAMs), the feeders, the spine of
register slices, the result collector and the control registers.

Ports, registers and the cycle figures at the tile's pins are in
:doc:`interface`. This page gives the function, the formats and the
arithmetic, the timing budgets, clocking and resets, and the floorplan.

Operation
---------

You load fibers into the buffers over ``s_axis``, write the layer
settings over AHB-Lite, and write START. The core side then copies the
settings, and the feeders read the fibers, unpack them and send the
elements to the tiles. Each PE merges its weight stream with its tile's
activation stream, multiplies the pairs whose indices match and adds the
products exactly into its accumulator. When all PEs of a tile have
finished, the tile's drain converts the six sums to FP8 and sends them
to the collector, which packs the layer's 48 results into six 64-bit
beats on ``m_axis``. DONE is set when the last beat has been accepted.

Fiber format
------------

A fiber is the sorted list of nonzero entries of one filter tap. An
entry is a 12-bit input-channel index and an E4M3 value. An SRAM word
holds six entries and a header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [20e+19:20e+8], e = 0..5
     - Entry e channel index
   * - [20e+7:20e]
     - Entry e value, E4M3
   * - [120+e]
     - Entry e is the last entry of its fiber
   * - [127:126]
     - Reserved, zero

Entries are packed back to back with no alignment to words. Entry e of
word n follows entry e-1 (or entry 5 of word n-1). A stream is T
consecutive fibers, one for each tap 0 to T-1, from its start word
(WSTART or ASTART), entry 0. Channel k's weight stream lies in weight
buffer k mod 4, and the activation stream of tile t in activation buffer
t/2. Two streams that share a buffer may lie anywhere in it. A buffer
holds 256 words, so 1,536 entries for its two streams together.

Feeder rules
------------

A feeder reads the words of its stream in order and makes one element
from each entry, with the entry's fiber number as the tap:

- An entry whose value is zero (0x00 or 0x80) makes no element. If its
  last bit is set, it still ends its fiber, so an empty fiber is one zero
  entry with the last bit set.
- An entry whose index is not greater than the previous element's index
  in the same fiber makes no element, and sets FORMAT_ERROR. Its last
  bit still ends the fiber.
- The last element that the feeder sends of a fiber carries ``last``. If
  the entry that ends the fiber makes no element, the feeder sets
  ``last`` on the fiber's previous element, if there is one.
- A word with a reserved bit set sets FORMAT_ERROR and ends the stream.
- After the T-th fiber ends, the feeder sends the end element and
  stops. If the stream reaches the end of word 255 before that, or meets
  a reserved bit, the feeder sets FORMAT_ERROR and sends the end element
  at once. The read address never wraps.

Because every fiber that reaches a PE is sorted and the tap grows, the
keys {end, tap, index} of a stream grow strictly.

.. note::
   Setting ``last`` on the previous element needs the feeder to see the
   next entry before it sends an element. The feeders keep one element in
   hand for this.

Streams and credits
-------------------

Weight stream k goes to PE k of every tile, and activation stream t to
tile t, where one activation buffer serves all its PEs. A link carries
up to two elements a cycle. The feeder of a weight stream keeps one
credit counter for each tile, and sends an element only when all eight
counters allow it. With six weight streams, weight buffers 0 and 1 hold
two streams each (channels 0 and 4, 1 and 5) and buffers 2 and 3 one. The activation feeder keeps one counter.

Each stream crosses the spine through one register slice at each tile
level that it passes, on the elements and on the returned credits. The
feeders of level q sit beside the two SRAMs of that level, so weight
stream k (q = k mod 4) reaches a tile at level p through 1 + |p - q|
slices, and an activation stream through one slice.

Credit loop, counted register by register for the farthest tile
(|p - q| = 3):

.. list-table::
   :header-rows: 1
   :widths: 10 60

   * - Edge
     - Register
   * - 0
     - Feeder output register
   * - 1 to 4
     - Four slices toward the tile
   * - 5
     - Tile pin register
   * - 6
     - PE buffer write
   * - 7
     - Earliest compare step that removes the element
   * - 8
     - Tile credit register (``w_credit``)
   * - 9 to 12
     - Four slices back
   * - 13
     - Feeder credit counter, which the next send uses in the same cycle

So the credit returns 13 cycles after the element was sent, and a link
that sends one element a cycle has at most 13 elements in flight.
Every weight buffer and the activation buffer hold 16 elements, which is
at least as deep as the loop (13 for weights, 7 for activations), so a
dense layer keeps every PE busy.

PE
--

A PE holds a weight buffer (16 elements), a read pointer into its
tile's activation buffer, the compare-and-advance logic, the multiply
pipeline and the accumulator.

The heads are the oldest unremoved elements of its two streams. In each
cycle in which both heads are present:

1. If both heads are end elements, the PE has finished.
2. If the heads have different {end, tap}, the one with the lesser
   {end, tap} is dead: its partner fiber has ended or is empty. The PE
   removes it, and in the same cycle the next element of that stream if
   it is dead too. This is not a compare step.
3. Otherwise both heads are in the same tap, and the PE makes a compare
   step. Equal indices are a match: the values go to the multiplier, and
   both heads are removed. Otherwise the head with the lesser index is
   removed, and if it carries ``last``, the other head is removed too,
   because the tap is over for that pair.

A cycle in which a head is missing makes no step. Step 3 is the
compare-and-advance loop. It takes one cycle and is never pipelined.

For a tap whose fibers hold a and w elements, the steps made are
between min(a, w) (every element matches) and a + w - 1 (none matches),
and zero when either fiber is empty. The tile testbench shows these
counts on ``r_step``.

Arithmetic
----------

The arithmetic follows IEEE 754 binary32 for the scale and the drain's
intermediate values (Zamfirescu, *Floating Point Types for Synthesis*,
section on the IEEE format) and the significand multiply of
*Single Precision Floating Point Multiplier on FPGA* (chapter 2).

E4M3. Sign bit, 4-bit exponent E with bias 7, 3-bit fraction F. With
E = 0 the value is (-1)^s x F/8 x 2^-6 (subnormal, and zero when F = 0).
Otherwise it is (-1)^s x (1 + F/8) x 2^(E-7). S.1111.111 (0x7F and 0xFF)
is NaN. There is no infinity, so the largest value is 448
(0x7E). The drain writes NaN as 0x7F.

Product. Both operands are exact on a grid of 2^-9, and their product on
a grid of 2^-18, with magnitude at most 448 x 448 = 200,704 < 2^18. The
PE forms it exactly as a 37-bit two's complement number with 18 fraction
bits (4-bit by 4-bit significand product, exponent sum, shift). A NaN
operand sets the PE's NaN flag instead.

Accumulator. 50-bit two's complement with 18 fraction bits, so sums of
magnitude below 2^31 are exact. Each addition that overflows this range
sets the PE's sticky overflow flag, and the sum then wraps. At least
10,699 products of the largest magnitude fit, so a single layer (at most
1,536 products per PE, since a stream never wraps) cannot overflow;
accumulate passes can, and the flag reports it. The sum, the NaN flag and
the overflow flag are cleared when the drain reads them, and by reset.

Drain. For each PE in turn, from PE 0:

1. Sum to FP32, rounded to nearest even. Zero gives +0.
2. Multiplied by the channel's FP32 scale, rounded to nearest even, with
   these special cases: a NaN flag or NaN scale gives NaN, an infinite
   scale gives NaN with a zero sum and a signed infinity otherwise, a
   subnormal scale is taken as a zero of its sign, an overflow gives a
   signed infinity and a result below 2^-126 after rounding a signed
   zero. The sign of a zero product is the XOR of the signs.
3. To E4M3, rounded to nearest even. A magnitude of 448 or more, or
   infinity, saturates to 448 with its sign. A result below 2^-6 is
   rounded on the subnormal grid of 2^-9, so that 2^-10 gives zero and
   values just under 2^-6 can give 0x08 or 0x88. NaN gives 0x7F.
4. With RELU, any result with its sign bit set (including -0) becomes
   0x00. NaN stays 0x7F.

Subnormal scales and results below 2^-126 give zero in E4M3 either way,
so the flush changes no output.

Tile
----

- The activation buffer holds 16 elements. Each PE has its own read
  pointer. An entry is freed, and its credit returned, when every PE has
  removed it.
- Each PE has its own clock gate. It is enabled while the PE has a head
  present, holds work in its multiply pipeline, during reset, in the cycle
  of a layer start, and in the cycles in which the drain reads and clears
  its sum, so that no clear is lost.
- The drain runs when ``r_done`` rises in a layer started without the
  accumulate bit. It reads one sum a cycle through a read register and
  four stages (the four steps above), and packs the six results into
  the output register. The beat is 11 cycles after the last accumulator
  update (5 + P), within the limit of 13.

Top
---

- ``ahb_regs`` holds the registers of :doc:`interface` on ``fab_clk``.
- The start request crosses to ``core_clk`` and the done back through
  two-flop synchronizers (``sca_sync``) as four-phase request and
  acknowledge handshakes. The settings cross as held data, since they
  cannot change while BUSY, qualified by the start request. The layer's
  results (FORMAT_ERROR, OVERFLOW and the three counters) cross as held
  data qualified by the done request.
- ``core_ctrl`` copies the settings into shadow registers, clears the
  counters, sends ``cfg_start`` to every tile, and starts the feeders
  eight cycles later. A layer without the accumulate bit ends when the
  collector's last beat is accepted, and one with it when every tile's
  ``r_done`` is high. LAYER_CYCLES counts the cycles from the one after
  the copy to the one in which the end is seen.
- The fiber loader writes each ``s_axis`` packet into the buffer that
  ``s_axis_tdest`` of its first beat names, from word 0 upward. Beats
  after the 256th of a packet are accepted and dropped, and set
  LOAD_ERROR.
- Each ``sca_sram`` is one 256 x 128 single-port SRAM, shared by the
  loader and the feeders of its two streams.
- The collector holds every tile's results until they are sent, and
  sends the six beats in order, with ``m_axis_tlast`` on the last.
- The drain settings (scales, ReLU and the accumulate bit) go north from
  the shadow registers through one register per level, like ``cfg_start``,
  and are timed as ordinary single-cycle paths.

Result packing. The results of a layer form one FP8 sequence, tile t and
channel k at position 6t + k, packed eight to a beat, position 8i + j in
bits [8j+7:8j] of beat i. A layer gives six beats.

Throughput
----------

With links that deliver one element per cycle on every stream, each PE
makes one step per cycle. A dense layer, where every weight fiber and
the activation fiber hold the same indices, matches at every step, so the
array's 48 PEs make 48 effectual multiply-accumulates per cycle. The credit loop
and the buffer depths above keep the links delivering in that case. A
buffer read gives six entries, and each SRAM serves two streams, so the
SRAMs deliver up to three entries a cycle per stream.

Because a stream is shared, a PE can run ahead of the slowest consumer
of either of its streams only by its buffer depth. With fibers that make
PEs drift apart, the array moves at the pace of its slowest consumers.
The reference model predicts the layer cycles of such a layer, and the
top testbench compares LAYER_CYCLES with it within the tolerance that
the model states.

Deadlock freedom rests on the growing keys. Take the PE whose lesser
head key is the smallest in the array, counting a missing head as the
key that its feeder will send next. If that feeder is out of credit, the
consumer that holds its oldest element has a smaller key, which
contradicts the choice. So that PE can advance. The feeder drops
out-of-order entries to keep this true.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 0.9375 ns
     - Tiles, feeders, SRAMs, slices, loader, collector, ``core_ctrl``
   * - ``fab_clk``
     - 2.5 ns
     - ``ahb_regs``, ``irq``

The clocks are asynchronous to each other. Every flop has a synchronous
reset or none, because ASAP7's scan flops have no asynchronous reset.
Each reset pin goes through a two-flop synchronizer in its own domain and
through another into the other domain.

Core reset alone (``core_rst_n`` low). The whole core side is reset:
feeders, slices, tiles (their sums too), collector, loader and
``core_ctrl``. ``s_axis_tready`` and ``m_axis_tvalid`` are low. The SRAM
contents are kept. On the fabric side, CORE_RESET is 1, the start
request is withdrawn, a running layer is reported as ABORTED and BUSY
falls, and a START write gets an ERROR response. The other registers keep
their values.

Fabric reset alone (``fab_rst_n`` low). All registers are reset, and
``irq`` falls. On the core side the synchronized fabric reset withdraws
the done request and clears the datapath: if a beat is being offered on
``m_axis``, it is held until accepted, and then the feeders, credits,
slices, tiles (sums and flags), drain and collector are reset for 16
cycles. ``s_axis_tready`` is low from the cycle after the fabric reset
is seen until this clear is over. The loader keeps its place in a
packet. So after a fabric reset both sides are idle, and the next layer
starts from zero sums, even after an accumulate pass.

Minimum lengths. ``core_rst_n`` must stay low for at least 30 ns
(32 ``core_clk`` cycles, 12 ``fab_clk`` cycles), and ``fab_rst_n`` for
at least 10 ns (4 ``fab_clk`` cycles, 10 ``core_clk`` cycles). This
covers the synchronizers of both domains and the longest reset pipeline
(the core reset reaches the far tiles through four slice registers and
the tile's pin register).

After release. Each side leaves reset two cycles of its own clock after
its pin rises. An AHB transfer in those two ``fab_clk`` cycles, or an
``s_axis`` beat in the two ``core_clk`` cycles, is not taken (the AHB
response is OKAY and no register changes; ``s_axis_tready`` is low).
Bus masters on these resets must wait those two cycles, as their own
synchronizers do.

RTL freeze
----------

The RTL is frozen at commit 5308e42, after both levels passed every
check of their whole sign-off runs that the RTL decides (benches on RTL
and netlists, coverage, mutants, equivalence and the RTL comparison). A
later change to ``rtl/`` needs a reason from a report, a review or a
failing test, written in ``runs/``.

Sizing
------

The number of PEs in a tile, ``PES_PER_TILE``, may be 6 to 10, and was
set after the first synthesis of the tile to bring the tile nearest its
planned 26,000 cells. With 8 PEs the tile synthesized to about 37,000
cells, of which each PE took about 3,850 (its 16-element weight buffer
and head registers most of it), so 6 PEs (about 29,000) came nearest.
Throughput scales with it: 48 PEs make 48 multiply-accumulates per cycle
at peak. The runs that measured this are listed in ``runs/``.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline, planned and built
     - Content
   * - ``sca_tile``
     - about 55 um x 110 um; 65.88 um x 131.76 um
     - 6 PEs, activation buffer, drain; every pin on the spine edge (east when not mirrored); signals on M1 to M6, power pins on M6
   * - ``sca_top``
     - about 170 um x 475 um; 191.81 um x 562.14 um
     - Spine about 50 um wide, north to south in the middle, with the eight SRAMs and the feeders; tiles 2p (west) and 2p+1 (east, mirrored) at level p, from south to north; at most 10 um between tiles; every port on the south edge; signals to M7, power on M7 to M9

At level p the spine holds activation buffer p and weight buffer p,
each with its pin edge toward the spine's centre line, where the level's
feeders and slices sit. The tiles' pins face the spine.

The tile's core is sized so that the routed cells fill 62% of its rows.
The built outlines are larger than planned because the tile synthesized
to about 31,000 cells and the top's own logic to about 37,000.

No register of a PE's multiply-accumulate pipeline or of the drain's
pipeline drives more than 16 sinks. The operands of the drain's scale
multiplier, the shift amounts of its normalizer and the PE's alignment
shift reach more, so the clock tree stage clones those registers on the
placed tile and shares each one's sinks among the copies by place. Each
copy joins the register's scan chain right behind it. The list of clones
is part of the hand-off.

Power
-----

The supply comes from the engine's bump array, taken as a bump of each
rail every 40 um in both directions, the two rails offset by 20 um. The
static IR-drop limit of 2.5% is shared as 1.0% within the tile and 1.5%
in the top's grid. Each SRAM is counted at 3 mW.

The top's grid takes the bumps on M9. Straps of 2.0 um on M9 (north to
south) and M8 (east to west) alternate between the rails every 4 um, so
each rail has a strap every 8 um on both layers and every bump lands on
an M9 strap of its own rail. M7 straps of 0.544 um every 10.8 um drop
onto the tiles' M6 supply pins and the top's M6 straps, and M5 straps
over each SRAM reach its M4 supply bars.
