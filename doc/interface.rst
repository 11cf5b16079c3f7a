==================================
Convolution engine: interface
==================================

This is what the convolution engine shows at its ports and registers. The
operating model, pipeline and protection behind it are in "Convolution
engine: design specification".

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cam_pclk``
     - in
     - 1
     -
     - pixel clock from the camera, 50 MHz
   * - ``cam_rst_n``
     - in
     - 1
     - async
     - camera reset, active low
   * - ``cam_vsync``, ``cam_href``
     - in
     - 1
     - ``cam_pclk``
     - frame and line valid
   * - ``cam_data``
     - in
     - 8
     - ``cam_pclk``
     - pixel, sampled on the rising edge
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - AHB-Lite clock (60 MHz) and reset, active low
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hwdata``, ``hready``
     - in
     - 1, 32, 2, 1, 3, 3, 4, 32, 1
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, level, active high
   * - ``res_data``, ``res_parity``, ``res_last``, ``res_valid``
     - out
     - 32, 4, 1, 1
     - ``core_clk``
     - result stream
   * - ``res_ready``
     - in
     - 1
     - ``core_clk``
     - result stream ready
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode (reset bypass)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     -
     - scan chains; partition ``p`` owns ``8p`` to ``8p+7``, the top 32 to 35

In functional use ``scan_en`` and ``test_mode`` are 0.

Camera port
-----------

The camera port follows the usual raster form with blanking intervals
(VGA 640x480 raster and ROM assignment, section VGASynchro). A frame
begins with a cycle in which ``cam_vsync`` is 1. A line is a run of
consecutive cycles with ``cam_href`` 1 and ``cam_vsync`` 0; the first line
after ``cam_vsync`` is line 0, and its first pixel is column 0. Pixels past
column 1535 are dropped. Blanking between lines and frames may be as short
as one cycle.

A line is captured when a capture is armed, its line number lies in
``first_line`` to ``first_line + S - 1`` of the first frame that starts after
``CTRL.START``, and it arrives whole. A frame starts after ``START`` when
its first ``cam_vsync`` cycle is sampled after the ``START`` write's
acceptance cycle. A frame whose first ``cam_vsync`` cycle came less than
five ``cam_pclk`` cycles before that acceptance cycle may count either way.
Every other line that ends is dropped and counted in ``DROPPED``. The camera
port never stalls the camera.

A line that ends with the rising edge of ``cam_vsync`` is whole. A frame
that starts before the window's last line restarts the capture, and the
lines that the capture had stored are not counted in ``DROPPED``. The
capture ends when the window's last line ends, whether it was stored or
dropped, and the strip runs on the lines stored. A strip waits for its
window without limit. ``CLEAR`` does not end the wait. Only ``core_rst_n``
does, and it also clears the configuration.

Each captured line must be loaded into the tiles before the line after next
begins. Loading takes ``4*W + 12`` core cycles, so a line plus its blanking
must last longer than that. At 50 MHz this is ``(4*W + 12)/2.4``
``cam_pclk`` cycles, about ``1.67*W + 5``.

A window line that starts while both line buffers are full sets
``STATUS.OVERRUN``, and it is dropped and counted in ``DROPPED``. The strip
still runs and drains its full count of words. The output rows that read
the missing line, and through 3x3 layers their neighbours, are not
defined, and ``UNCORR`` and ``RELOADED`` may be set by the tile words that
the line never wrote.

A line cut by a camera reset counts in ``DROPPED`` where its first pixel
came eight or more ``cam_pclk`` cycles before ``cam_rst_n`` fell, and may or
may not count where it came later. A line whose last pixel came less than
eight ``cam_pclk`` cycles before ``cam_rst_n`` fell may be stored or
dropped, and when dropped it counts as a cut line does. A line whose last
pixel came earlier ends as it would without the reset. Lines that arrive
while the camera port waits for its first frame start after a reset are not
seen and not counted. The camera port leaves reset on the second rising
edge of ``cam_pclk`` after ``cam_rst_n`` rises, so a frame must start at
least four ``cam_pclk`` cycles after that, or it may not be seen.

Register port
-------------

An AHB-Lite slave. Transfers are single 32-bit words (``hsize = 2``) at
word-aligned addresses. ``haddr[11:2]`` selects the register and the upper
bits are ignored. ``hburst`` and ``hprot`` are ignored; a burst is taken as
single transfers. Every transfer inserts wait states (``hreadyout`` low)
while it crosses into the core domain and back, six ``hclk`` cycles at the
nominal clocks.

The core domain carries out each transfer in one core cycle, its acceptance
cycle. A write takes effect at the edge that ends it, and a read returns
the values that the registers hold during it. When the address phase is
sampled three or more ``hclk`` cycles after the previous transfer
completed, the request to the core domain rises at the next rising edge of
``hclk``, and the acceptance cycle begins at the third rising edge of
``core_clk`` after the request rises. A request that rises within the
setup and hold window of a ``core_clk`` edge can be taken one edge later.

An access answers with the two-cycle ``ERROR`` response (``hresp`` 1, first
with ``hreadyout`` 0 and then 1) and changes nothing when:

* a core reset comes before the access's acceptance cycle, or the core
  domain has not yet left reset;
* ``hsize`` is not 2, or the address is not mapped or not word-aligned;
* it writes a read-only register;
* it writes ``CAPTURE``, ``TILE``, ``PROGRAM``, ``LAYER0`` to ``LAYER7``,
  ``WADDR``, ``WDATA0`` to ``WDATA3``, or ``CTRL`` with ``START`` set (a
  ``CLEAR`` in the same write is refused with it), while ``STATUS.BUSY``
  is 1.

``IRQ_EN``, ``CTRL`` with ``START`` clear and the injection registers are
written at any time. An access cut by a core reset after its acceptance
cycle also answers ``ERROR``, but it may have been performed (Where
requests meet).

A read of a write-only register returns 0. ``IDLE`` and ``BUSY`` transfers
get a zero-wait ``OKAY``. ``hresetn`` is released in step with ``hclk``, as
AHB-Lite provides, and a transfer in the first cycle after it is served.

Result stream
-------------

A word moves when ``res_valid`` and ``res_ready`` are both 1 on a rising edge
of ``core_clk``. ``res_valid`` stays 1, and ``res_data``, ``res_parity`` and
``res_last`` stay stable, until the word moves. ``res_ready`` may fall or
rise in any cycle, for any number of cycles; no word is lost or repeated.
``res_parity[b]`` is the XOR of ``res_data[8b+7:8b]`` (even parity over the
byte and its bit). ``res_last`` is 1 on the last word of a strip.

The words come in this order: partition 0 to 3, and within a partition,
lines ``y = 0`` to ``S-1``, columns ``x = h`` to ``h + Wt - 1`` of the tile,
and groups ``j = 0`` to ``G_out - 1`` of the last layer, channel ``4j + i``
in byte ``i``. A strip yields ``4 * S * Wt * G_out`` words.

Registers
=========

Offsets are from the block's base. Fields not listed read as 0 and are
ignored on write. The configuration registers (``IRQ_EN``, ``CAPTURE``,
``TILE``, ``PROGRAM`` and ``LAYER0`` to ``LAYER7``) are held three times and
voted, and reset to 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5743_4E03 (three lanes, weight words of four beats of three
       bytes, ``TOP_LOG``)
   * - 0x004
     - ``CTRL``
     - WO
     - [0] ``START``, [1] ``CLEAR``: writing 1 acts once
   * - 0x008
     - ``STATUS``
     - RO
     - see below
   * - 0x00C
     - ``IRQ_EN``
     - RW
     - [4:0] enables for ``DONE``, ``UNCORR``, ``WRAP``, ``LB_DED``,
       ``WS_DED``; [5] enable for ``TOP_LOG``
   * - 0x010
     - ``CAPTURE``
     - RW
     - [10:0] ``first_line``, [21:16] ``S`` (1 to 32; 0 reads back as 0
       and counts as 1)
   * - 0x014
     - ``TILE``
     - RW
     - [10:0] ``x0``, [24:16] ``Wt`` (1 to 256), [29:28] ``h``
   * - 0x018
     - ``PROGRAM``
     - RW
     - [2:0] number of layers minus 1 (1 to 8 layers)
   * - 0x020
     - ``DROPPED``
     - RO
     - [15:0] lines dropped, saturating
   * - 0x024
     - ``SEC_COUNT``
     - RO
     - [15:0] corrected line buffer reads, [31:16] corrected weight reads
       (each 72-bit code counts once per read), saturating. The tile loader
       reads a line buffer word once for each of its pixels that the tiles
       take, so one corrected word counts up to three times a line, and
       more where halos overlap.
   * - 0x028
     - ``TOP_LOG``
     - RO
     - [0], [1], [2] flag of set 0, 1, 2; [15:8], [23:16], [31:24] count
       of set 0, 1, 2 (see Disagreement log)
   * - 0x040 + 4i
     - ``LAYER0`` to ``LAYER7``
     - RW
     - [0] ``k3`` (1: 3x3), [2:1] ``C_in/4 - 1``, [4:3] ``C_out/4 - 1``,
       [8:5] ``shift``, [9] ``relu``, [24:16] ``weight_base``
   * - 0x080
     - ``WADDR``
     - RW
     - [8:0] weight word address
   * - 0x084 to 0x090
     - ``WDATA0`` to ``WDATA3``
     - WO
     - bytes ``4k`` to ``4k+3`` of the weight word, byte ``4k+b`` in bits
       ``8b+7:8b`` of ``WDATAk``; writing ``WDATA3`` writes the word at
       ``WADDR`` and increments ``WADDR``
   * - 0x0A0
     - ``INJ_COPY``
     - WO
     - [0] go, [2:1] partition, [4:3] copy, [5] SRAM write word instead of a
       register, [9:6] group, [16:10] bit
   * - 0x0A4
     - ``INJ_STORE``
     - WO
     - [0] arm, [1] target (0 line buffer, 1 weight store), [8:2] bit a,
       [15:9] bit b, [16] flip bit b too
   * - 0x0A8
     - ``INJ_TOP``
     - WO
     - [0] go, [2:1] set, [4:3] target bits 1 and 0, [11:5] bit, [12] target
       bit 2, [13] hold
   * - 0x100 + 16p + 4k
     - ``LOG`` of partition ``p``, copy ``k``
     - RO
     - [0] flag, [8:1] count, [12:9] first boundary, [13] first recorded

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``BUSY``
     - set by ``START``, cleared when the last word has left the result FIFO
   * - 1
     - ``DONE``
     - sticky, set when ``BUSY`` falls; cleared by ``START`` or ``CLEAR``
   * - 2
     - ``UNCORR``
     - sticky: two copies of one partition flagged at a reload, or a read
       with no two copies agreeing
   * - 3
     - ``WRAP``
     - sticky: an accumulator add overflowed in some lane
   * - 4
     - ``LB_SEC``
     - sticky: a line buffer word was corrected
   * - 5
     - ``LB_DED``
     - sticky: a line buffer word had a double error
   * - 6
     - ``WS_SEC``
     - sticky: a weight word was corrected
   * - 7
     - ``WS_DED``
     - sticky: a weight word had a double error
   * - 8
     - ``RELOADED``
     - sticky: a reload has run
   * - 9
     - ``PARITY``
     - sticky: the result stream saw a byte parity error
   * - 10
     - ``OVERRUN``
     - sticky: a window line started while both line buffers were full
       (Camera port)
   * - 11
     - ``TOP_LOG``
     - the OR of the three flags of ``TOP_LOG``, with no register of its
       own

``irq`` is 0 while ``hresetn`` is asserted. After a release in step with
``hclk`` it stays 0 over the first three rising edges of ``hclk`` and shows
the core's state again from the fourth, since the release passes a two-stage
reset synchronizer and the level a two-stage synchronizer.

``CLEAR`` clears bits 1 to 10 of ``STATUS``, ``DROPPED``, ``SEC_COUNT`` and
every copy's count, first boundary and wrap flags, and the flags and
counts of ``TOP_LOG`` two cycles later (Disagreement log). ``irq`` is 1 while any of
``DONE``, ``UNCORR``, ``WRAP``, ``LB_DED``, ``WS_DED`` and ``TOP_LOG``
(``STATUS`` bit 11) is set together with its enable.

Weight words
------------

A weight word is written through ``WADDR`` and ``WDATA0`` to ``WDATA3``.
Beat ``i`` of a word uses bytes ``3i`` to ``3i+2``, lane ``l`` byte
``3i + l``, and bytes 12 to 15 feed no lane (write them as 0). A layer's
words lie at ``weight_base + (g*T + t)*G_in + j`` for lane group ``g`` of
three output channels, tap ``t`` and input word ``j`` ("Convolution engine:
design specification", Layer walk and MAC lanes). The host must keep two
rules, which the reference model checks:

* every layer ends at or below word 511, since an address past it wraps onto
  word 0 without any error;
* a lane whose output channel ``3g + l`` is ``C_out`` or more has zero
  weights, or it may set ``STATUS.WRAP``.

Injection
---------

``INJ_COPY`` with go = 1 upsets copy ``k`` of partition ``p`` once, a few
cycles after the write completes. With bit 5 clear, bit ``bit`` of register
group ``group`` takes the inverse of its next value for one cycle:

.. list-table::
   :header-rows: 1

   * - group
     - register
     - bits
   * - 0
     - command register
     - [8:0] address, [11:9] operation, [12] pad, [14:13] select,
       [15] last, [16] first, [17] valid, [19:18] write-back byte offset
   * - 1
     - configuration register
     - [3:0] shift, [4] ReLU
   * - 2
     - weight register
     - [127:0]
   * - 3
     - control delay line
     - at ``n+2``: [0] valid, [1] first, [2] last, [4:3] select, [5] pad,
       [6] read issued, [7] drain; at ``n+3``: [8] valid, [9] first,
       [10] last, [12:11] select, [13] pad, [14] fresh read, [15] drain data
       ready; at ``n+4``: [16] valid, [17] first, [18] last; at ``n+5``:
       [19] valid, [20] first, [21] last; at ``n+6``: [22] result load
   * - 4
     - activation read register
     - [31:0]
   * - 5
     - multiplier input
     - [7:0] activation byte, [31:8] lane weights
   * - 6
     - products
     - lane ``l`` in [16l+15:16l]
   * - 7
     - accumulators
     - lane ``l`` in [20l+19:20l]
   * - 8
     - result register and previous result
     - lane ``l`` of the result in [8l+7:8l], of the previous result in
       [8l+31:8l+24]

A bit number beyond a group's width, or a group above 8, upsets nothing,
but the request still replaces a pending request of that copy. The
weight register and the activation read register load only when they are
rewritten, so an upset aimed at them is applied at their next load, where
the compare that follows sees it. With
bit 5 set, bit ``bit`` (0 to 31) of the copy's next SRAM write word is
inverted, so the copy's SRAM keeps a wrong word until it is rewritten. The
load writes the window's lines in order and each line in column order, so
a copy's first SRAM write of a strip is tile word 0 (pixel 0 of window
line 0). A write with go = 0 changes nothing and leaves a pending request
in place.

``INJ_STORE`` with arm = 1 inverts bit ``a`` (and bit ``b`` when bit 16 is
set) of the next word written to the chosen store, once. For the line
buffer, bits 0 to 23 are data and 24 to 29 check bits; for the weight store,
bits 0 to 63 are the data of the low code, 64 to 71 its check bits. A bit
number out of range does nothing. A write with arm = 0 changes nothing and
leaves a pending arm in place. The line buffers are written only with the
window lines of an armed capture that find a line buffer free, so a line
buffer arm waits for the next such line and lands on its word 0, whether or
not the line is then stored.

``INJ_TOP`` with go = 1 upsets set ``s`` in the cycle after the write's
acceptance cycle. The upset acts on the value that a register takes at the
end of that cycle, so the register holds the wrong value in the second
cycle after the acceptance cycle. Target 0 inverts bit ``bit`` (0 to 127)
of the set's weight broadcast register for one cycle, target 1 bit ``bit``
(0 to 19, the command register layout above) of its command broadcast
register, target 2 forces the set's core reset synchronizer output low for
one cycle, and target 3 inverts bit ``bit`` (0 to 127) of the set's
sequencer state for one cycle (the implementation lists its layout in
``rtl/layer_seq.sv``). A weight broadcast upset is applied at the
register's next load, as for the copies' weight register.

Target 2 also resets copy ``s`` of every partition, which clears that
copy's log. The set's configuration copy is 0 in the cycle after the
release, so the copy's configuration register still holds 0 in the first
two cycles in which it compares again. While the sequencers issue no
command, copy ``s`` then logs a disagreement at boundary 1 (count 2) where
the running layer's shift or ReLU is not zero. While they issue commands,
its command and weight registers can disagree as well, so the count can be
higher and the first boundary 0. The flagged copy is reloaded at the next
tile boundary.

Bit 12 is the target's high bit, so the target is ``{[12], [4:3]}``.
Target 4 inverts bit ``bit`` of copy ``s`` of the result FIFO's control for
one cycle. Target 5 inverts bit ``128 + bit`` of the set's sequencer state
for ``bit`` 0 to 14, and the set's sequencer ``busy`` register for ``bit``
15. A larger bit number does nothing. Targets 6 and 7 and set 3 do nothing.

Hold (bit 13): with go and hold set, the chosen bit is inverted in every
cycle instead of one, until the next write to ``INJ_TOP`` of any value. The first inversion comes in the same cycle as
without hold, and the last in the acceptance cycle of that next write, so
the copy takes its last wrong value at the edge that ends it. A write with
go clear ends a hold and upsets nothing. Target 2 acts once with or without
hold, because the forced reset clears the set's own injection registers,
the hold among them. A held weight broadcast upset is applied at every load
of the register while the hold lasts. When the hold of target 0 ends
between two loads, the next load is still upset once, as after a single
upset.

Each copy of the result FIFO's control holds the whole state below, and a
bit number above 19 does nothing:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [19:16]
     - write pointer
   * - [15:12]
     - read pointer
   * - [11:7]
     - occupancy, 0 to 16
   * - [6:2]
     - ``DRAIN`` reads issued whose words have not arrived
   * - [1]
     - the FIFO holds a word (``res_valid``)
   * - [0]
     - the strip's last ``DRAIN`` has been issued and its word has not
       arrived

The upset copy takes the inverted next value for one cycle. Every copy
steps from the vote of all three, so the other two outvote it at the next
edge, and nothing at the result stream or in the drain changes. The upset
is counted in ``TOP_LOG``.

Disagreement log
----------------

The log of set ``k`` in ``TOP_LOG`` covers set ``k``'s copy of the
sequencer state (143 bits), of the sequencer ``busy`` register, and of the
result FIFO control (20 bits), each against its vote. A cycle in
which any of these bits differs from its vote is a disagreement of set
``k``. A disagreement in cycle ``n`` sets the flag and adds 1 to the
count, which saturates at 255, at the end of cycle ``n+1``. A read of
``TOP_LOG`` or ``STATUS`` shows it when its acceptance cycle is ``n+2`` or
later. A ``CLEAR`` accepted in cycle ``c`` clears ``STATUS`` at the end of
cycle ``c`` and reaches the logs in cycle ``c+1``. At the end of cycle
``c+2`` each flag and count is loaded with the disagreement of cycle
``c+1`` alone (1 or 0), and the disagreements from cycle ``c+2`` on are
added to it as above. A disagreement in cycle ``c`` or earlier is lost to
the cleared log. Flags and counts are 0 after reset.

Without injection every copy equals its vote, and the flags stay 0. A
single ``INJ_TOP`` upset of target 3, 4 or 5 to set ``k`` counts exactly 1
in set ``k``'s log and nothing in the others. A target 2 upset counts 0 to 3
in set ``k``'s log and nothing in the others: the set's sequencer copy and
control copy sit at their reset values for the reset cycle and the one
after it, which differs from the vote unless the walk is at its reset
state, and a configuration copy that is still 0 in the first cycle after
the release can turn the sequencer copy's next state once more. A target 0
or 1 upset lands in a broadcast register and is not counted here: a command
or weight word upset shows in the partition copies' logs, and a load word
upset is outvoted when the copies write their vote of it and is logged
nowhere.

A disagreement that lasts, such as a held upset or a stuck copy, is loaded
into the flag again when a ``CLEAR`` reaches the logs, so ``STATUS`` bit 11
and, with its enable, ``irq`` stay at 1 after the ``CLEAR``. Software that
takes the interrupt clears ``IRQ_EN`` bit 5 when the count shows a lasting
disagreement. A held upset counts one per cycle until the hold ends, and
saturates at 255. A held ``busy`` counts whether the sequencers run or
not.

With one set or one copy upset, the results still equal the reference
model, and no copy of another index is flagged. A register upset in a copy,
or a set upset that reaches the copies' compared registers, flags the copy
of the same index in the touched partitions, which is reloaded at the next
tile boundary. A set upset that lands on a load word is outvoted when the
copies write their vote of it and is logged nowhere, since the weight
register is compared only at beats. A second ``INJ_COPY`` request to a copy
whose first is still pending replaces it.

Earlier releases
----------------

Releases 1.1 to 1.3 show exactly this register map and behaviour, and read
the same ``ID`` ("Convolution engine: design specification", Disagreement
log of the top). Release 1.0 reads ``ID`` 0x5743_4E02 and differs as
follows:

* a read of ``TOP_LOG`` answers ``ERROR``;
* ``STATUS`` bit 11 reads 0, and ``IRQ_EN`` bit 5 is ignored;
* ``INJ_TOP`` targets 5 to 7 do nothing, and bit 13 is ignored;
* an upset of target 4 is logged nowhere.

A driver written for release 1.0 that writes 1 to the bits of ``IRQ_EN``
that release 1.0 ignores enables the ``TOP_LOG`` interrupt on later
releases.

Partition ports
===============

Set ``k`` (0 to 2) of every group below sits in slice ``k`` of its vector and
drives copy ``u_copy<k>`` only.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - reset of the common part: the majority of the top's three core reset
       synchronizers
   * - ``copy_rst_n``
     - in
     - 3
     - bit ``k`` resets copy ``k``, from synchronizer ``k``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains
   * - ``part_index``
     - in
     - 2
     - partition number, tied by the top
   * - ``cmd_valid``, ``cmd_first``, ``cmd_last``, ``cmd_pad``
     - in
     - 3 each
     - beat, first and last beat of an accumulation, zero activation
   * - ``cmd_sel``
     - in
     - 6
     - 2 per set: channel in the activation word and beat in the weight word
   * - ``cmd_pack``
     - in
     - 6
     - 2 per set: first byte of a ``WRITE`` word in the result register and
       previous result (design specification, Write-back)
   * - ``cmd_op``
     - in
     - 9
     - 3 per set: port operation (design specification, Other port operations)
   * - ``cmd_addr``
     - in
     - 27
     - 9 per set: SRAM word address
   * - ``wgt_valid``
     - in
     - 3
     - ``wgt_data`` holds a word to register
   * - ``wgt_data``
     - in
     - 384
     - 128 per set: weight word, or four load words (partition ``q`` takes
       bits ``32q+31:32q``)
   * - ``cfg_shift``, ``cfg_relu``
     - in
     - 12, 3
     - running layer's requantization shift and ReLU
   * - ``cfg_clear``
     - in
     - 3
     - clear logs and wrap flags (one cycle)
   * - ``cfg_inj_valid``, ``cfg_inj_part``, ``cfg_inj_copy``,
       ``cfg_inj_sram``, ``cfg_inj_bit``
     - in
     - 3, 6, 6, 3, 33
     - injection strobe (one cycle) and target; ``cfg_inj_bit`` is
       ``{group[3:0], bit[6:0]}``
   * - ``rd_valid``, ``rd_data``, ``rd_parity``
     - out
     - 1, 32, 4
     - voted drain word, four cycles after the ``DRAIN`` command, with even
       byte parity
   * - ``st_flag``, ``st_uncorr``
     - out
     - 3, 3
     - each copy's reload flag and uncorrectable indication
   * - ``st_wrap``
     - out
     - 3
     - voted sticky wrap flag of each lane
   * - ``st_count``, ``st_first``
     - out
     - 24, 15
     - per copy: the 8-bit count and ``{recorded, boundary[3:0]}``

Every partition output comes straight from a register.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - bench run
   * - a write that the Register port refuses while ``BUSY``
     - ``ERROR`` response, nothing changes
     - ``test=errors``
   * - ``START`` while ``BUSY``
     - ``ERROR`` response, the running strip goes on
     - ``test=errors``
   * - ``CLEAR`` while ``BUSY``
     - accepted; counts and sticky bits clear, ``BUSY`` stays
     - ``test=errors``, ``test=inject``
   * - injection write while ``BUSY``
     - accepted
     - ``test=errors``, ``test=inject``, ``test=inject_top``
   * - ``IRQ_EN`` write while ``BUSY``
     - accepted
     - not aimed at by any run
   * - register access while the core domain is in reset
     - ``ERROR`` response
     - ``test=errors``, ``test=resets``
   * - core reset during a register access
     - ``ERROR`` response, unless the access completed before the reset. A
       write that answers ``ERROR`` may have been performed, never in part
       (a ``WDATA3`` write then leaves the new word in the weight store). A
       read that answers ``OKAY`` returns the register's value. The reset
       clears every register, ``WADDR`` and ``WDATA0`` to ``WDATA2``
       included, and no SRAM, so a retry from ``WADDR`` writes the same
       word again.
     - ``test=resets``
   * - ``hresetn`` during a register access
     - the access is cut, and has been performed whole or not at all; the
       next transfer is served
     - ``test=resets``
   * - a transfer in the first ``hclk`` cycle after ``hresetn`` is released
     - served, as any other transfer
     - ``test=resets``
   * - camera lines while no capture is armed
     - dropped and counted in ``DROPPED``
     - ``test=window``
   * - ``START`` in the middle of a frame
     - the rest of that frame is dropped and counted, and the capture takes
       the next frame
     - ``test=window``
   * - a frame that starts before the window's last line
     - the capture restarts with line ``first_line`` of the new frame
     - ``test=camera``
   * - the window's last line starts while both line buffers are full
     - ``OVERRUN`` set, the line dropped and counted; the capture ends, and
       the strip runs on the lines stored and drains its full count of
       words (Camera port)
     - ``test=window``
   * - camera reset during a capture
     - the line in progress is dropped; the capture restarts at the next
       frame start with line ``first_line``. Lines that end near the reset,
       and the count in ``DROPPED``, follow the Camera port's rule.
     - ``test=camera``, ``test=resets``
   * - camera reset after the window's last line has ended, while it is
       loaded into the tiles
     - where the line's last pixel came eight or more ``cam_pclk`` cycles
       before ``cam_rst_n`` fell, the capture has ended and the strip runs
       on that frame. Where it came later, the strip runs on that frame if
       the line was stored, on the next frame if it was not, and on either
       if the line met two full line buffers.
     - ``test=camera``; a last line that meets two full line buffers near
       the reset is aimed at by no run
   * - ``hresetn`` or ``cam_rst_n`` during a drain under ``res_ready``
       stalls
     - the drain goes on; no word is lost, repeated or changed
     - ``test=resets``
   * - core reset during a drain
     - ``res_valid`` falls at once, the words held and in flight are lost,
       ``BUSY`` clears, and no word follows until the next strip
     - ``test=resets``
   * - a flag raised during a drain
     - the drain goes on; the voted words are correct while one copy is bad,
       and the reload runs at the next strip's first boundary
     - ``test=inject``
   * - two flagged copies in one partition at a boundary
     - ``UNCORR`` set, both reloaded from the vote, results may be wrong
     - ``test=inject``
   * - ``INJ_COPY`` during a reload
     - a register upset of a reloading copy is neither compared nor logged;
       an SRAM upset of a reloading copy lands on a reload write and
       disagrees when the word is next read; an upset of another copy is
       logged and that copy is reloaded at the next boundary
     - ``test=inject``
   * - a second ``INJ_COPY`` to a copy whose first is still pending
     - the second replaces the first, even where it upsets nothing; a
       request to another copy does not
     - ``test=inject``; a second request that upsets nothing is aimed at
       by no run
   * - ``res_ready`` low for any number of cycles
     - the drain pauses; no word is lost, repeated or reordered
     - ``test=stalls``
   * - ``INJ_TOP`` target 4 with the result FIFO full, under ``res_ready``
       stalls or in the middle of a drain
     - the other two control copies outvote the upset one; the stream is
       unchanged. The set's ``TOP_LOG`` count goes up by 1 and its flag is
       set
     - ``test=inject_top``
   * - ``CLEAR`` and a new disagreement of a partition copy in one cycle
     - the disagreement is counted after the clear (count 1)
     - ``test=inject`` clears among disagreements that recur every few
       hundred cycles; the single cycle is not aimed at
   * - ``CLEAR`` and a disagreement of the top in the cycles around it
     - a disagreement in the ``CLEAR`` write's acceptance cycle is lost; one
       in the next cycle, when the clear reaches the logs, is counted
       (count 1), and so is every later one
     - ``test=inject_top``, with a copy held across the ``CLEAR`` and
       ``TOP_LOG`` read in known cycles before and after it
   * - a held disagreement and ``CLEAR`` with ``IRQ_EN`` bit 5 set
     - the flag is loaded with the disagreement of the cycle in which the
       clear reaches the logs, so ``STATUS`` bit 11 and ``irq`` stay at 1; software clears
       ``IRQ_EN`` bit 5 to stop the interrupt, for instance once a count
       has saturated
     - ``test=inject_top``
   * - ``INJ_STORE`` armed twice before a write
     - the second arm replaces the first
     - ``test=secded``
