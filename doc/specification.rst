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

What each port and register shows, cycle by cycle, is in :doc:`interface`,
and what you need to place the block is in :doc:`integration`.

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
  entry with the last bit set. A zero entry is not checked for order.
- An entry whose index is not greater than the previous element's index
  in the same fiber makes no element, and sets FORMAT_ERROR. Its last
  bit still ends the fiber.
- The last element that the feeder sends of a fiber carries ``last``. If
  the entry that ends the fiber makes no element, the feeder sets
  ``last`` on the fiber's previous element, if there is one.
- A word with a reserved bit set sets FORMAT_ERROR and ends the stream.
  A word read after the T-th fiber has ended is not checked.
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
two streams each (channels 0 and 4, 1 and 5) and buffers 2 and 3 one.
The activation feeder keeps one counter.

Each stream crosses the spine through one register slice at each tile
level that it passes, on the elements and on the returned credits. The
feeders of level q sit beside the two SRAMs of that level, so weight
stream k (q = k mod 4) reaches a tile at level p through 1 + \|p - q\|
slices, and an activation stream through one slice.

The credit loop that these slices make, and the buffer depth that it
sets, are counted in `Credit loop and buffer depths`_.

PE
--

A PE holds a weight buffer, a read pointer into its tile's activation
buffer, the compare-and-advance logic, the multiply pipeline and the
accumulator.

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
1,536 products per PE, since a stream never wraps) cannot overflow.
Accumulate passes can, and the flag reports it. The sum, the NaN flag and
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

- The activation buffer is as deep as a PE's weight buffer. Each PE has
  its own read pointer. An entry is freed, and its credit returned, when
  every PE has removed it.
- Each PE has its own clock gate. It is enabled while the PE has a head
  present, holds work in its multiply pipeline, during reset, in the cycle
  of a layer start, and in the cycles in which the drain reads and clears
  its sum, so that no clear is lost.
- The drain runs when ``r_done`` rises in a layer started without the
  accumulate bit. It reads one sum a cycle through a read register and
  four stages (the four steps above), and packs the six results into
  the output register. The cycles from the last accumulator update to
  the beat are given in :doc:`interface`.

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
  ``r_done`` is high.
- The fiber loader writes each ``s_axis`` packet into one buffer, from
  word 0 upward, as :doc:`interface` describes.
- Each feeder holds two word registers, the current word and the next.
  Every SRAM read lands in the next register, and the entries are taken
  from the current one, which is loaded from the next in the cycle that
  takes its last entry. A feeder reads a word whenever its next register
  is free and no read is in flight, and takes up to two entries a cycle,
  across a word boundary too, so dead activations leave at two a cycle
  (run 038).
- Each ``sca_sram`` is one 256 x 128 single-port SRAM, shared by the
  loader and the feeders of its two streams.
- The collector holds every tile's results until they are sent, and
  sends the beats in order, with ``m_axis_tlast`` on the last.
- The drain settings (scales, ReLU and the accumulate bit) go north from
  the shadow registers through one register per level, like ``cfg_start``,
  and are timed as ordinary single-cycle paths.

Result packing. The results of a layer form one FP8 sequence, tile t and
channel k at position 6t + k, packed eight to a beat, position 8i + j in
bits [8j+7:8j] of beat i.

Throughput
----------

With links that deliver one element per cycle on every stream, each PE
makes one step per cycle. A dense layer, where every weight fiber and
the activation fiber hold the same indices, matches at every step, so the
array's 48 PEs make 48 effectual multiply-accumulates per cycle. The
credit loop and the buffer depths (see Sizing) keep the links delivering
in that case. A
buffer read gives six entries, and each SRAM serves two streams, so the
SRAMs deliver up to three entries a cycle per stream, more than a feeder
takes. A feeder driven alone with dense streams took 1.894
entries a cycle, its start included (run 038).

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

Fabric reset alone (``fab_rst_n`` low). Every register is reset, except
LOAD_ERROR and CORE_RESET, which follow the core side, and ``irq`` falls.
On the core side the synchronized fabric reset withdraws the done request
and clears the datapath. If a beat is being offered on ``m_axis``, it is
held until accepted, and then the feeders, credits,
slices, tiles (sums and flags), drain and collector are reset for 16
cycles. ``s_axis_tready`` is low from the cycle after the fabric reset
is seen until this clear is over. The loader keeps its place in a
packet. So after a fabric reset both sides are idle, and the next layer
starts from zero sums, even after an accumulate pass.

Minimum lengths. ``core_rst_n`` must stay low for at least 32
``core_clk`` cycles and 12 ``fab_clk`` cycles, and ``fab_rst_n`` for at
least 10 ``core_clk`` cycles and 4 ``fab_clk`` cycles, the longer of
each pair counting (30 ns and 10 ns at the nominal clocks). This
covers the synchronizers of both domains and the longest reset pipeline
(the core reset reaches the far tiles through four slice registers and
the tile's pin register).

After release. Each side leaves reset two cycles of its own clock after
its pin rises, and ``s_axis_tready`` rises one cycle after the core side
leaves reset. An AHB transfer in those two ``fab_clk`` cycles, or an ``s_axis``
beat in the first three ``core_clk`` cycles, is not taken. The AHB
response is then OKAY and no register changes, and ``s_axis_tready``
stays low.
Bus masters on these resets must wait those cycles, as their own
synchronizers do.

Clock trunk
~~~~~~~~~~~

From release 1.4 on, the top's two clocks reach their taps over a trunk
derived here; the trees below the taps are built by the tree builder as
before. The derivation's scripts are in ``flow/study/trunk``
(``derive.py`` for the runs, repeaters and slews, ``trunk_sta.py`` for
the planned path's timing in ``sta``), and its figures come from them as
listed in run 055. Release 1.5 keeps this trunk, adds a delay stage
between the fabric clock's tap and its tree, routes the trunk's nets
first and checks their spacing on the routed layout (Release 1.5).

Geometry. The four taps sit on the spine's centre line (x = 95.4 um) at
the height of their level's tiles, y = 85.3, 221.1, 356.8 and 492.3 um.
``core_clk`` enters at the south edge on the same line. Every tap is to
be the same wire and the same buffers from the port, so the trunk runs up
the line to the point between levels 1 and 2, splits into two branches
that come back to the points between levels 0 and 1 and between 2 and 3,
and each of those feeds its two taps. Each path is 491.6 um: 41.6 from
the port buffer to the south point, 123.2 to the mid point, 123.2 to the
centre, 135.8 to the branch point and 67.9 to the tap. ``fab_clk`` has a
port buffer and one tap at the middle of its 480 registers in the south
band, about 107 um away.

Layers. The trunk runs on M7, the one vertical layer above the tiles'
and SRAMs' obstructions, between the M7 supply straps (a 9.4 um gap in
each 10.8 um pitch, with the centre line in it), and jogs on M6 only.
The router's layer range for clock nets applies to every clock net, so
the trunk's nets get M6 to M7 of their own through the router's per-net
layer range (``flow/top/trunk.tcl``), and the trees keep M4 to M7.
``flow/top/trunk_wires.py`` lists each trunk net's wire by layer and
width after finishing (``6_final_trunk.txt``) and fails on wire off M6
and M7 beyond 2 um of pin access or at another width.

Width. M6 and M7 allow 0.032, 0.16, 0.288 um and wider. The platform's
extraction rules describe M6 and M7 at 0.032 um alone, and OpenROAD's
extraction, which sign-off uses, reads a wider wire at that width: in a
routing trial with a 0.16 um rule (run 055), one 140 um trunk net read
2,062 ohm and 22.4 fF in OpenROAD's extraction and 629 ohm and 34.9 fF in
the router's. A wide rule would therefore leave the hand-off and sign-off apart
by about 12 ps a net, and a 0.288 um rule also left tapers and five rule
violations in the trial. The rule keeps the layers' own width, 0.032 um,
where both extractions read 12.5 ohm/um within 1%.

Spacing. The rules give M7 no coupling from 0.288 um on, so the rule
keeps every other wire 0.288 um from the trunk on M6 and M7. A straight
run then carries next to no coupling capacitance (0.00 to 0.35 fF a net in
run 055, against 6 to 16 fF on release 1.3's trunk), so where an
extraction puts it moves no trunk net's delay by more than
R * Cc / 2 = 0.2 ps.

Longest run. Per um, M7 has 12.51 ohm (RESOVER) and 0.1515 fF to ground
(two edges of 7.58e-5 pF/um over M6 and under M8 with no neighbour within
0.288 um); a via stack from M1 to M7 is 83.4 ohm (V1 to V6, one cut each,
the platform's values); a BUFx16f in SLVT takes 2.34 fF. With a run's
far-end slew taken as the driver's and 3.4 times the run's Elmore delay
in quadrature (3.4 is the ratio on release 1.3's worst trunk net, 103.3 ps
of slew over 30.5 ps of Elmore delay on sign-off's wires, runs 052 and
055), a run
of L um has an Elmore delay of about 0.00095 L^2 + 0.042 L + 0.4 ps, and
70 ps at SS allows about 115 um. Runs over ``TOP_TRUNK_MAX_RUN`` = 110 um
get repeaters at equal steps: the legs from the south point to the mid
point, from there to the centre and from the centre to the branch points are each
split in two, and the fabric clock's 107 um run stays whole.

Buffers. The trunk buffers, repeaters and taps are BUFx16f in SLVT
(``TOP_CLOCK_TRUNK_BUFFER``), about 5 ps faster a stage at SS than the
LVT flavour of release 1.3 (25.9 against 31.2 ps at a 30 ps slew and
20 fF in the kit's NLDM tables), which pays for part of the three
repeaters. Each is put on the
legal site nearest its point on the line and held there (FIRM), so that
legalization moves other cells and not the trunk.

.. list-table:: The planned ``core_clk`` path at SS (``derive.py``, hand model)
   :header-rows: 1

   * - Run
     - um
     - ohm
     - Load, fF
     - Buffer, ps
     - Wire, ps
     - Slew at its end, ps
   * - Port buffer to south
     - 41.6
     - 521
     - 8.6
     - 20.3
     - 3.8
     - 18.6
   * - South to mid, two runs
     - 61.6
     - 770
     - 11.7
     - 21.1, 22.6
     - 6.6
     - 27.5
   * - Mid to centre, two runs
     - 61.6
     - 770
     - 11.7, 14.0
     - 22.7, 23.5
     - 6.6, 6.8
     - 29.0
   * - Centre to branch, two runs
     - 67.9
     - 849
     - 12.6
     - 23.3, 23.6
     - 7.6
     - 30.9
   * - Branch to the taps
     - 67.9
     - 849
     - 25.2
     - 27.7
     - 8.7
     - 38.9

Expected arrival. ``trunk_sta.py`` times one planned path in ``sta``
at SS and FF, with each run a ladder of ten segments of the values above
and a via stack at each end, the constraints' port driver and derates,
and the tap driving one tree root buffer (4.8 fF). Release 1.3's trees
below the taps stay, so the expected arrival is release 1.3's on
sign-off's extraction with its taps' output arrival replaced by the
planned one. Release 1.3's figures are its sign-off run (middle) and
run 052's clock report sessions on sign-off's extraction (late), and its
taps' outputs come from ``flow/top/clock_agreement.tcl`` on its layout.

.. list-table:: Expected mean arrival, ps (middle: mean of early and late, sign-off's measure, over the top's registers and over the port registers that are top registers; late: the clock report's measure)
   :header-rows: 1

   * - Corner, clock
     - Tap output, release 1.3 / planned (middle)
     - Top registers, middle
     - Port registers, middle
     - Port registers, late
     - Top registers, late
   * - SS ``core_clk``
     - 277.5 / 242.5
     - 530.8
     - 540.4
     - 568.7
     - 569.2
   * - SS ``fab_clk``
     - 71.4 / 61.0
     - 190.3
     - 189.2
     - 203.2
     - 204.5
   * - FF ``core_clk``
     - 194.9 / 171.0
     - 337.7
     - 342.7
     - 362.0
     - 361.5
   * - FF ``fab_clk``
     - 47.2 / 42.8
     - 119.8
     - 118.4
     - 126.7
     - 128.2

The port registers' middle column was added after run 056, from the
same script and inputs as the rest (``derive.py`` printed it from then
on); the other columns are as committed before the signed layout.

These are release 1.4's reference arrivals, which the port budgets count
from. ``make top-final-check`` holds the clock report's late means at SS
and FF within 10 ps of them (``flow/check_top_targets.py``), and the
integration notes give them to the integrator. The hand model above reads
release 1.3's trunk about 30 ps slower than ``sta`` does on its wires
(302.3 against 272.1 ps from the root's input to the taps' output at SS),
so it sets the runs and not the arrival.

Extraction. Both extractions use the platform's rules, but the router's
own extraction reads about 20% less ground capacitance than OpenROAD's on
the trunk's isolated M7 runs, which cross 351 M6 wires in 54 um of
the spine (0.130 against 0.161 fF/um on the same run, run 055). On the
planned trunk that alone kept the two 10 ps apart at the registers, so
the flow takes the top's SPEF from OpenROAD's extraction with the
platform's rules and cut resistances (``flow/top/extract.tcl``), and the
hand-off SPEF, the views, the flat timing, the clock report and sign-off
read the same wires. The tile keeps the router's extraction.

Order of work. This derivation was written after the routing trials of
run 055, which chose the width, the spacing and the extraction, and its
figures were computed before the layouts of run 056 were measured; it
was committed before the layout that run 057 signs was built. The
trials' arrivals were not used in it.

RTL freeze
----------

The RTL is frozen at commit 5308e42, after both levels passed every
check of their whole sign-off runs that the RTL decides (benches on RTL
and netlists, coverage, mutants, equivalence and the RTL comparison). A
later change to ``rtl/`` needs a reason from a report, a review or a
failing test, written in ``runs/``. The feeders' second word register
(run 038) and the tile's single registers (run 039) were made under this
rule.

Sizing
------

The plan sized both levels from a tile of about 26,000 cells with eight
PEs. The sizes and margins below are derived from the design as built,
with ``PES_PER_TILE`` = 6. Unless another run is named, the tile's
counts and figures in this section are those of run 039 and the top's
those of run 041.

PEs per tile
~~~~~~~~~~~~

``PES_PER_TILE`` may be 6 to 10 and was set after the first synthesis of
the tile to bring the tile nearest its planned cells. With 8 PEs the
tile synthesized to about 37,000 cells, of which each PE took about
3,850, so 6 PEs came nearest (run 010). Throughput scales with it (see
Throughput).

Tile outline and pins
~~~~~~~~~~~~~~~~~~~~~

The floorplan stage sizes the tile's core from its synthesized cells, so
that the routed cells fill 62% of the rows. It adds the growth of every
flop into its scan twin and 5% for the work after placement (register
clones, clock tree, hold buffers and repair), and divides by 0.62. The
die is 2:1 with a margin of two rows (0.54 um) on every side, so its
width w solves (w - 1.08)(2w - 1.08) = core area, rounded up to whole
rows of 0.27 um. The figures come from ``build/sca_tile/2_1_floorplan.log``
and ``6_final_report.txt``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Synthesized cells
     - 4,457.3 um2
   * - Growth of every flop into a scan flop
     - 446.3 um2
   * - Core target, times 1.05 and divided by 0.62
     - 8,304.4 um2
   * - Die, rounded up to whole rows
     - 65.34 x 130.68 um, core 8,328.1 um2
   * - Routed cells
     - 5,204.9 um2, 63.0% of the core rows with the tap cells

With 10% allowed after placement the routed tile filled only 59.8% of
its rows (runs 016 and 032), so the allowance was cut to 5%. The die
shrank with the synthesized cells when the RTL's own register copies
were removed (run 039).

All 741 pins lie on the spine edge (east when the tile is not mirrored),
on M4, at every third track (0.144 um). They take 106.6 um of the
129.6 um of core height. Signals are routed on M1 to M6, and the M6
supply straps are the tile's supply pins.

Top outline, spine, channels and south band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's outline follows from the tile. Across, it holds the west tile,
a gap, the spine, a gap and the east tile. Upward, it holds the south
band and four levels of tiles with a channel between levels.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Dimension
     - Size (um)
     - Setting in ``flow/top.mk``
   * - Spine
     - 50
     - ``TOP_SPINE_WIDTH``
   * - Gap between a tile and the spine
     - 5
     - ``TOP_SPINE_GAP``
   * - Channel between levels
     - 5
     - ``TOP_LEVEL_CHANNEL``
   * - South band
     - 20
     - ``TOP_SOUTH_BAND``
   * - Width, 2 x 65.34 + 2 x 5 + 50
     - 190.728
     - rounded up to whole sites
   * - Height, 20 + 4 x 130.68 + 3 x 5
     - 557.82
     - rounded up to whole rows

The plan gave about 170 x 475 um for a tile of about 55 x 110 um.

Level p holds tile 2p on the west, unmirrored, and tile 2p+1 on the east,
mirrored (MY), so that both tiles' pins face the spine. Between them the
spine holds activation buffer p and weight buffer p, each SRAM with its
pin edge toward the spine's centre line. Each level starts on a multiple
of 0.192 um, so that the tile's M4 and M6 pins stay on the top's tracks.

Spine. A ``fakeram_256x128`` is 16.72 um wide and 84 um tall. The two
SRAMs of a level take 33.44 um of the spine and leave 16.56 um on the
centre line for the level's feeders, port arbiters and slices, less a
1 um halo around each SRAM. Each SRAM is centred on its level, which
leaves about 23.3 um of the full spine width above and below it. At
placement the four level bands held 14,463, 10,165, 7,835 and 7,449
cells, from level 0 (with the south band) to level 3
(``build/sca_top/3_place.log``). The routed top's own cells fill 45.1% of
its rows (84.1% of the core with the tiles and SRAMs,
``build/sca_top/6_final_report.txt``).

Channels. Both the gap and the channel are 5 um, half the 10 um limit.
Only wires pass between two tiles of one side, so the floorplan removes
the rows there. Soft blockages keep global placement out of the strip
between each tile and its SRAMs, which every tile pin crosses.

South band. Every port of the top lies on the south edge, where the
spine begins. The band below level 0 holds the logic at the ports (the
fiber loader, the collector, ``ahb_regs``, ``core_ctrl`` and the reset
synchronizers) and the port buffers. The places of the ports are listed
in :doc:`integration`.

Layers. The tiles use M1 to M6. The top routes signals on M2 to M7, and
M8 and M9 carry the two supply meshes alone.

Credit loop and buffer depths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The credit loop is counted register by register for the farthest tile
(\|p - q\| = 3):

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
that sends one element a cycle has at most 13 elements in flight. An
activation stream passes one slice each way, so its loop is 7 cycles.
Every weight buffer and the activation buffer hold 16 elements, at least
as deep as the longer loop, so a dense layer keeps every PE busy. The
depth cannot shrink below the loop, and the weight buffer is most of a
PE's cells (see `Cells against the plan`_).

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile input goes straight into a pin register and every output
comes from a flop, so each path across the tile's boundary is one
register-to-register hop shared by the two levels. The top takes 55% of
the period outside the tile for its slice flop, about 60 um of spine
wire with repeaters, and the difference between the two levels' clock
latencies. The tile keeps 45% for its pin register or output flop and
the wire to its pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Budget
     - ``func``
     - ``shift``
   * - Outside the tile, input and output delay (55%)
     - 515.6 ps
     - 5.5 ns
   * - Inside the tile (45%)
     - 421.9 ps, 393.9 ps after the setup uncertainty
     - 4.5 ns
   * - Minimum delay outside
     - 0
     - 0

``constraints/sca_tile.sdc`` sets these budgets, and
``signoff/sca_tile.toml`` holds the tile's sign-off to them, with a
BUFx4_ASAP7_75t_L driving every input and 5 fF on every output, counted
from the mean arrival of ``core_clk`` at the tile's registers. Because
the minimum delay outside is 0, the tile's own hold check takes the whole
hold margin at its pins. Flat timing of the routed top of run 041 with
the tiles of run 039, in ``func`` at SS (``build/flat/func_SS.txt``),
shows that the split holds: the worst setup paths keep +138.6 ps into
the tiles and +134.6 ps out of them, with the tiles' registers clocked
up to 29 ps before the top's.

The top's own port budgets are the specification's targets. They are
listed by interface in :doc:`integration`.

Static IR drop
~~~~~~~~~~~~~~

The limit of 2.5% of the supply is shared, 1.0% within the tile and 1.5%
in the top's grid, because the drops add. A tile's cells draw their
current through the top's grid to the tile's M6 pins and then through
the tile's own grid. At the 0.70 V of the analysis these are 7.0 mV,
10.5 mV and 17.5 mV. Each SRAM is counted at 3 mW.

The top takes the larger share because it carries the whole block's
current down from the bumps through M9, M8 and M7, while each tile
spreads its own current over a dense grid. The tile has M1 and M2 rails
on the rows and straps of each supply every 5.4 um on M5 and M6, and
every M6 strap is a supply pin. A hand estimate at 2 W/mm2 gives that
grid less than 0.1% (``flow/tile/pdn.tcl``).

The top's grid takes the bumps on M9. Straps of 2.0 um on M9 (north to
south) and M8 (east to west) alternate between the supplies every 4 um,
so each supply has a strap every 8 um on both layers and every bump
lands on an M9 strap of its own supply. M7 straps of 0.544 um every
10.8 um drop onto the tiles' M6 supply pins and the top's M6 straps, and
M5 straps over each SRAM reach its M4 supply bars. With M8 and M9 straps
on the bump lines alone, VSS dropped 1.61% at tile 7 (run 022), and the
meshes every 8 um brought the top inside its share (run 031). The ports
on the south edge are placed clear of the M5 straps (see Pins in
:doc:`integration`), so that every M5 strap of both supplies reaches the
lowest rail of its supply. Ports beside the straps had cut most of them short, and the
port buffers of the bottom row then drew their current along the M1 and
M2 rails (run 040). The bump
pattern that the analysis assumes and the drop of each supply at each
level are given in :doc:`integration`.

Flow margins
~~~~~~~~~~~~

The flow's settings are in ``flow/tile.mk`` and ``flow/top.mk``.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Setting
     - Tile
     - Top
     - Reason
   * - Setup margin of repair
     - 0
     - 70 ps
     - The constraints already hold 28 ps of setup uncertainty on
       ``core_clk``, 75 ps on ``fab_clk`` and 5% OCV. The top aims at
       70 ps from release 1.4 on, because its goal keeps 65 ps of setup
       slack for a fix on the spare cells, and hold repair keeps the
       same margin: with none, hold buffers on the stem of
       ``m_axis_tready`` took its other loads to 41 ps at sign-off
       (run 056).
   * - Hold margin of repair
     - 10 ps
     - 5 ps
     - Both add to the 8 ps of hold uncertainty. Flat timing reads hold
       inside a tile 4 to 6 ps worse than the tile alone (run 016). From
       release 1.5 on the top repairs hold once, on OpenROAD's extraction
       of the routed top, so its margin covers only the wires of the nets
       that the repair changes; on the placement's estimate 5 ps had left
       a scan input 0.2 ps from failing (run 022), and 15 ps took three
       times the buffers needed (run 058).
   * - Slack target of placement
     - -47 ps
     - -47 ps
     - 5% of the period, judged with ideal clocks before the clock tree
       (-42 ps for the 1,200 MHz grade).
   * - Slew and skew aims of the clock tree
     - 70 ps, 25 ps
     - 70 ps, 25 ps
     - Aiming at 70 ps at SS keeps the clock-pin slew under the 60 ps
       that sign-off allows at TT.

Register clones
~~~~~~~~~~~~~~~

No register of a PE's multiply-accumulate pipeline or of the drain's
pipeline may drive more than 16 sinks. The RTL keeps no register copy of
its own (run 039), so every copy in the tile is a clone that the clock
tree stage makes on the placed tile (``CLONE_FANOUT`` and
``CLONE_PATTERNS`` in ``flow/tile.mk``). The registers that reach more
sinks are the operands of the drain's scale multiplier, the shift
amounts of its normalizer, its read sign, rounding bit and active flag,
and the PE's alignment shift, product sign and accumulator clear. The
chains are stitched by then, and a register's scan link is one of its
sinks, so its functional sinks are split by place into groups of at
most 15. Each group gets a copy of the register, with an inverter of its
own where the sinks took the inverted value, and each copy joins the
chain right behind its register. Groups of 16, tried first, left 22
registers at 17 sinks once the chains were stitched (run 032). In run
039, 73 registers got 144 copies.

The record of clones (``build/sca_tile/clones.txt``, part of the
hand-off) names each cloned register with its copies, their sinks and
their starting places. It is the whole record of register copies in the
tile, and a register that it does not name has no copy.

Cells against the plan
~~~~~~~~~~~~~~~~~~~~~~

The counts below come from the netlists of the tile of run 039 and the
top of run 041, after synthesis (``build/sca_tile/1_synth.v``,
``build/sca_top/synth.v``) and routed (``6_final.v`` of each level).
Registers are counted by their instance names. Each unnamed gate is
counted with the nearest register, SRAM input or output port that it
feeds, and the cells that the layout adds by the names that the layout
gives them. Tap and fill cells are left out, as in the flow's own count.

.. list-table:: ``sca_tile``, planned at about 26,000 cells with 8 PEs
   :header-rows: 1
   :widths: 40 15 20 20

   * - Unit
     - Flops
     - Cells after synthesis
     - Cells routed
   * - Six PEs
     - 4,590
     - 24,032
     - 25,138
   * - Drain
     - 385
     - 3,451
     - 3,588
   * - Activation buffer
     - 491
     - 2,058
     - 2,230
   * - Pin registers and tile control
     - 656
     - 799
     - 1,455
   * - Register clones and their inverters
     - 144
     -
     - 283
   * - Scan (ties, ``scan_en`` and ``scan_in`` trees, output gates)
     -
     - 17
     - 443
   * - Hold buffers
     -
     -
     - 1,379
   * - Clock tree
     -
     -
     - 246
   * - Total
     - 6,122 (6,266 routed)
     - 30,357
     - 34,762

The tile is 17% over its plan after synthesis, with two PEs fewer. A PE
costs about 4,000 cells and 765 flops. Most of it is the 16-element
weight buffer, whose 480 flops each need a hold mux because ASAP7 has no
flop with an enable, and the two 16-to-1 reads of 30-bit elements into
its heads, one from its own buffer and one from the shared activation
buffer (runs 002 and 010). The buffer depth follows from the credit
loop. Routing adds another 15%: hold buffers for the hold margin, the
clock tree, the register clones and the buffers of repair. With the
RTL's own copies gone (run 039), fewer registers reach the fan-out
limit, but each of them needs more copies, and the PEs and the drain
lost the flops of the removed copies.

.. list-table:: ``sca_top``, own cells, planned at about 14,000
   :header-rows: 1
   :widths: 40 15 20 20

   * - Unit
     - Flops
     - Cells after synthesis
     - Cells routed
   * - Activation feeders (8)
     - 3,368
     - 13,810
     - 15,462
   * - Weight feeders (6)
     - 2,736
     - 11,059
     - 12,551
   * - Weight link and credit slices
     - 1,704
     - 3,924
     - 10,211
   * - Activation link and credit slices
     - 512
     - 1,563
     - 1,993
   * - Layer settings up the spine (scales, ReLU, starts, taps, start words)
     - 1,080
     - 2,681
     - 5,851
   * - Result registers
     - 1,020
     - 1,858
     - 4,399
   * - Result collector
     - 78
     - 438
     - 798
   * - Fiber loader and its write path up the spine
     - 714
     - 958
     - 1,583
   * - SRAM port arbiters and SRAM inputs
     - 6
     - 759
     - 2,510
   * - ``ahb_regs``
     - 476
     - 1,990
     - 2,342
   * - ``core_ctrl`` and the reset synchronizers
     - 135
     - 577
     - 609
   * - Step, match and error sums
     - 46
     - 268
     - 513
   * - Scan (ties, ``scan_en`` and ``scan_in`` trees, repeaters on the
       tiles' scan outputs, output gates and port buffers)
     -
     - 27
     - 3,559
   * - Hold buffers
     -
     -
     - 2,162
   * - Clock trees, with the 13 buffers of the trunks
     -
     -
     - 648
   * - Total
     - 11,875
     - 39,912
     - 65,191

The top's own logic is 2.9 times its plan after synthesis. With eight
PEs a tile it had 49,208 cells (run 008), six PEs brought it to 36,557
(run 013), and the feeders' second word register added 128 flops to
each feeder (run 038). Six in ten of its cells are the 14 feeders. Each
feeder holds two 126-bit word registers, two entry heads, an element in
hand and a two-element output register, and unpacks up to two entries a
cycle with the look-ahead that the last bit needs. Each weight feeder
also keeps eight credit counters. The spine
holds a register of every stream, credit, result and setting at each
level that it passes (4,316 flops). The drain settings go north one
register per level, because a single-cycle path to level 3 missed by
856 ps (run 013). The kit's flops have an inverted output alone and no
enable, so synthesis adds an inverter or a hold mux to many of them, and
the netlist holds 9,895 inverters beside its flops
(``build/sca_top/synth.v``). The word registers need none, because they
hold the complement of the word. Routing adds another 63%. Most of it is
21,715 buffers that repair adds for slew, load and timing, mainly on the
spine's wires, which run up to 550 um from the south edge (see the
slices, settings and results above), and the hold buffers for the hold
margin.

Release 1.2 lays the top out anew (see Engineering changes). Its own
cells by unit, routed, come from ``make top-analysis`` on run 051's
layout, with each gate counted with the nearest register, SRAM pin or
port that it feeds and each repair or hold buffer with the root driver
of its tree:

.. list-table:: ``sca_top``, own cells routed, release 1.1 against 1.2
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Release 1.1
     - Release 1.2
     - Power at the workload, 1.2 (mW)
   * - Activation feeders (8)
     - 15,744
     - 11,927
     - 2.14
   * - Weight feeders (6)
     - 12,571
     - 9,808
     - 2.05
   * - Weight link and credit slices
     - 10,574
     - 6,618
     - 1.71
   * - Activation link and credit slices
     - 1,990
     - 1,740
     - 0.31
   * - Layer settings up the spine
     - 6,030
     - 3,755
     - 0.03
   * - Result registers
     - 4,812
     - 2,937
     - 0.08
   * - Result collector
     - 730
     - 559
     - 0.10
   * - Fiber loader and its write path
     - 1,949
     - 1,987
     - 0.86
   * - SRAM port arbiters and SRAM inputs
     - 2,859
     - 1,867
     - 0.80
   * - ``ahb_regs``
     - 2,392
     - 2,127
     - 0.20
   * - ``core_ctrl`` and the reset synchronizers
     - 561
     - 478
     - 0.15
   * - Step, match and error sums
     - 527
     - 326
     - 0.06
   * - Scan wiring, clock-gate enables, port buffers and scan gates
     - 3,804
     - 2,776
     - 0.17
   * - Clock network, with the 702 gates
     - 648
     - 1,967
     - 9.32
   * - Spare cells
     -
     - 317
     - 0.02
   * - Total
     - 65,191
     - 49,189
     - 18.01

The feeders lost their hold muxes to the gates, the spine's units most
of their repair buffers, and the fiber loader gained hold buffers on its
load words. The clock network grew by the gates and their trees, and
carries half of the top's own power.

.. list-table:: The array as placed, planned at about 222,000 cells
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Plan
     - After synthesis
     - Routed
   * - Eight tiles
     - 208,000
     - 242,856
     - 278,096
   * - ``sca_top``, own cells
     - 14,000
     - 39,912
     - 65,191
   * - Total
     - 222,000
     - 282,768
     - 343,287
   * - Flops in total
     -
     - 60,851
     - 62,003

The array holds 27% more cells than planned after synthesis and 55% more
as placed. Both levels grew for the reasons above, so both outlines grew
with them, while the tile's core is still sized for 62% of its rows and
the channels stay at 5 um.

Engineering changes
-------------------

Release 1.0 was signed off and handed off first. A change to a released
design keeps what the integrator already holds: the abstract (ports, pin
shapes, pin order and outline), the port budgets and the clock arrival
that they count from, and the tile. Each release is rebuilt from its own
commit, as the README gives.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Release
     - Kind
     - Change
   * - 1.0
     - First layout
     - The design as specified here.
   * - 1.1
     - Functional ECO on 1.0's routed top
     - ``irq`` also follows SETTINGS_ERROR.
   * - 1.2
     - New layout of the top inside 1.1's abstract
     - Power and area recovery of the top, and spare cells. The function
       is 1.1's.
   * - 1.3
     - Metal-only ECO on 1.2's routed top
     - ``irq`` also follows WRITE_IGNORED, through one spare gate.
   * - 1.4
     - New layout of the top inside 1.1's abstract
     - The clock trunk rebuilt (Clock trunk), and the top's SPEF taken
       from OpenROAD's extraction, so that the views, the SPEF and
       sign-off give the same clock. Release 1.3's change is in the
       sources, and the function is release 1.3's.
   * - 1.5
     - New layout of the top inside 1.1's abstract
     - Hold repaired once on the routed top's extraction, ``fab_clk``
       back on its reference arrival, and the trunk's spacing held. The
       function is release 1.3's.
   * - 1.6 (1,200 MHz grade)
     - New levels ``sca_tile_1200`` and ``sca_top_1200`` beside 1.5's
     - The same RTL hardened at 0.8333 ns, with a new outline (The
       1,200 MHz grade). The grade's tile keeps the cloning rule through
       repair, and its top delays the interface port registers' clock to
       release 1.5's reference arrivals (Release 1.6: the grade closed).
       Release 1.5's levels stay byte for byte as they are.

Release 1.1
~~~~~~~~~~~

In release 1.0, ``irq`` follows DONE and ABORTED. A START refused with
SETTINGS_ERROR (TAPS still 0) raises neither, so a driver that set
IRQ_EN and waits on ``irq`` waits forever. Release 1.1 adds
SETTINGS_ERROR to the sources of ``irq``, as ``doc/interface.rst``
gives it. The change is one term in the next state of the register
``u_regs.irq``::

   irq_next = IRQ_EN_next & (DONE_next | ABORTED_next | SETTINGS_ERROR_next)

Release 1.1 made it as an ECO on release 1.0's routed top, with the RTL
and testbench change as patches applied to a copy, one OA33x2 added and
one OA21x2 removed (run 045). From release 1.2 on, the change stands in
``rtl/top/sca_ahb_regs.sv`` and the interrupt run (``+test=interrupt``)
in the top testbench, and the patches are gone.

Release 1.2
~~~~~~~~~~~

Release 1.2 lays out the top again, for less power and area, and puts in
spare cells for a later metal-only change. Its function at the ports is
release 1.1's, cycle for cycle.

What stays as release 1.1 has it:

* The tile: RTL, constraints, flow, database and views. Its layout is
  rebuilt byte for byte and signed off within its record.
* The top's abstract: ports, pin shapes, pin order and outline, and the
  places and orientations of the tiles and SRAMs. Sign-off's ``frozen``
  check compares the routed top with release 1.1's top floorplan, which
  ``make release-1.1-floorplan`` builds from commit c9a15e8 in a worktree
  of its own. The pins and outline of release 1.1 are release 1.0's, and
  the floorplan stage places them, so that DEF holds all four. The macro
  places are compared with the same DEF by ``make top-final-check``.
* The port budgets and the clock arrival that they count from. The
  interface registers on the port paths (those that a functional port
  reaches in one stage) stay ungated. The budgets count from the mean
  arrival of each clock over the port registers, the scan ports'
  included, as sign-off's helper takes it, and that mean stays within
  10 ps of release 1.1's. ``make top-final-check`` holds it at SS and FF
  to the clock report of run 046 (581.5 and 217.4 ps at SS, 367.6 and
  133.2 ps at FF, for ``core_clk`` and ``fab_clk``), with the skew at
  the interface registers within its limit. The mean over every top
  register, which release 1.1's notes give (586.6 and 217.4 ps at SS),
  is checked the same way. Sign-off's own mean arrival
  (``clock_arrival_*_func_SS_ns``) is recorded by goals without bounds:
  on release 1.2's top it reads 565.8 ps on ``core_clk``, 15.8 ps below
  release 1.1's 581.6 ps, where the clock report reads 2.4 ps above and
  sign-off's own helper on the flow's parasitics and the tiles' netlists
  0.4 ps below (run 051). Run 052 traced the difference to the two
  extractions of the trunk's long runs: sign-off's hangs each straight
  run's coupling capacitance on one end of it, the flow's spreads it
  along the wire, and on the same wires the two agree at every
  register.
* The testbench, release 1.1's, with its white-box watch of the 48 PE
  clock gates (every ``sca_clkgate``). The top's new clock gates are
  therefore inferred by synthesis, not written as ``sca_clkgate``, and
  the RTL keeps to its files.

Analysis of release 1.1's top
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``flow/top/analysis.py`` reads the routed top of release 1.1 (run 046)
with sign-off's power of each instance at the workload (run 047). Of
the array's 196.85 mW, the tiles take 145.8 mW and the top 51.1 mW, of
which the SRAMs take 24.2 mW. Only the top's own 26.9 mW can move.

.. list-table:: ``sca_top``'s own cells at the workload, release 1.1
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Group
     - Cells
     - Area (um2)
     - Power (mW)
     - Note
   * - Registers
     - 11,875
     - 4,345.7
     - 15.09
     - 14.79 mW of it internal, mostly the clock pin
   * - Clock network
     - 648
     - 112.0
     - 7.19
     - trunk, taps and leaf buffers
   * - Repair buffers
     - 21,715
     - 2,097.0
     - 3.20
     - 7,506 trees
   * - Data logic
     - 28,218
     - 2,811.8
     - 1.33
     -
   * - Hold buffers
     - 2,162
     - 168.0
     - 0.11
     - 1,572 on D pins, 501 on SI pins
   * - Port and scan cells
     - 573
     - 50.0
     - 0.02
     -
   * - Total
     - 65,191
     - 9,584.6
     - 26.93
     -

Three findings decide the plan:

#. The registers take 56% of the top's own power, almost all on their
   clock pins, and 11,875 of them clock every cycle. Most load only now
   and then through a hold mux: the feeders' word registers on a new
   word, the slices' payloads on a valid beat, the results on a result
   beat, the layer settings on a start, the load words on a load beat.
   The settings, the load words and most slice payloads up the spine had
   no enable at all and loaded every cycle.
#. The repair buffers are a third of the cells and 22% of the area.
   6,343 sit on the weight links, 3,200 on the layer settings, 2,530 on
   the results, 2,100 before the SRAM inputs and 3,224 on the scan
   wiring (``scan_en`` and the tiles' scan outputs). The other 4,318 are
   spread over the feeders (2,797) and the rest of the units. By span, 9,300 sit
   in trees of 100 to 200 um, the hop of a level. The tile scan outputs
   get a buffer every 40 um on their way south, far closer than slew
   needs. The placement log gives the cause. Timing-driven placement
   kept the buffers of its own repair (21,695), and the repair after it
   also sharpens every net into or over a hardened block against
   crosstalk (216 nets, 2,931 more buffers), which no limit asks for.
   The flow had turned the sharpening off at global routing only (run
   034).
#. The hold buffers are few (2,162: 1,572 on D pins, 501 on SI pins, 71
   on SRAM pins and 18 on gates) but will grow: gated registers are
   clocked later than their free neighbours by the gate's delay, which
   scan hops between them see as skew, and the flow repaired hold in
   func alone.

Changes and what each should save
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Why
     - Expected
   * - Enables in ``rtl/top/sca_top.sv``: settings north only behind the
       start, load words with their valid beat, every link and result
       payload with its valid beat (``HOLD`` set)
     - Registers that load every cycle can't be gated
     - 1,900 more registers behind gates
   * - Clock gates inferred in synthesis, ``ICGx5``, 4 to 16 registers
       a gate, interface registers excepted
     - Finding 1
     - Registers: up to 12.9 mW less if the gates stay shut, less the
       gates' own 1.4 mW; hold muxes gone, about 3,500 cells
   * - No crosstalk buffering before routing, and no buffers kept from
       timing-driven placement
     - Finding 2
     - Most of the 21,715 repair buffers, kept only where slew needs
       them, and about 1,200 um2
   * - The strongest scan flop (SDFHx4) on nets over 60 um
     - A hop of a level needs repeaters behind an x1 flop, and x4 costs
       0.09 um2 more, less than one buffer
     - A few hundred buffers
   * - Hold repaired in func, then with ``scan_en`` free; chains keep
       each gate's registers together
     - Finding 3; C3
     - Hold buffers at each entry into a gate's group, not at each flop
   * - 18 spare groups
     - Release 1.3
     - 306 cells, 31 um2

Enables. The layer settings north of level 0 load when the start pulse
(``cfg_start``, then ``level_cfg_start`` one level behind) reaches their
level, which is the cycle in which the new settings first do, so every
level holds what it held before from that cycle on. The load words load
with the valid bit that travels beside them, and every link and result
slice's payload with its own valid bit (``HOLD``). Only the values held
between valid beats change, and no output shows them: ``make lockstep``
runs release 1.1's top beside this one on every bench run and compares
every output at every clock edge, four-state. ``make settings-watch``
checks from random power-up values that a level's settings change only
behind its start pulse, which no port can show.

Clock gates. The gate is ``ICGx5_ASAP7_75t_R``. Sixteen SDFH clock pins
(0.45 fF each) and the wire of a placed group come to about 12 fF, where
ICGx5 gives a 42 ps edge at SS and ICGx2, the PE gate, 86 ps, over the
sign-off clock slew limit of 60 ps. A gate takes at most 16 registers, so
that it drives them without a tree of its own, and at least 4: a gate
(0.32 um2) pays for itself against the hold muxes (AO22x1, 0.13 um2)
from three registers on, and the fourth pays for its clock pin on the
leaf tree. The interface registers on the port paths (listed in
``TOP_UNGATED_REGISTERS``, found by tracing every port one stage deep)
keep their muxes (C4). Synthesis ties the gate's test enable low, and the
scan stage joins it to ``scan_en``, as the PE gates have it, so that every
gate passes the clock in shift and every chain still shifts (C3). Each
gate's enable is timed by the gate cell's own setup and hold checks at
every corner. The placer puts each gate among the registers that it
clocks, since its output net pulls them together: 535 of the 702 gates'
groups span 25 um or less (run 050).

Shift mode. A chain hop from a free register into a gated one sees the
gate's delay as skew. The flow now repairs hold in func with its 15 ps
margin, and then again with ``scan_en`` free, which times the functional
and the shift paths at once, with 10 ps for the hops (a hop has no logic,
and the clock uncertainty of 8 ps stands in both modes). The stitch orders
each band as a snake over the gates' groups, each group's registers one
after another, so that a chain enters a group once. Flat timing puts
shift's case analysis on the scan flops' SE pins rather than on
``scan_en``, because the timer passes no edge through a gate whose test
enable is held at 1, and fails on any register without a clock.

Spare cells. A metal-only fix reconnects an existing net through a spare
gate, so its wire runs to the spare and back. At the reach of 50 um that
is up to 100 um of M4 or M5 (0.02 kOhm and 0.18 fF a micron). Release
1.2 counted about 45 ps at SS for the wire behind an x2 drive, and about
65 ps with the gate. The groups' AO21x1 and AO22x1 are x1, and
release 1.3 derives the delay again for them. At SS the AO21x1's rise
delay grows by 6.4 ps a femtofarad, so 50 um of wire and one input pin
(9.6 fF) give about 85 ps from the gate and 5 ps from the wire: about
90 ps for the spare's own stage. The source net carries the same 9.6 fF
more, about 30 ps behind an x2 driver and 60 ps behind an x1. A fix on
an x1 spare at the reach therefore costs 120 to 150 ps on the paths that
it joins, more than the top's worst setup slack (92.6 ps in release
1.2). Such a fix suits the ``fab_clk`` paths, which have hundreds of
picoseconds, and a ``core_clk`` path needs a nearer group or an x2 gate
(NAND2x2, NOR2x2, AND2x2, OR2x2, OA21x2). The groups stand 40 um apart
up the spine's centre line and along the south band, so that no cell of
the spine (50 um wide, with 5 um gaps) is more than 25 + 5 + 20 = 50 um
from one: 13 up the spine and 5 along the band. A group holds the gates
of a one- or two-gate fix (two INVx2, BUFx2, NAND2x2, NOR2x2, AND2x2,
OR2x2, AO21x1, OA21x2, AO22x1, XOR2x2), their 23 inputs tied low through
four ties filled in that order with at most 8 inputs each, all
dont_touch, and one SDFHx1 on ``core_clk`` with its D tied by a tie of
its own, which the tree clocks and the stitch puts on a chain: 17 cells
and 1.72 um2 a group, 306 cells in all. The spare flop has no reset and
its clock runs free, so a fix that needs a register with a reset value
must take the reset into its D logic, and its first value after reset is
unknown until the reset logic loads it. Sign-off's equivalence check
passes with the spare flops in the netlist. ``make
top-spare-check`` counts them, their ties, their clock and chain and
their spread. Mapping a fix onto them with the base layers frozen is
the next change's work (C5).

Release 1.2 targets
^^^^^^^^^^^^^^^^^^^

The specification's targets stand as they are. These goals in
``signoff/sca_top.toml`` are release 1.2's own:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Figure
     - Bound
     - Derivation
   * - ``power_mw``
     - at most 192.0
     - Release 1.1's 196.85 mW less 4.85 mW, 18% of the top's own power,
       on the same workload
   * - ``cell_area_um2``
     - at most 8,800
     - 8% below release 1.1's 9,584.6, inside the repair buffers' 2,097
   * - ``placed_cells``
     - at most 56,000
     - 14% below release 1.1's 65,191, inside the repair buffers
   * - ``synth_cells``
     - at most 37,000
     - release 1.1's 39,373 less about 3,500 hold muxes, plus the gates
       and their enable logic
   * - ``setup_slack_func_SS_ns``
     - at least 0.065
     - the delay of a fix on a spare at the reach (Spare cells)
   * - ``clock_arrival_core_clk_func_SS_ns``,
       ``clock_arrival_fab_clk_func_SS_ns``
     - recorded
     - held by the clock report instead (What stays as release 1.1 has
       it)

``make top-final-check`` also holds the hold buffers to 3,600 (release
1.1's 2,162 plus two at the entry into each of about 700 gates' groups)
and the gates to synthesis's count. Every locked limit, both modes at SS
and FF, flat timing in both modes, clock slew and drop stay as in release
1.1, and the tile's figures stay within its record.

Release 1.3
~~~~~~~~~~~

Releases up to 1.2 raise ``irq`` on DONE, ABORTED and SETTINGS_ERROR. A
START or a setting written while BUSY only sets WRITE_IGNORED, and that
includes a START written in the very ``fab_clk`` cycle in which DONE is
set. A driver that takes the interrupt for DONE and clears it then waits
for a layer that never started. Release 1.3 adds WRITE_IGNORED to the
sources of ``irq``, as ``doc/interface.rst`` gives it::

   irq_next = IRQ_EN_next & (DONE_next | ABORTED_next | SETTINGS_ERROR_next | WRITE_IGNORED_next)

Nothing else changes at the ports or in the registers. The change is
made on release 1.2's routed top in metal alone, by rewiring spare
gates.

What stays as release 1.2 has it:

* The tile, byte for byte, within its sign-off record.
* The top's base layers: the same cells in the same places, none added,
  removed, moved or resized, with the fill. The clock tree, the scan
  chains with their order and lengths, the ports, pins, pin order and
  outline, and the supply grid on M8 and M9 with V7 and V8.
* The RTL and testbench under ``rtl/`` and ``tb/``, which are release
  1.2's. The change stands in ``eco/rtl.patch`` and ``eco/tb.patch``,
  applied to a copy (``make eco-sources``).
* The port budgets, and the views and reports of release 1.2's stages,
  written from the changed database. Only arcs whose paths cross the
  changed nets may move (at most 0.23 ps in run 053).

Spare mapping
^^^^^^^^^^^^^

The procedure below is ``make eco-route`` with ``ECO_MODE=spares`` (the
default). It serves any change whose new cone fits a few gates.

1. Build release 1.2's routed top from its own commit in a worktree
   (``make eco-base``), and check that its tile equals this checkout's
   byte for byte, since sign-off takes this checkout's tile views.
2. Synthesize the patched RTL with release 1.2's settings, clock gating
   included (``make eco-synth``).
3. Simulate both netlists on random values at the registers, macros and
   ports (1,024 patterns, the same at each register of the same name),
   and cut the new next state of each register in ``ECO_REGISTERS``
   where its nets match a net of the layout. Add the layout's data nets
   of the registers that the new cone reads, and the register's old next
   state. Clock gating means that a register's next state need not
   exist as a net, so these data nets are offered as found, and a net
   counts only by its signature.
4. Search the fewest spare gates (``ECO_SPARE_GATES``, at most two) over
   those nets and the tie, one gate first, and keep each gate whose
   output matches the new next state. Among the matches, take the group
   whose free spares lie nearest to the pins that they join.
5. On release 1.2's database, lift dont_touch on the chosen spares
   alone, move their inputs from the tie to the nets, give the output a
   new net and move the register's data pin onto it
   (``flow/eco/rewire.tcl``). The stage refuses a cell added, removed,
   moved or resized, an open input, a second driver and a change of any
   other cell's dont_touch. The fill stays.
6. Clear the wires of the changed nets and route them alone, with the
   design's layers (M2 to M7) given to the router. Every pin that
   changes redraws V1 and M2, so ``[frozen]`` holds only the layers above
   the signal range (M8, M9, V7 and V8), and the record lists the layers
   that the new wires use (``eco_layers.txt``).
7. Prove and check the result: sign-off's ``equiv`` and ``rtl`` against
   the patched RTL, ``make eco-eqcheck``, flat timing in both modes,
   the scan chains shifted on the final netlist, the four-state check,
   the spare check with the ECO's record and the top's target check.

The search is by simulation, and only the proofs of step 7 show the
mapping right. A change that needs more than two gates, a new register
or a register with a reset takes the cell mode (``ECO_MODE=cells``),
which copies the new cone as new cells and places them, and is no longer
metal-only.

For release 1.3 the search found ``u_regs.irq``'s new next state as one
gate, AO21 with A1 on the next state of IRQ_EN, A2 on that of
WRITE_IGNORED and B on the old next state. The nearest is spare_7_7, in
the group on the spine 77.8 um from the four pins that it joins
(run 053).

Release 1.3 targets
^^^^^^^^^^^^^^^^^^^

The specification's targets stand as they are. These goals in
``signoff/sca_top_eco.toml`` are release 1.3's own:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``, ``cells_removed``, ``cells_moved``,
       ``cells_resized``
     - at most 0
     - a metal-only change
   * - ``nets_rerouted``
     - at most 8
     - the register's old data net, the new output net, three source
       nets and at most three tie nets for a three-input gate
   * - ``power_mw``
     - at most 192.0
     - release 1.2's bound
   * - ``setup_slack_*_SS_ns``, ``setup_slack_*_FF_ns``, both modes
     - release 1.2's less 5 ps
     - a changed net's new wire (at most 9.6 fF) on the worst path
       behind an x2 driver
   * - ``hold_slack_*_SS_ns``, ``hold_slack_*_FF_ns``, both modes
     - release 1.2's less 2 ps
     - a rerouted wire that comes out shorter than before
   * - ``clock_arrival_core_clk_func_SS_ns``,
       ``clock_arrival_fab_clk_func_SS_ns``
     - recorded
     - the clock tree does not change (run 052 studies the figure)

The changed path itself, into ``u_regs.irq``, has hundreds of
picoseconds on ``fab_clk``, so the 120 to 150 ps of a fix at the reach
(Spare cells) are spent there, not on the worst path.

Release 1.4
~~~~~~~~~~~

Release 1.4 lays out the top again from the RTL, with the clock trunk of
the Clock trunk section and the top's SPEF from OpenROAD's extraction.
Release 1.3 made the two tools' clocks differ by 16.2 ps at the top's
registers: sign-off's extraction hung the coupling of the trunk's long M4
and M5 runs on one end of each run (run 052), and the trunk's inputs saw
slews of up to 103 ps at SS on sign-off's wires. The new trunk's runs
carry no coupling, those of ``core_clk`` are 68 um at most between
buffers, and the hand-off
is extracted as sign-off extracts, so the two agree.

What stays:

* The tile, byte for byte: its DEF, GDS, netlist and views are checked
  against release 1.3's (runs 056 and 057).
* The top's abstract: ports, pin shapes, pin order and outline, held by
  sign-off's ``frozen`` check against the floorplan that releases 1.1 to
  1.3 share (``make release-1.1-floorplan``). The floorplan, power grid,
  tile and SRAM places, spare groups, scan architecture, the ungated
  interface registers and the inferred clock gates stay as designed.
* The function: release 1.3's, cycle for cycle. ``rtl/`` and ``tb/``
  hold release 1.2's sources with release 1.3's change, and the ECO
  patches are gone. Sign-off's ``equiv`` and ``rtl`` prove the routed
  netlist against them, and the comparison with release 1.1 on every bench
  run (``make lockstep``) is retired.

What changes at the interface: the clock arrival that the port budgets
count from. The budgets themselves (420, 380 and 1,250 ps from the mean
arrival) stay, but the arrival is release 1.4's, within 10 ps of the
references of the Clock trunk section, and the integration notes give
them with what an integrator must redo.

Release 1.4 targets
^^^^^^^^^^^^^^^^^^^

The specification's targets stand as they are. These goals in
``signoff/sca_top.toml`` are release 1.4's own:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Figure
     - Bound
     - Derivation
   * - ``clock_arrival_core_clk_func_SS_ns``
     - at most 0.5658
     - release 1.3's sign-off figure: the new trunk is to be no later
   * - ``clock_arrival_fab_clk_func_SS_ns``
     - at most 0.2107
     - release 1.3's 0.20073 with 10 ps: both extractions already agree
       on the fabric clock, and a new layout moved it by 2.8 ps (run 052)
   * - ``setup_slack_func_SS_ns``
     - at least 0.065
     - the slack that a fix on the spare cells may spend (Spare cells)
   * - ``power_mw``
     - at most 192.0
     - release 1.2's bound
   * - ``cell_area_um2``, ``placed_cells``, ``synth_cells``
     - at most 8,800, 56,000, 37,000
     - release 1.2's bounds

Own checks of the release, in ``make signoff``:

* ``make clock-agreement``, after the top's sign-off run: one ``sta``
  session at SS on the flow's SPEF and one on the SPEF that the sign-off
  run wrote (``build/signoff/sca_top/parasitics/SS.spef``), both on the
  tile's view as sign-off times it. Each trunk net's wire delay, driver to
  each load, within 0.5 ps between the two; every trunk and tap input
  slew within 70 ps on both; and the mean middle arrival (the mean of
  early and late, sign-off's measure) over the top's registers and over
  the port registers within 3 ps for each clock, over the same registers
  on both sides. A missing SPEF, an unread file or a net or register
  found on one side only fails it. On release 1.3's layout it fails
  16 items, among them 16.2 ps on ``core_clk`` (run 055).
* ``make top-final-check``: the arrival band around the references
  above, at SS and FF, with the rest of the top's targets.
* The trunk wire listing of the finishing stage.

Two of the target check's targets stay missed on release 1.4's layout,
as three items (run 056). ``fab_clk`` arrives 18 ps before its reference
at SS, over the port registers and over the top registers, and within
10 ps of it at FF. The trunk to its tap lands within 1 ps of the plan,
but the tree builder gave the tree below the tap three levels where
release 1.3's had four, and the derivation took release 1.3's trees as
staying. With the tap left to legalization the tree had five levels and
``fab_clk`` arrived 21 ps late of the reference. The hold buffers number
3,679 against the bound of 3,600 set in release 1.2, which had 3,214.
Nearly all are on scan inputs between gated and free registers, and new
layouts of the same netlist gave 3,640 to 3,917, the most with release
1.3's scripts.

Release 1.5
~~~~~~~~~~~

Release 1.5 lays out the top again with the same RTL, synthesis netlist,
tile, abstract, trunk and reference arrivals as release 1.4, to cut the
hold buffers at their cause and to bring ``fab_clk`` onto its reference
arrival.

Cause. Run 058 classed each of release 1.4's 3,679 hold buffers by the
repair that made it and by the hop that it sits on
(``make top-hold-classes``, ``flow/top/hold_classes.tcl``), and timed
every end behind them on sign-off's extraction at FF and SS. Every
buffer came from the repair in func or from setup repair. The shift
pass (``scan_en`` free) added 103, because the kit's SDFH cells check
hold on SI in either mode. Scan hops hold 620 buffers (17%), and no
class of hop more than 7%.

.. list-table:: Release 1.4's hold buffers by the pin that they feed (run 058)
   :header-rows: 1
   :widths: 34 10 10 46

   * - Class
     - Buffers
     - Share
     - On sign-off's wires at FF
   * - D pin, through logic
     - 1,403
     - 38%
     - 791 of 847 ends meet hold without their buffers
   * - D pin, from an input port
     - 833
     - 23%
     - all 128 ends need 56 ps on average
   * - SRAM input pin
     - 468
     - 13%
     - 145 of 320 ends meet hold without their buffers
   * - D pin, from a tile output
     - 240
     - 7%
     - all 93 ends meet hold by 15 ps or more without them
   * - Scan hops (all classes)
     - 620
     - 17%
     - 360 of 409 ends meet hold without their buffers
   * - Ahead of logic gates, and D pins from registers
     - 115
     - 3%
     - not timed one by one

Two causes account for the count. The repair ran on the placement's and
the global routes' estimates, which put the clock about 20% later than
the extracted wires: a trunk repeater's stage reads 25.1 ps at FF on the
global routes against 17.6 ps extracted, and one scan hop's launch and
capture arrivals read 431.5 and 471.4 ps against 375.0 and 389.5 ps. The
skew between branches and the 5% OCV derate on their unshared part grow
with it, so the repair aimed at requirements that the routed top does not
have, and ends reach sign-off with 30 to 90 ps of hold slack at FF. The
input ports' paths need their delay: the budget's minimum input delay of
0 counts from the mean arrival, the capturing registers sit 44 ps later
at FF, and the derate takes about 34 ps on a clock path that shares
nothing with the reference. The smallest buffer gives 13 ps at FF, so
each port took five or six.

Fix. Hold is repaired once, after detailed routing, on OpenROAD's
extraction of the routed top (``flow/top/hold_eco.tcl``): the repair in
func and the pass with ``scan_en`` free, with 5 ps of margin, the new
cells legalized with every other cell held, and only the changed nets
routed again. The placement and global-route stages repair setup alone.
The kit's delay cells ``HB1xp67`` to ``HB4xp67`` (RVT, 13.7 to 36.1 ps
at FF into a flop's pin, 0.058 to 0.102 um2) are freed for this repair
alone. The expected count comes from run 058's ends: each end needs the
margin less its slack without buffers, at FF and SS, in cells of the
delay given (``flow/study/hold/derive.py``).

.. list-table:: Expected hold cells on sign-off's wires (run 058's ends)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Repair
     - 15 ps margin
     - 5 ps margin
     - Ends needing
   * - Smallest buffer (BUFx2) alone
     - 2,164
     - 1,153
     - 546 at 5 ps
   * - With HB4xp67
     - 1,341
     - 687
     -

Release 1.5 aims at about 690 cells. A new layout moves the ends, and the
hold buffers of one netlist varied by 8% between release 1.4's layouts,
so the target check's bound is 900 (30% over the derived count). The
saving is about 2,990 cells and, at 0.073 and 0.102 um2 for the buffers
against at most 0.102 um2 for a delay cell, about 230 um2 of cell area.

Scan. Scan hops hold no class over 10%, and most of their buffers are
the estimate's, so the chains keep the order that placement stitches,
and nothing stitches them again after the tree.

Fabric clock. The tree builder gave ``fab_clk``'s registers three levels
below the tap, where the references count four, and the clock came 18 ps
before its reference at SS. A held stage of the trunk's buffer
(``BUFx16f_ASAP7_75t_SL``, ``fab_tap_stage``) now stands between the tap
and the tree. Timed in ``sta`` with the kit's Liberty, the
stage adds 10.9 ps at FF and 18.2 ps at SS into 2 fF (11.4 and 19.1 ps
late, with the 5% derate). From release 1.4's 184.9 and 116.9 ps at the
port registers, ``fab_clk`` is expected at 204.0 ps at SS and 128.3 ps at
FF, against references of 203.2 and 126.7 ps, and at 205.6 and 130.0 ps
over the top registers (references 204.5 and 128.2). ``core_clk``'s trunk
and trees stay as they are, so its means are expected to stay within a
few picoseconds of release 1.4's, whose late side already sits 4.8 ps
over the reference at the port registers at SS and 7.5 ps over at the
top registers at FF.

What the layouts showed (run 059). The figures above were committed
before the first layout of the change, and three parts of the flow were
settled on the layouts that followed:

* The router's hold repair keeps slack in hand at every end near the
  margin unless told not to. With it, the first layout took 2,289 cells
  and left the repaired ends 30 to 40 ps past the margin. Without it
  (the tool layer's ``TOP_PNR_HOLD_ARGS``) the same repair takes about
  650. Setup repair on the estimates still puts in about 170 hold cells
  before routing, most of them at SRAM inputs.
* The tree builder answers small changes upstream with another tree for
  ``fab_clk``, and for taps 0 and 1 of ``core_clk``: a stage put in ahead
  of the build gave a tree one level deeper (``fab_clk`` 14 ps late), a
  fabric tree laid by hand took ``fab_clk`` out of the builder's call and
  moved ``core_clk``'s port registers 20 to 32 ps early, and moving the
  trunk's buffers by 3 um gave another fabric tree. The stage therefore
  goes in once the builder has built every tree from release 1.4's
  inputs, and the clock tree stage counts the buffer levels from the tap
  to the free registers of ``fab_clk`` (``TOP_FAB_TREE_LEVELS`` = 4) and
  stops on another count.
* The trunk folds back on itself, so its nets run together in the spine
  (the lower branch beside the rising run, the taps' stems beside the
  branches), and there the router wrote the rule as a taper at the
  layer's own spacing. Release 1.4's layout has 88 such pairs, found by
  the trunk spacing check that this release adds. The trunk's nets are
  now routed first, and where the check fails on the routed DEF they and
  the nets beside them are routed again, for up to
  ``TOP_TRUNK_ROUTE_ROUNDS`` = 3 rounds.

Release 1.5 targets
^^^^^^^^^^^^^^^^^^^

The specification's targets stand as they are. These goals in
``signoff/sca_top.toml`` are release 1.5's own:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Figure
     - Bound
     - Derivation
   * - ``power_mw``
     - at most 187.7
     - release 1.4's figure; the saved cells are hold cells of little
       activity, so no tighter bound is derived
   * - ``cell_area_um2``
     - at most 8,030
     - release 1.4's 8,178.1 less the derived 230 um2, with 1% for the
       layout's spread
   * - ``placed_cells``
     - at most 47,120
     - release 1.4's 49,640 less 3,679 hold buffers plus the derived 690
       cells, with 1%
   * - ``synth_cells``
     - at most 37,000
     - release 1.2's bound; the synthesis is unchanged
   * - ``setup_slack_func_SS_ns``
     - at least 0.065
     - the slack that a fix on the spare cells may spend
   * - ``clock_arrival_core_clk_func_SS_ns``
     - at most 0.5460
     - release 1.4's 0.5360 with 10 ps
   * - ``clock_arrival_fab_clk_func_SS_ns``
     - at most 0.2107
     - release 1.4's bound; the reference arrival's middle mean is about
       0.192 ns

``make top-final-check`` holds at most 900 hold cells (Release 1.5, from
run 058's ends) and the arrival band of 10 ps around the reference
arrivals at SS and FF, and its chain items on the lists traced from the
routed netlist. ``make top-trunk-spacing`` holds every other shape on M6
and M7 at least 0.288 um from the trunk's, which is the design's own
rule and which sign-off's routing check does not measure.

The 1,200 MHz grade
~~~~~~~~~~~~~~~~~~~

The 1,200 MHz grade runs ``core_clk`` at 0.8333 ns in ``func`` (1,200.05
MHz), the controller clock of LPDDR5X-9600, with the RTL and testbench of
release 1.5 and every other target unchanged. Its levels are
``sca_tile_1200`` and ``sca_top_1200``. Their RTL modules are still
``sca_tile`` and ``sca_top``, so the top instantiates the grade's tile
under the tile's own name. You build them with ``make GRADE=1200``
followed by the usual target, or with ``make build-1200`` and
``make signoff-1200``. ``flow/grade_1200.mk`` gives the grade its build
folders (``build/sca_tile_1200``, ``build/sca_top_1200``), its constraints
(``constraints/sca_tile_1200.sdc``, ``constraints/sca_top_1200.sdc``), its
sources file for sign-off and its settings by stage. The stages that the
grade needed to change take a setting that the 1,066 MHz levels leave
off, and ``make signoff`` compares release 1.5's synthesis netlists,
final DEF and GDS with the digest in ``flow/release-1.5.sha256``.

Release 1.5 at the new period. Run 062 timed release 1.5's routed
netlists at 0.8333 ns on sign-off's extraction
(``flow/study/grade_tile``, ``flow/study/grade_top``). The tile misses
by 76.3 ps at SS, and every failing end is deep logic inside it. No port
path of the tile and no path of the top fails, and flat timing fails only
on the tiles' own ends.

.. list-table:: Release 1.5's tile at 0.8333 ns, func, SS (run 062)
   :header-rows: 1
   :widths: 40 12 12 36

   * - Class
     - Ends failing
     - Worst, ps
     - Worst path
   * - Drain stage 4, product sum and FP32 rounding
     - 20
     - -76.3
     - ``s3_high[1]`` to ``s4_exp[4]``, 23 cells
   * - PE product and accumulator
     - 95
     - -73.8
     - ``sum[0]`` to ``sum[39]``, 28 cells
   * - Drain stage 3, FP32 scale multiply
     - 38
     - -65.3
     - ``s2_sum_sig[12]`` to ``s3_high[31]``, 23 cells
   * - PE compare-and-advance loop
     - 46
     - -45.1
     - ``u_w_head.head[14]`` to ``u_a_head.count[4]``, 14 cells
   * - Drain stage 1, magnitude and leading zeros
     - 21
     - -35.8
     - ``read_sign`` to ``s1_lead[0]``, 16 cells
   * - Activation buffer
     - 3
     - -27.0
     - ``u_a_head.read_ptr[0]`` to ``u_abuf.free_ptr[4]``, 15 cells
   * - Port paths
     - 0
     - +70.8
     - ``w_valid[9]`` into its pin register

Flat timing reads the same -76.3 ps with 1,784 failing ends, the tile's
ends in eight copies, and the top alone keeps +2.2 ps (its +106.4 ps
less the 104.2 ps cut), with the feeders' credit counters closest
(``credit_count`` to ``credit_count``, 751 ps of cells), then the clock
gates' enables (+28.2 ps) and the result stream's ``m_axis_tready``
into the collector (+36.2 ps). Hold stays at +5.6 ps at FF, flat and in
the top, and the tile keeps +9.6 ps.

SLVT. Run 062 swapped the cells of the tile's failing cones to their
SLVT twins on the same wires (the flavours share footprints) and timed
again at SS:

.. list-table:: SLVT on release 1.5's tile at 0.8333 ns, SS (run 062)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Cells swapped
     - WNS, ps
     - Ends failing
     - SLVT share
     - Hold at FF, ps
   * - None
     - -76.3
     - 223
     - 3.4%
     - +9.6
   * - Worst path of each failing end (1,174)
     - -31.1
     - 25
     - 6.8%
     - -4.4
   * - Every failing cone (2,492)
     - -5.9
     - 3
     - 10.5%
     - -4.3
   * - The cones and the clock buffers (2,738)
     - -5.0
     - 3
     - 11.3%
     - -2.6

The Vt alone recovers 70 of the 76 ps at 10.5% SLVT, well under the 28%
limit, and the three ends left are the drain's FP32 scale multiply
(``s2_sum_sig`` to ``s3_low``). The swapped launch flops speed up the
scan hops behind them, which then miss hold by up to 4.4 ps at FF, so
SLVT goes on logic before flops, and hold repair covers the hops. On the
top, swapping the 459 cells of the cones under +65 ps took it from +2.2
to +39.0 ps (9.1% to 10.1% SLVT), where ``m_axis_tready`` stops it.

Synthesis. Synthesis at 0.8333 ns builds each level for the new period.
The tile takes effort ``high`` (``SYNTH_EFFORT``) with the leakage price
of 0.04 kept:

.. list-table:: Tile synthesis at 0.8333 ns, by the synthesis estimate
   :header-rows: 1
   :widths: 34 14 14 12 26

   * - Settings
     - Cells
     - Area, um2
     - SLVT
     - Estimated slack
   * - Release 1.5 at 0.9375 ns (medium, 0.04)
     - 30,357
     - 4,457.3
     - 4.8%
     - +9 ps (+27.9 ps at sign-off)
   * - medium, 0.04
     - 32,007
     - 4,541.1
     - 7.7%
     - +1 ps
   * - high, 0.04 (the grade's)
     - 29,019
     - 4,376.6
     - 3.7%
     - +3 ps
   * - high, 0.02
     - 28,898
     - 4,367.1
     - 4.6%
     - 0 ps

Effort ``high`` builds the drain and the PE for the period with fewer
cells than ``medium`` does. The top synthesizes at 0.8333 ns with its
release settings and effort ``high`` to 35,353 cells (release 1.5:
35,908), with an estimate of +1 ps. Placement then repairs by sizing, and
SLVT goes on the cones that still fail (about 2,500 tile cells by run
062, 10.5%). The expected result at placement is therefore within a few
picoseconds of zero at SS for the tile, against a gate of 5% of the
period (-42 ps).

Top margin. The top keeps setup slack for a fix on the spare cells of
a ``core_clk`` path. Such a fix takes an x2 gate (NAND2x2, NOR2x2,
AND2x2, OR2x2, OA21x2) at the 50 um reach, whose stage costs about 65 ps
at SS with its wire (Spare cells above), and that is the 65 ps that the
top keeps. The x1 gates of a group (AO21x1, AO22x1) cost about 90 ps for
their own stage and 120 to 150 ps on the paths that they join, so they
serve ``fab_clk`` paths alone, which keep hundreds of picoseconds. A
spare's delay does not shrink with the period, so the margin stays at
release 1.5's 65 ps and the repair aims at 70 ps
(``TOP_SETUP_MARGIN``). The top reaches it by synthesis at the new
period (the feeders' credit counters and the clock gates' enables), by
repair to 70 ps with SLVT and sizing on the feeders, the slices and the
port registers, and by placement. ``m_axis_tready``'s path into the
collector is a port path with 420 ps outside, so it has 385 ps inside
after uncertainty against 489 ps at 0.9375 ns, and it needs about 30 ps
of sizing there to reach the margin.

Tile port budgets. The budgets stay 55% of the period outside
(``input_pct`` and ``output_pct`` in ``signoff/sca_tile_1200.toml``):
458.3 ps outside and 375.0 ps inside, 347.0 ps after uncertainty. Run
062 measured both sides of the crossings on release 1.5 at 0.8333 ns.
Outside, the flat paths from the top's registers into the tiles keep
+110.9 ps and those out of the tiles +70.4 ps (+215.1 and +174.6 ps at
0.9375 ns). Inside, the tile's input paths keep at least +70.8 ps
(``w_valid``) and its output paths +95.5 ps (``a_credit``). Both sides
keep more than the 28 ps of uncertainty, so the share is not moved.

Clock trees. Sign-off holds the registers on port paths within 5% of the
period of the mean arrival, 41.7 ps at 0.8333 ns. On release 1.5 the
tile's port registers lie within 7.2 ps of the mean at SS and 7.1 ps at
FF, the top's interface port registers within 9.5 ps and 3.8 ps, and
all the top's port registers, the scan ports' included, within 33.4 ps
and 20.3 ps. The grade builds the trees with release 1.5's aims (70 ps
slew, 25 ps skew), and placement aims at -42 ps, 5% of the period
(``PLACE_WNS_TARGET``, ``TOP_WNS_TARGET``).

Outline. The floorplan sizes the tile's core from its own cells at 62%.
With 4,376.6 um2 of synthesized cells and 447 um2 of scan growth, the
tile's die is expected at 64.80 x 129.60 um (8,398 um2, against 8,538.6
um2 for release 1.5 and the limit of 9,400 um2), with release 1.5's
aspect ratio of 2.0, pin edge and pin order. The top follows with two
rows of four tiles, 5 um channels, the 50 um spine and the 20 um south
band: 189.65 x 553.50 um (about 105,000 um2, limit 115,000 um2). The trunk
is built by release 1.4's rules on the new height (M7 at the layer's
width, 0.288 um to any other shape on M6 and M7, repeaters on runs over
110 um, SLVT ``BUFx16f`` held on their sites). The height is 4.3 um less
than release 1.5's, which takes under 1 ps off the trunk at SS, so the
reference arrivals stay release 1.4's (``flow/top/targets_1200.toml``):
568.7 and 362.0 ps for ``core_clk`` and 203.2 and 126.7 ps for
``fab_clk`` at the port registers at SS and FF, 10 ps either way.

Power and drop. Dynamic power grows with the clock by 12.5%, so the top's
187.5 mW becomes about 211 mW, and the tile's 15.2 mW about 17.1 mW. The
SLVT cells add leakage, which is 1.2 mW of the top's power at the
sign-off corner. The drops grow with the current, from 0.38% to about
0.43% in the tile (limit 1.0%) and from 0.94% to about 1.06% in the top
(limit 1.5%).

What the first pass showed (run 063). The figures above were committed
before the grade's first floorplan. The first layouts then showed:

* The tile's die came out at 64.80 x 129.60 um, as derived. It placed at
  +20.0 ps before any timing repair and signed off at +36.2 ps of setup
  and +10.3 ps of hold, with 5.3% SLVT, so the synthesis at the new
  period did what the SLVT swap of run 062 did, with fewer SLVT cells.
* The tree builder gave ``fab_clk``'s free registers four buffer levels
  on the grade's netlist, the count that the references assume, so the
  grade builds no delay stage (``TOP_FAB_STAGE`` = 0). ``fab_clk`` came
  within the band at both corners.
* ``core_clk`` reached the top's port registers at 553.0 ps on average at
  SS, 15.7 ps before the reference that this section kept, and 359.3 ps
  at FF (within the band). Sign-off's own mean, 523.4 ps, meets its goal.
  The reference at SS must be derived again from the grade's trees, or
  the leaf trees near the ports aimed at it.
* The top signed off at +80.6 ps of setup with 16.4% SLVT and 442 hold
  cells, and flat timing at +30.8 ps. One net failed the slew limit: an
  ``INVx4`` of setup repair drives 201 um of wire to a tile's
  ``scan_in``, and the hold repair after routing did not repair slews.
  The grade's hold stage now repairs slews and loads on the extracted
  wires first (``TOP_HOLD_SLEW_REPAIR``), which put one buffer on that
  net, and the top passes sign-off (run 065).

1,200 MHz grade targets
^^^^^^^^^^^^^^^^^^^^^^^

The locked limits of ``sca_tile_1200`` and ``sca_top_1200`` differ from
release 1.5's in the period, the die areas (at most 9,400 and 115,000
um2) and the tile's synthesis bound (at most 52,000 cells). These goals
are the grade's own, to be met at closure:

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 38

   * - Level
     - Figure
     - Bound
     - Derivation
   * - Tile
     - ``power_mw``
     - at most 17.5
     - release 1.5's 15.2 mW at 1,200/1,066.7, with 2% for SLVT and
       the layout's spread
   * - Tile
     - ``cell_area_um2``
     - at most 5,260
     - release 1.5's 5,204.9 with 1%; the synthesized cells are 1.8%
       smaller and the repair at the new period takes it back
   * - Tile
     - ``placed_cells``
     - at most 35,100
     - release 1.5's 34,762 with 1%
   * - Tile
     - ``synth_cells``
     - at most 29,300
     - the grade's synthesis, with 1%
   * - Top
     - ``power_mw``
     - at most 213.0
     - release 1.5's 187.5 mW at 1,200/1,066.7, with 1%
   * - Top
     - ``cell_area_um2``
     - at most 8,110
     - release 1.5's 7,919.6 with 2.5% for repair to 70 ps at the new
       period
   * - Top
     - ``placed_cells``
     - at most 47,600
     - release 1.5's 46,542 with 2.5%
   * - Top
     - ``synth_cells``
     - at most 37,000
     - release 1.5's bound
   * - Top
     - ``setup_slack_func_SS_ns``
     - at least 0.065
     - the slack that a fix on the spare cells may spend (Top margin)
   * - Top
     - ``clock_arrival_core_clk_func_SS_ns``
     - at most 0.5460
     - release 1.5's bound; the trunk and references are unchanged
   * - Top
     - ``clock_arrival_fab_clk_func_SS_ns``
     - at most 0.2107
     - release 1.5's bound

The own target checks run on the grade with release 1.5's bounds: at
most 900 hold cells, the arrival band of 10 ps around the references,
the chain items on the traced lists, the trunk's wires and spacing, and
the clock agreement.

Gate. If placed timing at SS of either level, or flat, is still worse
than -42 ps with the synthesis, SLVT and sizing above, the RTL must
change for the grade. Such a change keeps the ports and the cycle
behaviour, goes into the one RTL that both grades share with the lock
moved to it, and lays out the 1,066 MHz grade again as a release of its
own inside release 1.5's abstract.

Release 1.6: the grade closed
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first pass needed no RTL change, so the RTL and both locks stay, and
release 1.6 closes the two own checks that failed on the grade at their
cause. Each change is a setting of the grade (``flow/grade_1200.mk``)
that release 1.5's levels leave off, so their netlists, DEF and GDS keep
the digest. The tile was closed first, because the top's clock follows
the tile's views.

Register fanout. Setup repair in the tile's clock tree stage rebuilt 472
cones of logic after the clone stage, and the new cells read two
product registers in more places: 20 and 18 sinks against 16 (run 066).
With ``TILE_CLONE_FANOUT_KEPT`` at 1 setup repair in that stage and on
the global routes rebuilds no cones and copies no gates, the two moves
that add sinks to a net that they read. It still sizes, swaps pins and
buffers, and buffers leave the count through them as it is. The clone
stage stays where it was, so the clones are repaired, stitched and
hold-repaired as before, and no net is held dont_touch. On run 063's
placed tile the stage then ended at +14.3 ps instead of +14.9 ps, and
the routed tile signed off at +21.4 ps with every arithmetic pipeline
register at 16 sinks or fewer (run 066).

Clock plan of the top. ``make top-final-check`` holds the clock report's
late mean at the port registers and at the top's registers within
10 ps of the references (``flow/top/targets_1200.toml``), at SS and FF,
for both clocks. Run 067 measured the trees of the first pass and of a
top laid out on the final tile's views with the flow unchanged (study
A), pin by pin on each port register's clock path
(``flow/study/clock_1200``), against release 1.5's top:

.. list-table:: ``core_clk`` at the 231 interface port registers, late mean, ps (run 067)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Top
     - Port to tap, SS / FF
     - Tap to register, SS / FF
     - Register, SS / FF
     - Buffers below the tap
   * - Release 1.5
     - 265.7 / 188.4
     - 311.2 / 176.1
     - 576.9 / 364.5
     - 7: x16f, x12 0.9, x8 2.6, x4 2.5
   * - Grade, first pass
     - 266.5 / 189.0
     - 280.3 / 167.6
     - 546.8 / 356.5
     - 7: x16f, x12 3.2, x8 1.8, x4 1.0
   * - Grade, study A
     - 264.4 / 187.1
     - 261.0 / 155.6
     - 525.3 / 342.7
     - 6: x16f, x12 2.5, x8 2.5

The trunk gives the same arrival at the taps within 2 ps, and every cell
below the taps on these paths is LVT in all three tops, so neither the trunk, its
wires nor the Vt moved the clock. The tiles' registers arrive within
3.5 ps of release 1.5's (561.1 against 564.6 ps at SS in study A). What
moved is the leaf trees below the taps: on the grade's netlist the tree
builder sized them with more ``BUFx12`` and fewer ``BUFx4`` and, in
study A, one level less. A stronger buffer removes delay that comes
from slow edges, which is about three times larger at SS than at FF, so
the port registers came 30 to 52 ps early at SS and 8 to 22 ps at FF.
The same holds over the top's registers (a sample of 558): the tap to
register part fell by 13.2 ps at SS and 4.0 ps at FF, and the top's
registers came 12.4 ps before their reference at SS. The tree builder balances the port
registers with the rest of their tap's tree, so where they land follows
its choice of cells for one netlist.

Two ways to remove the cause were laid out on the final tile's views. A
tree of ``BUFx8`` and ``BUFx4`` alone (study C1, with two ``BUFx4``
ahead of the port registers as in study B1) put the port registers at
648 ps at SS and the top's registers 20 ps late, and a tree built
without timing (study C2) gave ``fab_clk`` three levels and stopped at
the level check. Neither tree can be aimed finely, so the plan aims the
port registers themselves and keeps the trees:

* ``TOP_PORT_CLOCK_DELAY`` puts a chain of ``BUFx2`` and ``BUFx4`` (LVT,
  the trees' own flavour) ahead of each leaf buffer that drives
  ``core_clk``'s interface port registers. A leaf that also drives other
  registers hands the port registers to a copy of itself behind the
  chain, so only they move, and their clock keeps the leaf's slew. The
  chain's cells are held dont_touch, as the trunk's are.
* Delay added in buffers grows at FF by about 0.6 of its SS value
  (0.56 to 0.60 for LVT buffers in the libraries, 0.59 measured on the
  routed chain), and the port registers' mean must move by about 29 ps
  at SS and 11 ps at FF, so no chain centres both corners; two stages
  of ``BUFx4`` put the mean 2.4 ps late at SS and 7.5 ps late at FF
  (study B4), and ``BUFx2`` and ``BUFx4`` 0.3 ps early and 5.4 ps late
  (study B5), which leaves the most room at the corner with the least.
* The references stay release 1.5's for both clocks, both corners and
  both rows, so the integrator keeps one clock plan for both grades.
  Meeting them costs nothing that the derivation names: the chains move
  231 registers of 11,413, the top's setup at the flow's estimate stays
  +82.3 ps against the 65 ps margin, and hold is repaired after routing
  as before. The top's registers keep the least room: 7.9 ps early at SS
  in study B5, because the grade's trees are faster at SS everywhere.
* ``fab_clk`` needs no chain: on the final tile's views its port
  registers and registers lie within 2 ps of the references at SS and
  FF (studies A and B5), with the tree builder's four levels. The level
  check stops the flow at any other depth, as study C2 showed, and
  ``TOP_PORT_CLOCK_DELAY`` takes a ``fab_clk`` entry if a new netlist
  moves it.
* The clock nets into the tiles route without the tree's non-default
  rule (``TOP_CTS_NDR`` = half, so that only the upper half of the
  tree's levels take it). In three of six trial layouts global routing
  overflowed by one track in the gcell of tile 3's ``core_clk`` pin, on
  that rule's wider spacing, and with the rule off the net into each
  tile routes at the default width.

.. list-table:: Expected late means of the grade's top, ps (study B5, the plan's own settings on the final tile's views)
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Clock, row
     - SS
     - Reference SS
     - FF
     - Reference FF
   * - ``core_clk``, port registers
     - 568.4
     - 568.7
     - 367.4
     - 362.0
   * - ``core_clk``, top's registers
     - 561.3
     - 569.2
     - 364.1
     - 361.5
   * - ``fab_clk``, port registers
     - 203.1
     - 203.2
     - 125.9
     - 126.7
   * - ``fab_clk``, top's registers
     - 203.6
     - 204.5
     - 127.2
     - 128.2

This plan was committed before the top that release 1.6 signs was laid
out. The flow is deterministic for a given netlist and settings, so the
released top is expected to give these figures.

Top margin and spares. The 65 ps that the top keeps is an x2 spare gate
at the reach (Top margin above); the x1 gates serve ``fab_clk`` paths.

Release order. ``record`` holds a run's main figures within 2% of
``runs/signoff.csv`` (a slack within 2% of the period), so the final
layouts are signed off with ``--record`` and their rows committed, and
``make signoff`` on a clean clone of that commit then signs off release
1.5's levels and the grade's, all four with ``--release``.

A later change
~~~~~~~~~~~~~~

Make a later functional change as an ECO on the latest routed top, with
the stages in ``flow/eco/`` and ``flow/eco.mk``. Write its RTL and
testbench changes as patches in ``eco/``, with a directed run that fails
on the RTL before the change (``ECO_RUNS``), and name the changed
registers in ``ECO_REGISTERS``. The stages start from the routed top
that this checkout builds (``TOP_BUILD``), so make the change on a
checkout of the release's own commit, where no later script change can
move the start. Follow the spare mapping above, derive the bounds here,
and give the change a configuration of its own with a ``[frozen]`` table
against the start's routed DEF. Release 1.4 is a new layout, so all
198 spare gates and 18 groups are unused again.
