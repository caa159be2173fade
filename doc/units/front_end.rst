Front end
=========

The front end turns each MAC message into code blocks for the channel encoder, takes the coded blocks
back and writes them into the first interleaver. It also holds the TFC table and the wrappers of every
memory, clock gate and synchronizer in the block.

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Clock
     - Job
   * - ``tcmux_input_unit``
     - ``u_input``
     - ``clk`` and ``u_cg_input``
     - MAC port, header and TFC read, transport formats, CRC, segmentation, encoder transmit port
   * - ``tcmux_il1_writer``
     - ``u_writer``
     - ``clk`` and ``u_cg_il1``
     - Encoder return port, packing of coded blocks, writes into the first interleaver
   * - ``tcmux_il1``
     - ``u_il1``
     - ``clk``, ``u_il1.u_cg_ram0`` to ``u_il1.u_cg_ram3``
     - The four 512x32 wrappers, their gates, arbitration and the engine read path
   * - ``tcmux_tfc_table``
     - ``u_tfc``
     - ``u_cg_tfc``
     - The 64x64 wrapper, header reads and ring access
   * - ``tcmux_sram_512x32``, ``tcmux_sram_512x64``, ``tcmux_sram_64x64``
     - ``u_ram*``
     - the macro gate
     - Macro ``u_macro``, BIST control registers, capture register
   * - ``tcmux_clock_gate``, ``tcmux_sync``, ``tcmux_reset_sync``
     - 
     - 
     - ``sg13g2_slgcp_1`` as ``u_cell``, two-flop synchronizer (without reset when its parameter ``RESET``
       is 0), reset synchronizer

A message moves through the front end in these steps:

#. The header enters the skid buffer of the MAC port, and ``mac_tready`` falls.
#. The input unit reads the TFC entry of the header's TFCI and derives the formats of every channel
   whose TTI starts with the header's CFN.
#. It flips ``header_toggle`` for the writer and lets in exactly the data words that the formats call
   for.
#. Each transport block gets its CRC, the blocks of a channel are joined behind the filler bits, and
   the result is cut into code blocks that go to the encoder.
#. The writer packs the returned coded blocks of each channel into 32-bit words from the channel's
   BASE in the bank of the TTI, and pulses ``msg_written`` with the CFN after the last word is written.

The input unit accepts the next header only when ``msg_allowed`` is high, and the frame sequencer keeps
it low from ``msg_accepted`` until the build of the message has started. The formats, the header
fields and ``header_toggle`` therefore stay stable while the writer and the parameter unit use them.

MAC port
--------

``mac_tready`` comes from a register on the ungated clock. Behind it a skid buffer holds two words, a
head that the sequencer reads and a spare that takes the word arriving while the head is still
occupied. Ready is high in a cycle only if all of these hold:

- the spare will be empty after the current edge,
- ``cfg_enable`` is high and ``bist_active`` is low,
- ``marker_wait`` from the writer is low,
- in the header phase, ``msg_allowed`` is high,
- outside the header phase, the data allowance is not used up.

The allowance is loaded with the message's data word count, sum of M x ceil(A / 32) over the channels
whose TTI starts, and counts down on every accepted data word. A data transfer on the edge that uses
the last word of the allowance drops ready on that edge, so the port stops on the message's last word
as counted by the unit's own sizes. ``mac_tlast`` and ``mac_tuser`` are only checked. A header whose
``mac_tuser`` is not 1, a header whose ``mac_tlast`` does not match an empty message, and a data word
whose ``mac_tuser`` or ``mac_tlast`` does not match its place each give one ``mac_format`` pulse.

Once the header is taken, ``mac_tready`` is low in the following cycle, so at most that one header
enters per message. Ready stays low while the TFC entry is read and the formats are derived.

Transport formats
-----------------

The formats are derived one channel at a time with one adder, one small divider and a few registers.
The steps and their cycles for a channel whose TTI starts are:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Cycles
   * - Multiply by repeated addition
     - X = M x (A + L), message words
     - M + 2
   * - Segment
     - C = 0, or C = 1 with K = X (no coding) or K = 40 (turbo, X < 40)
     - 1
   * - Divide X by Z, 16 restoring steps
     - C = ceil(X / Z)
     - 17
   * - Divide X by C, 16 restoring steps
     - K = ceil(X / C), fillers C x K - X from the remainder
     - 17
   * - Multiply by repeated addition
     - Y(K), E = C x Y
     - C + 2
   * - Latch
     - N = ceil(E / F) into the bank of the TTI
     - 1

A channel that does not start takes one cycle and gets no code blocks in the message. With four
starting channels, 15 blocks each and 32 code blocks each, the header takes at most 356 cycles from its
acceptance to the release of the data words, of which the wake-up of the gate and the TFC read take six.

The derived values are kept in these registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Range used
     - Reader
   * - ``tf_frame_bits[c][b]``
     - 16
     - N up to 32,768, because the region of a channel holds at most 1,024 words
     - parameter unit, bank b = (CFN >> log2 F) & 1
   * - ``header_blocks[c]``
     - 6
     - C up to 32, because INDEX has five bits; zero for a channel that does not start
     - writer
   * - ``header_tail_bits[c]``
     - 5
     - Y mod 32, the valid bits of a coded block's last word, 0 standing for 32
     - writer
   * - code block size and fillers
     - 16, 6
     - K up to 32,768 with no coding, fillers up to 39 (turbo with X < 40)
     - input unit

X fits 16 bits for any TFC entry (15 x (4,095 + 24) = 61,785). E and N are kept to 16 bits, which
covers every configuration that fits its region. A configuration that breaks the rules of the
interface (more than 32 code blocks, or a region that overflows) gives defined but wrong output: C and
the block index wrap, and the writer wraps its address within the bank.

CRC and code blocks
-------------------

The CRC takes one 32-bit step per MAC word. A transport block of A bits is shifted right by
(32 - A mod 32) mod 32 bits across its words before the CRC step, so its last bit falls on bit 0 of a
word. The CRC starts at zero, so the leading zeros leave the parity unchanged and a part word needs no
step of its own. The shift and the step are in separate cycles, and the four generator polynomials
have their own XOR networks. The parity bits are sent p_L first, that is, bit 0 of the remainder first.

The sequencer hands the packer a stream of chunks of up to 32 bits: filler zeros, transport block words
(the unused low bits of a last word cleared), and the parity bits of each block. A two-entry chunk queue
lets the sequencer decide from registers alone. The packer appends each chunk behind the bits it
holds, emits a word whenever 32 bits are present or the code block ends, and splits a chunk that
crosses the end of a code block. The part beyond the block end starts the next block on a new word.
When a block ends more than 32 bits into the packer, the full word goes out first and a flush cycle
sends the rest. Unused low bits of a block's last word are zero.

At full rate the unit sends one word per cycle. Each transport block costs one extra cycle, and its
parity bits one more.

Encoder transmit port
---------------------

The packer pushes words into a two-entry queue on the unit's gated clock whose head drives the
``enc_tx`` ports. ``enc_tx_ready`` only moves this queue, and the packer may push only while the spare
entry is empty. The fields of ``enc_tx_user`` follow the interface. ``enc_tx_valid`` stays high with the word
unchanged until the encoder takes it. A core reset clears the queue.

In the first cycle after a core reset the queue loads the marker block, one word of zeros with
``enc_tx_last`` high and ``enc_tx_user`` 0x80FF, and ``marker_sent_q`` records that it has gone. The
marker is loaded by the lowest-priority branch of the queue, so the packer's words reach the port
registers through no extra mux. No other word can compete for the queue in that cycle, because the packer is
idle after the reset and ``mac_tready`` stays low until the marker is back.

Writer
------

``enc_rx_ready`` comes from a register on the ungated clock with the same two-word skid buffer as the
MAC port. It is low while ``bist_active`` is high and while the buffer is full, which happens when an
engine holds the macro that the next write needs.

Outside a code block the writer takes only a word with ``enc_rx_user[7]`` high and the tag of the
block it expects next (channel, then index from 0). It drops any other word, and it drops every word
while no message is open. Inside a block every word is taken, and ``enc_rx_last`` ends the block. A
word other than a block's last carries 32 bits, and a last word carries ``header_tail_bits`` bits.

A core reset sets ``marker_wait_q``, a register on the ungated clock. While it is high the writer drops
every word that reaches the head of its skid buffer, whatever its state, and the input unit keeps
``mac_tready`` low. The register clears when the dropped word has ``enc_rx_user`` 0xFF and
``enc_rx_last`` high, which is the returned marker. Any rest of a block, or whole block, that the
encoder still held from before the reset comes back ahead of the marker and is dropped with it. A
second core reset while the marker is out sets the register again and sends a new marker, and the
first marker to return clears it. The later one then arrives outside a block with a tag that the
writer does not expect, and is dropped.

The bits of a channel's coded blocks are packed back to back, first bit in bit 31, and each full word is
written at BASE, BASE + 1 and so on in bank (CFN >> log2 F) & 1. After the last block of the channel
the partly filled word is written with zeros in its low bits. This also pads the TTI to T = F x N
bits, because T exceeds E by at most F - 1 bits and never crosses a word boundary: every multiple of
32 is a multiple of F, so the next multiple of F after E is at most the next multiple of 32. One word
waits for its write grant while the next is packed. ``msg_written`` pulses for one cycle once the last
write of the message is granted, with the CFN on ``msg_cfn``. A message without code blocks is written
within a few cycles of its toggle.

First interleaver
-----------------

Word w of bank b lives in ``u_ram<2b + w[0]>`` at row w >> 1. Bank A is ``u_ram0`` and ``u_ram1``,
bank B is ``u_ram2`` and ``u_ram3``.

Each macro is arbitrated on its own in the cycle before the access edge. Engines win over the writer,
and among engines the lowest number wins. A requester that loses keeps its request and retries in the
next cycle. Each macro gate opens in the cycle after a request for its macro appears and stays open
while requests continue, and for one more edge after a read so that the capture register loads. A
request that finds the gate closed is granted one cycle later. No access is granted while
``func_block`` is high. While ``bist_gate_open`` is high every gate is open.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Timing
   * - ``eng_rd_req[e]``, ``eng_rd_bank[e]``, ``eng_rd_addr[e]``
     - in
     - 1, 1, 10
     - Held until granted
   * - ``eng_rd_grant[e]``
     - out
     - 1
     - The macro reads the word on the edge that ends this cycle (edge k)
   * - ``eng_rd_valid[e]``, ``eng_rd_data[e]``
     - out
     - 1, 32
     - Valid in the cycle after edge k + 1, taken from the capture register through a 4:1 selection
   * - ``wr_req``, ``wr_bank``, ``wr_addr``, ``wr_data``
     - in
     - 1, 1, 10, 32
     - Held until granted, with the word written whole
   * - ``wr_grant``
     - out
     - 1
     - The macro writes the word on the edge that ends this cycle

Grants are combinational, so an engine must take them only in cycles that end in an edge of its own
clock, as the writer does with ``unit_clock_en``. Read data of one engine come back in order, and an
engine may issue a read in every cycle.

TFC table
---------

The table serves two requesters, each holding a level request until its done pulse: the header read
of the input unit and the ring access of ``tcmux_config``. When both ask in one cycle the header is
served first, so it reads the entry as it was before a write that meets it. An access is granted on
the cycle before its macro edge k, and done is high, with ``rdata`` valid for a read, in the cycle after
edge k + 1. A requester is not granted again until its done cycle has passed. No access is granted
while ``func_block`` is high. ``busy`` keeps ``u_cg_tfc`` open while a header read waits or an access is
in flight.

Memory wrappers
---------------

Every macro sits in a wrapper of its size with the same ports. The functional enables reach the macro
only while ``func_block`` and ``scan_mode`` are low. Reads and writes use whole words, except in the
512x64 wrapper, which passes ``write_mask`` to ``A_BM``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - The macro gate's clock, also on ``A_BIST_CLK``
   * - ``read_en``, ``write_en``, ``addr``, ``wdata``
     - in
     - Functional access on the next edge
   * - ``rdata``
     - out
     - Capture register, loaded from ``A_DOUT`` on every edge
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din``, ``bist_bm``
     - in
     - Registered in the wrapper, then driven onto the ``A_BIST_*`` pins
   * - ``func_block``, ``scan_mode``
     - in
     - Force the functional enables low, and ``scan_mode`` the BIST enables too

``A_DOUT`` arrives 6.4 to 6.5 ns after the edge at the slow corner (5.2 ns for the TFC table), so the
capture register is the only load of the macro output. It holds the data of a read on edge k during the
cycle after edge k + 1 only, because it loads again on every later edge of the gate. BIST reads use the
same register. The wrapper's BIST registers are the third stage of the ``bist_en`` pipeline, so the
macro gate must be open on the edges where ``A_BIST_EN`` changes.

Clock gating
------------

The input unit and the writer each have a gated clock for their datapath. They keep on the ungated
``clk`` the registers that a transfer can reach while the block is idle: the MAC handshake with the
``msg_accepted`` pulse in the input unit, and the encoder return handshake with ``msg_written`` and
``marker_wait_q`` in the writer. Their ``busy`` output is high while a word waits in the skid buffer,
while a new header toggle waits (writer), or while the sequencer is not idle. The frame sequencer
registers it into the enable.

The encoder transmit queue, the allowance count and ``mac_format`` run on the input unit's gated clock.
A word reaches the queue only from the packer, a data word is accepted only while the allowance is above
zero or in the cycle after its load, and the marker is loaded while ``marker_sent_q`` is low, so the
unit's ``busy`` also covers ``packer_active_q``, a nonzero allowance, a word in the queue and a marker
still to send. The enable register of the input unit's gate has no reset, and it is already high when
the reset ends, because a marker still to send keeps ``busy`` high, so the marker loads on the first
edge after the release.

Each unit also receives the enable itself as ``unit_clock_en``, which is high in exactly the cycles
that end in a gated edge. Every effect of the gated logic on an ungated register is qualified with it.
In the input unit these are a skid pop, the return to the header phase and the ``ready_q`` that follows
an allowance load. In the writer they are a skid pop, a write request to the first interleaver and the
``msg_written`` pulse. So a gated decision takes effect on both sides of the boundary on the same edge,
or on neither. A queue push, the allowance count itself and ``mac_format`` run on the gated clock,
where the qualification changes nothing.

The word registers of the two skid buffers sit behind local gates in their unit, while their valid
flags and the ready registers stay on ``clk``. Each local gate is enabled in the cycle of the load, by a
condition that covers every load of its group.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate
     - Registers
     - Enable
   * - Input unit
     - ``u_cg_head_data``
     - ``head_data_q``, ``head_last_q``, ``head_user_q``
     - ``mac_tvalid && ready_q``, or ``spare_valid_q``
   * - Input unit
     - ``u_cg_spare_data``
     - ``spare_data_q``, ``spare_last_q``, ``spare_user_q``
     - ``mac_tvalid && ready_q && head_valid_q``
   * - Writer
     - ``u_cg_head_data``
     - ``head_data_q``, ``head_last_q``, ``head_user_q``
     - ``enc_rx_valid && ready_q``, or ``spare_valid_q``
   * - Writer
     - ``u_cg_spare_data``
     - ``spare_data_q``, ``spare_last_q``, ``spare_user_q``
     - ``enc_rx_valid && ready_q && head_valid_q``

The skid buffers' enables take the port valid through one gate, which leaves them most of the port's
share of the period for the gate's setup.

Resets
------

A core reset clears the registers of the front end. ``mac_tready`` and ``enc_rx_ready`` are low in
reset, ``enc_tx_valid`` drops, the input unit returns to the header phase, and the writer waits for a
new ``header_toggle`` while it drops returned words. After the release the input unit sends the marker
block, and the MAC port stays closed and the writer drops every word until the marker is back (see
Writer). The TFC table and the first interleaver keep their
contents. The transport formats are cleared, so the first message after a reset must start the TTI of
every channel.

The registers whose outputs reach the TFC macro's enables, address, data or BIST pins are not cleared by
the core reset itself, which asserts in any phase of the clock and would let their bits fall inside the
macro's setup and hold window, so that a write in flight could land on another entry. They are cleared
synchronously by ``rst_hold_n`` instead, which ``tcmux_reset_hold`` in the frame sequencer derives from
the synchronized core reset through two flops. These are the input unit's ``tfc_request_q`` and
``tfci_q``, the table access registers of ``tcmux_config``, the table's stage and done registers, the
wrapper's BIST registers, ``func_block_q`` of the BIST interface and the table's gate enable. The hold
asserts two or three cycles after the core reset and releases two cycles after it. While it is low,
``u_cg_input``, ``u_cg_config`` and ``u_cg_tfc`` are kept open so that the clear takes effect, and
``func_block_q`` loads ``bist_en``, so that functional accesses and ``enc_rx_ready`` stay blocked from the
release for as long as ``bist_en`` is high.

The registers that decide whether the table access registers start an access are cleared through the
hold as well: the core side of the ring crossing (``load_count_q``, ``ack_toggle_q``, ``reg_request_q``
and ``request_stale_q``, behind the request synchronizer ``u_req_sync``, a ``tcmux_sync`` without
reset) and ``reg_done_q`` of
``tcmux_config``. No register within three levels of the table access registers' data and enable inputs
changes when the core reset asserts. A value taken on that edge needs more than three edges to reach the
table, and the hold has cleared the access registers by then. Until the hold, the access path therefore
runs on as in normal operation, so a core reset can at most complete a TFC_HIGH write whose request had
reached the node, with its own index and data. ``make check-defects`` checks the structure. No register
that the core reset clears asynchronously may drive a pin of the TFC macro or lie within those three
levels. The hold's own flops and the table's read data register are left out of the walk, because the
read data enter ``tfc_high_q`` only when a read ends and a write start reloads it from the ring.

Tests
-----

The unit tests are kept outside the repository. They run the input unit, the TFC table, the writer and
the first interleaver together against vectors that the reference model writes for random cases with
one to four channels, every CRC length, TTI and coding, empty and zero-size blocks, filler bits, turbo
blocks below 40 bits and up to 31 code blocks. Each run compares every code block word with
``enc_tx_user``, every N, every CFN on ``msg_written`` and every word of each TTI in the first
interleaver, under random valid and ready patterns and extra gated edges. One to three further
engines read at random during the writes, and each read is checked for the arbitration order, its
data and its arrival exactly two cycles after the grant edge, with one, three and four engines. Other
runs drop stray and mistagged encoder words, corrupt MAC words (each giving exactly one
``mac_format`` pulse), make ring writes meet header reads on the same entry, and apply a core reset in
mid-message, also inside a returned coded block. The marker test holds half of one returned block, a
whole second block and part of a third code block in an encoder model across a core reset, offers a
new message whose first expected tag is that of the whole block, and then resets twice while the marker
is out. It checks that the encoder model drops the cut code block at the marker and that only the new
words reach the first interleaver. A writer that resynchronizes on the tag alone stores the old block
in that test. A separate test writes and reads macros of the first
interleaver and the TFC table through the wrapper BIST registers with a bit mask, checks that no
functional access is granted during BIST and that ``scan_mode`` blocks every enable, writes the 512x64
wrapper with a mask, and checks the release of both synchronizers. The timing of the ``bist_en``
pipeline is left to the top-level testbench.
