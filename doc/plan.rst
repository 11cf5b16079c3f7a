========================================
Convolution engine: design specification
========================================

The convolution engine runs int8 convolution layers on strips of camera
lines for cloud and ship detection on board an Earth-observation satellite.
It is built for upsets: every unit that holds layer state exists three times
and is voted bit by bit at every pipeline boundary. The block is closed in
IHP SG13G2 at 120 MHz and holds four partitions (``conv_partition``,
instances ``u_part0`` to ``u_part3``) and a top level (``conv_engine``) with
the camera port, two line buffers, the weight store, the register port, three
layer sequencers and the result stream. It has 17 SRAMs.

Ports, registers and what the host sees are in "Convolution engine:
interface". This document gives the operating model, the
pipeline, the protection scheme, the clocks and resets, the floorplan, the
budgets and the power goal.

Operating model
===============

The host writes the weights, the layer program and the strip geometry over
the register port, then writes ``CTRL.START``. The engine then:

#. waits for the next frame start on the camera port and captures ``S``
   lines, starting at line ``first_line`` of the frame;
#. loads each captured line into the input tiles of all twelve copies while
   the camera delivers the next one;
#. once the window's last line has ended, stored or dropped, runs the
   program's layers, one after the other, on the four tiles;
#. drains the output tiles, partition 0 first, on the result stream;
#. clears ``STATUS.BUSY`` and sets ``STATUS.DONE``.

Strip and tile geometry
-----------------------

A tile is ``W = Wt + 2h`` pixels wide and ``S`` lines tall. Partition ``q``
holds the camera columns ``x0 + q*Wt - h`` to ``x0 + (q+1)*Wt + h - 1``.
The halo ``h`` (0 to 3) gives each partition the columns that its
neighbours own, so that after ``L`` 3x3 layers the centre ``Wt`` columns are
exact while ``h >= L``. Columns that lie before column 0 or past the end of
the captured line load as zero activations.

A tile word holds four channels of one pixel, channel ``4j + i`` in byte
``i``. A pixel with ``C`` channels takes ``G = C/4`` consecutive words. The
word of pixel ``(y, x)`` and group ``j`` lies at

``half + (y*W + x)*G + j``

where ``half`` is 0 or 256. Every tile must fit in 256 words, so
``W*S*G <= 256`` for every layer's input and output. The host keeps to this
rule; the reference model rejects a program that breaks it.

The first layer reads the loaded tile, which has ``G = 1``: channel 0 holds
the pixel minus 128 (the pixel with bit 7 inverted), and channels 1 to 3 are
zero. A bright pixel of 255 therefore loads as +127 and a dark pixel of 0 as
-128, so the first layer stays monotonic in brightness.

Layers
------

A layer is a 1x1 or 3x3 convolution with stride 1 and zero padding at the
tile edge. ``C_in`` and ``C_out`` are 4, 8, 12 or 16. The first layer has
``C_in = 4``. Layer ``i`` reads half ``i mod 2`` and writes half
``(i+1) mod 2``, so the load writes half 0.

For output pixel ``(y, x)`` and output channel ``o``

``acc = sum over taps (dy, dx) and input channels c of
w[o][t][c] * a[y+dy][x+dx][c]``

with ``a`` taken as zero outside the tile. The taps of a 3x3 layer are
numbered ``t = (dy+1)*3 + (dx+1)``; a 1x1 layer has the single tap
``t = 0`` with ``dy = dx = 0``.

The sum is kept in a 20-bit two's complement accumulator that wraps. It
cannot wrap while, for every output channel, the sum of the magnitudes of
its weights is at most 4,095, since an activation is at most 128 in
magnitude and ``4095 * 128 < 2^19``. The host keeps to this rule. Each lane
also sets a sticky wrap flag on a signed overflow of its add
(``STATUS.WRAP``), and the reference model wraps exactly as the hardware
does.

Requantization takes the 20-bit sum ``A``, the layer's shift ``s`` (0 to 15)
and its ReLU bit:

#. ``v = A`` for ``s = 0``, else ``v = (A + 2^(s-1)) >>> s``, computed in
   21 bits so that the rounding add cannot overflow;
#. ``v`` saturates to the range -128 to 127;
#. with ReLU on, a negative ``v`` becomes 0.

The result is one int8 channel of the output pixel.

Layer walk and MAC lanes
------------------------

``LANES`` (in ``conv_pkg``) is 3. Each copy has three MAC lanes, so one beat
computes three output channels at once. A layer's output channels fall into
``G3 = ceil(C_out/3)`` lane groups, group ``g`` holding channels ``3g`` to
``3g+2``. For each output pixel in raster order, for each lane group ``g``,
for each tap ``t``, for each input word ``j`` and each channel ``i`` within
it, one beat multiplies the activation byte ``a[.][.][4j+i]`` by the three
weights ``w[3g+l][t][4j+i]`` (``l = 0..2``) and adds the products into the
three accumulators. The output pixel takes ``G_out = C_out/4`` tile words. Four beats use one activation word, so a copy reads its
SRAM once in every four cycles and the three other port cycles are free for
the writes.

The weight word is 128 bits, byte ``k`` in bits ``8k+7:8k``. It holds four
beats of three lane weights: beat ``i`` uses bytes ``3i`` to ``3i+2``, lane
``l`` byte ``3i + l``. Bytes 12 to 15 feed no lane, so one weight word still
serves exactly one activation word. The weight register stays 128 bits and
is compared whole at beats, since ``LOAD`` takes bits ``32q+31:32q`` of the
same register for partition ``q``. A layer's weights are the words
``weight_base + (g*T + t)*G_in + j`` in walk order, where ``T`` is 1 or 9
and ``G_in = C_in/4``. The weight store is read once per four beats, so the
weights are read again for every output pixel.

A lane whose channel ``3g+l`` is ``C_out`` or more is idle. Its weight bytes
must be zero, so that its accumulator stays at zero and raises no wrap flag.
Its result is never written, so a nonzero byte there can only set
``STATUS.WRAP``. The host keeps to this rule, and the reference model rejects
a program in which a layer reads a nonzero byte for an idle lane. Layers may
share weight words only where this holds for each of them.

Weight store capacity
~~~~~~~~~~~~~~~~~~~~~

A layer uses ``G3 * T * G_in`` words, and all layers of a program share the
512 words. Every layer must end at or below word 511
(``weight_base + G3*T*G_in <= 512``); the base is 9 bits wide and an address
past 511 would wrap onto word 0. The host keeps to this rule, and the
reference model rejects a layer that breaks it.

.. list-table::
   :header-rows: 1

   * - layer
     - ``G3``
     - words, 1x1
     - words, 3x3
   * - ``C_in`` 4, ``C_out`` 4 / 8 / 12 / 16
     - 2 / 3 / 4 / 6
     - 2 / 3 / 4 / 6
     - 18 / 27 / 36 / 54
   * - ``C_in`` 16, ``C_out`` 16
     - 6
     - 24
     - 216

The largest layer is a 16-to-16 3x3 layer of 216 words. The largest
program of 3x3 layers at full width is a 4-to-16 layer and two 16-to-16
layers (54 + 432 = 486 words), which leaves 26 words for 1x1 layers, such
as one 16-to-16 (24 words). A 4-to-16 layer and three 16-to-16 3x3 layers
need 702 words and do not fit.

Throughput and lane use
~~~~~~~~~~~~~~~~~~~~~~~

A layer of ``P = W*S`` pixels takes ``P * G3 * T * C_in`` beats, one per
core cycle, plus a gap of about 14 cycles at the end (pipeline drain and the
last write). With all lanes busy the block retires 4 partitions x 3 lanes =
12 voted MACs per core cycle. The goal is 11.625 MACs per core cycle over
a program's layers, 96.9% of that peak, or 3.875 for each lane index (one
lane in each of the four partitions). Only MACs of channels below ``C_out``
count. Only a ``C_out`` of 12 fills every lane slot, so the goal is
measured on layers of 12 output channels. Narrower or wider layers cannot
meet it: with ``C_out`` of 4 the block retires at most 8.0 useful MACs a
cycle, and with 8 or 16 at most 10.67.

.. list-table::
   :header-rows: 1

   * - ``C_out``
     - lane groups
     - lane use
     - time against four lanes
   * - 4
     - 2
     - 67%
     - 2.0 times
   * - 8
     - 3
     - 89%
     - 1.5 times
   * - 12
     - 4
     - 100%
     - 1.33 times
   * - 16
     - 6
     - 89%
     - 1.5 times

``LANES`` was set from the first synthesis to come nearest the planned size
(Budgets). Four lanes gave 19,465 cells a partition against 17,000, and a
lane costs about 900 cells a copy. Other weight packings were not taken.
Five beats a word would put two words in one four-beat block, and a byte
stream across words would need a second voted 128-bit register in each copy.

Write-back
~~~~~~~~~~

A tile word holds four channels, and a lane group three, so output words
are assembled from two consecutive lane groups. The copy keeps the
previous group's result beside the result register. A ``WRITE``
with ``cmd_pack = s`` writes bytes ``s`` to ``s+3`` of the six bytes
``{result, previous result}``, the previous result in bytes 0 to 2. Group
``g`` with ``g mod 4 != 0`` completes word ``floor(3g/4)`` of its pixel,
which the sequencer writes with ``s = (g mod 4) - 1``:

.. list-table::
   :header-rows: 1

   * - group ``g``
     - word written
     - ``cmd_pack``
     - channels from the previous group, from this group
   * - 0, 4
     - none
     - -
     - -
   * - 1, 5
     - 0, 3
     - 0
     - 3 (``3g-3`` to ``3g-1``), 1 (``3g``)
   * - 2
     - 1
     - 1
     - 2 (4, 5), 2 (6, 7)
   * - 3
     - 2
     - 2
     - 1 (8), 3 (9 to 11)

``C_out`` is a multiple of four, so the pixel's last group always completes
its last word, and the bytes of idle lanes fall after it and are never
written. The first group of the next pixel writes nothing, so nothing of one
pixel reaches the next. The sequencer never issues ``cmd_pack = 3``. A copy
given it writes bytes 3 to 5, the result register alone, with zero in the
top byte. Other operations ignore ``cmd_pack``.

Pipeline
========

Cycle numbers below count from the cycle ``n`` in which a command stands at
the partition pins. Every register in the table is voted as described
under Protection, so "the vote of R" means the bitwise majority of the three
copies' R.

Copy pipeline
-------------

.. list-table::
   :header-rows: 1

   * - edge
     - register (boundary number)
     - loads
   * - n+1
     - command register ``cmd_r`` (0), config register ``cfg_r`` (1),
       weight register ``wgt_r`` (2, loads only when ``wgt_valid``)
     - the pins of the copy's own set
   * - n+2
     - SRAM access; control delay line (3)
     - SRAM address, enables and data from the vote of ``cmd_r``
   * - n+3
     - activation read register ``rd_r`` (4), only after a read
     - ``A_DOUT``, at the macro's pins
   * - n+4
     - multiplier input: activation byte, three lane weights (5)
     - byte ``sel`` of the vote of ``rd_r`` (zero when padded), lane weights
       of beat ``sel`` from the vote of ``wgt_r``
   * - n+5
     - products, three 16-bit (6)
     - signed 8x8 products of the voted multiplier input
   * - n+6
     - accumulators, three 20-bit, and wrap flags (7)
     - ``(first ? 0 : vote(acc)) + vote(product)``, held when no beat
   * - n+7
     - result register, 24 bits, and previous result, 24 bits (8), after a
       last beat
     - requantized vote of the accumulators, lane ``l`` in byte ``l``; the
       previous result takes the vote of the result register

A block of four beats reads its activation word at its first beat, so
``rd_r`` holds the word for all four. The weight word of a block whose first
beat stands at the pins in cycle ``n0`` must stand on ``wgt_data`` with
``wgt_valid`` in cycle ``n0 + 2``. ``wgt_r`` then holds it from edge
``n0+3`` to ``n0+7``, which covers the multiplier-input loads of the block's
four beats.

A ``WRITE`` at the pins in cycle ``m`` writes four bytes of the vote of the
result register and previous result, chosen by ``cmd_pack``, at edge
``m+2``. For a group whose last beat stands at the pins in cycle ``n`` and
that completes a word, the sequencer issues the ``WRITE`` in a cycle ``m``
with ``n+6 <= m <= n+9`` and no ``READ``. Exactly one of these four cycles
starts a block, so such a cycle always exists. The next group's result load
comes at edge ``n+11`` at the earliest, no earlier than the write.

Weight broadcast
----------------

The weight path has a fixed latency and reaches all twelve copies in the
same cycle:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - weight store read issued (address at the macros' pins)
   * - 1
     - read registers at the three macros (single)
   * - 2
     - three decoded and corrected words, one per protection set
   * - 3
     - three broadcast registers near the die centre, driving the partition
       pins
   * - 4
     - ``wgt_r`` of every copy
   * - 5
     - multiplier input of every copy

The weight reaches every MAC input five cycles after the weight SRAM read,
within the limit of six. The sequencer therefore reads the word of a block
whose first beat is at the pins in cycle ``n0`` at edge ``n0 - 1``.

Other port operations
---------------------

``cmd_op`` selects what the copy's SRAM does. The MAC fields
(``cmd_valid``, ``cmd_first``, ``cmd_last``, ``cmd_sel``, ``cmd_pad``) are
independent of it.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - action, for a command at the pins in cycle ``n``
   * - 0
     - ``NONE``
     - no access
   * - 1
     - ``READ``
     - read ``cmd_addr`` at edge ``n+2`` into ``rd_r`` at ``n+3`` (a block's
       activation word)
   * - 2
     - ``WRITE``
     - write bytes ``cmd_pack`` to ``cmd_pack+3`` of the vote of the result
       register and previous result (Write-back) at ``cmd_addr``, edge ``n+2``
   * - 3
     - ``LOAD``
     - write ``wgt_data`` bits ``32q+31:32q`` (``q`` = ``part_index``), which
       stand on the pins in cycle ``n`` with ``wgt_valid``, at ``cmd_addr``,
       edge ``n+2``
   * - 4
     - ``DRAIN``
     - read ``cmd_addr``; the partition shows the vote of the three reads on
       ``rd_data`` with ``rd_valid`` in cycle ``n+4``
   * - 5
     - ``RL_READ``
     - read ``cmd_addr`` for the reload
   * - 6
     - ``RL_WRITE``
     - a copy that is reloading writes the vote of ``rd_r`` at ``cmd_addr``,
       edge ``n+2``; the others do nothing
   * - 7
     - ``RL_MARK``
     - ``cmd_sel[0] = 0`` starts a reload, ``1`` ends it

The SRAM is single-port, so the sequencer never issues two accesses for one
cycle: every command carries at most one operation. Commands go to all four
partitions alike, so a ``DRAIN`` reads the same word in every partition and
the top keeps the word of the partition being drained. A ``DRAIN`` decided
by the sequencer in cycle ``d`` stands at the partition pins in ``d+1`` and
its word reaches the result stream in ``d+6``.

Protection
==========

Voting inside a partition
-------------------------

Each partition holds three copies (``u_copy0`` to ``u_copy2``) of the MAC
datapath, each with its own SRAM. Every register of a copy feeds a bitwise
majority voter in each of the three copies, and each copy computes its next
state from its own voter's output. A register that holds keeps the vote,
not its own value, so an upset is scrubbed in the next cycle. The only
registers that load without recirculating are the weight register and the
activation read register, which are rewritten before each use.

Each copy compares its own registers with the vote, boundary by boundary,
and keeps a log of its own, which is not voted, since a voted flag would be
outvoted in the next cycle:

* a sticky flag, which asks for a reload;
* a count of the cycles with a disagreement, saturating at 255;
* the number of the first boundary that disagreed (the lowest number in the
  first cycle), with a bit saying that it has been recorded.

A compare counts only while its register holds a value that is in use:

* ``wgt_r`` in the cycles in which a beat loads the multiplier input from it;
* ``rd_r`` in the cycle after a read loaded it, and never for a padded tap,
  whose read is not issued;
* every boundary is masked in a copy while it is reloading, while its
  ``copy_rst_n`` is asserted and in the first cycle after it is released,
  when its registers still hold their reset values.

The boundaries are numbered as in the pipeline table, with 3 for the control
delay line and 9 for the reload state, a voted record of which copies are
reloading, loaded at the reload start from the three copies' flags.

This keeps a copy whose SRAM holds random data after power-up, or whose
read register was never loaded, from flagging itself. A read in which no two
of the three words agree sets ``st_uncorr`` in every copy that sees it.

``cfg_clear`` clears the count, the recorded boundary and the wrap flags,
one cycle after it stands at the pins. The flag itself is cleared only by the
start of a reload. A reset of one copy alone clears its log; the vote
restores its registers at the first edge.

``cfg_shift`` and ``cfg_relu`` are read by the result register's load, so
they must keep the layer's value until cycle ``n+5`` after the layer's last
beat.

Reload
------

At every tile boundary (after the last write of a layer, before the next
layer or the drain), each sequencer copy reads the twelve ``st_flag`` bits.
If any is set, the sequencer runs a reload in all four partitions at once:

#. ``RL_MARK`` start. A copy whose flag is set starts reloading: it clears
   its flag and masks its compares. If two copies of one partition are
   flagged, ``STATUS.UNCORR`` is set, since no majority can be trusted.
#. For each word ``a`` that the layer wrote (the next layer's input, or the
   output tile before the drain), ``RL_READ`` in every copy, then
   ``RL_WRITE`` in the reloading copy, which writes the bitwise vote of the
   three reads. Two reads and two writes go in a group of four cycles
   (``RL_READ a``, ``RL_READ a+1``, ``RL_WRITE a``, ``RL_WRITE a+1``), so a
   word takes two cycles and a full tile 512. Words that the layer did not
   write are not read, so they cannot raise ``st_uncorr``.
#. ``RL_MARK`` end, at least three cycles after the last write. The copy
   stops reloading and its compares count again.

Where the other two copies agree, the reloading copy's own word cannot
change the vote. A word whose three reads all differ sets ``st_uncorr``.

Upsets outside the copies
-------------------------

A single register upset outside the copies must not reach all twelve copies
alike, where no voter could see it. So everything between an SRAM output
register, which its SEC-DED code covers, and the copies exists three times:

* three decoders read the single line buffer and weight store read
  registers, and give three corrected words;
* the three layer sequencer copies are voted with each other, each
  computing its next state from the vote, and copy ``k`` drives command set
  ``k``;
* the weight and load words pass through three broadcast registers, one per
  set;
* the configuration registers are held three times and refreshed from their
  vote every cycle;
* the core reset has three synchronizers, one per set, and each partition
  has a reset pin per copy. Logic that is not triplicated is reset from the
  majority of the three;
* the result FIFO's pointers, occupancy and in-flight count are held three
  times and voted.

Set ``k`` feeds copy ``k`` of every partition, so an upset in one set is
outvoted in every partition and flags only copy ``k``. The three sets are
placed in separate regions of the top, so that one particle cannot upset two
of them. The result FIFO's three control copies stand in three small regions
of their own beside the result pins, 22.68 um apart, since the set bands lie
too far from the FIFO for the 3.3 ns output budget. Each voter is kept as a
module of its own in synthesis, so that a copy's vote and next state share no
gate with another copy's.

The drain vote in each partition's common part computes byte parity, which
travels with the data to the result port; the result stream checks it. The
camera FIFO and the register port's handshake are single: an upset there
changes one pixel or one register access. This is a known limit.

SEC-DED
-------

* Line buffers: a (30,24) code, 24 data bits (three pixels) and six check
  bits (a Hamming code with an overall parity bit) in bits 29:0 of a 32-bit
  word; bits 31:30 are written as zero and ignored. Word ``i`` of a line
  holds pixels ``3i`` to ``3i+2``, pixel ``3i+k`` in bits ``8k+7:8k``.
* Weight store: two (72,64) codes per 128-bit word. Data bits 63:0 go to the
  first 512x64 macro, bits 127:64 to the second, and the two 8-bit check
  fields to the 512x16 macro (low half in bits 7:0).

A single error is corrected and counted; a double error is detected, sets a
sticky status bit and leaves the data uncorrected. The codes are written on
every write and decoded on every read, in each of the three decoders.

Error injection
---------------

Injection, set over the register port, lets the testbench upset the design
from its ports:

* one bit of one copy's register, in one partition, for one cycle (the
  register takes the inverted next value);
* one bit of one copy's next SRAM write word;
* one or two bits of the next line buffer or weight store write word,
  data or check bits;
* one bit of one set's weight or command broadcast register, sequencer
  state or sequencer ``busy`` register, or one cycle of one core reset
  synchronizer output;
* one bit of one copy of the result FIFO's control, for one cycle.

An upset of the top can also be held. The chosen bit is then inverted in
every cycle until the next write of the injection register, so that the
testbench can hold a copy at a wrong value from the ports. The register
groups, bit numbers and timing are in "Convolution engine: interface",
section Injection.

Disagreement log of the top
---------------------------

Each partition copy keeps a log of its own. The top's voted state has a
log for each set as well, so that software learns when a top-level copy
leaves its vote. Without it, an upset of a sequencer copy or of a result
FIFO control copy is outvoted at the next edge and leaves no trace, and a
copy held at a wrong value (``u_seq2.busy`` stuck at 1, say) is outvoted for
ever while the top runs without that copy's protection.

Set ``k`` compares its own copy of three groups with the vote of that group
in every core cycle:

.. list-table::
   :header-rows: 1

   * - group
     - bits
     - copy of set ``k``
     - vote
   * - sequencer state
     - 143
     - ``u_seq<k>`` state register
     - the vote that ``u_seq<k>`` computes its next state from
   * - sequencer ``busy``
     - 1
     - ``u_seq<k>`` ``busy`` register
     - majority of the three ``busy`` registers, which the register file
       uses for ``STATUS.BUSY``
   * - result FIFO control
     - 20
     - control copy ``k``
     - the vote that copy ``k`` steps from

The log of set ``k`` holds a sticky flag and an 8-bit count. Call a cycle a
disagreement of set ``k`` when any of its 164 compared bits differs from
its vote in that cycle. The edge that ends a cycle registers whether it was
a disagreement, and the next edge adds it: the flag is set and the count
goes up by one, saturating at 255. The registered ``CLEAR`` strobe is
delayed with it, so in the cycle after the strobe reaches the log, the flag
and the count are loaded with the disagreement of the strobe's cycle alone
(1 or 0). ``CLEAR`` clears the sticky bits of ``STATUS`` at the end of its
acceptance cycle and the strobe reaches the logs one cycle later, the same
strobe that clears the partition copies' logs. A disagreement in the cycle
in which the strobe reaches the logs is therefore counted, and one in the
cycle before is not. ``TOP_LOG`` shows each cycle one cycle after the
partition logs would.

The compare is registered because the votes settle late in the cycle. A
copy register drives the three voters of its bit across all three bands,
and a vote drives its copies' next-state logic across its band. At the slow
corner the votes of release 1.0's top settle about 3.7 ns after the clock,
which leaves too little of the cycle for the compares, their OR over a band
and the saturating count behind it.

The logs are read in ``TOP_LOG``. ``STATUS`` bit 11 is the OR of the three
flags, formed from the flags with no register of its own, so that it reads
0 once the logs are cleared. A registered copy would be loaded from flags
still at 1 in the cycles between the two clears and read 1 after every
``CLEAR``. ``IRQ_EN`` bit 5 enables it onto ``irq``.

A single upset of a copy gives its set a count of 1. A copy held at a wrong
value counts every cycle and saturates, so a count above a few cycles
points to a stuck copy rather than an upset. A stuck ``busy`` shows only in
the ``busy`` compare, because its sequencer state still equals the vote
when every copy steps from the vote.

Groups left out:

* The configuration copies in the register file reload from their vote in
  every cycle, and each feeds only its own set. A configuration copy that
  matters to the walk makes its sequencer copy leave the vote, which the
  sequencer compare logs. The other configuration fields reach the
  partitions through the broadcast registers or the register file's read
  data, where they are outvoted or read from copy 0's vote.
* The broadcast registers feed copy ``k`` of every partition. A wrong
  weight word or command there makes the partition copies of index ``k``
  disagree with their vote, which their own logs record. A wrong load word
  is outvoted when the copies write their vote of it, and is logged
  nowhere.
* The tile loader's per-set copies, and the configuration fields that only
  they read (``x0``, ``first_line``), are left out. A stuck copy there gives
  wrong load words or line buffer reads for set ``k``, which are outvoted
  for ever and logged nowhere. Covering them would need about 45 more
  compares a set and would change what ``TOP_LOG`` counts for an upset
  there against releases 1.1 to 1.3. This is a known limit.
* The injection strobes, the reset synchronizers and the logs themselves
  are left out. A stuck set reset holds its sequencer copy at 0, which the
  sequencer compare logs once the walk leaves state 0.

The log is a diagnostic and is not voted. It is reset by the majority of
the three core reset synchronizers, so that an injected reset of set ``k``
does not clear the log that would show it. An upset of a log register
changes only what ``TOP_LOG``, ``STATUS`` bit 11 and ``irq`` report, until
the next ``CLEAR``. A false flag with a count of 1 cannot be told from a
single upset of a copy. An upset of the count's top bits can show a count
far above the number of disagreements. It never reaches the voted state or
the results.

Injection reaches every compared bit. ``INJ_TOP`` target 5 reaches
sequencer state bits 128 to 142 (bit numbers 0 to 14) and ``busy`` (bit
number 15), which target 3 (bits 0 to 127) and target 4 (the 20 control
bits) leave out. The hold option lets the testbench hold any of them at a
wrong value.

``ID`` reads 0x5743_4E03, against 0x5743_4E02 in release 1.0. Release 2.0
keeps the value of releases 1.1 to 1.3, which carried the same logs as a
change to release 1.0's layout. Its register map and everything seen at
the ports equal theirs, so software has nothing to tell apart. Releases
2.1 and 2.2 keep it too. Release 2.2 mends the capture's end and the weight
store's reset in the top's RTL, and changes no register or field. The views
differ, and the hand-off manifest names the release of each.

The logs add 42 registers to the top: three logs of 11 (flag, count, the
registered compare and the delayed clear), a hold and a target 5 strobe for
each set, and a copy of ``IRQ_EN`` bit 5 for each set. They are scan flops
on ``core_clk`` like every other register of the top, and the top's chains
32 to 35 take them like any other. The chain lengths are those of the scan
report.

The three copies of ``IRQ_EN`` bit 5 follow the rule of the configuration
copies. Each set has its own ``majority_voter`` of the three copies, and its
copy reloads from that vote unless ``IRQ_EN`` is written. The read of
``IRQ_EN`` and the ``irq`` term take the vote of set 0, as the configuration
fields do. A single vote for all three copies would let a transient on its
output at a clock edge load the same wrong value into every copy, which no
later vote corrects. Synthesis keeps these voters as modules like every
other voter, and keeps ``vote_log`` and ``vote_compare`` as modules too, so
that the floorplan finds each part of a log by its hierarchy.

Placement of the logs
---------------------

Each log compares 164 bits of its set with their votes. The copies and
votes of the sequencer state lie across the whole band, 638 to 876 um wide.
Each log is split by its hierarchy into three parts, and each part is
placed where its inputs lie:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - region
     - place
   * - sequencer compares
     - ``u_vote_log<k>/u_state/*``
     - ``set<k>``, the set's band
     - each on the vote that it reads
   * - result FIFO control compares
     - ``u_vote_log<k>/u_control/*``
     - ``result<k>``, result copy ``k``'s box
     - beside the control copy and its vote
   * - registers, count, ``busy`` compare and the OR that joins the groups
     - the rest of ``u_vote_log<k>/*``
     - ``log<k>``, a box of its own
     - in the common column at the band's east edge, level with the band's
       middle

The sequencer compares belong in the band. Every copy net there already
reaches the voters of its bit, so a compare at the vote adds only short
stubs to the nets that it reads. Global placement leaves a compare between
its copy register and its vote, which can stand 300 um apart, so the
placement step moves each compare onto the driver of its vote and holds it
there while the placement is improved for wire length. The floorplan check
fails a compare more than 100 um from its vote. A compare outside the band would lengthen
those nets by up to 500 um, and the OR would run out of the band and back.
Release 1.1's trials with part of the compares in the common column missed
setup by 4.7 to 5.8 ns at the slow corner (release notes, Release 1.1).

The log box is 16 rows (60.48 um) tall and as wide as its part of the log
needs at 50% utilization, with the registers counted as the padded scan
flops that replace them, as for the result copies' boxes. The log is no
part of the voted state, but its box keeps its cells with their set. It
abuts its band's east edge and lies within the band's rows, and the strips
between the bands are 22.68 um, so no cell of one set lies within 20 um of
another set's band.

The room comes from the common column. The sequencer compares take about
3,300 um2 of each band, and with a column of 240 um the bands would stand
at 50.3 to 50.6% by the floorplan measure, past the half full that their
detailed routing needs. A taller spine cannot give the room: one more
height step of 15.12 um would take the die to 2292.96 x 2283.12 um,
5,235,103 um2, over the locked area of 5,200,434 um2. The column is
therefore 206 um wide (x 1302.24 to 1508.48 um) where it was 240 um, and
each band gains 34 um. It still holds the read registers' fan-out to the
three decoders, the drain path, the result copies' boxes and the log boxes.

The floorplan report of the top at commit b8a1929 gives:

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - cells
     - area (um2)
     - utilization
   * - set 0 band
     - 426.72 to 1302.24
     - 1296.54 to 1496.88
     - 5,630
     - 84,768.8
     - 48.3%
   * - set 1 band
     - 426.72 to 1302.24
     - 1073.52 to 1273.86
     - 5,643
     - 84,854.0
     - 48.4%
   * - set 2 band
     - 663.84 to 1302.24
     - 771.12 to 1050.84
     - 5,736
     - 85,530.8
     - 47.9%
   * - log 0
     - 1302.24 to 1337.28
     - 1368.36 to 1428.84
     - 44
     - 851.0
     - 40.2%
   * - log 1
     - 1302.24 to 1337.28
     - 1145.34 to 1205.82
     - 44
     - 851.0
     - 40.2%
   * - log 2
     - 1302.24 to 1337.28
     - 880.74 to 941.22
     - 44
     - 851.0
     - 40.2%

The log boxes read 40.2% by the floorplan measure, which counts the
synthesized flops without their padding. The floorplan is accepted only
where the top's global route ends with zero overflow before detailed
routing starts, and the run record gives that figure.

Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - reaches
   * - ``core_clk``
     - ``core_clk``
     - 8.333 ns (120 MHz)
     - partitions and all core logic
   * - ``pix_clk``
     - ``cam_pclk``
     - 20 ns (50 MHz), asynchronous
     - camera port and the write side of the pixel FIFO
   * - ``fab_clk``
     - ``hclk``
     - 16.667 ns (60 MHz), asynchronous
     - AHB-Lite port and its side of the handshake

Crossings:

* pixel to core: an 8-entry asynchronous FIFO with Gray pointers, described
  below with its resets.
* fabric to core: a four-phase request and acknowledge handshake through
  two-flop synchronizers, the address and data held stable while the request
  is up. ``hresetn`` does not reach the core side. The request falls with it,
  and the core side finishes its four phases within the minimum reset. The
  address and data have no reset, so a request that the core side has
  already seen is carried out whole, and the register file never sees an
  access cleared between two of its edges.
* ``irq``: a level raised in the core domain, synchronized into the fabric
  domain.

Each reset asserts asynchronously and is released through a ``reset_sync``
in its own domain. ``test_mode`` selects the raw reset port instead of the
synchronizer output. The one exception is the AHB port itself: the fabric
releases ``hresetn`` in step with ``hclk``, as AHB-Lite provides, and a master
may start a transfer in the first cycle after it. The port's registers take
``hresetn`` directly, so that transfer is not lost in a synchronizer; the
rest of the fabric domain uses the synchronized reset.

The registers that drive the weight macros' pins are cleared by the core
reset at a clock edge instead: the host write strobe, the store injection
arm, and each sequencer copy's weight read request and address. They take
the synchronized reset as a clear at its first core clock edge. The write
address, write data and injection bit numbers are read only with their
strobe and have no reset. The weight macros keep their contents through a
core reset, so no pin of theirs moves between clock edges when the reset
arrives, and a host write that the register file accepted before the reset
is performed whole.

Pixel FIFO and its resets
-------------------------

The camera port and the write side of the pixel FIFO run on ``pix_clk``.
They are reset by ``cam_rst_n`` or by the core reset, asserted at once and
released through the pixel domain's ``reset_sync``. The read side and the
line writer run on ``core_clk`` and only the core reset clears them at once.
The camera reset reaches them as a level through a two-flop synchronizer
(``camera_reset_core``), and they act on it at a core clock edge:

* while the level is 1, the FIFO shows empty and the line writer takes no
  word;
* in the first cycle of the level the line writer drops the line in
  progress, and the edge that ends that cycle clears the read pointer. It
  stays 0 until the level falls.

We keep the camera reset off the read side's asynchronous reset because the
line writer runs on through a camera reset. An asynchronous clear of the
read pointer or of a word inside a flop's setup and hold window could let
the line writer take a garbled word as valid, and a garbled end marker
could close a cut line as whole.

The write pointer is still cleared at once by the camera reset. For a cycle
its image in the core can then show a mix of old and new bits, which would
read as stale words. The write pointer therefore crosses through four core
stages (a two-flop synchronizer and two more registers), two more than the
camera reset level. The level is then up no later than the first wrong
pointer, as long as ``cam_rst_n`` reaches its synchronizer less than two
core periods after the write pointer changes (16.7 ns less the flop's setup
and hold window). The functional constraints hold the path from the pin to
that synchronizer to 11 ns (a 20 ns maximum delay less the 9 ns input
delay), and the write pointer changes only after the pin, so this holds
with more than 5 ns to spare.

The stored words have no reset. A push reserves its slot at one ``pix_clk``
edge and stores the word at the next, the edge that also moves the
published pointer, through a one-hot register of slot enables. A reset at
any phase can only clear those enables, so no slot that holds an unread
word is ever written, and every word that the core can see stays intact
until the read pointer is cleared.

When ``cam_rst_n`` is released, the write side leaves reset at the second
``pix_clk`` edge and the level falls two or three core cycles after the
pin, in either order. The write pointer and its image in the core have been
0 since about 45 ns after the assertion, and the read pointer since the
first cycle of the level, so the first word written after the reset is the
first word read.

Clearing the read pointer changes several bits of its Gray code at once. It
happens within 40 ns of the assertion, while the write side is still held in
reset together with its own image of the read pointer, so the step is never
taken as a pointer.

The core reset clears both sides at once, the write side and the camera
port through the pixel domain's ``reset_sync``. This is safe because the
same edge clears every core register that reads the FIFO, the write
pointer's image included, and it clears the write side even while the camera
holds its clock.

What a reset of one domain alone does
-------------------------------------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``core_rst_n``
     - all core logic: configuration, sequencers, copies' registers, logs,
       status, the result FIFO, both sides of the pixel FIFO, the camera
       port, the core side of the handshake
     - SRAM contents, with a weight write accepted before the reset
       performed whole (the weights stay, but the configuration must be
       written again)
   * - ``cam_rst_n``
     - the camera port and the pixel FIFO's write side at once. Two or three
       core cycles later the line writer drops the line in progress and the
       FIFO's read pointer is cleared.
     - everything else. Words written before the reset may still be taken
       in those cycles. An armed capture restarts at the next frame start,
       unless it has ended ("Convolution engine: interface", Where
       requests meet).
   * - ``hresetn``
     - AHB port, and the request that it raises
     - everything else; an access cut by the reset may or may not have been
       performed, but never in part

Every reset must be held asserted for at least 100 ns, five periods of the
slowest clock (``pix_clk``). Assertion acts at once in the reset's own
domain, except on the weight macros' pins, which the core reset clears at
its first core clock edge, and the core reset also acts at once in the pixel
domain. In every other domain that a reset reaches through a synchronizer,
it acts at the second or third clock edge. 100 ns covers two cycles of every
clock, the handshake's four phases and the 45 ns in which the pixel FIFO
settles after a camera reset, with room to spare. While the logic behind a
port is in reset, the port accepts no transfer: the register port answers
with an error response, the camera port drops pixels and ``res_valid`` stays
low.

Scan
====

In the ``shift`` mode all three clock ports carry the 25 MHz scan clock and
``scan_en`` and ``test_mode`` are 1. Every flop is a scan flop
(``sg13g2_sdfrbp``), and clock gates (``sg13g2_slgcp_1``) take ``scan_en``
on their test input. Each partition has eight chains (``scan_in[7:0]``),
kept within one copy's region where possible, and the top has four of its
own, so the block's ports carry 36 chains: partition ``p`` owns chains
``8p`` to ``8p+7`` and the top chains 32 to 35. A chain changes clock domain
only through a lockup latch (``sg13g2_dllrq_1``), and no chain ends on a
synchronizer's first stage.

Floorplan
=========

Sizes here are the first plan's estimates, made before any synthesis. The
outlines are derived from the frozen netlists (Outlines).

.. list-table::
   :header-rows: 1

   * - item
     - estimate
   * - partition cells
     - 17,000, about 250,000 um2 with scan
   * - partition macros
     - 3 x 416.64 x 191.34 um = 239,000 um2
   * - partition core at 52%
     - about 940,000 um2, 1188 x 792 um (3:2)
   * - top's own cells
     - 12,000, about 170,000 um2
   * - top macros
     - 2 x 512x32, 2 x 512x64, 1 x 512x16, 505,000 um2
   * - die
     - about 2410 x 2190 um

Utilization is the area of the standard cells and macros over the core
area, as placed before the clock tree, without padding.

Outlines
--------

RTL freeze is declared again with the RTL of commit 5e6dbd6, which has three
lanes, the camera reset that reaches the pixel FIFO's core side only through
its synchronizer, and the result FIFO's upset target. From here on an RTL
change needs a reason from a report, a review row or a failing test, named
in its commit and its run record. The first freeze (commit d0e388d, four
lanes) ended with the sizing rule of Revision 2 of the plan and the two
pending rows that the reset and upset changes close. The outlines below are
derived from the frozen netlists and fixed in the flow's settings.

Release 2.0 freezes the top's RTL again at commit d2fb5a5, which adds the
disagreement logs of the top. The partition's RTL stays that of 5e6dbd6.
Both outlines stand, because the top's area is locked and the logs fit in
it (Placement of the logs).

Partition: the netlist holds 219,009 um2 of standard cells and three SRAMs
of 239,160 um2, 458,169 um2 in all. At 52% that asks for 881,094 um2 of
core. The outline search takes heights in steps of 15.12 um and widths of
two strap offsets of 12.48 um plus whole TopMetal1 pitches of 50.4 um, so
VDD and VSS straps map onto themselves under mirroring, and keeps the aspect
within 0.05 of 3:2. It picks 51 steps and 22 pitches, 1133.76 x 771.12 um.
The core keeps one row at each edge clear, 763.56 um of rows, at 52.93%
utilization and aspect 1.470.

Inside it, from the pin edge: the common band of 37.8 um (10 rows), copy 0
(60 rows, 226.8 um), a 22.68 um strip (6 rows), copy 1, a strip and copy 2.
The strips are 22.68 um, the smallest whole number of rows above 20 um.

Top: two partition widths and a channel of 25.44 um give 2292.96 um; the
channel is the smallest at least 20 um for which the east partitions start a
whole number of strap pitches from the west ones (1159.2 um = 23 x 50.4 um),
and stays under 30 um. Two partition heights and a spine of 725.76 um
(48 x 15.12 um) give 2268.00 um. The die is 2292.96 x 2268.00 um,
5,200,433 um2, and the core is the whole die, since no ring is drawn.

The first plan's spine of 635.04 um held the set bands at 48 to 49% with
the wider four-lane partitions. With the die about 100 um narrower the same
spine put them at 55%, so it takes six more steps, and the bands were at
48.2 to 48.4% before the logs. Release 2.0 keeps this spine, since one more
step would pass the locked die area. The logs' room comes from the common
column, now 206 um wide, and the bands stand at 47.9 to 48.4% with them
(Placement of the logs).

The east partitions' pin clusters reach 29 um under the weight data
macros, whose corners at the spine edges overflowed in global route. The
macros stand eight rows (30.24 um) in from the spine edges, and release
1.0's global route passed with no gcell edge short of tracks.

Partition
---------

* A 3:2 rectangle at 52% utilization. Its height is a multiple of 15.12 um
  (rows of 3.78 um and the reserved-track period of 1.68 um) and its width
  and strap offset are symmetric under mirroring, so mirrored instances keep
  rows, tracks, reserved tracks and TopMetal1 straps on the top's grid.
* Three copy bands, exclusive regions stacked from the pin edge, copy 0
  nearest it, with a 20 um strip between neighbours that holds no copy cell.
  Each band holds its copy's SRAM at its west end, pin edge towards the
  band's logic.
* The common part lies in a band of at least 30 um along the pin edge.
* All ports sit in a cluster at the east end of the pin edge, with the clock
  pin.

Top
---

* ``u_part0`` above the spine at the west (R0), ``u_part1`` above at the
  east (MY), ``u_part2`` below at the west (MX), ``u_part3`` below at the
  east (R180), so every pin cluster faces the spine next to the die centre.
  The channel between partitions is at least 20 um (25.44 um), within the
  limit of 30 um.
* The spine, 725.76 um tall, holds the two line buffers stacked at its west
  end with the camera port and line writer between them, and the weight
  store's two 512x64 macros stacked at its east end with the read registers
  and decoders between them. The 512x16 check macro abuts the south line
  buffer, because at the east end it would lie under an east partition's pin
  cluster or close the way from the read registers to the decoders. The
  centre holds the register port, the configuration, the three sequencers,
  the broadcast registers and the tile loader, in three set bands with
  strips of 22.68 um between them.
* A common column, 206 um wide, lies between the bands and the weight
  store. It holds the read registers' fan-out to the three decoders, the
  drain path, the result FIFO's three control boxes beside the result pins,
  and a box for each set's log at its band's east edge.
* The clock pin is on the west edge at the spine, with the root delay
  beside it in the common region. The trunk runs along the spine to the
  centre, where short branches reach the four partition clock pins.

Power grid and layers
---------------------

* Signals use Metal1 to Metal5. The grid is Metal1 followpins, TopMetal1
  vertical straps and Metal5 straps over the SRAMs, whose supply pins run
  vertically on Metal4. TopMetal2 is the chip's; the block draws none.
* One Metal5 track in four across the whole outline is reserved for chip
  routing and blocked at both levels. Metal5 tracks are laid at 0.42 um with
  offset 0, and partition origins lie on the top's 1.68 um grid.
* Rows are 3.78 um, nine Metal5 tracks, so successive rails step through
  every phase of the reserved-track period. A direct stack from a rail to
  TopMetal1 would land on or beside a reserved track for most rails, so each
  TopMetal1 strap has a narrow Metal4 bar under it: the rails join the bar
  through Via1 to Via3, and Via4 and TopVia1 sit only on the middle tracks
  between reserved ones.
* Partition and top use the same TopMetal1 pitch and offset; the top's
  straps run over the partitions' and join them.
* Clock trunk nets, from the block pin to the last buffer level, route on
  Metal4 and Metal5 with a non-default rule, around the reserved tracks.
* Scan flops, clock gates and four-input muxes get one site of padding on
  each side. The kit has no full-adder cell, so that part of the rule
  matches no cell.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - budget
     - split
   * - clock insertion, 5.1 ns
     - every core register and SRAM clock pin at most 5.1 ns and their mean
       at least 4.6 ns, flat across the partitions; about 2.7 ns of it is
       root delay ahead of the trunk's first branch, the partition pin to its
       own registers and SRAM clocks at most 2.4 ns
   * - result stream sinks
     - 4.95 to 5.1 ns, the result FIFO's control copies included
   * - core skew, 0.7 ns
     - inside a partition 0.25 ns, between the four partition pins 0.10 ns,
       the top's own sinks within 0.15 ns of the partitions' mean except the
       result stream's, which keep to their window
   * - static IR drop, 3%
     - partition 1.0%, top 2.0%
   * - cells
     - partition 17,000 synthesized and 21,800 as placed, top 23,500 from
       its synthesis (first planned 12,000, ceiling 24,000) and 32,600 as
       placed, in all about 93,000 synthesized and 119,700 as placed
       against the first plan's 80,000 (release 2.0), the top 23,503 from
       its synthesis at f4ce8d9 in release 2.1
   * - workload power, 72.3 mW
     - partition about 12.0 mW, top's own cells about 23.0 mW, block about
       71.0 mW (see Power)

Clock figures are late arrivals at the slow corner with the 5% derates,
over the extracted layout.

The CPU and memory subsystem beside the block are balanced to 5.1 ns, so
the core tree is placed just under that figure. The added delay sits at the
root, between the clock pin and the tree's root buffer, where every core
path shares it. With 5% early and late derates and no common-path pessimism
removal, 2.7 ns of shared delay would cost about 0.27 ns of setup at the
slow corner and 0.12 ns of hold at the fast corner on every core path.
Removal is therefore turned on in every timing run of the flow, in the flat
timing and in the timing views, and each of them stops when it finds it
off.

Only the result stream meets the neighbours' clock. A result register
anywhere in the 0.7 ns skew window would lose up to 0.6 ns of ``res_ready``
setup or 0.2 ns of ``res_*`` hold against them, so its registers sit in a
window at the top of the tree. The ports are also timed at both corners
against a clock that carries the neighbours' latency: 5.1 ns at the slow
corner, and at the fast corner 5.1 ns times the block's own tree ratio
(mean arrival fast over slow). The 5% derates stay on the block's whole
tree there, since none of it is shared with the neighbours.

The neighbours may have been balanced to release 1.0's tree, whose ratio of
0.434 puts their fast latency at 2.213 ns, and the worst ``res_*`` hold of
release 1.0 there was +0.043 ns. A new tree whose ratio is 2% lower would
pass against its own figure and miss against neighbours built to
2.213 ns. The fast corner is therefore timed at both latencies, the one
from the tree's own ratio and 2.213 ns, and the ports must meet both.

The constraints time the result outputs against the tree's own mean, so the
ECO holds them 0.15 ns later than the constraints ask, which covers
neighbours built to 2.213 ns at the fast corner.

The top's own sinks must lie within 0.15 ns of the partitions' mean at
every corner, so they may spread over 0.3 ns at most. Routing delays each
sink by 0.28 to 0.44 ns against the tree's estimate, and in the first
layouts of release 2.0 it spread them from 0.2 ns estimated to 0.32 to
0.36 ns. Two steps hold them together:

* The tree step lifts early branches of the top's own registers and SRAM
  clocks to within 0.08 ns of the latest, with a buffer ahead of each
  branch that is sized up, or taken out, where it would pass the latest.
* Each ECO round trims early branches on the routed arrivals to within
  0.2 ns of the latest, with the trim that keeps the result stream in its
  window.

The partitions' entry cells then centre the partitions' mean on the top's
sinks. A round can size them, put a cell ahead of them, or size or take out
a cell that an earlier round put there.

Synthesis gives one clock gate to each enable, and the ``INJ_TOP`` target
registers of all three sets shared one. The tree step copies such a gate
for each set, in the set's band beside its registers, so that no clock gate
serves two sets and no gated tree spans the bands.

In ``shift`` mode one tester clock drives all three clock ports, so the
``cam_pclk`` and ``hclk`` trees are delayed at their roots to the core
tree's mean arrival as well.

The core period of 8.333 ns leaves about 7.7 ns for logic and wire at the
slow corner after 0.25 ns of setup uncertainty and 5% derates. The SRAM
read (6.4 to 6.6 ns clock to ``A_DOUT``) therefore ends in a register at the
macro's pins, and the accumulator loop (the other copies' accumulators up to
about 520 um away, the vote, the 20-bit add and the hold mux) is about 5 ns.

Cell counts
-----------

The first plan's 80,000 cells are counted as placed, as the standard cells
of the final layouts of four partitions and the top, without fill, decap
and tap cells and without the SRAMs. Synthesis gives the first count of
each level, and placement, the clock trees, the repairs and the ECO add to
it.

As synthesized
~~~~~~~~~~~~~~

``LANES`` is the one sizing knob of the partition. At three lanes a
partition synthesizes to 17,386 standard cells against the planned 17,000,
where four lanes gave 19,465.

The top's first estimate of 12,000 cells did not count the triplication of
the sequencer, the broadcast registers and the result FIFO control, nor the
protection of the weight store and line buffers. Its planned size is
therefore taken from its synthesis, unit by unit, with no function padded or
cut. The table comes from a synthesis that keeps every unit apart
(``make unit_cells``), whose total was 2.6% above the flat netlist of its
time (22,277 cells). The released flat netlist holds 22,253.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - what drives the count
   * - three layer sequencers
     - 6,402
     - 143-bit voted state each, walk counters, tile address adders
   * - register file
     - 4,982
     - three voted copies of the configuration and eight layer descriptors
   * - weight store
     - 3,037
     - SECDED decoders, one per set, and the read registers
   * - three broadcast sets
     - 2,223
     - weight and command broadcast registers, 148 bits each
   * - result stream
     - 1,964
     - 16-entry FIFO of 37 bits and three voted control copies
   * - tile loader
     - 1,853
     - column and partition address arithmetic
   * - line writer, pixel FIFO, line buffers
     - 1,408
     - capture window, Gray pointers, SECDED encoders
   * - register port, handshake, camera port, resets, voters
     - 663
     -
   * - glue at the top
     - 321
     - port buffers and partition pin fan-out
   * - total
     - 22,853
     -

With four partitions of 17,386 cells and the top's 22,253, the block holds
91,797 cells as synthesized, against the first plan's 80,000.

As placed
~~~~~~~~~

The growth from synthesis to the final layout is measured on the released
layouts (partition at 457c99e, release 1.0's; top at 3e76a70, release
2.0's) with ``make measure_cells``. It takes every cell of the final DEF
that the level's synthesized netlist lacks and classes it by the name and
master that the flow gave it. Synthesis buffers that a repair took out
count against the growth. The measurement fails when a cell fits no class
or the classes do not add up to the difference of the two counts. The scan
flops replace synthesis flops under their own names (1,336 in a partition,
4,086 at the top), so the swap adds no cell.

.. list-table::
   :header-rows: 1

   * - class
     - partition
     - top
     - block
     - what drives it
   * - fanout buffers
     - 1,433
     - 1,581
     - 7,313
     - the library's fanout limit of 8, and at the top 4 buffers that take
       the partition pins off the core resets' trees
   * - slew, load, capacitance and wire length buffers
     - 1,374
     - 2,775
     - 8,271
     - the repair's slew limit of 0.6 ns (partition) and 1.5 ns (top), and
       the weight broadcast across the spine
   * - setup rebuffering
     - 712
     - 2,301
     - 5,149
     - setup repair to its margin, at the top with more area allowed for
       slack, and the two tie nets of the SRAMs' test pins
   * - port buffers
     - 617
     - 168
     - 2,636
     - a buffer beside every switching port
   * - scan-out buffers
     - 3
     - 1
     - 13
     - the scan stitching's buffers at the scan outputs, those that setup
       repair kept
   * - clock tree buffers and inverters
     - 253
     - 1,044
     - 2,056
     - leaves of at most 8 sinks, clock gates, the balance of the top's own
       sinks to the partitions
   * - root delay cells
     - 0
     - 5
     - 5
     - the core tree held just under the neighbours' 5.1 ns
   * - clock balance cells
     - 0
     - 19
     - 19
     - the pixel and fabric trees delayed to the core tree for shift mode
   * - partition clock entry cells
     - 0
     - 8
     - 8
     - the partitions' mean held within 0.15 ns of the top's own sinks
   * - result stream lift cells
     - 0
     - 153
     - 153
     - the result stream's sinks lifted towards their window at the tree
   * - top sink lift cells
     - 0
     - 64
     - 64
     - early branches of the top's own sinks lifted at the tree
   * - clock branch trim cells
     - 0
     - 73
     - 73
     - the result branches and the top's own branches trimmed after
       routing
   * - clock gate copies
     - 0
     - 2
     - 2
     - a gate of the three sets' ``INJ_TOP`` target registers copied for
       each set
   * - hold buffers
     - 16
     - 1,178
     - 1,242
     - the repairs' hold margins, and at the top the result window, the
       weight SRAMs' data pins and the camera inputs
   * - tie cells
     - 330
     - 61
     - 1,381
     - a tie of its own for each constant pin, in the partition those of
       the SRAMs' test port
   * - lockup latches and their ties
     - 0
     - 6
     - 6
     - chains that change clock domain
   * - antenna diodes
     - 0
     - 75
     - 75
     - the antenna rule with the repair's ratio margin, and 2 at pins that
       sign-off's check flags
   * - synthesis buffers taken out
     - -350
     - -410
     - -1,810
     - setup repair and the scan-out stitching
   * - growth
     - 4,388
     - 9,104
     - 26,656
     -

The block column is four partitions and the top. A partition grows by a
quarter and the top by two fifths.

We take the planned size as placed from the synthesized size and the
growth by class, rounded up to the next hundred.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - growth
     - as placed
     - planned as placed
   * - partition
     - 17,386
     - 4,388
     - 21,774
     - 21,800
   * - top's own cells
     - 23,459
     - 9,104
     - 32,563
     - 32,600
   * - block, four partitions and the top
     - 93,003
     - 26,656
     - 119,659
     - 119,700

The measurement counts 23,459 cells in the top's synthesized netlist, where
synthesis reports 23,468. Release 1.0's top had 22,253 synthesized and
31,223 as placed.

Release 2.1 keeps the top's RTL, and its synthesis reports 23,503 cells at
f4ce8d9 (see Power, Cells). The table above stays that of release 2.0.

The first plan's 80,000 missed the synthesized size by 13,003 cells, most
of them at the top, and left out the growth.

What drives the growth
~~~~~~~~~~~~~~~~~~~~~~

The measurement also follows every repair tree up to the net that
synthesis gave it, and every chain of hold buffers down to the cell that it
delays. The figures in parentheses are its counts on release 1.0's layouts
(partition at 457c99e, top at 2755ab5). Release 2.0's top was not analysed
again this way; its classes are in the table above.

* Fanout. The library allows 8 loads on a net, so every wider net becomes a
  tree. In the partition the largest trees start at copy registers, which
  their own copy's logic and the voters of all three copies read: the
  weight registers (354), the accumulators (156) and the results (144). At
  the top they start at the register file's configuration copies (422) and
  the sequencers' state (143).
* Slew and load. The repair works to 0.6 ns in the partition and to 1.5 ns
  at the top, under the library's 2.5 ns. In the partition the copy reset
  (287) and ``scan_en`` (212) reach every register of the copies. At the
  top the broadcast registers' weight bits (627) reach the set pins of all
  four partitions, which is the weight broadcast to twelve copies across
  the spine, and ``scan_en`` (506) reaches all 4,044 scan flops. The wire
  length buffers are mostly on the scan inputs (55).
* Setup rebuffering. Setup repair after the clock tree, to a margin of
  0.05 ns, takes buffers out and puts others in (806 out and 732 in at the
  partition). Besides the copies' gates (239), its largest trees in the
  partition start at the SRAM read registers (194). At the top 347 of its
  cells sit on the two tie nets of the SRAMs' test pins, because 711 of
  the pins on those nets found no room for ties of their own and stayed on
  the two ties from synthesis.
* Clock trees. Leaves drive at most 8 sinks, the library's fanout limit.
  The partition's 1,339 sinks take 201 leaves and 253 cells in all. The
  top's three trees hold 1,420 cells for its 4,044 registers, where leaves
  of eight would need about 510. The core tree alone has 947 leaves for
  3,825 sinks, about four a leaf: each of the 192 clock gates starts a
  subtree of its own, and the result stream's 653 sinks are kept on
  branches of their own for their window. Its paths are 5 to 14 levels
  deep, as it balances the sinks behind the gates and inside the
  partitions (whose own trees take about 1.3 ns) against the others.
* Root delay, balance, entry, lift and trim cells. These hold the clock
  budgets: the core tree just under the neighbours' 5.1 ns, the other two
  trees at the core tree's mean in shift mode, the partitions against the
  top's own sinks, and the result stream's sinks in their window.
* Hold. The repairs keep 0.10 ns of hold slack at the clock tree and
  0.08 ns in the top's ECO, and after routing only the fast corner still
  missed it. At the top the chains end at the result FIFO entries (201),
  whose clocks sit at the top of the tree, at the data pins of the two
  weight data SRAMs (126 and 119) and at the camera port's data registers
  (103). The camera's inputs are timed at the pin, while the port's
  registers sit behind the pixel tree's balance delay, and the worst of
  them missed hold by 4.339 ns before the repair. The clock tree step
  inserted 402 hold buffers, global route 194 and the first ECO round 479,
  after the trim had lifted the result sinks that sat below their window
  (526).
* Tie cells. The placement's repair gives each constant pin of the SRAMs'
  test port a tie cell of its own (330 in a partition).

Which classes can be cut
~~~~~~~~~~~~~~~~~~~~~~~~

Two classes hold neither a limit nor a margin. Together they are 1,667
cells of the block, less the few ties that would serve groups of pins:

* The partition's tie cells, 1,320 in the block. The test pins are static,
  and neighbouring pins of one macro can share a tie.
* The 347 buffers on the top's two tie nets, which a tie beside each
  macro's test pins would replace.

Neither was tried, and both need the placement's repair to keep ties that
it now splits or buffers.

The port buffers hold no timing margin either. They give every pin of the
hand-off views the load and drive of one small buffer, whatever the
placement does inside, so they stay.

The other classes cannot be cut without giving something up:

* Fanout buffers and the leaf size of the clock trees keep the library's
  fanout limit.
* Slew and load buffers keep the repair's slew limits, which are set below
  the library's 2.5 ns and so hold a margin of their own.
* Setup rebuffering and the hold buffers keep the setup and hold margins
  of the repairs and the ECO. The camera port's hold chains would go only
  with another way to balance the pixel tree for shift mode.
* Root delay, balance, entry, lift and trim cells keep the clock budgets
  and the result stream's window with its trim margins.
* Antenna diodes keep the antenna rule and its ratio margin, lockup
  latches keep the scan chains shifting across clock domains, and the
  scan-out buffers drive the scan ports.

Power
=====

Release 2.1 draws less power on the same function, ports, register map,
outline and timing. In the partition, the voted registers that hold their
value are clocked through gates. At both levels the clock leaves are sized
to their load. The top keeps release 2.0's RTL, because every layout of the
top with gates of its own failed to route as well as release 2.0's.

Goal
----

The figure is the sign-off's workload power. It is computed on the final
netlist over the extracted parasitics at the typical corner, mode
``func``, with the activity of the gate-level workload run between the
times that the testbench prints as ``busy_from_ns`` and ``busy_to_ns``. A register behind
a closed gate therefore draws no clock power in that figure. The top's
figure is its own cells plus four times the partition's own run.

Release 2.0 drew 80.36 mW: 13.84 mW a partition (13.838) and 25.01 mW of
the top's own cells, from the sign-off runs of 15b7fae in the run record
"2026-12-27: release 2.0 workload power". Release 2.1 must draw at least
10% less, so the block's goal is at most 72.3 mW. It stands as a goal on
``power_mw`` in the top's sign-off configuration.

The partition's figure is reported by the partition's runs and is not a
goal of its sign-off. A partition that misses its share by a little
therefore leaves neither the partition nor the top open, as long as the
block stays at or under 72.3 mW.

Budget
------

The partitions carry most of the saving, about 1.9 mW each and 7.5 mW for
the four, from their gates and leaves. The top's share, about 2.1 mW,
comes from its leaves alone. Two layouts set the budget, both with
``signoff run --only`` and its power check:

* The partition's first layout with its gates and 150 ps leaves (RTL of
  1c7d741, run ``p21_run1``) drew 11.959 mW, with +0.69 ns of setup and
  +0.065 ns of hold.
* A layout of the top with release 2.0's RTL and 150 ps leaves (run
  ``t21_run1``) drew 22.86 mW of its own.

The budget rounds these up. The measured figures of release 2.1 are in its
run record.

.. list-table::
   :header-rows: 1

   * - level
     - release 2.0, mW
     - budget 2.1, mW
     - release 2.1
   * - partition
     - 13.838
     - 12.0
     - see the run record
   * - four partitions
     - 55.354
     - 48.0
     - see the run record
   * - top's own cells
     - 25.009
     - 23.0
     - see the run record
   * - block
     - 80.363
     - 71.0
     - see the run record

The partition's budget by class follows ``p21_run1`` with 0.04 mW to
spare. Its flip-flops save 0.91 mW, about the 0.898 mW that release 2.0
spent on the 198 flops now behind the new gates, and its leaves save
0.57 mW.

.. list-table:: Partition
   :header-rows: 1

   * - class
     - release 2.0, mW
     - budget 2.1, mW
     - release 2.1
   * - flip-flops
     - 5.706
     - 4.80
     - see the run record
   * - clock gates
     - 0.044
     - 0.06
     - see the run record
   * - clock root and trunk
     - 0.727
     - 0.48
     - see the run record
   * - clock leaves
     - 1.700
     - 1.13
     - see the run record
   * - repair buffers
     - 2.586
     - 2.48
     - see the run record
   * - other logic
     - 2.394
     - 2.37
     - see the run record
   * - SRAM macros
     - 0.681
     - 0.68
     - see the run record
   * - total
     - 13.838
     - 12.00
     - see the run record

The top's RTL is release 2.0's, so its budget by class keeps release
2.0's figures and puts the whole saving on the leaves. The split by class
of ``t21_run1`` was not tabulated, because that run counts the partitions
by their timing views only and the power table needs their figure.

.. list-table:: Top's own cells
   :header-rows: 1

   * - class
     - release 2.0, mW
     - budget 2.1, mW
     - release 2.1
   * - flip-flops
     - 11.830
     - 11.83
     - see the run record
   * - clock gates
     - 0.368
     - 0.37
     - see the run record
   * - clock root and trunk
     - 1.526
     - 1.53
     - see the run record
   * - clock leaves
     - 4.614
     - 2.60
     - see the run record
   * - clock root delays
     - 0.069
     - 0.07
     - see the run record
   * - partition clock entries and leads
     - 0.139
     - 0.14
     - see the run record
   * - top sink lifts
     - 0.243
     - 0.24
     - see the run record
   * - result stream lifts
     - 1.219
     - 1.22
     - see the run record
   * - clock trims
     - 0.062
     - 0.06
     - see the run record
   * - repair buffers
     - 2.632
     - 2.63
     - see the run record
   * - other logic
     - 1.175
     - 1.18
     - see the run record
   * - SRAM macros
     - 1.133
     - 1.13
     - see the run record
   * - total
     - 25.009
     - 23.00
     - see the run record

Gating rule
-----------

The rule stands for the whole design. In release 2.1 it is applied in the
partition only. A register may be clocked through a gate (``clock_gate``, a
``sg13g2_slgcp_1`` with ``scan_en`` on its test input, so that every gated
flop shifts in scan mode). The rule keeps release 2.0's next-state
function in every state, so an upset is still scrubbed at the next edge:

* The enable must be true in every cycle in which release 2.0's next state
  differs from the present value. For a voted register that holds its vote
  this is a load, an injection flip, or its copy differing from its own
  vote.
* A field that changes with no strobe and no disagreement (a flag or
  configuration register that follows an input, a pipe that shifts on its
  own, a valid bit computed from an occupancy) needs a compare of its next
  state with its present value, or stays ungated.
* An enable that is true more often than needed is always allowed.
* Each compare belongs to one copy or one set, reads that copy's or set's
  own vote, and feeds only that copy's or set's gates. No gate or compare
  serves two copies or two sets.
* Register names stay as they are.
* An enable is never registered. A registered enable would open the gate
  one cycle after the copy left its vote, so an upset would last two
  cycles and a log would count two where the interface gives one.
* An enable never takes a log's OR across the band. At the top that OR is
  registered as ``differ_q``, because the votes settle late and the OR runs
  over the whole band (see Disagreement log of the top). An enable may
  share a log's compares of single bits or boundaries.

Enable timing. An enable must reach its gate's enable pin within the
period less the setup uncertainty, the gate's setup time and the clock
delay from the gate to its sinks, since the gate is clocked that much
earlier than its registers. A gate whose enable is late moves down to leaf
level, next to its registers.

The configuration copies (``u_reg_file.g_set[*].copy_q``, 597 flops,
3.07 mW) stay ungated. A compare of their next state with their present
value would cost about 800 cells, against the 532 that release 2.0 left
under the top's ceiling of 24,000, and about 4,600 um2 in the bands, where
about 2% is left under half full. No log compares the configuration
either, so no compare exists to share.

Gated registers
---------------

Each ``mac_copy`` copy of the partition has three new gates. The weight
and read registers were already gated in release 2.0 (``u_weight_gate`` on
``wgt_valid``, ``u_read_gate`` on the voted read).

.. list-table:: Partition, each copy
   :header-rows: 1

   * - register group
     - flops
     - gate
     - enable terms
   * - ``result_q``
     - 48
     - ``u_result_gate``
     - voted result load, injection flip of the result group, result
       compare with the vote (log boundary 8)
   * - ``config_q``, ``clear_q``, ``reload_q``, ``settled_q``,
       ``inject_valid_q``
     - 11
     - ``u_control_gate``
     - ``cfg_relu``, ``cfg_shift`` and ``cfg_clear`` compared with
       ``config_q`` and ``clear_q``, injection flip of the configuration
       group, ``RL_MARK`` start or end in the voted command, reload compare
       with the vote (log boundary 9), ``inject_here``, ``inject_valid_q``,
       and ``settled_q`` still clear
   * - copy log (``flag_q``, ``uncorr_q``, ``count_q``, ``recorded_q``,
       ``boundary_q``)
     - 15
     - ``u_log.u_gate``
     - voted clear, reload start, any boundary mismatch, an uncorrectable
       read, or a boundary held with no record

The copy's ``cmd_q`` and control delay line (``control_q``) follow their
inputs in every cycle and stay clocked, and so do the lanes' ``wrap_q``
flags. Together they are 39 of the 210 holding voted flops (0.209 mW).

No register of the top is gated in release 2.1 beyond the gates of
release 2.0 (the broadcast weight word's ``u_word_gate`` and the weight
store's read registers). Gates were built for the sequencer state, the
result FIFO control copies, the broadcast sets' configuration and
injection registers, the register file's event counters and the logs'
flag and count, and taken out again. Each trial below is a layout of the
top to global route on the same flow. The overflow is in tracks over the capacity that the
layer adjustments leave.

.. list-table::
   :header-rows: 1

   * - top gates in the trial
     - global route overflow
     - detailed route
   * - all ten sequencer gates, then six, with the other top gates
     - 4,292, 4,347 and 4,593
     - did not close at 4,347 and 4,593
   * - sequencer shape gate alone, with the other top gates
     - 3,421 and 5,256
     -
   * - no sequencer gate, with the other top gates
     - 3,710 and 4,722
     - closed in 4 minutes at 3,710
   * - none (release 2.0's top RTL)
     - 3,211 and, in the final configuration, 3,460
     -
   * - release 2.0
     - 3,201
     - closed

From about 4,350 tracks the detailed route did not close, and the top's
gates also added 140 to 320 trunk nets to the tree. The top's RTL is
therefore release 2.0's, file for file, and its share of the saving
comes from its leaves.

Clock leaves
------------

The tree builder sizes the leaves to their load at both levels. It aims
at 150 ps of slew at the slow corner (``clock_leaf_slew`` in the kit
settings), where the libraries' pace of 84 ps took eight-drive leaves for
eight sinks. 150 ps at the slow corner stays under the sign-off's 150 ps
of clock pin slew at the typical corner. Release 2.0's partition leaves
came out with 67 eight-drive and 53 four-drive cells among its 200
leaves, 1.700 mW.

With 150 ps leaves at the top and the root target of 4.43 ns, the latest
result stream sinks ended 26 ps past their window. The core tree's root
target at the top is therefore 4.39 ns (commit f4ce8d9).

Clock lifts
-----------

The result stream's lifts are placed behind the gates of the gated
registers that they delay, so that they stop with the gate. At the top no
result stream register is gated in release 2.1, so this has no effect
there. The top's own sink lifts may take a gated branch whole, because
behind the gates they took 202 cells and trunk nets where release 2.0 took
54, and the top's global route went from 3,211 to 4,347 tracks over
(commit 4264849).

Cells
-----

The top's flat synthesis holds 23,503 cells at f4ce8d9, against 23,468
in release 2.0, which leaves 497 under the ceiling of 24,000. The top's
RTL is release 2.0's and the partition is a box in it, so the 35 cells
come from the partition's new timing views, which change the timing at
its ports.

By unit, in a synthesis that keeps every unit apart (the count of
``make unit_cells``), the two releases differ by a few dozen cells in
single units for the same reason. The table gives release 2.0 at d2fb5a5
and release 2.1 at f4ce8d9.

.. list-table::
   :header-rows: 1

   * - unit
     - release 2.0
     - release 2.1
   * - ``layer_seq`` (three)
     - 6,693
     - 6,771
   * - ``broadcast_set`` (three)
     - 2,223
     - 2,223
   * - glue at the top, ``vote_log`` and ``vote_compare`` included
     - 1,099
     - 1,104
   * - ``reg_file``
     - 4,899
     - 4,896
   * - ``result_stream``
     - 2,069
     - 2,057
   * - other units
     - 6,959
     - 6,959
   * - total, units kept apart
     - 23,942
     - 24,010
   * - flat synthesis (sign-off's count)
     - 23,468
     - 23,503
