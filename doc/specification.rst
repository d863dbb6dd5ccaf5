Woolly-SRS specification
========================

Woolly-SRS is the multi-frame super-resolution stacker of a wafer-inspection camera processor. It takes tiles
of eight slightly shifted 32 x 24 frames, estimates each frame's subpixel shift against frame 0 with an
inverse-compositional Lucas-Kanade loop, adds every frame onto a 64 x 48 grid of twice the resolution with
area weights, and sends out the weighted mean of each cell. The block is built flat as one level,
``woolly_srs``, in IHP SG13G2, with its core clock at 160 MHz. What the ports and registers show is in the
interface document. This document gives the design behind them: the arithmetic, the units, the schedule, the
memories, the clocks and resets, and the floorplan, power grid and clock tree. It describes revision 3, whose
``ID`` reads 0x5753_5203. The interface document, section Revisions, says what earlier revisions lack.

Operation
---------

Frame 0 of each tile is the reference. It is written into the reference buffer and into current buffer A at
once. While frame 1 loads into buffer B, the estimator makes one pass over the reference to build the Hessian
and its inverse, and the splat unit adds frame 0 (at zero shift) into the twelve accumulation banks. Each later
frame goes through the same three steps in its current buffer: load (193 cycles), estimate (up to four
iterations) and splat (408 cycles). Buffers A and B alternate, so one frame loads while the previous one is
estimated or splatted. When frame 7 has been splatted the normalizer reads every cell, divides its weighted
sum by its weight, clears it, and streams the tile out.

Arithmetic
----------

Every output value follows from the integer definitions below. The reference model (``model/srs_model.py``)
implements them and the RTL matches it bit for bit. R is the reference frame, I the current frame, pixels are
12-bit unsigned, ``>>`` is an arithmetic shift and bitlen(v) is the number of bits of a non-negative v.

Shift format
~~~~~~~~~~~~

The shift p = (px, py) is signed in 1/256 pixel, starts at (0, 0) for every frame and is clamped to +-511
(+-(2 - 1/256) pixels), since the stream format allows any residual shift below two pixels. It is the
position in the current frame of a reference pixel, so that I(x + p) matches R(x). With the clamp, the
integer part of p lies in -2 to 1. Pixel 29 of the template then samples at most 30.996 and pixel 2 at least
0.004, so every warped sample and its right and lower neighbours stay inside the 32 x 24 window and the
template never loses a pixel. A frame whose true residual is 1.95 pixels converges to it (the model test
of residuals near two pixels), where a clamp at 1.75 pixels would splat it 0.2 pixel off.

Hessian and its inverse
~~~~~~~~~~~~~~~~~~~~~~~

The template is the reference's interior, 2 <= x <= 29 and 2 <= y <= 21 (560 pixels). Gradients are central
differences without the division by 2:

* gx = R(x+1, y) - R(x-1, y) and gy = R(x, y+1) - R(x, y-1), 13 bits signed.
* Hxx, Hxy and Hyy are the exact sums of gx*gx, gx*gy and gy*gy, each below 2^34 in magnitude.

The solver adds lambda (the ``LAMBDA`` register) to both diagonal terms and normalizes the matrix to 18 bits
before inverting it:

* a = Hxx + lambda, d = Hyy + lambda, c = Hxy.
* s_h = max(0, bitlen(max(a, d)) - 18), and a1, d1 and c1 are a, d and c shifted right by s_h.
* det1 = a1*d1 - c1*c1, raised to 1 if smaller. The tile is flagged singular when det1 < ``DET_FLOOR``.
* k = bitlen(det1) and rq = floor(2^(k+17) / det1), so 2^17 < rq <= 2^18.
* m_xx = d1*rq, m_xy = -c1*rq and m_yy = a1*rq, shifted right together by
  s_m = max(0, bitlen(max(abs(m_xx), abs(m_xy), abs(m_yy))) - 17) to 18-bit signed mm_xx, mm_xy and mm_yy.
* The inverse is mm * 2^-E with E = k + 17 + s_h - s_m.

Because det1 is a determinant of a matrix normalized to 18 bits, it measures how well the tile constrains both
axes, whatever its contrast. Textured tiles give about 2^34, stripes about 2^21, and the reset value of
``DET_FLOOR`` (2^28) lies between.

Line and space patterns, the commonest structure on a wafer, make H singular. Vertical stripes give gy = 0
everywhere, so Hyy = Hxy = 0 and by = 0. With lambda added the y update is then exactly 0, and x is estimated
as usual.

Iteration
~~~~~~~~~

With ix = px >> 8, fx = px & 255 (and the same for y), each template pixel is warped bilinearly and compared
with the reference in 12.4 fixed point:

* h0 = I(x0, y0)*(256 - fx) + I(x0+1, y0)*fx, h1 the same on row y0+1, with x0 = x + ix and y0 = y + iy.
* v = h0*(256 - fy) + h1*fy, and w = (v + 2048) >> 12, at most 65520.
* e = w - 16*R(x, y), 17 bits signed, and bx and by are the exact sums of gx*e and gy*e (below 2^39).

The solver normalizes b to 18 bits (s_b = max(0, bitlen(max(abs(bx), abs(by))) - 17)), forms
t = mm * (b >> s_b) with two 18 x 18 products a component, and scales the result to 1/256 pixel with a rounding
shift by sh = E - s_b - 5 (add 2^(sh-1), then shift right arithmetically, so ties go toward plus infinity). The 5 comes from the units: gx is twice the gradient and e sixteen times the error,
so the update in pixels is H^-1 b / 8, or 32 H^-1 b in 1/256 pixel. A shift of 63 or more gives 0, and a
negative shift is a left shift. dp is saturated to -2048 to 2047, and p becomes p - dp, clamped. The loop stops
after four iterations, or after an iteration whose abs(dpx) and abs(dpy) are both at most ``THRESHOLD`` when
``THRESHOLD`` is not 0.

A frame is marked clamped when p - dp lay outside +-511 in x or in y in any of its updates. The test is made
on the unclamped 13-bit difference, so a p - dp of exactly +-511 is no clamp. The mark is cleared with p at
the start of each frame and stays set for the rest of it, even when a later update brings p back inside.
Frame 0 has no update and is never marked. The marks of frames 1 to 7 go into ``LAST_FLAGS[15:8]`` when the
tile completes.

A frame is marked unconverged when its loop ends at the iteration limit with ``THRESHOLD`` not 0 and the stop
test of the fourth update fails, so abs(dpx) or abs(dpy) of that update lies above ``THRESHOLD``. An update
that lands exactly on ``THRESHOLD`` passes, and with ``THRESHOLD`` = 0 no frame is marked. The solver forms
this mark without a register of its own, as iterations = 4, ``THRESHOLD`` not 0 and the stop test false.
After the fourth update the iteration count is 4 and dpx, dpy and ``THRESHOLD`` still hold what the stop test
read, until the next frame's start clears the count with p. A frame that stops early has a count below 4 and
is never marked, and neither is frame 0. The sequencer records the mark when the frame's estimate is done,
and the marks of frames 1 to 7 go into ``LAST_FLAGS[23:16]`` when the tile completes.

Splat
~~~~~

A pixel at x in a frame with shift p lands at u = 2(x - p) on the output grid and covers two cells each way.
The unit rounds 2p to eighths of a cell, q = (p + 8) >> 4, so U = 16x - q in eighths. With c = U >> 3 and
f = U & 7, the pixel's weights along one axis are (8 - f, 8, f) over columns c, c+1 and c+2, and its 3 x 3
weight is the product of the two axes, in 64ths. Every pixel of a frame has the same kernel. For example, at
px = -64 (a quarter pixel) pixel 31 has U = 500, c = 62 and f = 4, and its third column is 64, off the grid.
Cells outside rows 0 to 47 and columns 0 to 63 get no read and no write, so such weight is lost and nothing
folds onto another row or column.

Each cell holds a 10-bit weight and a 22-bit sum of weight times pixel. Eight frames give at most
8 x 64 = 512 in a weight and 512 x 4095 = 2,096,640 in a sum, below 2^21, so neither overflows.

Normalize
~~~~~~~~~

A cell's output is floor((32*sum + weight) / (2*weight)), the mean in 12.4 fixed point rounded to nearest, and
0 where the weight is 0. The largest value is 65520.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Module
     - Clock
     - Function
   * - ``srs_input``
     - ``clk``
     - takes beats, checks framing, writes the tile buffers
   * - ``srs_sequencer``
     - ``clk``
     - owns the three tile buffers and the banks, starts each pass, samples the control registers, keeps
       the status registers, gates idle units' clocks
   * - ``srs_tile_buffer`` (3)
     - ``clk``
     - four 256 x 48 macros and the mux between the input, the fetch and the splat
   * - ``srs_fetch``
     - gated ``clk``
     - reads the reference and a current buffer a 16-pixel row segment a cycle, keeps line registers and
       aligns the window to the integer part of p
   * - ``srs_lane`` (8)
     - gated ``clk``
     - gradient, bilinear warp, error, products and the lane's own 40-bit sums
   * - ``srs_solver``
     - gated ``clk``
     - adder tree over the lanes, inverse, dp = M b, update, clamp and its mark, stop test and the
       unconverged mark, broadcast of p
   * - ``srs_splat``
     - gated ``clk``
     - reads the current buffer, forms the frame's kernel, sends each bank lane its contributions
   * - ``srs_bank`` (12)
     - ``clk``
     - one 256 x 32 two-port macro with its bank lane: read, add, forward, write, and the clearing sweep
   * - ``srs_normalizer``
     - gated ``clk``
     - reads four cells a cycle and clears them, four pipelined dividers, output stream
   * - ``srs_registers``
     - ``axil_aclk``
     - AXI4-Lite slave, register file, interrupt
   * - ``srs_tap``
     - ``jtag_tck``
     - IEEE 1149.1 TAP with IDCODE, BYPASS and the two MBIST registers
   * - ``srs_mbist``
     - ``clk``
     - March C- on every macro through its BIST port
   * - ``srs_sram_1p256x48``, ``srs_sram_2p256x32``, ``srs_clock_gate``, ``srs_synchronizer``,
       ``srs_reset_synchronizer``
     -
     - wrappers, the only modules that name kit cells or macros

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_reference/u_sram_0..3``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - reference frame
   * - ``u_current_a/u_sram_0..3``, ``u_current_b/u_sram_0..3``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - the double-buffered current frame
   * - ``g_bank[0..11].u_bank/u_sram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - accumulation banks

A frame word holds four 12-bit pixels, and word w of a frame (row w/8, pixels 4(w mod 8) to 4(w mod 8)+3) sits
in macro w mod 4 at address w/4. A 16-pixel row segment is then one address in all four macros, which gives
the 16 pixels a cycle that the estimator needs. A frame fills 48 of the 256 words.

Cell (r, c) of the output grid lives in bank 4(r mod 3) + (c mod 4) at address 16 floor(r/3) + floor(c/4). A
pixel covers three consecutive rows, one in each row class, and a pixel pair covers columns c to c+4, so the
twelve cells c+1 to c+4 of a pair fall into twelve different banks. Column c shares a bank with c+4 and comes
from that bank lane's forward register, where the previous pair left it.

Bank lane pipeline
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - the macro samples the read address on port A
   * - 1
     - read data captured in the register at the macro's pins
   * - 2
     - update: add the contribution, or take the forward register for column c, in one cycle
   * - 3
     - write on port B

An ordinary cell is written 3 cycles after its read and the forwarded column 4 cycles after, both within the
5 allowed. A row of pixels takes 17 cycles (one pixel in its first cycle, then pairs), and consecutive pixel
rows share one output row, so a cell is read again at least 17 - 4 = 13 cycles after its write. Port A and
port B never meet on one address in one cycle. Assertions in the bank lane and in the two-port wrapper check
all three rules in every simulation.

The banks hold whatever was in them at power-up, and a reset, an abandoned tile or a memory test leaves data
behind. After each release of ``rst_n``, whenever a tile is abandoned and whenever the MBIST select falls,
every bank is cleared by a sweep that writes zeros to all 256 words on port B, twelve banks in parallel, in
256 cycles, while ``s_axis_tready`` stays low. The sweep starts only once the previous tile's normalizer has
read and cleared its last cell and every estimate and splat pass has stopped. A tile can be abandoned in its
frame 0 while the previous tile still streams out (its header is taken with 193 beats left), and an early
sweep would then zero the cells that the normalizer has not read yet and race its clears on port B. The
normalizer clears each cell behind itself, so the banks are empty for the next tile when the last beat leaves.

Read path
~~~~~~~~~

A macro's clock to output at the slow corner is 5.34 ns, 5.61 ns with the 5% derate, of the 6.25 ns period.
Every macro's read data is therefore captured in a plain ``sg13g2_dfrbpq_1`` placed at its pins with no logic
between. With its 0.19 ns setup and 0.19 ns of uncertainty, the path keeps about 0.26 ns for wire and clock
spread before any clock lead. A scan flop's 0.32 ns setup would leave 0.13 ns, so the capture registers stay
out of the scan chains and MBIST tests them through the macro. A macro's clock pin may lead its capture
registers by at most 0.1 ns.

Throughput
----------

Cycles from a tile's first header, with four iterations on every frame, input always valid and output always
ready:

.. list-table::
   :header-rows: 1

   * - Work
     - Cycles
   * - load frame 0 into the reference and buffer A
     - 0 to 193
   * - Hessian pass and inverse, load frame 1 into B, splat frame 0 from A
     - 193 to 601
   * - frames 1 to 7: load 193, estimate up to 480, splat 408, alternating A and B
     - 386 to 4517
   * - normalize and stream out
     - 4517 to about 5300

An iteration sweeps 24 rows of 32 pixels with eight lanes in 96 cycles, and the reduction, solve and
broadcast add at most 24, so four iterations take at most 480. A frame's buffer is busy for load, estimate and
splat (1,081 cycles), and two buffers give each frame 541 cycles. A tile then takes about 5,300 cycles against
the 6,000 allowed. With seven lanes a tile takes about 5,700 cycles and with six about 6,000, so fewer than
seven lanes miss the target (the bench measures 5,637 and 6,092 cycles, see section Size).

The testbench's workload run (four tiles back to back, four iterations on every frame) measures 5,269
cycles for the largest tile, from its first header beat accepted to its last output beat accepted.

Back to back, the next tile's frame 0 must not be accepted as soon as the reference buffer is free (cycle
4,109). Its splat would wait for the normalizer, frame 0 would hold buffer A, and every later frame would slip
to about 6,100 cycles a tile. The sequencer therefore accepts a frame-0 header only when the previous tile's
normalizer has at most 193 beats left. Tiles then follow each other every 5,100 cycles or so.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 6.25 ns (func, mbist), 50 ns (shift)
     - core and MBIST
   * - ``axil_aclk``
     - 12.5 ns (func, mbist), 50 ns (shift)
     - ``clk`` divided by 2 outside the block, rising edges aligned at the pins, timed together with ``clk``
   * - ``jtag_tck``
     - 50 ns
     - asynchronous to both

Setup uncertainty is 0.19 ns and hold uncertainty 0.05 ns, and derates are 5% early and late on cells and
nets. Each domain has its own active-low reset. ``rst_n`` and ``axil_aresetn`` pass a two-flop synchronizer
of their own clock on both edges, and every register of ``clk`` and ``axil_aclk`` takes its reset from such a
synchronizer of its own clock. Assertion and release then both fall on a clock edge and are timed as recovery and removal, so
no register of either domain sees an input change at an arbitrary time. An asynchronous assertion in the
address and write-enable registers of the AXI4-Lite slave could otherwise corrupt a control register that
is reset some edges later, and the core could sample it at a tile's first header in that gap. The check
``make reset-sources`` traces every reset pin of the two domains back through the netlist. ``jtag_trst_n``
stays asynchronous, as IEEE 1149.1 requires, and is released through a synchronizer of ``jtag_tck``. Events
cross from ``clk`` to ``axil_aclk`` as toggles, so a one-cycle pulse is never lost between the slower clock's
edges. The toggles and the marks that go with the done toggle take the register file's reset, passed
through two flops of ``clk``, and not the core's reset, so a core reset that follows an event cannot clear
its toggle before the register file has sampled it. ``jtag_tck`` signals cross through two-flop synchronizers, and the MBIST controller orders its done, fail
and map bits so that their spread of up to one ``clk`` period at the TAP never shows done with a stale
result.

The solver's clamp and unconverged marks of each frame travel with the frame's shift and iteration count
through the sequencer's three tile records (working, waiting for the normalizer, and last). Only the last
output beat moves a record into the last one, which ``LAST_FLAGS`` shows, so an abandoned tile never reaches
it. The done toggle and the OR of each kind of mark change on the same ``clk`` edge as the last record, and
the register file samples them on one ``axil_aclk`` edge, so ``IRQ_STATUS.CLAMPED`` and
``IRQ_STATUS.UNCONVERGED`` are set in the same cycle as ``TILE_DONE``. A core reset clears the marks in the
solver (the unconverged mark through the iteration count) and in all three records, and ``axil_aresetn``
clears bits 3 and 4 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` with the other bits.

The minimum reset lengths are 8 cycles of the reset's own clock for ``rst_n`` and ``axil_aresetn``, and two
``jtag_tck`` periods for ``jtag_trst_n``. A domain enters reset at the second rising edge that sees its pin
low, so eight cycles cover those two edges, the reset tree, the one-cycle pipeline of every handshake and a
margin. The clock of each domain must run during its reset. What each
reset does alone is in the interface document, section Resets. The core samples the control registers at each
tile's first header, so a register reset mid-tile does not disturb the tile in flight.

.. list-table::
   :header-rows: 1

   * - Mode
     - Held by case analysis
     - Timed
   * - func
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - everything at 160, 80 and 20 MHz, every path from the MBIST select and both ports of each macro
   * - shift
     - ``scan_mode`` = 1, clocks at 50 ns
     - shift paths and scan ports
   * - mbist
     - ``scan_mode`` = 0, ``scan_en`` = 0, MBIST select = 1
     - the macros' BIST ports at 160 MHz

The SRAM wrappers gate the functional ``MEN`` with the inverse of the MBIST select and the BIST ``MEN`` with
the select, so mbist times the BIST port of every macro alone, while func, with the select free, times both
ports and every other load of the select. A functional ``MEN`` opens only after the select
and every ``BIST_EN`` have been low for a cycle, as the macros' datasheet asks.

The select is a register of ``srs_mbist`` that grants the TAP's request only between tiles. While the request
stands, the sequencer opens no tile, and the grant follows once no tile is open or active, no frame-0 header
waits in the input, no pass is running and no sweep is due. A frame-0 header that the input took before the
request, such as one that abandoned a tile, still opens its tile. It then holds until the request drops. Every fall of the grant, whether the run finished
or Test-Logic-Reset cut it short, requests the clearing sweep, and the input stays closed until the sweep
ends. A March C- interrupted in an element that writes ones would otherwise leave words of weight 1023 and
sum 2^22 - 1, and the next tile would wrap them. A start that arrives before the grant waits for it.

Test
----

There are 16 scan chains of about 900 flip-flops each. Chains do not mix clock domains, leave out the TAP, the
reset synchronizers and the macro capture registers, and never end on a synchronizer's first stage.
``scan_mode`` is a static pin, 1 only in shift. It gates ``scan_in`` and ``scan_out``, because a scan flop's
SCD setup check does not depend on its scan enable, so an ungated ``scan_in`` would be timed against the
160 MHz clock, and a ``scan_out`` gated by ``scan_en`` would leave a 50 ns port-to-port path with two 25 ns
budgets. Clock gates are ``sg13g2_slgcp_1`` with their test enable on ``scan_en``. MBIST runs March C- on at
most four macros (or two banks, four ports) at a time, so its power stays below the stacking workload's.

Size
----

``LANES`` sets the size, 8 planned and 4 to 8 accepted, with the same macros throughout. A row takes
ceil(32/``LANES``) cycles of an iteration. Seven lanes would save a lane of about 5,600 cells and bring the
design nearer its planned size, but the testbench's workload run then takes 5,637 cycles for its largest
tile, which leaves 363 cycles (6%) of the 6,000 allowed, against 731 cycles (12%) with eight. Six lanes take
6,092 cycles and miss the target, as do five lanes (6,756 cycles) and four (7,423). ``LANES`` stays at 8 for
that margin.

The model has no cycle schedule, so these figures come from the bench. They were measured on the RTL of
commit ``9599465`` (unchanged since ``d19f1f3``, the RTL of the release run) with the default of ``LANES`` in
a copy of the top module set to 7 or 6, and for five and four lanes on the RTL of commit ``7df0e4b``, with a
file list of the kit models, the RTL with that copy, the
testbench and ``+test=workload``:

.. code-block:: text

    sed 's/LANES = 8/LANES = 7/' rtl/woolly_srs.sv > build/lanes7/woolly_srs.sv
    make sim SIM_FILES=build/lanes7/files.f SIM_TOP=woolly_srs_tb

The same run at 8 lanes gives 5,269 cycles, as the release run's bench did.

The plan estimated about 82,000 synthesized cells with 14,000 flip-flops. The first
synthesis of the full RTL (slow corner, register names and polarity kept) gave 106,136 cells, 99,902 of them
logic without buffers and ties, and 16,690 flip-flops, so the planned size is corrected to that figure. The
estimator is most of the difference: each lane has 5,610 cells against 5,000 planned, the fetch 7,842 against
5,000 (about 2,300 flip-flops of line registers) and the solver 10,433 against 6,000 (two 20 x 20
multipliers, the 40-bit adder tree and the sequential divider). The input and sequencer take 4,711 cells
against 2,500, mostly three copies of the tile record (working, waiting for the normalizer, and last). With
the clock trees, the reset trees (about 2,300 buffers), port buffers and the repairs of three modes, the routed design
holds 141,908 instances without fill (route_16) rather than the 100,000 first planned. The count stays below the 150,000 cells that one level fits on this machine.

Instances made by generate loops carry the loop's name: the lanes are ``g_lane[0..7].u_lane``, the banks
``g_bank[0..11].u_bank`` and the capture registers ``g_capture[i].u_capture`` inside each SRAM wrapper.

Floorplan
---------

.. code-block:: text

               north: VDD, VSS taps
    +-----+-------------------+-------+-----------------+--------------------------+
    |     | current A (2 prs) |       |                 | bank block, 2 x 6 macros |
    | in- |===================| fetch | splat           | one channel a row class  |
    | put | reference (2 prs) |       |-----------------|--------------------------|
    |     |===================|       | lanes, solver   | normalizer    | output   |==> pixels out
    |     | current B (2 prs) |       | in the middle   | registers     | register |
    +-----+-------------------+-------+-----------------+--------------------------+
    <== pixels in      south: taps, clocks and resets, JTAG and scan, AXI4-Lite

Macros are never rotated. Their pins are all on the bottom edge, so they stand in facing pairs, the upper one
N and the lower one FS, with a channel between. The channels hold only the capture registers and the pins'
drivers. The tile channels are 80 um wide, so the tile column is 12 x 118.78 + 6 x 80 + 5 x 5 = 1,930 um tall
in the 1,984.5 um core. The banks (702.83 x 136.97 um) stand in the north-east corner in two columns of three
pairs, 100 um apart, one 110 um channel a row class. The bank-lane registers of each row class are fenced in a
160 um band at its channel's west mouth, and every channel mouth keeps a 20 um clear strip. Signals cross
macros only on Metal5, so north to south traffic stays in channels and in the logic area.

The plan had 65 um channels everywhere and a 20 um gap between the bank columns. The trial global route
overflowed by 12,359 in the bank block with those figures: the bank-lane registers had been placed south of
the block, so every bank wire left by a west mouth and ran round the corner, and a 65 um channel has about 215
horizontal tracks for the 350 signals of its four banks. The wider bank channels and gap, the fenced bands and
the clear mouths brought the overflow to 75 and the setup slack at global route from -6.15 ns to 0.00 ns. The
tile channels then needed 80 um, because the fences pushed part of the splat towards the tile column. The
single tile column still fits, so the second column that the plan kept in reserve is not needed.

Release 1.2 synthesizes to 101,193 cells with 16,749 flip-flops and 200 clock gates, 4,306 cells fewer
than the folded RTL without gating (105,499), mostly enable multiplexers of registers that now load behind a
gate. It keeps the frozen core and every signal pin's place of release 1.1 for a drop-in footprint (the pins from
a table generated from 1.1's routed DEF), so it fills it to 65.28% at the
floorplan and 67.10% after placement, against 65.78% and 67.38% in 1.0 and 1.1. The floorplan's fill guard is
an upper bound for that reason.

The outline is a 3:2 rectangle at 66% starting utilization (cell and macro area over core area, measured on
the netlist entering placement). The macros take 2.005 mm2. The plan's estimate of 1.6 mm2 of cells gave a
core of about 5.45 mm2 (2,860 x 1,910 um).

The RTL is frozen at commit ``02e5a66``, the last change to ``rtl/``. The outline below is computed by the
floorplan stage from that RTL's synthesized netlist, with its flip-flops counted at their scan size: 1.892 mm2
of cells and 2.005 mm2 of macros (3,897,685 um2) at 66% give a core of 2,976.48 x 1,984.50 um (5.907 mm2,
65.99% used), rounded up to whole rows of 3.78 um and sites of 0.48 um, and a die 10.08 um and 11.34 um
larger on each side.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die width
     - 2,996.64 um
   * - die height
     - 2,007.18 um
   * - die area
     - 6.0148 mm2
   * - core
     - 2,976.48 x 1,984.50 um at (10.08, 11.34) um

From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and is recorded
with it. The second review (design review, section Second review) changed the RTL at commit ``d19f1f3`` for
DR-16, DR-17, DR-18 and DR-19. Its netlist fills the frozen core to 65.78%, so the floorplan keeps the outline
above, and it stops if a later netlist fills the frozen core by more than a point off 66%.

Power grid
----------

The block has two rails, VDD (with each macro's ``VDDARRAY!``) and VSS. The chip feeds each rail through five
TopMetal1 pins on the die edge at x = W/10, 3W/10, W/2, 7W/10 and 9W/10. VDD takes the north edge at W/10, W/2
and 9W/10 and the south at 3W/10 and 7W/10, and VSS the other five places. The grid uses Metal1 followpins,
Metal5 horizontal straps (3.6 um, a pair every 37.8 um, VDD and VSS three rows apart, each centred on a rail of
its own net), 4 um Metal5 straps over every macro (crossing their Metal4 supply pins), Metal5 bridges that
join the macro grid to the core straps at the tile column's edges, and TopMetal1 vertical strap pairs (4 um
each, a pair every 149.8 um), with a 60 um TopMetal1 spine from each tap. Each rail is fed by a via stack at
every TopMetal1 strap of its net that crosses it, except under a spine within 320 um of its fed end.

That exception follows from the taps. Each spine is fed from one end, so along each die edge a fed end stands
between two unfed ends of its net, with 5 to 6 mV of difference along the rows there. Rails with their own
stack to the fed end carried part of that cross current, and 66 rail segments near fed ends failed the EM
limit below. Without those stacks the cross current takes the Metal5 straps (``runs/supply_em.rst``).

The straps are sized by the rails, not by their own current. A net's rails (0.44 um every 7.56 um at 0.135
ohm/sq) conduct 0.43 S/sq across the rows. Against straps of 2.4 um every 75.6 um (0.31 S/sq), as first
built, the rails carried over half of the current between the TopMetal1 straps, wherever the straps had
gaps, and 550 rail segments failed the EM limit below. The present straps conduct 0.92 S/sq and take about
19% of Metal5 (``runs/second_pass.rst``).

Power is estimated from the Liberty energies at the typical corner (1.2 V), as sign-off computes it: the SRAMs
about 173 mW (the twelve banks reading and writing every splat cycle 114 mW, eight tile reads a cycle 48 mW),
clocking 14,000 flip-flops about 57 mW and the rest of the logic about 90 mW, about 320 mW in all. That is
0.27 A a rail at 1.2 V and 0.33 A at 1.25 times peak. The taps do not share it equally, so each tap, spine and
via array is sized for the busiest tap found by a grid solve (about 80 mA at 1.25 times peak), and no spine is
narrower than 20 um. Every strap, via array and rail must stay under 60% of the technology LEF's DC limit at
1.25 times peak (Metal5 1.2 mA/um, TopMetal1 9 mA/um, Via4 0.24 mA and TopVia1 0.84 mA a cut), and the static
drop under 2% at 1.25 times peak, which is 1.6% at the workload's power.

Power and clock gating
----------------------

Release 1.2 measures power, IR and EM at the peak, which is the sustained stacking workload with estimation
and splatting overlapped and the input stream full. In the workload run of the bench that is the window from
the clk edge that takes the first header of the second tile to the edge that takes the last output beat of
the last tile, 33,553.125 to 129,959.375 ns (``[power] from_ns`` and ``to_ns``; ``make peak-window`` checks
them against the bench). The window leaves out power-up, programming, the first tile's start and the idle
tail. Release 1.1 drew 255.62 mW on it, against 234.08 mW over the whole run. Release 1.2 must draw at most
85% of that, 217.28 mW (a sign-off goal), and keep at least 10% of the derated EM limit on every kind of grid
item at 1.25 times the window's current (``make supply-em``).

Nearly all of a register's power here is its clock pin's: 7.0 uW at 160 MHz for a scan flop that never
changes. So registers that hold stand behind clock gates (``srs_clock_gate``, the kit's ``sg13g2_slgcp_1``),
each opened by a load enable that the design states, never by a comparison of a register's data with its
value. Every gate's test enable is ``scan_en``, so shift clocks every register.

.. list-table:: Clock gates of release 1.2
   :header-rows: 1

   * - Where
     - Registers
     - Enable
     - Gates
   * - estimator, splat, normalizer (since 1.0)
     - the unit
     - the sequencer's unit enables
     - 3
   * - each lane
     - the data of pipeline stages 1 to 6; the sums; the sum output
     - the stage's valid; ``pass_clear | valid_6``; the solver's readout cycles
     - 8 a lane
   * - solver
     - the adder tree's three stages
     - each stage's valid
     - 3
   * - fetch
     - the hold and line registers
     - the sweep's work phase (they are reloaded before use in each sweep)
     - 1
   * - each bank
     - read, capture and update addresses, update data, forward, sweep address, write address and data
     - each stage's enable
     - 7 a bank
   * - sequencer
     - the tile, coarse, estimate, finished and last records
     - the record's event
     - 5
   * - each SRAM wrapper
     - the macro's clock pins and its capture registers
     - an access, the cycle after a read, or the MBIST select
     - 24
   * - register file (synthesis's clock gating)
     - ``axil_aclk`` registers with enables
     - their enables
     - 16

The one-bit valids and enables run free. An SRAM's output changes only at an access, so its capture
registers, clocked only after one, hold the values that they took when they loaded every cycle, and the
macro needs its clock only at an access. While the MBIST select is set the SRAM gates stay open.

A gate's clock pin is reached a gate and its subtree before its registers, so its enable loses that time;
``make gate-slack`` reports each gate's enable slack in every mode and corner on the placed design (less the
expected delay) and on the tree.

Clock tree
----------

``clk`` enters at the middle of the south edge. A trunk runs north to the die centre and branches to the tile
column, the lanes, the bank block and the south logic. The trunk nets are routed with a non-default rule at
double width and spacing. Insertion delay must stay at most 3.0 ns and skew at most 0.6 ns over all sinks,
macro clock pins included, which leaves the tree 0.5 ns of its own spread after the 0.1 ns macro lead. After
the trees are built, a branch whose sinks all arrive more than 0.08 ns from the median gets a pad buffer or a
larger top buffer, and the trunk rule is assigned after that. Where the router cannot keep a trunk at its
width, the ECO stage routes it again (``runs/trunk_width.rst``).

``axil_aclk`` is ``clk`` divided by two with aligned edges, so the two trees are balanced at the registers
that exchange data: a chain of buf_4 ahead of the ``axil_aclk`` root brings its insertion delay to that of
``clk``, and the skew between the two at those registers must stay within the same 0.6 ns
(``runs/clock_balance.rst``).

Each SRAM and its capture registers hang on a small tree of their own: a root buffer, leaf buffers of eight
capture registers, and the macro's buffer beside its clock pins, sized so that the macro leads its registers
by 0 to 0.1 ns. Left to the tree builder, the capture registers of one macro sat on a dozen branches 0.2 ns
apart, and the read path failed. From release 1.2 the wrapper's clock gate stands ahead of that root. The
tree builder sees only the gate's clock pin, as a sink among the registers; the gate then moves into the
middle of its registers, fed four levels above that place, since the gate, root and leaves take about as
long as the levels they replace. Release 1.1 hung the root alone two levels above the registers' place.

The resets are distributed as buffer trees too. Each synchronizer drives a strong root buffer and a tree of
fanout 8 over its reset pins, held against later repair. A plain repair had chained the core reset's 16,030 pins
behind about 50 buffers.

Spare cells
-----------

From release 1.3 the block carries spare cells, so that a functional fix after the base layers are made
can be done in metal alone. The size follows release 1.1's change (the clamp flags, a functional ECO on
the routed 1.0 database), which took 25 flip-flops (21 in the sequencer, three in the register file, one
in the solver), 194 logic gates (mostly the read multiplexer of the changed data bits, built of
``a22oi``, ``nand`` and inverters), 25 buffers split off full nets (15 of them on reset leaves) and 19 hold
buffers. Such a change must fit in the spares over the register file and the sequencer, and a smaller one
(a few flip-flops and about 30 gates) anywhere in the standard-cell area.

The spares stand in 72 clusters on a 200 um grid over the open standard-cell area. A grid point that falls
within 60 um of a macro, or on a lane band or a closed channel, moves to the nearest clear place within
100 um. The six clusters over the register file and the sequencer (found by their registers, in the box
from x = 1,450 to 1,962 um and y = 27 to 349 um, widened by half a pitch) hold the mix twice, and an
``axil_aclk`` clock buffer and reset buffer besides. Every spare is named ``spare_<cluster>_<kind>_<index>``
(for example ``spare_c04_flop_3``), so a later stage finds them with ``get_cells spare_*``.

.. list-table:: Mix of one cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 4
     - scan flip-flop with reset
   * - ``nand2``, ``nor2``, ``inv``, ``mux2``
     - ``nand2_1``, ``nor2_1``, ``inv_2``, ``mux2_1``
     - 4 each
     - logic, and a load enable as a multiplexer that holds the flop's output
   * - ``nand3``, ``aoi21``, ``aoi22``, ``oai21``, ``xor2``, ``xnor2``
     - ``nand3_1``, ``a21oi_1``, ``a22oi_1``, ``o21ai_1``, ``xor2_1``, ``xnor2_1``
     - 2 each
     - logic, read multiplexers and comparisons
   * - ``buf``
     - ``buf_8``
     - 2
     - a long net, up to the cluster reach and beyond
   * - ``delay``
     - ``dlygate4sd3_1``
     - 2
     - hold
   * - ``clock``
     - ``buf_8``
     - 1
     - on the cluster's own ``clk`` leaf
   * - ``reset``
     - ``buf_4``
     - 1
     - on the core reset tree, beside its leaf buffers
   * - ``tielo``, ``tiehi``
     - ``tielo``, ``tiehi``
     - 11 and 1 (23 and 1 in a register file cluster)
     - ties of at most eight inputs each

A cluster thus holds 28 logic gates, two buffers and two delay cells, about 32 cells besides its flops, and
the six register file and sequencer clusters together hold 48 flip-flops, 336 logic gates, 24 buffers, 24
delay cells and 18 reset buffers, against 1.1's 25, 194, 25 and 19. The 3,912 spare cells take
58,961 um2, 1.0% of the core, and raise the fill after placement from 67.10% in release 1.2 to 68.28%.
The flip-flops take a third of that area (19,813 um2) and the tie cells a ninth (6,793 um2).

Inputs are tied and outputs left open. Every spare but the flip-flops is held with ``dont_touch``, because
the tree builder stops on a held flip-flop. A spare flip-flop's clock, data and scan pins are tied low
and its reset high, so it stays off the scan chains and is a sink of no clock. The spares are made after
global placement, ahead of the reset trees and the repair, and legalized with the rest.

Every standard cell outside the macro channels must lie within 250 um of a cluster centre; the largest
distance is 234 um (a lane band cell at the bank block's west edge). The channels (the tile column with
its input strip, and the bank block with its channels and column gap) hold only capture registers and pin
drivers, up to 1,141 um from a cluster. A change there takes the spares of the cluster at the channel's
mouth, with a spare ``buf_8`` on the long net, or is not a metal-only change. ``make layout_check``
counts the spares of every kind against this mix and holds the distance to 250 um.

A metal-only change clocks a spare flop from the cluster's clock buffer. While the trees are built the
cluster's first four spare flops are sinks of ``clk`` (and the next four of an ``axil_aclk`` cluster of
that clock), so that the builder ends a leaf beside the cluster. After the build they go back to their
ties, and the clock buffer takes the first one's load. That leaf then drives the buffer alone, or with one
to three registers on three of the 78 leaves in release 1.3, so a change can hang up to eight flops on the
buffer's output without a full leaf. A flop hung straight on the leaf would be judged as a failure by the
clock report, which holds every spare flop in use to a listed clock buffer of its own cluster and domain. The
reset buffer is a sibling of the reset tree's leaf buffers and takes up to eight flops too. The
trial change (``make spare-trial``) wires four flops a domain in every cluster to these buffers, in memory
on the routed database with parasitics estimated from placement. A spare flop then sees the clock 0.04
to 0.25 ns after the mean of the same clock's registers within 100 um, which a path from those registers
into the new flop loses from its hold margin and a path out of it from its setup margin. Its recovery
slack was 2.61 ns or more, against the block's worst recovery margin on the normalizer. The added skew
stays within the tree's 0.6 ns limit, and the clock insertion within 3.0 ns.

A metal-only change cannot add a register behind a clock gate. There are no spare gates, because a gate
needs a branch of its own below it and an enable timed against that branch, which only a new tree can
give. A register that loads on an enable takes a spare multiplexer that holds its output instead, and is
clocked every cycle. A spare flop does not join a scan chain, since the chain lengths and the test
patterns would change, so its logic is not tested by scan. Pins, macros, the grid and the trees above
the leaves stay as they are.

A change writes the list of the spares that it uses, one row a spare with its instance, cluster, kind,
domain (``clk`` or ``axil_aclk`` for flops and clock and reset buffers) and the register or function it
stands for. The clock report, reset sources, the floorplan check, the spare removal ahead of the layout
proof, the power profile and the spare leakage report take that list (``SPARES_USED``). A listed spare is
logic and must drive a load; an unlisted one must still be tied off with its output open.

Release 1.4 is such a change: revision 3 of the registers on release 1.3's base. It takes 24 flip-flops
(21 in the sequencer's three records, three in the register file), 22 multiplexers, 53 other gates, three
``buf_8`` on the gate enables and four clock and four reset buffers, all in the six register file and
sequencer clusters, with every kind there left in reserve. The record of the change, with the spares used
and left by cluster, is the run record Release 1.4: revision 3 as a metal-only change.

Sign-off's equiv check proves a metal-only change against the new revision's ECO netlist: the base's
synthesized netlist with the cones of the registers that the revision adds or changes taken from the new
revision's synthesized netlist (``make eco-netlist``). A new synthesis builds the arithmetic anew to the
whole design's timing aim, and the layout keeps the base's, so a proof against the full resynthesis is left
with multipliers of two forms (22 bits undecided for 1.4). Sign-off's rtl check compares the changed layout
with the new revision's RTL.

Release 1.1 ECO
---------------

This section describes release 1.1 as built from its own commit. Release 1.2 carries revision 2 in the RTL
itself, laid out afresh in the same footprint, and no longer has the ECO stage or its patches.

Revision 2 of the register interface goes into the released layout as a functional ECO, so that placement,
the clock tree and the grid of release 1.0 stay. The change adds 25 registers: one clamp flag in the solver,
three copies of the seven frame flags in the sequencer (working record, finished tile and last tile, as the
other tile record fields have), and three in the register file (``IRQ_STATUS[3]``, ``IRQ_ENABLE[3]`` and the
sampled OR of the last tile's flags). Resynthesis changes the next state of 11 existing registers: bits 0, 1,
3 and 9 to 15 of the read data (``ID``, the interrupt bits and ``LAST_FLAGS[15:9]``) and ``irq``.

The patch takes the fan-in cone of each changed register from the new netlist down to the nets that the
layout already has. Synthesis builds the read multiplexer afresh, so a changed read data bit takes its
multiplexer of about 15 to 20 gates, and the 11 cones come to about 200 gates. The reset leaves and many
register outputs already drive eight loads, the library's fanout limit, so about one buffer is split off a
full net for each new flop. We estimate the change at about 250 added cells, 25 flops included, plus up to
50 hold buffers from the ECO rounds, and about 150 removed cells of the old cones. Each added or removed cell
changes three to four nets, and the router moves about as many neighbours again, so about 1,000 nets are
rerouted. The ECO's sign-off holds it to these figures with some margin:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - bound
   * - cells added
     - 300
     - 400
   * - cells removed
     - 150
     - 300
   * - nets rerouted
     - 1,000
     - 1,500

New flops are scan flops. Each joins the scan chain whose member lies nearest, right after that member, and
takes its clock from a leaf buffer of its own clock branch and gate that has room for another load. Every
start cell stays where it is, and the new cells take free sites beside the logic they join.
