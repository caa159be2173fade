Control and back end
====================

The control units decide when a frame is built and when it is sent, and the back end reads each
built frame out of the second interleaver to the spreader. Six modules share the work:

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Clock
     - Job
   * - ``tcmux_frame_seq``
     - ``u_frame_seq``
     - ``clk``, ungated
     - Strobe capture, message and build control, the state of both second-interleaver buffers,
       status events, the unit clock-gate enables and all reset synchronizers
   * - ``tcmux_output_unit``
     - ``u_output``
     - ``u_cg_output``
     - Column reader with the 30-column permutation, word pairs, the spreader port
   * - ``tcmux_il2``
     - ``u_il2``
     - ``clk``, ``u_il2.u_cg_ram0``, ``u_il2.u_cg_ram1`` and ``u_cg_output``
     - The two 512x64 wrappers, one per frame buffer, and their gates
   * - ``tcmux_ring_node``
     - ``u_ring``
     - ``ring_clk`` and ``clk``, both ungated, and ``u_cg_config``
     - Ring packets, and both halves of the crossing into the core domain
   * - ``tcmux_config``
     - ``u_config``
     - ``u_cg_config``
     - Registers, status, counters and ring access to the TFC table
   * - ``tcmux_bist_if``
     - ``u_bist``
     - ``clk`` and ``u_cg_bist``
     - BIST port registers, the ``bist_en`` pipeline, the functional block and the BIST read path

The core half of the ring crossing (the request synchronizer, ``ack_toggle_q``, the access request
and ``xfer_rdata_q``) lives in ``tcmux_ring_node``, so that every crossing register sits under
``u_ring``. Its receiving side runs on the ungated ``clk``, because the acknowledge must be reloaded
while the configuration gate is closed. The response registers ``xfer_rdata_q`` and ``xfer_status_q``
run on the configuration gate's clock, which is open whenever ``reg_done`` is high.

Frames
------

A frame passes through four steps: its message is accepted, its coded blocks are written to the first
interleaver, it is built into a free second-interleaver buffer, and it is sent at the strobe of its
CFN. The sequencer allows one message at a time. ``msg_allowed`` is high only while ``CTRL.ENABLE`` is
set, no disable is pending, BIST is idle, no build runs, and no message is open. A message is open from
``msg_accepted`` until its build starts.

Each buffer has one of five states:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves on
   * - Free
     - Holds nothing
     - build start
   * - Build
     - The rate-matching core writes it
     - ``build_done`` (to Load, or to Free when late), BIST (to Free, missed)
   * - Load
     - The output unit reads its first word pair
     - ``preload_done`` (to Ready, or to Free when late), BIST (to Free)
   * - Ready
     - Complete, waiting for its strobe
     - a strobe of its CFN (to Send), a later strobe (to Free, missed), BIST (to Free)
   * - Send
     - Being sent
     - the last pair taken (to Free, counted in FRAMES), a strobe or BIST (to Stop)
   * - Stop
     - Cut command sent, waiting two cycles for the output unit
     - the last pair taken (to Free, counted in FRAMES), the second cycle (to Free, cut)

A frame counts as complete only once its first word pair has been read, which takes about 20 cycles
after ``build_done``. This is what lets every frame meet the 6-cycle start. A frame is late when the
newest strobe CFN minus its own CFN, modulo 256, is below 128. A strobe in the same cycle as a
completion counts as already seen, so that frame is discarded. While ENABLE is high, a strobe that finds
no Ready frame of its CFN sets FRAME_MISSED. Every discard sets it too, whatever ENABLE is.

A strobe that finds a frame in Send cuts it, but the pair at the port can still be taken on edges 2 and 3
(counting cycle 0 as the strobe's cycle at the port), because ``spr_valid`` falls only on edge 3. The
buffer therefore waits in Stop for the output unit, which reports a last pair taken on either edge with
``frame_sent``. Such a frame is counted as sent and sets no FRAME_CUT, and so is a frame whose last pair
is taken in the strobe's own cycle. Otherwise the buffer is freed as cut two cycles after entering Stop.
The new frame uses the other buffer, so its start is unchanged. The start of BIST cuts a frame in Send
the same way.

When ``bist_en`` rises, a build in progress is abandoned and sets FRAME_MISSED, a frame being sent is
cut and sets FRAME_CUT, and Load and Ready frames are dropped without status. No build starts until
the functional block ends.

Output unit
-----------

A DPDCH of spreading factor code *s* has R2 = 5 x 2^(6 - s) rows and U = 30 x R2 bits. The unit reads
the buffer in jobs of one word pair. A job issues up to 16 row reads on 16 consecutive cycles, each
read giving one bit of each DPDCH. The row counter wraps at R2 into the next column of the permuted
order of the specification. Read data comes back two cycles later from the wrapper's capture
register, so the 16 bits are shifted in on cycles 2 to 17 and the pair is complete on cycle 17. Reads
past the end of the frame shift in zeros, which pads the last word. A job therefore takes 18 cycles,
and the next one starts a cycle later, so the largest frame (600 pairs at SF 4) needs about 11,400
cycles, far less than the frame.

Each buffer keeps its own read position and one assembled pair, so the first pair of the next frame
can be read while the current frame is sent. A first-pair job has priority over the running frame.
A buffer's pair is full while its fill toggle differs from its take toggle. The job that completes
the pair flips the fill toggle, and the move of the pair into the spreader registers, or a preload that
drops it, flips the take toggle. Both toggles run on ``u_cg_output``, so the job side and the port
side each write their own register.

Every register of the unit, ``spr_valid_q`` and the spreader words included, runs on ``u_cg_output``.
The unit's ``busy`` is high during a read job, while a frame is sent with no pair at the port
(``cur_active_q`` with ``spr_valid_q`` low) and in the cycle of a transfer, and the frame sequencer opens
the gate for each of its commands as well. A pair waiting at the port changes nothing until
``spr_ready``, so the gate stays closed while it waits. The transfer (``wake``, ``spr_valid_q`` and
``spr_ready``) is ORed into the gate's enable in its own cycle, so the gate passes the edge that takes
the pair, and ``busy``, registered, opens the edge after it. A new pair is loaded when the output is empty or is taken on that edge, so the unit can send a
pair on every cycle that one is ready. The start latency is derived below, counting cycle 0 as the cycle in
which ``frm_strobe`` is high at the port:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 1
     - ``frm_strobe_q`` and ``frm_cfn_q``
   * - 2
     - ``send_start_q`` after the CFN compare
   * - 3
     - ``cur_active_q`` and ``cur_buffer_q`` in the output unit
   * - 4
     - ``spr_valid_q`` and the pair from the preloaded buffer

``spr_valid`` is therefore high in cycle 4, two cycles inside the limit of 6. A cut clears
``spr_valid`` on edge 3 and the new frame starts on edge 4, so the same figure holds.

The enable register of ``u_cg_output`` takes the next state of the job flag, so the gated edge that
ends a job cycle is always present. While a paced frame is sent, the gate opens for the transfer, the
edge after it and the read job of the next pair, and stays closed while the pair waits (design review,
finding 20).

Second interleaver memory
-------------------------

Buffer *b* is macro ``u_il2.u_ram<b>``. Its gate is open while a build writes it, while a job reads it
and while the BIST functional block is high. A read and a write never meet on one macro, because a
buffer is built only when Free and read only after its build. An assertion checks this. The capture
registers of both macros are selected by the buffer of the read two cycles earlier.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Timing
   * - ``il2_wr_en``, ``il2_wr_buffer``, ``il2_wr_row``, ``il2_wr_data``, ``il2_wr_mask``
     - in
     - 1, 1, 9, 64, 64
     - Written on the edge that ends the cycle, while ``build_active`` is high for that buffer
   * - ``il2_rd_en``, ``il2_rd_buffer``, ``il2_rd_row``
     - in
     - 1, 1, 9
     - Read on the edge that ends the cycle
   * - ``il2_rd_data``
     - out
     - 64
     - Valid in the second cycle after the read cycle

Register ring
-------------

The node registers its ring inputs and drives its ring outputs from registers. A packet whose header
carries node address 1 and the request bit clear is taken off the ring. Every other byte goes out one
``ring_clk`` cycle later. A request that arrives while the node is still busy with the previous one is
dropped and not answered. After a ring reset the node waits for a cycle with ``ring_in_valid`` low
before it forwards or parses anything, so the tail of a packet cut by the reset never leaves the
node. The response goes out as soon as the access is done, and bytes that arrive while it is sent
are lost, which the ring rule of one request in flight prevents.

A request crosses with the handshake below. The ring-domain data registers ``xfer_addr_q``,
``xfer_wdata_q`` and ``xfer_read_q`` have no reset, so a ring reset cannot change them under a core
access.

#. The node stores the packet and waits until it sees the core out of reset and ``req_toggle_q`` equal
   to the synchronized ``ack_toggle_q``. It then flips ``req_toggle_q``.
#. The core half sees the synchronized request differ from ``ack_toggle_q`` and raises
   ``reg_request``, a level that opens the configuration gate.
#. ``tcmux_config`` performs the access and pulses ``reg_done`` with the status and read data.
#. The core half stores them in ``xfer_status_q`` and ``xfer_rdata_q`` and flips ``ack_toggle_q``.
   Those two registers run on the configuration gate's clock.
#. The node sees the toggles equal again and sends the response.

The interface (section Register ring) gives the response latency that this handshake sets.

Resets
~~~~~~

Both resets pass through ``tcmux_reset_sync`` into both domains. The core reset reaches the core half
only through the reset hold (see the front-end note, section Resets), because the core half decides
whether the TFC table starts an access. While the hold is low, ``ack_toggle_q`` is 0. It follows the
synchronized request toggle while ``load_count_q`` is not 0: while the ring reset is active in the core
domain, and for three cycles after that reset ends or after the hold rises. Three cycles cover the two
stages of the request synchronizer (``u_req_sync``, a ``tcmux_sync`` built without reset), after a ring
reset has cleared the request toggle. An access that is still running when this window starts finishes, but its completion does not
flip the acknowledge, so no request is replayed or lost.

The node samples the core reset (already synchronized into the ring domain) in one more register. A
request that is waiting to start, or whose acknowledge has not come, is answered with status 1 as soon
as the core is seen in reset. A core reset seen while the first response byte is formed also turns the
status into 1, because the read data may have been cleared under the capture. The node checks the
core reset before the toggles, and sees the core in reset from the first ring edge after the reset
asserts until three ring edges after ``rst_n`` rises, which is at least 100 ns. The core half ends its
reload seven ``clk`` edges after ``rst_n`` rises (61 ns at 8.695 ns), so the node never takes a reloaded
acknowledge for a finished access. A ring reset
drops the request in flight without an answer.

Registers
~~~~~~~~~

``tcmux_config`` holds the registers of the interface. The decisions that the interface leaves open are
these:

- A write to a read-only register (ID, FRAMES, DRAIN) is answered with status 2 and changes nothing.
- A CTRL write that clears ENABLE while it is set is answered with status 0 at once. The whole written
  value is loaded into CTRL once no message is open, no build runs and ``mac_tready`` is low. Until then
  CTRL reads the old value, ``msg_allowed`` stays low, and a later such write replaces the pending value.
  ``mac_tready`` is loaded from ``msg_allowed`` a cycle ahead, and ``msg_accepted`` follows a header
  only after its transfer edge, so without the ``mac_tready`` term a header could be taken on the edge
  where the value is loaded and be left open with ENABLE low.
- FRAMES counts frames whose last word pair the spreader has taken. A cut frame is not counted.
- DRAIN is loaded one cycle after every ``build_done``, late frames included.
- An event in the same cycle as a write of 1 to its STATUS bit leaves the bit set.

Status events come from the sequencer as one-cycle registered pulses, and the same edge sets the
configuration clock enable, so the gated registers always see them.

BIST interface
--------------

The port registers ``bist_sel``, ``bist_addr``, ``bist_din``, ``bist_bm``, ``bist_wen`` and
``bist_ren`` sit behind ``u_cg_bist``. The ``bist_en`` register, the second mode register, a copy of
the third and the block and ignore logic run on the ungated ``clk``, because they must see
``bist_en`` while every gate is still closed. The third register is the one inside each wrapper.

With ``bist_en`` first sampled high on edge *t* (low on edge *f*), the registers change as follows:

.. list-table::
   :header-rows: 1

   * - Edge
     - Rise
     - Fall
   * - *t*, *f*
     - ``bist_en_q`` and ``func_block`` high, ignore count 4
     - ``bist_en_q`` low, ignore count 4
   * - *t* + 1, *f* + 1
     - second register, gate enables high
     - second register low
   * - *t* + 2, *f* + 2
     - ``A_BIST_EN`` high, first gated edges
     - ``A_BIST_EN`` low
   * - *t* + 4, *f* + 4
     - first BIST request accepted
     - ``func_block`` low
   * - *f* + 5
     -
     - gate enables low, first functional access at a macro

``func_block`` is ANDed into the functional enables at each macro, so macro edges *t* + 1 to *f* + 4
see no functional access. Requests sampled on edges *t* to *t* + 3 and *f* to *f* + 3 are ignored, so
the first BIST access reaches a macro on edge *t* + 6 and the last on edge *f* + 1. ``A_BIST_EN``
changes between edges *t* + 2 and *t* + 3 (and *f* + 2 and *f* + 3), so each macro is idle on both
edges around the change. An assertion in ``roller_tcmux`` checks this rule at the pins of all seven
macros.

A read sampled on edge *k* goes to the wrapper register on *k* + 1, reads the macro on *k* + 2, reaches
the capture register on *k* + 3 and is selected into ``bist_dout`` on *k* + 4. ``bist_dout`` holds it
until the next read. Bits 63:32 are zero for the first-interleaver macros.

Clock gates
-----------

Every enable below is a register in ``u_frame_seq`` (or in ``u_il2`` for its macros), loaded with the
condition one cycle before the gated edge that needs it. ``u_cg_output`` also takes a spreader transfer
in the same cycle, and it stands beside the output unit, while the other gates stand at the clock entry
(specification, Clock tree).

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable condition
   * - ``u_cg_input``
     - input unit busy, which includes a waiting MAC word
   * - ``u_cg_il1``
     - writer busy
   * - ``u_cg_param``, ``u_cg_engines``
     - build start, or the unit busy
   * - ``u_cg_output``
     - a read job in this or the next cycle, a frame being sent with no pair at the port, a spreader
       transfer (registered for the next edge, and at the gate for its own edge), a preload or send
       command in this or the next cycle, or a cut command in the next cycle
   * - ``u_cg_bist``
     - BIST functional block
   * - ``u_cg_config``
     - ring access pending, configuration busy, or a status event
   * - ``u_cg_tfc``
     - header read, ring access to the table, table busy, or BIST
   * - ``u_il2.u_cg_ram<b>``
     - build into buffer *b*, a read job on *b*, or BIST

The local gates below are not unit gates. Their enables are computed in the cycle of the load, and
they stand beside their registers rather than at the clock entry.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_frame_seq.u_cg_cfn``
     - ``cfn_q``, ``msg_cfn_q``, ``build_cfn_q``, ``last_cfn_q``
     - ``start_now``, ``msg_written`` or ``frm_strobe_q``

Verification
------------

The top-level testbench covers these units in its runs: ``registers`` (ring access, status codes,
STATUS, FRAMES and the deferred CTRL write), ``late`` (missed, late and cut frames), ``bist``
(BIST entry in mid-frame and every macro), ``resets`` (each reset alone in traffic, with a ring
access in the first cycle after release), and ``backpressure`` and ``workload`` (random and steady
``spr_ready``, and the start latency). The datasheet rule is checked by the assertions in
``roller_tcmux`` on every run, and a read and a write on one second-interleaver macro by the assertion
in ``tcmux_il2``.
