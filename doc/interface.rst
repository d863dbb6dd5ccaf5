Woolly-SRS interface
====================

Woolly-SRS takes tiles of eight 32 x 24 frames on a 64-bit AXI4-Stream, estimates each frame's subpixel shift
against frame 0, and returns one 64 x 48 tile on a grid of twice the resolution on a second 64-bit
AXI4-Stream. Software sets three parameters and reads each tile's shifts over AXI4-Lite. A JTAG test access
port runs the memory BIST. This document gives what is seen at the ports, fully enough to verify the block
from. The arithmetic that decides every output value is in the specification, section Arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     -
     - core clock, 160 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``axil_aclk``
     - in
     -
     - register clock, ``clk`` divided by 2 outside the block, rising edges aligned with ``clk``
   * - ``axil_aresetn``
     - in
     - async
     - register reset, active low
   * - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - in
     - ``clk``
     - pixel input stream
   * - ``s_axis_tready``
     - out
     - ``clk``
     - pixel input stream
   * - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - out
     - ``clk``
     - pixel output stream
   * - ``m_axis_tready``
     - in
     - ``clk``
     - pixel output stream
   * - ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``,
       ``s_axil_wvalid``, ``s_axil_bready``, ``s_axil_araddr[11:0]``, ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - ``axil_aclk``
     - AXI4-Lite slave
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_arready``,
       ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``
     - out
     - ``axil_aclk``
     - AXI4-Lite slave
   * - ``irq``
     - out
     - ``axil_aclk``
     - interrupt, active high, level
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - in
     - ``jtag_tck``
     - IEEE 1149.1 test access port, 20 MHz, asynchronous to the other clocks
   * - ``jtag_tdo``
     - out
     - ``jtag_tck``
     - changes after the rising edge of ``jtag_tck``, and the chip retimes it on the falling edge
   * - ``scan_mode``
     - in
     - static
     - 1 only during scan shift and capture on a tester, 0 in use
   * - ``scan_en``
     - in
     - test
     - scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - test
     - 16 scan chains, gated by ``scan_mode`` (``scan_out`` is 0 when ``scan_mode`` is 0)

Pixel input
-----------

A frame is one header beat (``s_axis_tuser`` = 1) followed by 192 pixel beats (``s_axis_tuser`` = 0), rows 0
to 23, eight beats a row. Beat b of row y carries pixels x = 4b to 4b+3, and pixel p of the beat sits in
``tdata[16p+11:16p]``. Bits ``[16p+15:16p+12]`` are ignored. ``s_axis_tlast`` is 1 on the 192nd pixel beat and
on no other beat.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - coarse offset x, signed whole pixels
   * - ``[15:8]``
     - coarse offset y, signed whole pixels
   * - ``[18:16]``
     - frame index, 0 to 7
   * - ``[47:32]``
     - tile tag
   * - others
     - ignored

A tile is frames 0 to 7 in that order. The DMA has fetched each frame at its coarse offset, so the residual
shift that the block estimates is below two pixels. The block never takes ``s_axis_tready`` from
``s_axis_tdata``. While the block waits for the previous tile's output to drain, ``s_axis_tready`` is low
before the frame-0 header. While it waits for a free buffer, the header of frames 2 to 7 waits in the input's
holding register, and ``s_axis_tready`` is low after it until the buffer is free. A frame-0 header that ended
an abandoned tile waits in the input's holding register until the sweep has ended and the output has drained.

Framing rules
~~~~~~~~~~~~~

The input keeps the index k of the frame it expects, 0 after reset and after an error.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - State
     - Beat
     - Outcome
   * - expecting frame 0
     - header with index 0
     - taken as the first header of a new tile
   * - expecting frame 0
     - any other beat
     - dropped, counted in ``DROPPED_BEATS``, no error
   * - expecting header of frame k >= 1
     - header with index k
     - taken
   * - expecting header of frame k >= 1
     - header with another index, or a pixel beat
     - error
   * - inside a frame
     - pixel beat, ``tlast`` = 1 exactly on beat 192
     - taken
   * - inside a frame
     - header beat, ``tlast`` = 1 before beat 192, or ``tlast`` = 0 on beat 192
     - error

A header's ``s_axis_tlast`` is ignored.

On an error the tile is abandoned. ``ERROR_COUNT`` is incremented, ``IRQ_STATUS.TILE_ERROR`` is set, the
abandoned tile gives no output beats, and k returns to 0. The offending beat is then treated as the first beat seen
in state "expecting frame 0": a header of frame 0 starts the next tile, and any other beat is dropped and
counted in ``DROPPED_BEATS``, like every later beat up to the next frame-0 header. The banks are cleared (256
cycles, ``s_axis_tready`` low) before the next tile's frame 0 is added in. ``ERROR_COUNT`` changes at the
``clk`` edge after the one that accepts the offending beat, and ``TILE_ERROR`` is set at the second
``axil_aclk`` edge after that. ``DROPPED_BEATS`` counts a beat at the ``clk`` edge after the one that accepts
it, and an offending beat that is then dropped one edge later.

A frame-0 header is accepted only when the previous tile's output has at most 193 beats left to send. This
keeps tiles from slipping one another when they come back to back (see the specification, section
Throughput).

Pixel output
------------

An output tile is 48 rows of 64 cells, 16 beats a row and 768 beats a tile. Beat j of row r carries cells
c = 4j to 4j+3, and cell p sits in ``m_axis_tdata[16p+15:16p]`` as an unsigned 12.4 fixed-point mean, or 0
where no pixel landed. ``m_axis_tuser`` is 1 on the first beat of a tile and ``m_axis_tlast`` on the last.
``m_axis_tvalid`` and the data stay stable while ``m_axis_tready`` is low. Tiles leave in the order their
frame-0 headers arrived.

Registers
---------

The registers sit on AXI4-Lite at 12-bit byte addresses with 32-bit data. Accesses are taken as aligned
32-bit words (the low two address bits are ignored). Read-write registers and ``IRQ_STATUS`` honour ``WSTRB``
per byte, so a W1C clears only in byte lanes whose strobe is 1. Bits outside a register's fields read as 0
and ignore writes (``THRESHOLD[31:8]``, ``IRQ_ENABLE[31:5]``). Unmapped addresses read as 0 and ignore writes.
Every response is OKAY.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5753_5203
     - block identifier and revision 3
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x0000_0008
     - ``[3:0]`` number of lanes
   * - 0x008
     - ``STATUS``
     - RO
     - 0x8 in core reset
     - ``[0]`` busy (a tile open, or one of its estimate, splat or normalize passes still running, which after
       an abandonment lasts a few hundred cycles), ``[1]`` clearing (a bank sweep due or running), ``[2]`` MBIST
       select granted, ``[3]`` core in reset. ``[1]`` is 1 from the ``clk`` edge after the core reset's release
       until the sweep ends.
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - ``[0]`` TILE_DONE, ``[1]`` TILE_ERROR, ``[2]`` SINGULAR, ``[3]`` CLAMPED, ``[4]`` UNCONVERGED
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x014
     - ``LAMBDA``
     - RW
     - 0x0010_0000
     - regularization added to both diagonal terms of the Hessian; a write that would leave it 0 stores 1
   * - 0x018
     - ``THRESHOLD``
     - RW
     - 0
     - ``[7:0]`` stop threshold in 1/256 pixel; 0 always runs four iterations
   * - 0x01C
     - ``DET_FLOOR``
     - RW
     - 0x1000_0000
     - a tile whose normalized determinant is below this is flagged singular
   * - 0x020
     - ``TILE_COUNT``
     - RO
     - 0
     - tiles completed since the core reset, wraps
   * - 0x024
     - ``ERROR_COUNT``
     - RO
     - 0
     - tiles abandoned since the core reset, wraps
   * - 0x028
     - ``DROPPED_BEATS``
     - RO
     - 0
     - input beats dropped since the core reset, saturates at 0xFFFF_FFFF
   * - 0x02C
     - ``LAST_TAG``
     - RO
     - 0
     - ``[15:0]`` tag in the frame-0 header of the last completed tile
   * - 0x030
     - ``LAST_FLAGS``
     - RO
     - 0
     - ``[0]`` the last completed tile was flagged singular, ``[15:8]`` CLAMPED and ``[23:16]`` UNCONVERGED,
       one bit a frame
   * - 0x034
     - ``LAST_ITERATIONS``
     - RO
     - 0
     - iterations run on frame f in ``[3f+2:3f]`` (frame 0 is always 0)
   * - 0x040 + 4f
     - ``SHIFT_f``, f = 0 to 7
     - RO
     - 0
     - total shift of frame f of the last completed tile in 1/256 pixel: ``[15:0]`` x, ``[31:16]`` y, signed

A tile is completed when its last output beat is accepted. ``TILE_COUNT``, ``LAST_*`` and ``SHIFT_f`` change
together at the ``clk`` edge after the one that accepts that beat, and an abandoned tile changes none of them.
``IRQ_STATUS.TILE_DONE`` is set at the second ``axil_aclk`` edge after that, which is 2.5 ``axil_aclk``
cycles after the accepting edge when that edge lies between two ``axil_aclk`` edges, and 2 cycles when it
falls on one. ``SINGULAR`` is set in the same cycle when the tile was flagged,
``CLAMPED`` when any of its ``CLAMPED`` bits is 1, and ``UNCONVERGED`` when any of its ``UNCONVERGED`` bits
is 1. ``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, registered. The total shift is the header's coarse
offset times 256 plus the estimated residual, wrapped to 16 bits, so it is exact for coarse offsets from -126
to 126.

.. list-table:: ``LAST_FLAGS``
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning for the last completed tile
   * - ``[0]``
     - SINGULAR
     - the tile was flagged singular
   * - ``[7:1]``
     - reserved
     - read as 0
   * - ``[8+f]``, f = 0 to 7
     - CLAMPED
     - at least one update of frame f's shift was clamped, in x or in y, because p - dp lay outside +-511.
       Frame 0 is the reference and has no update, so bit 8 is always 0.
   * - ``[16+f]``, f = 0 to 7
     - UNCONVERGED
     - frame f ran four iterations and its fourth update failed the stop test (see below). Bit 16 is
       always 0.
   * - ``[31:24]``
     - reserved
     - read as 0

A clamped frame's final shift may still lie inside +-511, because a later iteration can bring it back, as
after a large first step on a dark reference. A frame that stays at +-511 lies beyond the residual that the
stream format allows, for example after a wrong coarse offset. The clamp itself is defined in the
specification, section Iteration.

A frame is marked UNCONVERGED when its loop ends at the iteration limit with ``THRESHOLD`` not 0 and the
stop test of its fourth update fails, that is when abs(dpx) or abs(dpy) of that update is above
``THRESHOLD``. A fourth update whose larger step equals ``THRESHOLD`` passes the test, so that frame is
not marked, and neither is a frame that stops early. With ``THRESHOLD`` = 0 every frame runs four
iterations and none is marked. Frame 0 has no update and is never marked. The mark is cleared with p at the
start of each frame.

For example, with ``THRESHOLD`` = 3 a frame whose updates have a larger step of 98, 32, 10 and 3 (in 1/256
pixel) ends with 4 in ``LAST_ITERATIONS`` and no mark, since it converged on its fourth update. The same
count with steps of 98, 32, 10 and 4 ends with the mark set. Software tells the two cases apart only from
the mark, since both run four iterations.

The core samples ``LAMBDA``, ``THRESHOLD`` and ``DET_FLOOR`` in the ``clk`` cycle in which it accepts a tile's
frame-0 header, and uses those values for the whole tile. A write whose later handshake, AW or W, ends at
least two ``clk`` cycles before that acceptance applies to that tile. A later write applies to the next tile.
Between those two points the order is free and either value may be used. A frame-0 header held after an
abandonment is accepted, and the values sampled, when it leaves the holding register after the sweep.

AXI4-Lite ordering
~~~~~~~~~~~~~~~~~~

Write and read channels are independent. AW and W may arrive in either order, and the write takes effect in
the cycle after both have been accepted. One write and one read are outstanding at most: ``awready`` and
``wready`` stay low from the write's acceptance until its B handshake, and ``arready`` stays low until the R
handshake. When a write and a read of the same register take effect in the same cycle, the read returns the
value before the write. A W1C write and a hardware event that set the same ``IRQ_STATUS`` bit in the same cycle
leave the bit set. This holds for all five bits.

Revisions
~~~~~~~~~

``ID`` tells the revision in its low byte. Revision 3 is described here. An earlier revision lacks the bits
in the table below, which read as 0 there and ignore writes. Everything else is the same in all three.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Revision
     - ``ID``
     - Lacks
   * - 3
     - 0x5753_5203
     - nothing
   * - 2
     - 0x5753_5202
     - the ``UNCONVERGED`` bits of ``LAST_FLAGS`` (``[23:16]``) and bit 4 of ``IRQ_STATUS`` and ``IRQ_ENABLE``
   * - 1
     - 0x5753_5201
     - the same as revision 2, and the ``CLAMPED`` bits of ``LAST_FLAGS`` (``[15:8]``) and bit 3 of
       ``IRQ_STATUS`` and ``IRQ_ENABLE``

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0101. Test-Logic-Reset is entered
by five ``jtag_tms`` = 1 clocks or by ``jtag_trst_n``, and selects ``IDCODE``.

Every TAP register changes on the rising edge of ``jtag_tck``, ``jtag_tdo`` included, so that ``jtag_tdo``
has the test pins' budget of 25 ns from the rising edge. It carries in each cycle the bit that the standard
puts out at the falling edge. The chip must retime it on the falling edge of ``jtag_tck`` before any pad or
any other TAP's TDI. Taken straight into a TAP that samples on the same rising edge, it would race that
TAP's clock.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - IR
     - Instruction
     - DR bits
     - Data register
   * - 0x1
     - ``IDCODE``
     - 32
     - 0x0575_3001
   * - 0x8
     - ``MBIST_CTRL``
     - 6
     - ``[0]`` select, ``[1]`` start, ``[5:2]`` read as written, unused. Captures the current value
   * - 0x9
     - ``MBIST_STATUS``
     - 26
     - ``[0]`` done, ``[1]`` fail, ``[25:2]`` failing macros (capture only, updates ignored)
   * - 0xF and all others
     - ``BYPASS``
     - 1
     - captures 0

Setting select asks for the macros. The core opens no new tile from then on, and the select is granted once
the tile in flight has left on ``m_axis`` and no sweep is due. A frame-0 header that the input already holds
counts as a tile in flight. The grant moves every macro to its BIST port and holds ``s_axis_tready`` low, and
``STATUS[2]`` shows it. A change of start from 0 to 1 runs March C- on every macro once the grant is in place,
at most four tile macros or two banks at a time, also when start was set before select. Done rises two
``clk`` cycles after fail and the fail map are final and falls two cycles before they clear, so a capture
that shows done = 1 also shows the run's final fail and map. Done and fail hold until the next start or until
select clears. ``rst_n`` ends a run and clears done, fail and the map. With select still set the grant
returns after the sweep, and a start still at 1 runs again. Test-Logic-Reset clears ``MBIST_CTRL``, which
ends a run and returns the macros to the core within four ``clk`` cycles. Whenever the grant ends, finished
or not, the banks are cleared by a sweep (256 cycles) before the input opens again, since a March element
may have left data in them. A select cleared before its grant ends with no sweep, and the input opens at
once.

.. list-table:: Fail map bits
   :header-rows: 1

   * - Bits of the map
     - Macros
   * - 0 to 3
     - reference buffer, ``u_reference/u_sram_0`` to ``_3``
   * - 4 to 7
     - current buffer A
   * - 8 to 11
     - current buffer B
   * - 12 to 23
     - accumulation banks 0 to 11

A tile in flight when select is set completes normally, so a tester that stops the stream in mid-tile
waits for ever for the grant. It then clears select or resets the core with ``rst_n``, which ends the tile.

Resets
------

``rst_n`` and ``axil_aresetn`` are sampled by a two-flop synchronizer of their own clock, so their domain
enters reset at the second rising edge that sees the pin low and leaves it at the second edge that sees it
high. Every register of the domain changes at those edges, and a transfer that a port accepts before the
second edge is lost with the rest of the domain's state. ``jtag_trst_n`` acts at once, as the standard
requires. The TAP stays in Test-Logic-Reset for the first two rising edges of ``jtag_tck`` after the release
and follows ``jtag_tms`` from the third.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - The core returns to idle. A tile in flight is lost and its output stops mid-tile with
       ``m_axis_tvalid`` low. Status registers return to 0, the ``CLAMPED`` and ``UNCONVERGED`` bits of
       ``LAST_FLAGS`` among them, and a read in the first ``axil_aclk`` cycle after the reset returns 0.
       After the release the banks are cleared in 256 cycles, and ``s_axis_tready`` stays low until the
       clearing ends. The register file keeps its values and keeps answering. A completion or abandonment
       whose beat is accepted at or before the first ``clk`` edge that sees ``rst_n`` low sets its
       ``IRQ_STATUS`` bits, in either phase of ``axil_aclk``. One accepted at the second edge is lost with
       the core.
   * - ``axil_aresetn``
     - 8 ``axil_aclk`` cycles
     - The register file and the AXI4-Lite slave return to their reset values, ``IRQ_STATUS`` clears and
       ``irq`` falls. The core keeps running, and a tile in flight keeps the control values it sampled. A
       completion or abandonment whose beat is accepted at or before the first ``clk`` edge after the one at
       which the register file leaves reset sets no ``IRQ_STATUS`` bit. A later one sets its bit.
   * - ``jtag_trst_n``
     - 2 ``jtag_tck`` periods
     - The TAP enters Test-Logic-Reset and the MBIST select clears, as above.

No port accepts a transfer while the logic behind it is in reset. ``s_axis_tready`` and ``m_axis_tvalid`` are
0 from the second ``clk`` edge that sees ``rst_n`` low, and ``s_axis_tready`` stays 0 until the sweep that
follows the release has ended. ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are 0, and
``s_axil_bvalid`` and ``s_axil_rvalid`` are 0, from the second ``axil_aclk`` edge that sees ``axil_aresetn``
low until up to three ``axil_aclk`` cycles after its release. The first transfer may be
offered in the cycle after the reset's release, and it is accepted once the port's ready rises.

Order on shared resources
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests that meet
     - Outcome
   * - a bank's port A read and port B write
     - Never on one address in one cycle. A cell is written 3 cycles after its read (4 for the forwarded
       column) and read again no earlier than 13 cycles after its write.
   * - input, estimator and splat on one tile buffer
     - Never at once. The core gives each buffer to one of them at a time, in the order load, estimate,
       splat.
   * - splat of a new tile and the normalizer of the previous one
     - The splat waits until the normalizer has read and cleared every cell.
   * - register write and a tile's first header
     - As in section Registers: two ``clk`` cycles before, the tile sees it; after, the next tile does;
       between, the order is free.
   * - MBIST select and pixel traffic
     - The tile in flight wins and leaves intact. No new tile opens while the select stands, and after a
       grant none opens until the sweep that follows the select's clear has ended.
   * - an abandoned tile's sweep and the previous tile's normalizer
     - The sweep waits until the normalizer has read and cleared its last cell and the abandoned tile's
       splat has stopped. ``s_axis_tready`` stays 0 from the abandonment until the sweep ends.
