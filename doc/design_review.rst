Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through
it and recomputing its budgets. Each fault below was shown with a failing case, and the plan was changed.
The last column names the testbench run or flow run that covers it. Runs are those of the testbench in
``tb/`` (see the verification page) and of the flow records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One DPDCH at SF 64 has U = 600 bits and R2 = 20 rows, so the second spreader word takes rows 16 to
       19 of column 0 and rows 0 to 11 of the next permuted column. Reading 16 rows per column took rows
       16 to 31. Frames of 150, 300 and 600 bits end in part words, and the spreader was not told the
       spreading factor.
     - serious
     - The output unit reads the frame as one bit sequence with a row counter that wraps at R2, pads the
       last word, flags it with ``spr_last`` and gives ``spr_sf``.
     - run ``test=sf``: SF 256, 64 and 4 on one and two DPDCHs against the model
   * - 2
     - Registers that drive ``spr_valid`` or capture ``spr_ready`` sat behind the output unit's gate. A
       spreader that holds ready for two cycles takes one word twice. The same held for ``enc_rx_ready``
       and ``mac_tready``.
     - serious
     - The registers of the MAC and encoder return handshakes are on the ungated clock, ``mac_tready``
       and ``enc_rx_ready`` have two-beat skid buffers, and a transfer wakes the unit's gate. A register
       that drives a valid of the block may sit behind a gate only when the gate's ``busy`` term is high
       in the cycle before every cycle in which that valid is high. ``enc_tx_valid`` and ``spr_valid``
       come from such registers (finding 22).
     - run ``test=backpressure``, with an assertion that no word is taken twice, and the gate check of
       finding 22
   * - 3
     - The TFC table was on the configuration gate, so the frame read and BIST got no clock edge, and the
       input unit had no sizes before the first block.
     - serious
     - The TFC table has its own gate. The input unit reads the entry on the header with ``mac_tready``
       low and latches it.
     - run ``test=tfci``, and the TFC table in the March test of run ``test=bist``
   * - 4
     - BIST entry and exit broke the datasheet rule of no access in the cycle before or after
       ``A_BIST_EN`` changes, and ``A_BIST_CLK`` behind a closed gate got no clock.
     - serious
     - ``bist_en`` passes three registers, functional enables are blocked around the change, BIST enables
       are ignored for four cycles, every macro gate is open in BIST, and no frame is built.
     - run ``test=bist``, with the datasheet rule asserted at every macro
   * - 5
     - A reset of one domain alone left the ring's toggles unequal, so the core replayed the last write or
       dropped the first new one.
     - serious
     - Each reset is synchronized into the other domain, the core loads its acknowledge from the
       synchronized request, and the ring node waits for equal toggles.
     - run ``test=resets``: each reset alone in mid-traffic, after odd and even transfer counts, with an
       access in the first cycle after release
   * - 6
     - A core reset in mid-block left the encoder with half a block, and a half-returned block could not
       be told from a new one.
     - serious
     - Code blocks carry a tag on ``enc_tx_user`` that returns on ``enc_rx_user``, and after a core reset
       the writer discards words until a tagged block start.
     - run ``test=encreset``: a core reset in mid-block on both encoder streams
   * - 7
     - A repeated turbo channel had three error states, so its repeat positions differed from the standard.
     - serious
     - Separate parity states only when puncturing. A repeated turbo channel uses one state.
     - model tests, and run ``test=turbo`` with puncturing, repetition and a mixed frame
   * - 8
     - A four-bit group can hold the last position of one channel and the first of the next.
     - minor
     - The parameter unit precomputes the next channel's first decisions, merged through a position mask.
     - run ``test=boundary``: boundaries at every position of a group
   * - 9
     - The core was too small for the cells and the strip of four first-interleaver macros left 23 um for
       the encoder corridor.
     - serious
     - Strip macros side by side with rule spacing, a corridor of at least 50 um, a core at least 1,760 um
       wide, fixed at RTL freeze.
     - the placed trial run, its utilization and the floorplan picture
   * - 10
     - ``VDDARRAY!`` starts 45.5 um above each macro's bottom edge, so Metal5 straps along that edge never
       reach it.
     - serious
     - Metal5 straps cross every macro over its array band (18.9 um tall on the TFC table), and
       ``VDDARRAY!`` joins VDD.
     - the power grid stage's check and the floorplan check
   * - 11
     - Every register path loses 0.351 ns at 120 MHz, and the ECO allowance of about 1,550 instances could
       be used up by the engine loops alone.
     - serious
     - The engine loop, the gate enables and the SRAM read paths are designed for 8.333 ns, and the placed
       slack is also reported at 8.333 ns.
     - the placed trial run, timed at both periods
   * - 12
     - 50% of 8.333 ns is 4.167 ns, below the stated 4.2 ns for the MAC and BIST ports.
     - minor
     - The ECO revision's constraints use the stated figures in ns.
     - the ECO revision's sign-off run (not yet made)

Findings of the project's own runs
----------------------------------

These were found after the plan was fixed, by the trial synthesis, the testbench and the mutants
check. The plan's architecture is unchanged by them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The first synthesis gave 56,434 cells against the planned 31,000. The parameter unit keeps every
       channel's thresholds and entry states in about 2,400 flip-flops, and each engine selects among
       all four channels' sets, so an engine costs about 11,200 cells and the rest of the block 34,000.
       One engine comes nearest 31,000 cells but drains the worst-case frame in 4,807 cycles.
     - serious
     - None yet. ``NUM_ENGINES`` stays 2 to meet the throughput limit, the core is sized for 54% from the
       placed area, and the count is listed as open.
     - the cell count record in ``runs/``
   * - 14
     - A ring request whose first byte came in the first ``ring_clk`` cycle after ``ring_rst_n`` rose
       was forwarded as a four-byte fragment, because the node missed bytes 0 and 1 in reset.
     - serious
     - The node waits for an idle ring cycle after its reset and drops such a packet whole, as the
       interface now states.
     - run ``test=resets``
   * - 15
     - The interface did not say what a strobe does on the edge at which ``bist_en`` rises, where two
       complete frames wait in both buffers.
     - minor
     - The strobe sends nothing and sets ``STATUS.FRAME_MISSED``, as the interface now states.
     - run ``test=bist``

Cases from a second reading of the plan
---------------------------------------

These cases came from a second reading of the plan and the requirements. Each one got a testbench run
on the design as it stood and on the design as it is now.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The plan did not say what a strobe does when its frame is not complete. A frame that finishes
       5 cycles before strobe 20 cannot give its first word pair within 6 cycles. A swap at the strobe
       sends a half-written frame, and a swap that waits sends every later frame one strobe late.
     - serious
     - Already handled. A strobe sends only a complete frame of its own CFN and otherwise nothing, with
       ``STATUS.FRAME_MISSED``, and a frame completed after its strobe is dropped. The interface now
       also says when a frame is complete.
     - run ``test=strobe_edge``, which strobes at every cycle from 40 before to 40 after the earliest
       strobe that sends a frame, and checks the CFN comparison across the wrap
   * - 17
     - The encoder holds block A half returned and block B whole when ``rst_n`` alone is pulsed. The
       writer drops the rest of A and stores B as the first block of the next message, because the
       reset also clears the tag state. A block cut on ``enc_tx`` could also be joined to a new one.
     - serious
     - Fixed. After every core reset the block sends a one-word marker block and discards every
       ``enc_rx`` word until it returns, with ``mac_tready`` low meanwhile. The encoder must drop an
       unfinished block when a new start word arrives.
     - run ``test=encbacklog``, which failed on the design as it stood and passes now
   * - 18
     - Configuration writes had no defined moment. A parameter unit that starts between two ring writes
       splits the frame in a ratio of neither setting, and a TTI change in mid-TTI reads the rest of
       the TTI with the wrong frame count.
     - serious
     - Already handled. CTRL and the CHANNEL registers accept writes only while ``CTRL.ENABLE`` is low,
       clearing ENABLE takes effect between frames, and the TFC entry is latched at its header. The
       interface now says when ENABLE counts as low and when new settings apply.
     - run ``test=reconfig``, with the TFC entry rewritten at every point of a frame and ENABLE cleared
       in the middle of an 80 ms TTI
   * - 19
     - A channel of 1 to 3 bits a frame (uncoded, no CRC, 80 ms, one 8-bit block) lets one four-bit
       group hold three channels, and an engine with one set of entry decisions decides the third
       channel's positions as the second's.
     - serious
     - Already handled. An engine ends a group after a channel that fits in its rest, so a group never
       holds more than two channels, at a cost of at most one cycle for each such channel.
     - run ``test=narrow``, with the channel before ending at every position of a group, in repeated
       and punctured frames

Review of the transmit ports behind unit gates
----------------------------------------------

The third idle-power change put the encoder transmit queue and the spreader port behind their units'
gates, which changes the clock plan, so it was reviewed in the same way. No functional fault was found.
The findings below are of power and of the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The spreader takes word pairs at the air rate, at SF 4 one pair every 1,917 cycles, so 600 pairs
       fill the 10 ms frame. ``cur_active_q`` is high from edge 3 after the strobe until the last pair is
       taken, so ``busy`` holds ``u_cg_output`` open for about 1.15 M cycles and all 235 registers
       behind it (233 in ``u_output``, 2 in ``u_il2``) are clocked for the whole frame, where about 55
       were before. In run ``test=sf`` (spreader ready 2%, frames of 40,000 cycles) the 46,170 cycles
       that send a frame with no read job gave 10.85 M register clock edges, against 2.53 M before the
       change. The idle window of the workload has every ready high and never sees ``cur_active_q``
       high, so idle-5's 17.9% does not show this. Scaled from idle-5 (0.19 mW for 89 ungated
       registers), the extra 180 registers cost about 0.4 mW of the 1.58 mW limit, before the tree
       behind the gate (an estimate). The plan's output gate, on only while reading, no longer holds.
     - medium
     - None yet. The proposed fix puts ``spr_valid_q``, the spreader words, ``cur_active_q``,
       ``cur_buffer_q``, ``take_toggle_q`` and ``frame_sent_q`` on a small gate of their own near the
       east edge, enabled a cycle ahead by ``cur_active_q``, ``spr_valid_q`` or a command. The output
       gate then serves read jobs and commands only, and the fill and take toggles carry the pair
       between the two. Idle power must then also be measured with a paced spreader, or the
       specification must state that the idle figure assumes the spreader has taken the frame.
     - nothing yet. It needs a workload variant with the spreader ready one cycle in N and idle power
       taken over the send (not yet run).
   * - 21
     - The core reset ends while the encoder holds ``enc_tx_ready`` low, for example in its own reset.
       From the third edge ``tx_valid_q`` holds the marker, so ``busy`` is high and all 895 registers
       of ``u_cg_input`` are clocked in every cycle until the encoder takes it. Before the change
       ``tx_valid_q`` was on ``clk``, the marker words had a local gate that closed after loading, and
       the input gate stayed closed. The same holds for the last queued words of a message while the
       encoder stalls. Only power is affected, and the data is correct.
     - low
     - None yet. Either the specification accepts this, or the transmit queue gets a small gate of its
       own, enabled by ``tx_valid_q``, ``tx_spare_valid_q``, a pending push or the marker.
     - nothing yet. It needs run ``test=encreset`` with ``enc_tx_ready`` held low after the release and
       the open cycles of ``u_cg_input`` counted (not yet run).
   * - 22
     - The documents contradicted the RTL after the change. Finding 2 still placed every handshake
       register on the ungated clock, and no row recorded the change. The specification and the control
       unit page gave ``u_cg_output`` a term for the cycle after a cut, which the RTL does not have and
       does not need. The control unit page explained the fill and take toggles by a gated crossing
       that no longer exists, and the front end page counted a queue push and an allowance load among
       the effects on ungated registers, although the queue and the allowance count are now gated.
     - low
     - Fixed in the text. Finding 2 states the rule for a valid behind a gate, and the pages give the
       enables and the qualified effects as the RTL has them.
     - ``make check-gates``: every testbench run with a checker bound to the frame sequencer, which
       fails on a transfer on ``enc_tx`` or ``spr`` in a cycle in which that unit's enable is low, and
       on a change of an ``enc_tx`` or ``spr`` port register after such a cycle. Its self-test, without
       ``cur_active_q`` in the output unit's ``busy``, fails at the first word pair.
