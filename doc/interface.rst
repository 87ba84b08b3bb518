Interface
=========

Both levels, ``sca_top`` and ``sca_tile``, sample and drive every port on
the rising edge of its clock. Cycle n is the cycle that ends with rising
edge n. A step "at edge s" is the edge at which the PE's heads advance,
and a flop loaded at edge n shows its value "after edge n", which is in
cycle n+1. The formats and the arithmetic behind the values are in
:doc:`specification`.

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
     - Core clock (period in Clocks and resets of :doc:`specification`)
   * - ``core_rst_n``
     - in
     -
     - Core reset, active low, asynchronous at the pin
   * - ``fab_clk``
     - in
     -
     - Fabric clock, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     -
     - Fabric reset, active low, asynchronous at the pin
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - core
     - Fiber load handshake (AXI4-Stream)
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
     - Buffer of the packet: 0 to 3 weight buffer 0 to 3, 4 to 7 activation
       buffer 0 to 3
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - core
     - Result handshake (AXI4-Stream)
   * - ``m_axis_tdata[63:0]``
     - out
     - core
     - Eight FP8 results, positions 8i to 8i+7 of the layer's sequence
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
     - Byte address in the 4 KB register window. Bits [1:0] are not
       decoded.
   * - ``ahb_htrans[1:0]``
     - in
     - fab
     - Transfer type. Only bit 1 is read, so NONSEQ and SEQ start a
       transfer alike, and IDLE and BUSY start none.
   * - ``ahb_hwrite``
     - in
     - fab
     - Write when high
   * - ``ahb_hsize[2:0]``
     - in
     - fab
     - Transfer size. Only 3'b010 (word) is accepted.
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
     - by chain
     - Scan chain inputs
   * - ``scan_out[153:0]``
     - out
     - by chain
     - Scan chain outputs, low while ``scan_en`` is 0

The scan ports carry 154 chains. Chains 0 to 127 are the tiles' (tile t
has chains 16t to 16t+15), chains 128 to 151 shift the top's ``core_clk``
flops, and chains 152 and 153 its ``fab_clk`` flops. The chains are
stitched after placement, so in the RTL the scan outputs are tied low and
the scan inputs are unused. In functional mode ``scan_en`` is 0 and
``scan_in`` is ignored. Shift mode is described in :doc:`integration`.

Fiber load
----------

Each ``s_axis`` packet is written into the buffer that ``s_axis_tdest``
of its first beat names, from word 0 upward, one word a beat. The
``s_axis_tdest`` of later beats is ignored. Beats after the 256th of a
packet are accepted and dropped, and set LOAD_ERROR.

``s_axis_tready`` does not depend on ``s_axis_tvalid``. It is high while
the core side runs no layer, and low in these cases:

- from the cycle after the core side takes a start through the cycle in
  which it sees the layer end, which is before DONE reaches STATUS,
- while the core side is in reset, which it enters within four
  ``core_clk`` cycles after ``core_rst_n`` falls and leaves two cycles
  after it rises, and for one cycle after it leaves, so that a beat in the
  first three ``core_clk`` cycles after ``core_rst_n`` rises is not taken
  and masters must wait those cycles,
- during the clear of the datapath that follows a fabric reset.

Result stream
-------------

A layer without the accumulate bit gives one beat of eight results on
``m_axis`` for every eight positions of its result sequence (the packing
is given in the Top section of :doc:`specification`). Beat i is offered as
soon as every tile whose results it holds has reported, and the beats
leave in order, with ``m_axis_tlast`` on the last. While ``m_axis_tready``
is low, the offered beat stays valid with ``m_axis_tdata`` and
``m_axis_tlast`` stable. An accumulate pass sends no beat.

Tile ports
----------

``P`` is ``PES_PER_TILE``, which is 6. All tile ports are on ``core_clk``.
Every input is registered next to its pin and every output comes
straight from a flop, so each direction adds one cycle at the tile
boundary.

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
     - Weight link k: bits [2k+1:2k], number of elements that PE k removed
       (0 to 2)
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
     - Keep the sums and skip the drain. Sampled with ``cfg_start``.
   * - ``cfg_relu``
     - in
     - Apply ReLU in the drain. Held from ``cfg_start`` until ``r_valid``.
   * - ``cfg_scale[32P-1:0]``
     - in
     - FP32 scale of channel k in bits [32k+31:32k]. Held from ``cfg_start``
       until ``r_valid``.
   * - ``r_valid``
     - out
     - One-cycle pulse: ``r_data`` holds the tile's results
   * - ``r_data[8P-1:0]``
     - out
     - FP8 result of channel k in bits [8k+7:8k]
   * - ``r_overflow``
     - out
     - With ``r_valid``: some PE's accumulator overflowed since its sum was
       last cleared
   * - ``r_done``
     - out
     - Every PE has finished and its multiply pipeline is empty (level,
       cleared by a start)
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
     - ``end``: the stream is over, and all other fields are zero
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
consumer's buffer depth (see Sizing in :doc:`specification`) after reset
and after every layer start. It sends an element only when the count is
at least one, and two only when it is at least two. The tile returns
credits on ``w_credit`` and ``a_credit`` as a count per cycle. A tile
never returns more credits than elements it received, and after a layer
ends (``r_done`` high) every element received has been credited. A
sender that overruns the credit count is outside this specification.

Tile timing
-----------

The figures below are exact when the tile's links deliver, that is, when
the next element is already in the PE's buffer when the PE needs it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Cycle
   * - Element on the pins in cycle n
     - In the pin register at edge n and in the PE's buffer at edge n+1.
       The earliest step that removes it is made at edge n+2.
   * - Compare step at edge s (heads advance)
     - ``r_step[k]`` (and ``r_match[k]`` if a match) high after edge s+1,
       for one cycle. Credits for the removed elements on ``w_credit`` and
       ``a_credit`` after edge s+1.
   * - Matching step at edge s
     - The product is in the accumulator after edge s+4 (4 cycles).
   * - Last accumulator update at edge L, or the edge at which the last
       PE finds both heads to be end elements if that is later
     - ``r_done`` high after edge L+1
   * - ``r_done`` rises after edge D, layer without the accumulate bit
     - ``r_valid`` high after edge D+P+4 for one cycle. With P = 6 the beat
       is 11 cycles after the last accumulator update.
   * - ``cfg_start`` high on the pins in cycle n
     - The PEs are cleared for the layer at edge n+1 and ``r_done`` is low
       after edge n+2. Elements of the layer may be on the pins from cycle
       n+1.

One compare step per PE per cycle is the most, so a matching step follows
the previous one no sooner than the next edge. Dead elements (see
:doc:`specification`) are removed at up to two per cycle in cycles with
no step, and cost no step.

Tile behaviour
--------------

- A layer starts with ``cfg_start``, and ``cfg_accumulate`` is sampled
  with it. Without the accumulate bit, the drain reads every PE's sum
  after ``r_done`` rises, sends one beat on ``r_valid``, and clears each
  sum, its NaN flag and its overflow flag as it reads them. With the
  accumulate bit, no beat is sent and the sums and flags are kept, so the
  next layer adds to them.
- ``r_overflow`` is the OR over the tile's PEs of a sticky flag that is
  set when an accumulator addition overflows the 50-bit two's complement
  range.
- After reset the sums are zero, no flag is set, ``r_done`` is low and no
  beat is pending. Elements may arrive only after a ``cfg_start``.
- ``core_rst_n`` low for three cycles or more resets the whole tile, sums
  included, and cuts a layer or a drain short, so that no ``r_valid``
  follows for it.
- The tile takes ``cfg_start`` from the first cycle in which
  ``core_rst_n`` is high at its pins, together with ``cfg_accumulate``.
- The next ``cfg_start`` may come after ``r_valid`` of a layer without
  the accumulate bit, or after ``r_done`` of an accumulate pass. An
  earlier start is outside this specification.

Registers
---------

The registers sit on ``fab_clk`` behind the AHB-Lite port. Every access
must be a word (``ahb_hsize`` = 3'b010). Another size gets an ERROR
response and has no effect. Addresses that are not listed read as zero
and ignore writes. An OKAY response has no wait state, except for a write
of CTRL while CORE_RESET is 1 (see below). An ERROR response takes the
usual two cycles (``ahb_hreadyout`` low with ``ahb_hresp`` high, then
both high). A read returns the register's value after the edge that ends
its address phase, so it sees a write whose data phase ends at that edge.
LOAD_ERROR and CORE_RESET are read as they stand in the address phase.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - CTRL
     - RW
     - Layer control, below
   * - 0x004
     - STATUS
     - RO, W1C
     - Layer status, below
   * - 0x008
     - TAPS
     - RW
     - [7:0] taps per stream, 1 to 255
   * - 0x00C
     - LAYER_CYCLES
     - RO
     - ``core_clk`` cycles of the last layer, from the one after the core
       side took the start to the one in which it saw the end. An
       accumulate pass counts at least 17.
   * - 0x010
     - MAC_COUNT
     - RO
     - Matching steps of all PEs in the last layer (effectual
       multiply-accumulates)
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

Unused bits read as zero. WSTART[6], WSTART[7], SCALE[6] and SCALE[7]
are not implemented with six PEs per tile, so they read as zero and
ignore writes, even while BUSY, without setting WRITE_IGNORED.
LAYER_CYCLES, MAC_COUNT and STEP_COUNT are loaded at the edge that sets
DONE and keep their values until the next DONE or a fabric reset. An
aborted layer leaves them unchanged.

.. list-table:: CTRL
   :header-rows: 1
   :widths: 8 18 14 60

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - START
     - W, reads 0
     - Write 1 to start a layer
   * - 1
     - ACCUMULATE
     - RW
     - Keep the sums and send no beat
   * - 2
     - RELU
     - RW
     - Apply ReLU to the results
   * - 3
     - IRQ_EN
     - RW
     - Drive ``irq`` from DONE, ABORTED, SETTINGS_ERROR and
       WRITE_IGNORED

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 18 14 60

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - BUSY
     - RO
     - A layer was started and has not ended. It falls when DONE or
       ABORTED is set.
   * - 1
     - DONE
     - W1C
     - The last layer ended: all its result beats were accepted on
       ``m_axis``, or, with ACCUMULATE, every tile finished.
   * - 2
     - ABORTED
     - W1C
     - A core reset cut the last layer short. No DONE follows for it.
   * - 3
     - FORMAT_ERROR
     - W1C
     - A feeder met a format error in the last layer (see Feeder rules in
       :doc:`specification`).
   * - 4
     - SETTINGS_ERROR
     - W1C
     - A start was refused because TAPS was 0.
   * - 5
     - OVERFLOW
     - W1C
     - An accumulator overflowed in a PE whose sum the last layer drained.
   * - 6
     - LOAD_ERROR
     - RO
     - A packet on ``s_axis`` was longer than a buffer (see `Fiber load`_)
       since the last start that the core side took or the last core
       reset. It is cleared
       by those two alone, and crosses through a synchronizer, so it shows
       a few ``fab_clk`` cycles after the beat and after the clear. A beat
       dropped in the cycle in which the core side takes a start counts
       before that start.
   * - 7
     - WRITE_IGNORED
     - W1C
     - A write was ignored because a layer was running.
   * - 8
     - CORE_RESET
     - RO
     - The fabric side's synchronized copy of ``core_rst_n`` is asserted.

A fabric reset sets every register to zero, except LOAD_ERROR and
CORE_RESET, which follow the core side.

``irq`` is high while IRQ_EN is 1 and DONE, ABORTED, SETTINGS_ERROR or
WRITE_IGNORED is 1. It rises at the same ``fab_clk`` edge as the bit that sets it, and
falls at the edge that clears the last of them (a write of 1 to its W1C
bit) or that clears IRQ_EN. A START refused with an ERROR response
because CORE_RESET is 1 changes no register, so ``irq`` does not change
either.

Release 1.0 raises ``irq`` on DONE and ABORTED alone. A start refused
with SETTINGS_ERROR (TAPS still 0, for example after a fabric reset)
then leaves ``irq`` low, and a driver that waits on it waits forever.
Release 1.1 adds SETTINGS_ERROR to the sources, as an ECO on the routed
top, and changes nothing else. Release 1.2 changes nothing at the ports
or in the registers: its top is laid out anew with the same function.

Releases up to 1.2 do not raise ``irq`` on WRITE_IGNORED. A START
written while a layer runs, or in the very cycle in which DONE is set,
is ignored, and a driver that takes the interrupt for DONE and clears
it then waits for a layer that never started. Release 1.3 adds
WRITE_IGNORED to the sources, as a metal-only ECO on release 1.2's
routed top, and changes nothing else at the ports or in the registers.
Note that a CTRL write while BUSY whose ACCUMULATE or RELU differs from
the running layer's sets WRITE_IGNORED, so from release 1.3 such a write
raises ``irq`` while the layer runs (see `Driving the interrupt`_).

Driving the interrupt
~~~~~~~~~~~~~~~~~~~~~

From release 1.3, keep to these rules so that the handler is not
entered again while a layer runs:

- Write CTRL while BUSY is 1 as read-modify-write, so that ACCUMULATE
  and RELU keep the running layer's values and only IRQ_EN changes.
- In the handler, read STATUS and clear every source that is set,
  WRITE_IGNORED included, with one W1C write.
- Write START again only once BUSY reads 0. A START written while BUSY
  is 1 sets WRITE_IGNORED again and raises ``irq`` again until the
  layer ends.

Writes while a layer runs
~~~~~~~~~~~~~~~~~~~~~~~~~

The layer settings are CTRL.ACCUMULATE, CTRL.RELU, TAPS, WSTART, ASTART
and SCALE. While BUSY is 1, a write to TAPS, WSTART[0..5], ASTART or
SCALE[0..5], or a write of CTRL that sets START or would change
ACCUMULATE or RELU, is ignored and sets WRITE_IGNORED. CTRL.IRQ_EN can
always be written, and a write of CTRL while BUSY changes IRQ_EN alone.

Starting a layer
~~~~~~~~~~~~~~~~

A write of CTRL with START set first takes the written ACCUMULATE, RELU
and IRQ_EN, then starts a layer with them:

- If CORE_RESET is 1 in the write's address phase, the write takes one
  wait state. If CORE_RESET is still 1 in its data phase and START is
  set, the write then gets an ERROR response and nothing changes.
  Otherwise it is carried out at the edge that ends the wait state, and
  the OKAY response follows.
- Otherwise, if TAPS is 0, SETTINGS_ERROR is set and no layer starts.
- Otherwise BUSY is set, and DONE, ABORTED, FORMAT_ERROR and OVERFLOW are
  cleared.

Requests that meet
------------------

Each row gives the outcome where two requests meet on one address or
resource, and the testbench run that shows it. "None" marks a case that
follows from the RTL and that no bench run forces.

.. list-table:: Bus and registers
   :header-rows: 1
   :widths: 32 46 22

   * - Case
     - Outcome
     - Test
   * - START written while BUSY
     - Ignored, WRITE_IGNORED set. The write's IRQ_EN is taken. From
       release 1.3 ``irq`` rises if IRQ_EN is 1.
     - Top ``+test=registers``, and from release 1.3 ``+test=ignored``
       and ``+test=interrupt``
   * - Settings or CTRL written in the transfer right after a START
     - The write meets BUSY and is ignored as above.
     - Top ``+test=registers``
   * - START or settings written in the ``fab_clk`` cycle in which DONE is
       set
     - The write still meets BUSY and is ignored, with WRITE_IGNORED set,
       while DONE is set. From release 1.3 ``irq`` stays high after DONE
       is cleared, until WRITE_IGNORED is cleared too. Write START again.
     - From release 1.3, top ``+test=ignored`` and ``+test=interrupt``
       for START. Settings: none.
   * - STATUS read whose address phase ends at the edge that sets DONE
     - The read returns BUSY 0 and DONE 1, and the counters are already
       loaded. A read never sees BUSY and DONE both 1, so every counter
       read after a read that saw DONE returns the layer's value.
     - Every top run polls STATUS until DONE and then reads the counters.
       The single cycle is not forced.
   * - A register read in the transfer right after a write to it
     - The read returns the written value.
     - None
   * - W1C of a STATUS bit in the cycle in which a layer end or an abort
       sets it
     - The set wins, so no end is lost.
     - None
   * - START written while CORE_RESET is 1
     - One wait state, then ERROR. Nothing changes.
     - Top ``+test=resets``
   * - CTRL written without START while CORE_RESET is 1
     - One wait state, then OKAY, and the write is carried out.
     - Top ``+test=resets``
   * - START whose address phase sees CORE_RESET 0 and whose data phase
       sees it 1
     - OKAY. The layer is reported as ABORTED at once, and BUSY never
       reads 1.
     - None
   * - START written with TAPS at 0
     - SETTINGS_ERROR set, no layer. ACCUMULATE, RELU and IRQ_EN are taken.
     - Top ``+test=registers``
   * - LOAD_ERROR read just after a START
     - It may still read 1 until the core side has taken the start and the
       clear has crossed back.
     - None

.. list-table:: Streams and buffers
   :header-rows: 1
   :widths: 32 46 22

   * - Case
     - Outcome
     - Test
   * - ``s_axis`` beat offered while a layer runs
     - The beat waits with ``s_axis_tready`` low and is taken in the cycle
       after the core side sees the layer end.
     - None
   * - ``s_axis`` beat accepted in the cycle in which the core side takes
       the start
     - The beat is written. It reaches its SRAM at least nine cycles
       before the first read of that level's feeders.
     - None
   * - Packet still open when the core side takes a start
     - The layer reads the words written so far. The rest of the packet is
       taken after the layer, from the next word on.
     - None
   * - Loader and feeders on one SRAM
     - They cannot meet, as the two rows above show. The loader's write
       would take priority.
     - None
   * - Two feeders on one SRAM
     - Served in turn, the one not served last winning a tie, each only
       when it has room for a whole word.
     - Every top run (buffers 0 and 1 and every activation buffer hold two
       streams)
   * - Back-pressure on ``m_axis``
     - The beat is held, stable, until accepted. The tiles' results wait
       in the collector.
     - Every top run checks it, and ``+test=stress`` holds
       ``m_axis_tready`` low in about half the cycles
   * - ``m_axis_tready`` high before any beat is valid
     - No effect
     - Every top run

.. list-table:: Resets
   :header-rows: 1
   :widths: 32 46 22

   * - Case
     - Outcome
     - Test
   * - Core reset in mid-layer, or after START but before the core side
       took it
     - ABORTED, BUSY falls, and neither DONE nor a further beat follows.
       The settings and the SRAM contents are kept.
     - Top ``+test=resets``, in mid-layer and in each of 16 cycles of the
       start crossing
   * - Core reset while the done request crosses
     - Either DONE with the layer's counters or ABORTED, never both. A
       core reset seen in the same ``fab_clk`` cycle as the done request
       gives DONE.
     - Top ``+test=resets``, in each of 16 cycles of the done crossing
   * - Core reset in mid-packet on ``s_axis``
     - Beats accepted before the reset reaches the core side may be lost,
       and the loader forgets the packet. The next beat after the reset
       starts a new packet at word 0 of the buffer that its
       ``s_axis_tdest`` names, so send the whole packet again.
     - None
   * - Fabric reset in mid-layer or while the start request crosses
     - Every register reads zero (see above), ``irq`` is low, and the core
       side drops the layer, so no DONE and no further beat follow. Both
       sides are then idle.
     - Top ``+test=resets``, in mid-layer and in each of 16 cycles of the
       start crossing
   * - Fabric reset while the done request crosses
     - No DONE. Every register reads zero.
     - Top ``+test=resets``, in each of 16 cycles of the done crossing
   * - Fabric reset while a beat waits on ``m_axis``
     - The beat stays valid until it is accepted. The rest of that layer's
       beats are never sent, so no ``m_axis_tlast`` follows for it.
     - Top ``+test=resets``
   * - Fabric reset after an accumulate pass
     - The sums are cleared, and the next layer starts from zero.
     - Top ``+test=resets``
   * - Fabric reset in mid-packet on ``s_axis``
     - ``s_axis_tready`` is low during the clear, and the packet then goes
       on at its next word.
     - None
   * - START written after a fabric reset while the core side still clears
       or waits for a held beat
     - The layer starts when the clear is over.
     - None
   * - Both resets together
     - Both sides idle, every register zero.
     - Top ``+test=resets``
   * - Access in the first cycles after a reset
     - See After release in :doc:`specification`.
     - Top ``+test=resets``
   * - Tile: ``core_rst_n`` low in mid-layer or during the drain
     - No ``r_valid`` for that layer, sums cleared.
     - Tile ``+test=reset``
   * - Tile: ``cfg_start`` in the first cycle after reset
     - Taken, with its ``cfg_accumulate``.
     - Tile ``+test=reset``
   * - Tile: ``cfg_start`` while ``r_done`` is high
     - ``r_done`` falls as the timing table gives.
     - Every tile run
