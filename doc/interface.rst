Roller-TCMUX interface
======================

Roller-TCMUX is seen from outside through five streams, a frame strobe, a register ring, a BIST port
and the scan ports. This page gives everything that you can observe at the ports and registers, and is
complete enough to build a testbench from. The function behind it (CRC, segmentation, interleaving, rate
matching and multiplexing) follows 3GPP TS 25.212, sections 4.2.1 to 4.2.11, and is described in the
specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 115 MHz in the base revision and 120 MHz in the ECO revision
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously and released synchronously inside the block
   * - ``ring_clk``
     - in
     - Register ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asserted asynchronously and released synchronously inside the block

Every port other than the ring ports, scan ports and resets is sampled and driven on the rising edge of
``clk``. The ring ports are sampled and driven on the rising edge of ``ring_clk``. Every input goes
straight into registers, through at most the logic of its handshake (``spr_ready``, ``ring_in_*`` and
``bist_en``), and every output comes straight from a register.

Each reset is synchronized into its own domain and into the other one. The release takes effect two
rising edges of the domain clock after the port goes high.

MAC stream
----------

The MAC sends one message for every radio frame over a 32-bit AXI4-Stream. A transfer happens on a rising
edge of ``clk`` where ``mac_tvalid`` and ``mac_tready`` are both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``mac_tdata``
     - in
     - 32
     - Header or transport block data
   * - ``mac_tvalid``
     - in
     - 1
     - Word valid
   * - ``mac_tready``
     - out
     - 1
     - Word accepted
   * - ``mac_tlast``
     - in
     - 1
     - Last word of the message
   * - ``mac_tuser``
     - in
     - 4
     - Bit 0 marks the header word, bit 1 the first word of a transport block, bits 3:2 give the
       channel of a data word

The first word of a message is the header, with ``mac_tuser[0]`` high. Its bits 5:0 carry the TFCI and
bits 15:8 the CFN of the radio frame that the message builds. The other header bits must be zero. The
transport blocks of every active channel whose TTI begins in that frame (CFN modulo the number of frames
per TTI is zero) follow in channel order, and within a channel in block order. Each transport block
starts on a new word and takes ceil(size / 32) words. Its first bit is bit 31 of its first word, and the
unused low bits of its last word are ignored. A transport block of size zero takes no word. ``mac_tlast``
marks the last word of the message, which is the header when no block follows.

The block holds ``mac_tready`` low while it reads the TFC entry of a header, while it is in core reset,
until the encoder has returned the marker block sent after a core reset (see Encoder streams), while
``CTRL.ENABLE`` is low, while ``bist_en`` is high, and until the frame before has been built. A
word whose ``mac_tuser`` or ``mac_tlast`` disagrees with the sizes in the TFC table sets
``STATUS.MAC_FORMAT``. The block always counts words by its own sizes.

Encoder streams
---------------

Code blocks go to the channel encoder on ``enc_tx_*`` and come back coded on ``enc_rx_*``. Both are
valid/ready streams on ``clk`` with the AXI4-Stream transfer rule. Once ``enc_tx_valid`` is high it stays
high, with the word unchanged, until the encoder accepts the word.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``enc_tx_data``
     - out
     - 32
     - Code block bits, first bit in bit 31
   * - ``enc_tx_valid``
     - out
     - 1
     - Word valid
   * - ``enc_tx_ready``
     - in
     - 1
     - Word accepted
   * - ``enc_tx_last``
     - out
     - 1
     - Last word of the code block
   * - ``enc_tx_user``
     - out
     - 16
     - Code block tag and coding, held for every word of the block
   * - ``enc_rx_data``
     - in
     - 32
     - Coded bits, first bit in bit 31
   * - ``enc_rx_valid``
     - in
     - 1
     - Word valid
   * - ``enc_rx_ready``
     - out
     - 1
     - Word accepted
   * - ``enc_rx_last``
     - in
     - 1
     - Last word of the coded block
   * - ``enc_rx_user``
     - in
     - 8
     - Code block tag, returned by the encoder

The fields of ``enc_tx_user`` are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7
     - START
     - High on the first word of a code block
   * - 6:5
     - CHANNEL
     - Transport channel, 0 to 3
   * - 4:0
     - INDEX
     - Code block index within the channel's TTI, from 0
   * - 9:8
     - CODING
     - 0 no coding, 1 convolutional 1/2, 2 convolutional 1/3, 3 turbo 1/3
   * - 14:10
     - PAD
     - Unused low bits in the last word of the block, (32 - K mod 32) mod 32
   * - 15
     - FINAL
     - High on every word of the last code block of the channel's TTI

A code block of K bits takes ceil(K / 32) words. Filler bits, which are zeros, stand at the start of the
first code block of a channel, as TS 25.212 section 4.2.2.2 places them. Blocks with no coding also go
through the encoder, which returns them unchanged.

The encoder returns every code block, in the order in which it was sent, as a coded block of Y bits in
ceil(Y / 32) words, first bit in bit 31 of the first word. It copies bits 6:0 of the tag to
``enc_rx_user[6:0]`` on every word, and sets ``enc_rx_user[7]`` on the first word only. The coded length
is Y = K with no coding, 2K + 16 for convolutional 1/2, 3K + 24 for convolutional 1/3, and 3K + 12 for
turbo. Turbo output is in the order of TS 25.212 section 4.2.3.2 (systematic, parity 1, parity 2 for
each bit, then the twelve tail bits). The unused low bits of the last word are ignored.

The block holds ``enc_rx_ready`` low while it is in core reset and while ``bist_en`` is high, and
lowers it when its two-word skid buffer fills because an engine is reading the addressed
first-interleaver macro.

After every core reset, the first thing that the block sends on ``enc_tx`` is one marker block.
``enc_tx_valid`` rises with it on the third rising edge of ``clk`` after ``rst_n`` goes high, whatever
``CTRL.ENABLE`` and ``bist_en`` are. The marker is a single word with ``enc_tx_data`` zero,
``enc_tx_last`` high and ``enc_tx_user`` equal to 0x80FF, that is START and FINAL high, CHANNEL 3,
INDEX 31, CODING 0 and PAD 0. To the encoder it is an uncoded block of
32 bits, which comes back as one word with ``enc_rx_user`` equal to 0xFF and ``enc_rx_last`` high. That
form is reserved for the marker. A code block carries tag 0x7F only when it is the 32nd code block of
channel 3, and such a block is convolutionally coded with K of at least 489, so its coded block takes at
least 32 words and its first word never has ``enc_rx_last`` high.

From the release of the reset until the marker comes back, the block discards every ``enc_rx`` word that
it accepts, and it sends nothing on ``enc_tx`` after the marker because it holds ``mac_tready`` low. The
first word with ``enc_rx_user`` equal to 0xFF and ``enc_rx_last`` high ends the wait and is discarded as
well. Every coded block that the encoder returns before the marker, whole or in part, was therefore sent
before the reset and never reaches the first interleaver. ``enc_rx_ready`` follows its usual rules while
the block waits.

A core reset can cut a code block on ``enc_tx`` before its last word. When a word with START high arrives
before the encoder has received the last word of the block before, the encoder must drop that unfinished
block and begin a new one with this word. The marker always has START high.

A core reset that comes while the marker is outstanding (not yet accepted on ``enc_tx``, or accepted but
not yet back) starts the wait again, and the block sends a new marker after the release. The markers are
alike, so the first one to come back ends the wait. This is safe because the block sends no data between
two markers. A marker that comes back after the wait has ended is discarded like any other word that
does not carry the tag that the block expects.

Spreader stream
---------------

Each radio frame goes to the spreader as pairs of 16-bit words, one word for each DPDCH. A transfer
happens on a rising edge of ``clk`` where ``spr_valid`` and ``spr_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``spr_valid``
     - out
     - 1
     - Word pair valid
   * - ``spr_ready``
     - in
     - 1
     - Word pair accepted
   * - ``spr_dpdch1``
     - out
     - 16
     - Next 16 bits of DPDCH 1, first bit in bit 15
   * - ``spr_dpdch2``
     - out
     - 16
     - Next 16 bits of DPDCH 2, zero when ``spr_dual`` is low
   * - ``spr_dual``
     - out
     - 1
     - The frame uses two DPDCHs, held for the whole frame
   * - ``spr_sf``
     - out
     - 3
     - Spreading factor code, SF = 4 x 2^code (0 is SF 4, 6 is SF 256), held for the whole frame
   * - ``spr_last``
     - out
     - 1
     - Last word pair of the frame

A DPDCH carries U = 150 x 2^(6 - code) bits, the output of the second interleaver of TS 25.212 section
4.2.11 read column by column. A frame takes ceil(U / 16) word pairs, and the last word is padded with
zeros in its low bits. Once ``spr_valid`` is high it stays high, with the word unchanged, until the
spreader accepts the word, except when a frame is cut (see Frame timing).

Frame timing
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``frm_strobe``
     - in
     - 1
     - Start of a radio frame, high for one cycle
   * - ``frm_cfn``
     - in
     - 8
     - CFN of the frame that starts, valid with ``frm_strobe``

A frame is built once its MAC message and every coded block of it have been written to the first
interleaver. The frame whose CFN equals ``frm_cfn`` is sent at the strobe: the first word pair is valid
at most 6 cycles after the cycle in which ``frm_strobe`` is high at the port. A strobe that finds no
complete frame of its CFN sends nothing and sets ``STATUS.FRAME_MISSED``. A complete frame whose CFN is
earlier than that of a strobe, or that is completed after the strobe of its own CFN, is discarded and
also sets ``STATUS.FRAME_MISSED``. Earlier and later are judged modulo 256 over a window of 128 frames.

A frame is complete once the rate-matching core has written its last row to the second interleaver and
the output unit has read its first word pair ahead. Its build starts when its message is written and a
second-interleaver buffer is free, and takes the parameter unit's computation, the drain and that first
read. With no build running and a buffer free, the build starts 8 to 10 cycles after the last coded
word. ``build_done`` follows ``params_ready`` by the drain and 5 cycles, and the first word pair is read
21 cycles after ``build_done``. The longest build and the drain bound are given in the design note
Rate-matching core (sections Build length and Throughput). The drain bound comes from a punctured
frame in which one engine takes the whole input of a channel. A frame is therefore complete at most
this long after its last coded word:

.. list-table::
   :header-rows: 1

   * - ``NUM_ENGINES``
     - Cycles
     - At 115 MHz
   * - 1
     - 13,871
     - 120.6 us
   * - 2
     - 11,896
     - 103.4 us
   * - 3
     - 11,514
     - 100.1 us
   * - 4
     - 11,532
     - 100.3 us

You schedule the MAC's message and the encoder's blocks so that the last coded word arrives at least
that long before the strobe of the frame's CFN. The frame that sets the drain bound is complete 10,504
cycles after its last coded word at two engines and 9,570 at four, with builds of 605 and 867 cycles.
For a 300-bit frame the testbench measures 532 cycles from the last coded word to the earliest strobe
that sends the frame (run ``strobe_edge``).

A strobe that comes while a frame is still being sent cuts that frame. ``spr_valid`` falls, the rest of
the old frame is dropped without ``spr_last``, ``STATUS.FRAME_CUT`` is set, and the new frame starts as
above. ``spr_valid`` falls three cycles after the strobe, so a pair that waits at the port can still be
taken in the two cycles after the strobe. If that pair carries ``spr_last``, the frame counts as sent
and sets no FRAME_CUT.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ring_in_data``
     - in
     - 8
     - Packet byte from the node before
   * - ``ring_in_valid``
     - in
     - 1
     - Byte valid
   * - ``ring_out_data``
     - out
     - 8
     - Packet byte to the node after
   * - ``ring_out_valid``
     - out
     - 1
     - Byte valid

A packet is six bytes on six consecutive ``ring_clk`` cycles with the valid high:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Bits 7:4 node address, bit 3 read (1) or write (0), bit 2 response (1) or request (0), bits 1:0
       status of a response (0 done, 1 core in reset, 2 rejected, 3 unknown address)
   * - 1
     - Register address
   * - 2 to 5
     - Data, most significant byte first (write data, or read data in a response; zero in a read request)

The node address of Roller-TCMUX is 1. Every other packet, and every response, passes from
``ring_in_*`` to ``ring_out_*`` unchanged one ``ring_clk`` cycle later. A request to node 1 is taken off
the ring, and its response (the same header with bit 2 set and the status, the same address, and the
read data or the write data) is sent when the access is done. A read response carries defined data only
with status 0. At either core clock, the first response byte is on ``ring_out_*`` 6 or 7 ``ring_clk``
cycles after the last request byte was on ``ring_in_*``, and 3 cycles after while the core is in reset.
The ring master must keep at most one request in flight on the whole ring, so a response never meets a
passing packet.

A request crosses into the core domain by a request toggle and comes back by an acknowledge toggle,
each through a two-flop synchronizer. While the core is in reset, a request is answered with status 1
and has no effect. A request that is in flight when a core reset starts is also answered with status 1,
although a TFC table write may already have been made. A request that arrives while the node still
serves the one before is dropped without an answer. After a ring reset, the node forwards and parses
nothing until it samples ``ring_in_valid`` low on a rising edge of ``ring_clk``, the third after
``ring_rst_n`` goes high or a later one, so a packet that starts before then is dropped.

Resets
------

A core reset alone clears the datapath, the configuration registers and the status (FRAMES and DRAIN
read zero until the next frame is sent and built), drops ``mac_tready``
and ``enc_rx_ready``, and drops ``enc_tx_valid`` and ``spr_valid``, so the encoder and the spreader see
a block or frame end without its last word. After the release the block sends a marker block to the
encoder and stores no coded block until the marker has come back, as described in Encoder streams. The
TFC table and the memories keep their contents. The ring
node answers requests with status 1 until the core is out of reset. A ring reset alone clears the ring
node. A request in flight is dropped and never answered, and the datapath goes on with its configuration.
After either reset is released, the node starts a new request only when it sees the core out of reset
and the two toggles equal.

Registers
---------

Registers are 32 bits wide and sit in the core domain. Reserved bits read as zero and must be written as
zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ID
     - read
     - 0x54434D58
   * - 0x01
     - CTRL
     - read, write
     - Bit 0 ENABLE, bits 3:1 CHANNELS (active channels, 1 to 4), bits 6:4 MIN_SF (smallest
       spreading factor code allowed, 0 is SF 4), bit 7 DUAL (two DPDCHs allowed), bits 15:8 PL
       (puncturing limit, PL / 256)
   * - 0x02
     - STATUS
     - read, write 1 to clear
     - Bit 0 FRAME_MISSED, bit 1 FRAME_CUT, bit 2 MAC_FORMAT
   * - 0x03
     - FRAMES
     - read
     - Frames sent, counting from reset, wrapping at 2^32
   * - 0x04
     - DRAIN
     - read
     - Bits 15:0 cycles from the first engine read to the last second-interleaver write of the last
       frame built, saturating at 0xFFFF
   * - 0x10 + c
     - CHANNEL c (c = 0 to 3)
     - read, write
     - Bits 1:0 TTI (0 is 10 ms, 1 is 20 ms, 2 is 40 ms, 3 is 80 ms), bits 4:2 CRC (0 none, 1 is 8,
       2 is 12, 3 is 16, 4 is 24 bits), bits 6:5 CODING (as ``enc_tx_user``), bits 16:8 RM (rate
       matching attribute, 1 to 256), bits 26:17 BASE (first word of the channel's region in each
       first-interleaver bank, 0 to 1023)
   * - 0x20
     - TFC_INDEX
     - read, write
     - Bits 5:0 entry of the TFC table
   * - 0x21
     - TFC_LOW
     - read, write
     - Bits 31:0 of an entry
   * - 0x22
     - TFC_HIGH
     - read, write
     - Bits 63:32 of an entry

CTRL and the CHANNEL registers can be written only while ``CTRL.ENABLE`` is low. A write to them while
it is high is answered with status 2 and changes nothing, except a write to CTRL that clears ENABLE.
That write is answered with status 0 at once, and the whole written value takes effect once no message
is open and no frame is being built. A write to a read-only register (ID, FRAMES, DRAIN) is answered
with status 2. FRAMES counts frames whose last word pair was taken, so a cut frame does not count.

ENABLE reads low, and CTRL and the CHANNEL registers accept writes, once the clearing write has taken
effect. A frame that is complete when it takes effect is still sent at its strobe. While ENABLE is low
no header is accepted, and a strobe that finds no frame sends nothing and leaves STATUS unchanged.
Settings written while ENABLE is low apply from the first header after ENABLE is set again. Run
``reconfig`` clears ENABLE in the middle of an 80 ms TTI, sets the channel to 10 ms and checks the eight
frames that follow against the model.

A write to TFC_HIGH writes TFC_HIGH and the last value written to TFC_LOW to entry TFC_INDEX. A read of
TFC_LOW reads entry TFC_INDEX from the table, returns its low half and loads its high half into
TFC_HIGH. When a ring access and the read of a header meet on the table in the same cycle, the header
is served first, so it reads the entry as it was before the write.

The TFC table entry for TFCI j holds a 16-bit field for each channel c in bits 16c + 15 to 16c: bits 15:12
the number of transport blocks (0 to 15) and bits 11:0 their size in bits (0 to 4095). A channel takes
its field from the entry of the header that starts its TTI, and ignores its field in the other frames of
that TTI. The coded bits of every channel in one TTI must fit its region (BASE + ceil(T / 32) words at
most 1024, where T is the channel's bits after radio frame equalization), and regions must not overlap.

BIST port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``bist_en``
     - in
     - 1
     - BIST mode
   * - ``bist_sel``
     - in
     - 3
     - Macro: 0 to 3 the first-interleaver macros, 4 and 5 the second-interleaver macros, 6 the TFC
       table
   * - ``bist_addr``
     - in
     - 9
     - Word address (bits 5:0 for the TFC table). Word j of the TFC table is entry j, with TFC_HIGH
       in bits 63:32.
   * - ``bist_din``
     - in
     - 64
     - Write data (bits 31:0 for the 32-bit macros)
   * - ``bist_bm``
     - in
     - 64
     - Bit write mask, 1 writes the bit
   * - ``bist_wen``
     - in
     - 1
     - Write
   * - ``bist_ren``
     - in
     - 1
     - Read
   * - ``bist_dout``
     - out
     - 64
     - Read data (high bits zero for the 32-bit macros)

``bist_en`` reaches the macros' BIST enable through three registers. Functional accesses stop from the
first register until two cycles after the BIST enable falls, and no frame is built while ``bist_en`` is
high. A frame that is being built when ``bist_en`` rises is abandoned and sets ``STATUS.FRAME_MISSED``.
A frame that is being sent is cut and sets ``STATUS.FRAME_CUT``, and complete frames that wait for
their strobe are dropped without a status bit. A strobe on the same edge at which ``bist_en`` rises
sends nothing and sets ``STATUS.FRAME_MISSED``.
``bist_wen`` and ``bist_ren`` are ignored for four cycles after each change of ``bist_en``. A read
sampled at the port on rising edge k is on ``bist_dout`` from edge k + 4 until the next read's data
replace it. The memories' contents are undefined after BIST, so the core must be reset before frames are
sent again.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - Test mode: bypasses the reset synchronizers and holds every macro's enables low
   * - ``scan_in``
     - in
     - 9
     - Chain inputs, 0 to 7 in the ``clk`` domain and 8 in the ``ring_clk`` domain
   * - ``scan_out``
     - out
     - 9
     - Chain outputs

Both scan inputs must be low in functional use. The chains are stitched after placement, so the RTL
leaves ``scan_in`` unread and drives ``scan_out`` low.
