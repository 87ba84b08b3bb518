Interface
=========

This page gives what can be seen at the ports and registers of the two
levels, ``sca_top`` and ``sca_tile``. A testbench can be written from it
and from the formats and arithmetic in :doc:`specification`.

Every port is sampled or driven on the rising edge of its clock. Cycle n
is the cycle that ends with rising edge n. A step "at edge s" is the edge
at which the PE's heads advance, and a flop loaded at edge n shows its
value "after edge n", which is in cycle n+1.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 1,066.67 MHz (period 0.9375 ns)
   * - ``core_rst_n``
     - in
     -
     - Core reset, active low, asynchronous at the pin
   * - ``fab_clk``
     - in
     -
     - Fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     -
     - Fabric reset, active low, asynchronous at the pin
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - core
     - Fiber load stream handshake (AXI4-Stream)
   * - ``s_axis_tdata[127:0]``
     - in
     - core
     - One SRAM word
   * - ``s_axis_tlast``
     - in
     - core
     - Last word of a packet
   * - ``s_axis_tdest[2:0]``
     - in
     - core
     - Buffer: 0 to 3 weight buffer 0 to 3, 4 to 7 activation buffer 0 to 3
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - core
     - Result stream handshake (AXI4-Stream)
   * - ``m_axis_tdata[63:0]``
     - out
     - core
     - Eight FP8 results (positions 8i to 8i+7 of the layer's sequence)
   * - ``m_axis_tlast``
     - out
     - core
     - Last beat of a layer
   * - ``ahb_hsel``
     - in
     - fab
     - Slave select
   * - ``ahb_haddr[11:0]``
     - in
     - fab
     - Byte address in the 4 KB register window
   * - ``ahb_htrans[1:0]``
     - in
     - fab
     - Transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ``ahb_hwrite``
     - in
     - fab
     - Write when high
   * - ``ahb_hsize[2:0]``
     - in
     - fab
     - Transfer size; only 3'b010 (word) is accepted
   * - ``ahb_hwdata[31:0]``
     - in
     - fab
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - fab
     - Previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - fab
     - This slave's ready
   * - ``ahb_hrdata[31:0]``
     - out
     - fab
     - Read data
   * - ``ahb_hresp``
     - out
     - fab
     - 0 OKAY, 1 ERROR
   * - ``irq``
     - out
     - fab
     - Interrupt, active high, level
   * - ``scan_en``
     - in
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[153:0]``
     - in
     -
     - Scan chain inputs
   * - ``scan_out[153:0]``
     - out
     -
     - Scan chain outputs, tied low in the RTL

The scan ports carry 154 chains. Chains 0 to 127 are the tiles' (tile t
has chains 16t to 16t+15), chains 128 to 151 are the top's ``core_clk``
flops and chains 152 and 153 its ``fab_clk`` flops. They are stitched
after placement. In functional mode ``scan_en`` is 0 and ``scan_in`` is
ignored.

Tile ports
----------

``P`` is ``PES_PER_TILE``, which is 6. All tile ports are on ``core_clk``. Every
input is registered next to its pin and every output comes straight
from a flop, so each direction adds one cycle at the tile boundary.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``core_clk``
     - in
     - Core clock
   * - ``core_rst_n``
     - in
     - Synchronous reset from the top, active low
   * - ``w_valid[2P-1:0]``
     - in
     - Weight link k: bits [2k+1:2k], element 0 and element 1 valid
   * - ``w_data[60P-1:0]``
     - in
     - Weight link k: bits [60k+29:60k] element 0, [60k+59:60k+30] element 1
   * - ``w_credit[2P-1:0]``
     - out
     - Weight link k: bits [2k+1:2k], number of elements that PE k removed (0 to 2)
   * - ``a_valid[1:0]``
     - in
     - Activation link, element 0 and element 1 valid
   * - ``a_data[59:0]``
     - in
     - Activation link, [29:0] element 0, [59:30] element 1
   * - ``a_credit[1:0]``
     - out
     - Number of activation entries freed (0 to 2)
   * - ``cfg_start``
     - in
     - One-cycle pulse: a layer starts
   * - ``cfg_accumulate``
     - in
     - Keep the sums and skip the drain (held from start to the end of the layer)
   * - ``cfg_relu``
     - in
     - Apply ReLU in the drain (static during a layer)
   * - ``cfg_scale[32P-1:0]``
     - in
     - FP32 scale of channel k in bits [32k+31:32k] (static during a layer)
   * - ``r_valid``
     - out
     - One-cycle pulse: ``r_data`` holds the tile's results
   * - ``r_data[8P-1:0]``
     - out
     - FP8 result of channel k in bits [8k+7:8k]
   * - ``r_overflow``
     - out
     - With ``r_valid``: some PE's accumulator overflowed since its sum was last cleared
   * - ``r_done``
     - out
     - Every PE has finished and its multiply pipeline is empty (level, cleared by a start)
   * - ``r_step[P-1:0]``
     - out
     - PE k made a compare step (one cycle after the step)
   * - ``r_match[P-1:0]``
     - out
     - PE k made a matching step (one cycle after the step)
   * - ``scan_en``
     - in
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16 scan chains, outputs tied low in the RTL

Link protocol
-------------

A link carries up to two elements a cycle. Element 0 comes before
element 1, and ``valid`` is 2'b00, 2'b01 or 2'b11. An element is 30 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [29]
     - ``end``: the stream is over; all other fields are zero
   * - [28]
     - ``last``: last element of its fiber
   * - [27:20]
     - ``tap``, 0 to T-1
   * - [19:8]
     - ``index``, input channel
   * - [7:0]
     - ``value``, E4M3, never 0x00 or 0x80

The key of an element is {end, tap, index}. Within a stream, keys
increase strictly, and each stream ends with exactly one end element.

The sender holds one credit counter per consumer, which starts at the
consumer's buffer depth (16 for every weight buffer and for the
activation buffer) after reset and after every layer start. It sends an
element only when the count is at least one, and two only when it is at
least two. The tile returns credits on ``w_credit`` and ``a_credit`` as
a count per cycle. A tile never returns more credits than elements it
received, and after a layer ends (``r_done`` high) every element received
has been credited. A sender that overruns the credit count is outside
this specification.

Tile timing
-----------

The figures below are exact when the tile's links deliver (the next
element is already in the PE's buffer when the PE needs it).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Cycle
   * - Element on the pins in cycle n
     - In the pin register at edge n and in the PE's buffer at edge n+1. The earliest step that removes it is made at edge n+2
   * - Compare step at edge s (heads advance)
     - ``r_step[k]`` (and ``r_match[k]`` if a match) high after edge s+1, for one cycle; credits for the removed elements on ``w_credit``/``a_credit`` after edge s+1
   * - Matching step at edge s
     - The product is in the accumulator after edge s+4 (4 cycles)
   * - Last accumulator update at edge L, all PEs finished by L
     - ``r_done`` high after edge L+1
   * - ``r_done`` rises after edge D, layer without the accumulate bit, P PEs
     - ``r_valid`` high after edge D+P+4 for one cycle. With P = 6 the beat is 11 cycles after the last accumulator update, within the limit of 13
   * - ``cfg_start`` high on the pins in cycle n
     - The PEs are cleared for the layer at edge n+1 and ``r_done`` is low after edge n+2. Elements of the layer may be on the pins from cycle n+1

One compare step per PE per cycle is the most, so a matching step follows
the previous one no sooner than the next edge. Dead elements (see
:doc:`specification`) are removed at up to two per cycle in cycles with no
step, and cost no step.

Tile behaviour
--------------

- A layer starts with ``cfg_start``. ``cfg_accumulate`` is sampled with
  it. Without the accumulate bit, the drain reads every PE's sum after
  ``r_done`` rises, sends one beat on ``r_valid``, and clears each sum, its
  NaN flag and its overflow flag as it reads them. With the accumulate bit,
  no beat is sent and the sums and flags are kept, so the next layer adds
  to them.
- ``r_overflow`` is the OR over the tile's PEs of a sticky flag that is set
  when an accumulator addition overflows the 50-bit two's complement range.
- After reset the sums are zero, no flag is set, ``r_done`` is low and no
  beat is pending. Elements may arrive only after a ``cfg_start``.
- The tile takes ``cfg_start`` from the first cycle in which ``core_rst_n``
  is high at its pins, together with ``cfg_accumulate``.

Registers
---------

The registers sit on ``fab_clk`` behind the AHB-Lite port. Every access
must be a word (``ahb_hsize`` = 3'b010); another size gets an ERROR
response and has no effect. Addresses that are not listed read as zero
and ignore writes. An OKAY response has no wait state, and an ERROR
response takes the usual two cycles (``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high).

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - CTRL
     - RW
     - [0] START (write 1 to start a layer, reads 0), [1] ACCUMULATE, [2] RELU, [3] IRQ_EN
   * - 0x004
     - STATUS
     - RO, W1C
     - [0] BUSY, [1] DONE, [2] ABORTED, [3] FORMAT_ERROR, [4] SETTINGS_ERROR, [5] OVERFLOW, [6] LOAD_ERROR (RO), [7] WRITE_IGNORED, [8] CORE_RESET (RO)
   * - 0x008
     - TAPS
     - RW
     - [7:0] taps per stream, 1 to 255
   * - 0x00C
     - LAYER_CYCLES
     - RO
     - ``core_clk`` cycles of the last layer
   * - 0x010
     - MAC_COUNT
     - RO
     - Effectual multiply-accumulates of the last layer
   * - 0x014
     - STEP_COUNT
     - RO
     - Compare steps of all PEs in the last layer
   * - 0x040 + 4k
     - WSTART[k], k = 0..5
     - RW
     - [7:0] start word of weight stream k, in weight buffer k mod 4
   * - 0x060 + 4t
     - ASTART[t], t = 0..7
     - RW
     - [7:0] start word of activation stream t, in activation buffer t/2
   * - 0x080 + 4k
     - SCALE[k], k = 0..5
     - RW
     - FP32 scale of output channel k

All registers are zero after ``fab_rst_n``. WSTART[6], WSTART[7],
SCALE[6] and SCALE[7] are not implemented with six PEs per tile, so they
read as zero and ignore writes.

The layer settings are CTRL.ACCUMULATE, CTRL.RELU, TAPS, WSTART, ASTART
and SCALE. While BUSY is 1, a write to TAPS, WSTART, ASTART or SCALE, or a
write of CTRL that sets START or would change ACCUMULATE or RELU, is
ignored and sets WRITE_IGNORED. CTRL.IRQ_EN can always be written, and a
write to CTRL while busy changes IRQ_EN alone.

A write of CTRL with START set first takes the written ACCUMULATE, RELU
and IRQ_EN, then starts a layer with them:

- If CORE_RESET is 1, the write gets an ERROR response, and nothing
  changes. Because the write data comes in the data phase, every write of
  CTRL while CORE_RESET is 1 takes one wait state, and then either the
  ERROR response (START set) or OKAY.
- Otherwise, if TAPS is 0, SETTINGS_ERROR is set and no layer starts.
- Otherwise BUSY is set, and DONE, ABORTED, FORMAT_ERROR and OVERFLOW are
  cleared.

The STATUS bits:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Meaning
   * - BUSY
     - A layer was started and has not ended. It falls when DONE or ABORTED is set.
   * - DONE
     - The last layer ended: all its six result beats were accepted on ``m_axis``, or, with ACCUMULATE, every tile finished. LAYER_CYCLES, MAC_COUNT and STEP_COUNT are then valid.
   * - ABORTED
     - A core reset cut the last layer short. No DONE follows for it.
   * - FORMAT_ERROR
     - A feeder met a format error in the last layer (see :doc:`specification`).
   * - SETTINGS_ERROR
     - A start was refused because TAPS was 0.
   * - OVERFLOW
     - An accumulator overflowed in a PE whose sum the last layer drained.
   * - LOAD_ERROR
     - A packet on ``s_axis`` was longer than 256 words since the last layer start or core reset. Read only, cleared by the next start or a core reset, not by a fabric reset.
   * - WRITE_IGNORED
     - A write was ignored because a layer was running.
   * - CORE_RESET
     - The fabric side's synchronized copy of ``core_rst_n`` is asserted.

``irq`` is high while IRQ_EN is 1 and DONE or ABORTED is 1. It is
cleared by writing 1 to those bits.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``s_axis`` beat while a layer runs
     - ``s_axis_tready`` is low from the cycle after the core side takes the start until the cycle after the layer's done, so no beat is written into a buffer that a feeder reads.
   * - Loader and feeders on one SRAM
     - Cannot meet: the loader writes only while no layer runs, and feeders read only while one runs. Two feeders of one SRAM are served in turn (the one not served last wins a tie), each only when it has room for a whole word.
   * - START written while BUSY
     - Ignored, WRITE_IGNORED set.
   * - START written while CORE_RESET
     - ERROR response, no effect.
   * - Settings written in the cycle in which a START write completes
     - A write is a later transfer on the bus, so it meets BUSY and is ignored.
   * - W1C of DONE in the cycle in which DONE is set by a new layer end
     - The set wins, so no end is lost.
   * - Back-pressure on ``m_axis``
     - The beat is held, with ``m_axis_tdata`` and ``m_axis_tlast`` stable, until accepted. The tiles' results are held in the collector meanwhile.
   * - ``m_axis_tready`` before any beat is valid
     - No effect.
