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

Review of the output gate opened per word pair
----------------------------------------------

Commit 5b8c4d8 lets a word pair wait at the spreader port with ``u_cg_output`` closed. A transfer
(``spr_valid_q`` and ``spr_ready``) is ORed into the gate's enable in its own cycle, and ``busy`` keeps
``cur_active_q`` only while no pair is at the port. This changes the clock plan, so it was reviewed
against its parent 5b46973 in the same way as the changes above. The parent's RTL, with its modules
renamed, was built into the same Verilator testbench as the new RTL and bound beside the block on the
same port signals. Every output port was compared at each falling edge of ``clk`` and ``ring_clk``,
and so was every register of ``u_output`` and ``u_il2.read_buffer_pipe_q``. The 12 entries of the
bench list ran as they are and with the spreader paced to one ready cycle in 40 and in 1,917. The
output unit was also run alone in random lockstep, against the parent and against a copy whose gate
never closes. ``make check-gates`` was run on the new RTL, the new RTL was synthesized, and the new
enable path was timed in memory on the ECO revision's routed database of route-9. No placement, clock
tree, sign-off, scan, four-state, gate-level or idle power run was made on the new RTL, and the
comparison benches are not part of the repository. No functional fault was found.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - The parent and the new RTL were run in lockstep and compared on every edge. The 12 bench entries
       compared 875,780 ``clk`` and 152,312 ``ring_clk`` cycles with no difference at any port or in any
       register of the unit, and the new gate never passed an edge that the parent's did not. Paced to
       one ready cycle in 40 (945,379 cycles) and in 1,917 (734,400 cycles, each run stopped by the
       testbench's own limit of 40,000 cycles past the frame period), the two again agreed. The parent
       clocks a superset of the edges and the registers agree on every cycle, so no register change was
       lost at a closed gate. The comparison does fail on broken copies. Without the gate's transfer
       term the spreader port differed in 7 of the 12 entries. Without ``cur_active_q && !spr_valid_q``
       it differed in 11 of 12, because a read job starts a cycle late after a pair is taken into an
       empty port. Without the transfer term in ``busy`` the ports differed in ``backpressure`` and the
       registers in all 12, since ``frame_sent_q`` stays high until the next open edge.
     - none, checked
     - None needed.
     - the lockstep runs above, kept outside the repository (see row 28)
   * - 24
     - The output unit was run alone with random commands. ``u_output``, the sequencer's enable terms
       and a copy of ``read_buffer_pipe_q`` were driven with preload, send and cut commands in any
       combination, ready duties of 0.1% to 100% and core resets, for 1 M cycles in each of 24 settings.
       Run once against the parent and once against a copy whose gate never closes, every register and
       read output agreed on every cycle, through about 317,000 read jobs killed by a cut or by a
       preload into the buffer being read. The three broken copies of row 23 each failed within 700
       cycles.
     - none, checked
     - None needed.
     - the unit lockstep, kept outside the repository
   * - 25
     - The port side was worked through edge by edge. The edge that ends a transfer (``spr_valid_q``
       falls or takes the next pair, ``take_toggle_q`` flips, and after the last pair ``cur_active_q``,
       ``live_q`` and ``frame_sent_q`` change) is passed by the transfer term at the gate. The edge
       after it, which clears ``frame_sent_q`` and starts the read job for the next pair, is opened by
       the same term registered through ``busy``. A pair taken into an empty port, and the job start on
       the edge after it, are opened a cycle ahead by ``cur_active_q`` with ``spr_valid_q`` low, or by
       the term of whatever emptied the port or filled the pair (a transfer, a finished job or a send).
       A cut, alone or with the send of the next frame at one strobe, is opened by the cut and send
       commands, and no register is due on the edge after a cut. A frame with no bits is sent as 10 zero
       pairs at SF 256 and needs nothing of its own. A waiting pair changes nothing until ``spr_ready``,
       because both ``take`` and the transfer need it.
     - none, checked
     - None needed.
     - rows 23 and 24, where ``late,strobe_edge`` cuts a frame while a pair waits behind a closed gate
   * - 26
     - The read job and ``read_buffer_pipe_q`` were worked through. The fetch, position, assembly and
       pair registers, the fill toggles and ``preload_done_q`` change only while ``fetch_active_q`` is
       high or on the edge that starts a job, which ``fetch_active_d`` opens a cycle ahead.
       ``read_buffer_pipe_q`` loads ``fetch_buffer_q`` on every open edge, and ``fetch_buffer_q``
       changes only when a job starts. The two edges after a start are open even when the job is killed
       in its first cycle, so the pipeline has settled before the gate can close. A preload into the
       buffer being read kills the job on an edge that the preload term and ``fetch_active_q`` both
       open. None of this changed with the commit.
     - none, checked
     - None needed.
     - rows 23 and 24. No bench entry kills a read job, so only the unit lockstep reaches that case
   * - 27
     - BIST, core reset and scan shift were worked through. BIST entry reaches the unit only as a cut,
       and no frame is sent while ``bist_en`` is high, so the transfer term stays low. A core reset
       clears the unit, its enable register and the sequencer's commands together and asynchronously.
       With ``spr_valid_q`` low the transfer term is low from the reset on, so no edge is needed and
       none is passed before the first command. In mode ``shift`` the gate's test enable opens every
       edge whatever ``GATE`` does, and mode ``func`` holds ``scan_en`` at 0.
     - none, checked
     - None needed.
     - runs ``bist`` and ``resets`` in lockstep, paced and unpaced (row 23). ``make check-scan`` was not
       run on the new RTL
   * - 28
     - ``make check-gates`` no longer tests the output gate's terms. Its checker takes the enable at the
       gate, after the transfer term, and a transfer is exactly that term's condition, so the transfer
       check holds by construction. The other check, a port register that changes after a closed cycle,
       cannot fail for registers that the gate itself clocks. Copies without
       ``cur_active_q && !spr_valid_q`` or without the transfer term in ``busy`` pass all 12 runs of the
       check and of the testbench, although both change the timing at the spreader port (row 23). On the
       new RTL the check passes its 12 runs and its self-test is caught, but only in ``backpressure``.
       Run ``sf`` passes the broken copy, because its spreader takes each pair before the next read job
       ends, so the verification page and the commit are wrong to name ``sf``.
     - medium
     - Fixed in the check. The gate check build runs a copy of the same RTL in lockstep, with every clock
       gate open except ``u_cg_config``, ``u_cg_input``, ``u_cg_param`` and ``u_cg_engines``, whose
       designed wake a cycle after their request would differ. The ports and every register of
       ``u_output`` and ``read_buffer_pipe_q`` are compared, and the first difference fails the run.
       Copies without ``cur_active_q && !spr_valid_q`` or without ``wake`` in ``busy`` are caught by the
       comparison in 11 and 12 of the 12 entries, and the copy without the transfer term at the gate by
       the checker in 7. The verification page no longer names ``sf``.
     - ``make check-gates``: the 12 entries pass with no difference, and its three self-tests are caught
   * - 29
     - The testbench hardly reaches the state that the change adds. In the 12 bench entries the new gate
       is closed where the parent's was open on 4,989 edges, 4,978 of them in ``late,strobe_edge`` and 6
       in ``backpressure``. No entry paces the spreader, which is the case that the change is for, and
       no entry kills a read job.
     - low
     - The gate check paces the spreader from its bound comparison (``+pace=N``), and the testbench is
       unchanged. Every entry also runs at one ready cycle in 30 and in 1,917. At 1,917 the testbench
       stops each run at its limit of 40,000 cycles past the frame period, which counts as a pass of the
       comparison only when no difference was found up to there. No entry kills a read job, so that case
       is still reached only by the unit lockstep of row 24.
     - ``make check-gates``: 24 paced runs with no difference, with ``u_cg_output`` closed and a pair
       waiting on 688,130 edges
   * - 30
     - The timing of the new port path is open. ``spr_ready`` now reaches ``u_cg_output.u_cell/GATE`` in
       the same cycle, from its pin on the east edge (x = 2,082 um, y = 242 um, with ``spr_valid_q`` at
       1,536, 287) to the gate at the clock entry (1,095, 22), about 1.2 mm away. Synthesis of 5b8c4d8
       maps it as an ``sg13g2_nand2_1`` of ``spr_valid`` and ``spr_ready`` into an ``sg13g2_nand2b_1``
       whose inverted input is the enable register. On the ECO revision's database of route-9, with its
       nominal extraction at the slow corner and 8.333 ns, the port's data leaves at 7.345 ns (3.75 ns
       after the derated reference pin at the mean arrival) and the gate's clock pin captures at
       1.889 ns. Less 0.261 ns of uncertainty and 0.20 to 0.27 ns of gating setup, that leaves about
       2.35 ns for the input buffer, the wire and the cell. With an ``sg13g2_a21o_1`` added in memory
       and timed on placement parasitics, the path takes 0.6 ns with the cell beside the gate and 0.8 ns
       with it beside ``spr_valid_q``. On the extraction's clock arrivals this gives a setup slack of
       about +1.5 to +1.8 ns, and hold at the fast corner keeps +0.60 ns. The margin rests on about
       1.25 ns of delay buffers that the tree builder put ahead of the gate to balance it. If that
       padding moves behind the gates, as the idle power record proposes, the slack falls to about
       +0.3 to +0.5 ns. The port's worst existing path, to ``spr_dpdch2_q``, keeps +0.598 ns on the same
       extraction.
     - open, low
     - The specification must budget this enable as the period, less the port's 3.75 ns and the gate's
       lead on the mean register arrival, and the netlist freeze report at 8.333 ns must list it among
       the gate enables. A flow change that moves the latency padding must time it again.
     - open. No placed or routed run of the new RTL exists, and the figures are estimates on a database
       of the parent's RTL
   * - 31
     - The flow no longer finds the output gate's enable register. ``flow/clock_gates.py`` follows
       ``GATE`` through buffers to a scan flip-flop, and otherwise logs "enable none found, enable left
       in place" and goes on. On the netlist of 5b8c4d8 it meets the ``sg13g2_nand2b_1``, so
       ``u_cg_output`` moves to the clock entry while ``u_frame_seq.output_clock_en_q`` and the cell
       stay where global placement put them near the output unit, as ``u_cg_input`` did in idle-5a. The
       registered enable then crosses about 1 mm. It keeps more than 5 ns of slack, but the plan's
       enable register beside its gate is gone, and only the log says so.
     - medium
     - Let ``enable_chain`` step through one two-input cell on ``u_cg_output`` to the register on its
       other input and move the register and the cell beside the gate, so that only the port side
       crosses the die (the 0.6 ns case of row 30). Make the script stop when any other unit gate has no
       enable register.
     - the flow's clock gate log of the next placed run (not run here)
   * - 32
     - The rule of finding 2 and the clock gate rules no longer match the RTL. Row 2 allows a valid
       behind a gate only when ``busy`` is high in the cycle before every cycle in which the valid is
       high, which ``spr_valid`` no longer meets. The specification (Clocks, resets and modes) still
       says that each unit gate takes its enable from one register, computed a cycle ahead. The control
       and back end page (Clock gates) says that every enable is a register in ``u_frame_seq``, and the
       interface says that every input goes straight into registers.
     - low
     - The rule should then say that a register whose next state depends on a port's handshake may run
       behind a unit gate only when the gate passes every edge on which that port can change it. Either
       ``busy`` is high in the cycle before every cycle in which the block's valid is high
       (``enc_tx_valid``), or the valid register ANDed with the port's ready is ORed into the gate's
       enable in its own cycle and ``busy`` opens the edge after it (``spr_valid``). Registers that take
       a valid from outside stay on the ungated clock. The three pages must name ``u_cg_output`` as the
       one unit gate whose enable takes a port in the same cycle.
     - text only. The rule's cases are rows 23 to 27
   * - 33
     - Power was checked. In the workload's busy window every pair is taken at once, and the new gate
       passed exactly the parent's 60,025 edges, so the busy figure and the idle ratio of 19.4% do not
       move. While idle ``spr_valid_q`` is low, and the transfer term with it. Paced to one pair in
       1,917 cycles, the gate passed 7,173 edges for 303 pairs against the parent's 581,571, which is
       about 21 edges a pair once a frame runs. Scaled from idle-5 (about 2.1 uW for each clocked
       register and 10 uW for each clock buffer), keeping the 235 registers and the 49 buffers of the
       gate's tree off saves about 1 mW while an SF 4 frame is paced out (an estimate). The transfer
       term adds one or two cells and a buffered net of about 1.2 mm that toggles twice a pair. This
       answers row 20.
     - none, checked
     - None needed.
     - the paced lockstep runs of row 23. Idle power over a paced send, which row 20 asks for, was not
       run
   * - 34
     - The change lands after the release. Release 1.0 is c118467 with RTL f9d029d, both revisions'
       routed databases and verdicts belong to that RTL, and the README says that only documents change
       after it. The RTL of 5b8c4d8 has had no placement, routing or sign-off. The ECO revision's
       ``frozen`` check compares with the base's database, so its two rounds must also run again on a
       new base.
     - medium
     - Run ``make signoff`` on the new RTL for both revisions before it counts as released, or keep it
       out of the released RTL until then, and say in the README which RTL the verdicts belong to.
     - a ``make signoff`` of the new RTL (not run)

Review of the clock tree for idle power
---------------------------------------

Commits 97338b0 (flow) and d8c8fc1 (specification) replace the release tree of c118467 with a root
buffer at the ``clk`` pin, the 13 unit gates on two drivers at the clock entry, a branch of its own for
the ungated registers, the local gates and ``u_cg_output``, and latency balanced with delay cells behind
each unit gate and at each free tap. This changes the clock plan, so it was reviewed in the same way as
the changes above. The specification (Clocks, resets and modes, Timing budgets, Clock tree, SRAM clock
lead), the idle power record and the design review were read, and so were the flow settings of the
clock tree stage, ``flow/cts.tcl``, ``flow/clock_free.tcl``, ``flow/macro_clocks.tcl``,
``flow/clock_leaves.tcl``, ``flow/clock_gates.py`` and the ECO round scripts. The tree database of run
cts6, built by ``make cts`` from the committed flow with one unused port gate rule that the commit
drops, was timed in OpenROAD at the slow, typical and fast corners with the flow's placement estimate,
and again with the fitted wire capacitance of the flow settings. Route-9's tree database was timed in
the same way, and its final database on the sign-off's extraction, to compare the estimate with the
extraction. The idle window of the tree's own idle power check was split by instance. No database was
routed, no sign-off was run, and the routed run of this commit (route-10) was still under way, so none
of its figures are used. All times below are at the slow corner with late arrivals unless a corner is
named, and slacks at 8.333 ns use the ECO revision's constraints. No functional fault was found.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - The specification says that the paths into the unit gates' enable registers are unchanged. They
       are not. The enable paths themselves hold as derived. The gates' clock pins arrive at 0.38 to
       0.40 ns, their enable registers at 2.57 ns, and the 13 enables keep +4.82 to +5.13 ns at
       8.333 ns. The paths into the registers, all from ``u_bist.func_block_q``, keep +1.18 ns
       (``param_clock_en_q``), +1.67 ns (``engines_clock_en_q``) and +1.75 ns (``config_clock_en_q``),
       where route-9's tree database kept +3.04, +3.46 and +2.97 ns. The same register reaches
       ``u_frame_seq.u_cg_cfn`` with +1.70 ns (route-9's tree +3.06 ns), which is tighter than the two
       enables that the specification names as the tightest (+1.83 and +2.43 ns). On
       ``param_clock_en_q`` the data path takes 1.60 ns more in this placement, because
       ``func_block_q`` drives 0.166 pF where it drove 0.071 pF, and the tree takes 0.27 ns. The two
       registers now sit in different free regions, which share only the root and ``clock_free_6``, so
       the reconvergence credit falls from 0.29 to 0.05 ns. Route-9 lost 2.05 ns on this path between its
       tree and the sign-off's extraction (+1.00 ns), and at that rate the path misses 8.333 ns by about
       0.9 ns once routed.
     - open, medium
     - Feed the free regions at the clock entry (frame sequencer, BIST entry, enables) through one
       delay chain ahead of their split, with only a trim at each tap, so that most of their 1.5 ns of
       delay is common clock path. That also removes about six delay cells that are clocked while idle.
       List these paths in the netlist freeze report at 8.333 ns and correct the specification. ECO
       round 1 was written for the same broadcast on route-5 and route-6 and can take what remains.
       Done in 2e8adee: the free regions share one delay at the root (0.81 ns in run cts8), and with
       row 42 placement sees the fitted wire capacitance. The specification is corrected.
     - route-10's timing at 8.333 ns (not available here) and the netlist freeze report. Route-11's
       sign-off checks give the base +0.181 ns at 8.695 ns, its worst path from ``func_block_q`` to the
       TFC macro's ``A_WEN``, and the ECO revision +0.336 ns at 8.333 ns after round 1
   * - 36
     - A free region is balanced on the mean of all its leaves, through its local gates, so where a
       local gate holds most of a region its ungated registers are not balanced at all. The encoder
       return port's ``ready_q``, ``head_valid_q``, ``spare_valid_q`` and ``marker_wait_q`` arrive at
       2.18 ns, 0.40 ns before the mean of the 7,428 ``clk`` registers (2.58 ns), while the 82 registers
       behind the region's two local gates arrive at 2.55 ns. The MAC port's handshake registers arrive
       at 2.28 to 2.30 ns against 2.69 to 2.72 ns for the head data behind ``u_input.u_cg_head_data``,
       and the 21 ungated frame sequencer registers at 2.33 to 2.36 ns against 2.72 to 2.76 ns for the
       CFN registers. The group means span 2.531 to 2.702 ns, not 2.53 to 2.63 ns (``u_cg_output``'s 235
       leaves at 2.702 ns, ``u_cg_bist`` at 2.656 ns). At the fast corner the means span 1.071 to
       1.162 ns, and the early handshake registers sit 0.13 ns before the mean. So far this costs margin,
       not a failure. ``u_writer.ready_q`` to ``enc_rx_ready`` keeps +0.067 ns of hold at the fast
       corner, the hold repair had to lift the paths from these registers into gated ones to +0.051 ns,
       and ``mac_tvalid`` to ``u_input.ready_q`` keeps +0.854 ns at 8.333 ns against +1.225 ns on
       route-9's tree. The tree as a whole needs far less hold repair (408 buffers for 436 endpoints,
       against 1,268 for 1,477 on route-9's tree).
     - medium
     - Time the ungated registers of each region as a group of their own, apart from each local gate's
       leaves, and give them a branch of their own from the tap with the difference as delay (0.3 to
       0.4 ns in the three regions concerned). Correct the specification's figures. Done in 23d2523:
       the tree builder already gives such a region's registers a net of their own, and the difference
       goes there as delay, after which the region is balanced on its parts, each counted once.
     - ``make clock-report`` and route-10's sign-off clocks check. Route-10's port skew is 0.422 ns and
       route-11's 0.294 ns at the slow corner
   * - 37
     - The sign-off's port register window counts the registers on port paths and not the clock gates.
       Timed the same way on route-9's extraction, those registers give exactly the sign-off's 0.431,
       0.270 and 0.155 ns at the slow, typical and fast corners, while ``make clock-report``, which also
       lists the gates' clock pins, has ``u_writer.u_cg_head_data`` at -0.855 ns. The enables of the
       local gates and ``u_cg_output`` are held by the gating checks instead (row 35). On the tree
       database the 557 port registers of ``clk`` lie from -0.370 to +0.138 ns of the mean at the slow
       corner, -0.211 to +0.107 ns at the typical corner and -0.120 to +0.088 ns at the fast corner, the
       earliest being the handshake registers of row 36. Route-9 moved from -0.269 and +0.129 ns at its
       tree to -0.431 and +0.233 ns at sign-off. With the fitted capacitance of row 42 the tree gives
       -0.347 and +0.266 ns (route-9's tree -0.369 and +0.087 ns), so the routed figure may come within
       about 0.1 ns of the 0.5 ns limit on both sides. The ECO revision cannot move a clock pin.
     - open, medium
     - The balance of row 36. Until a routed sign-off shows the window, the specification should not
       state that the handshake and data registers of a port share it.
     - route-10's sign-off clocks check: 0.422 ns, and 0.294 ns on route-11 with the balance of row 36
   * - 38
     - The seven SRAM leads were measured at both corners. They are 1.139 to 1.241 ns at the slow corner
       and 0.492 to 0.526 ns at the fast corner, so r is 0.423 to 0.434, where route-4 gave 0.405 to
       0.419, and the windows' scaling holds. With the fitted capacitance they are 1.209 to 1.270 ns.
       After the tree's hold repair the macros' inputs keep at least +0.082 ns of hold at the fast corner
       (the TFC table's ``A_DIN[15]`` from ``u_config.tfc_low_q``) and +1.94 ns of setup at 8.333 ns (its
       ``A_MEN`` from ``u_bist.func_block_q``), and the read paths +1.80 ns of setup and +1.26 ns of hold
       at the fast corner. Routing raised earlier leads by up to 0.15 ns, which keeps every lead under
       the smallest upper end of 2.44 ns. Note that the TFC table's data inputs come from
       ``u_cg_config``'s registers, so their hold also follows the balance of two groups that are now
       balanced independently (0.008 ns apart at the fast corner), which the lead window does not watch.
     - none, checked
     - None needed.
     - ``make clock-report`` on route-10
   * - 39
     - Route-9's ratio between the sign-off's extraction and the placement estimate was checked on all
       7,538 register clock pins at the typical corner. The median is 1.13 and the largest 2.38
       (``u_frame_seq.last_cfn_q[5]``, 0.035 to 0.084 ns), so 2.4 holds as a maximum. Ratios above 1.45
       occur only on nets that span more than 300 um, such as ``u_input.format_q``'s (0.064 to
       0.151 ns). The tree's worst pins (0.060 ns estimated, ``frm_cfn_q`` and ``frm_strobe_q``) hang on
       an ``sg13g2_buf_2`` leaf of 51 um, for which route-9 gives at most 1.44, about 0.09 ns. Its pins on
       nets longer than 300 um are estimated at 0.043 ns or less, about 0.10 ns at 2.37, and no register
       hangs on an upper net more than 100 um from its driver. The margin is therefore about 50 ps, not
       the 5 ps that 2.4 times 0.060 ns leaves.
     - none, checked
     - None needed. The specification can state the bound by net span.
     - route-10's sign-off clocks check: 108.09 ps at the typical corner, and 88.78 ps on route-11
   * - 40
     - ``free_chain`` computes its stage count as ``ceil($length / $segment)`` of two integers in
       database units, which Tcl divides as integers, so a run of up to 1,600 um gets one buffer. The
       root drives ``clock_free_1`` 1,574 um away, beside the gate drivers and ``clock_free_6``, and
       ``clock_free_1`` drives four runs of 464 to 721 um, about 2.5 mm of wire. The branch buffers'
       inputs see 0.10 to 0.15 ns at the typical corner with the flow's estimate and 0.15 to 0.25 ns
       with the fitted capacitance, against the 0.08 ns from which the specification derives the 800 um
       spacing. No checked pin fails, because the tap delays restore the edges before the registers, but
       the branch's arrivals depend on wire much more than the gated trunks do. With the fitted
       capacitance ``clock_free_2`` gets its clock 0.35 ns later, a unit gate 0.13 ns later.
     - low
     - Divide as reals, as the macro chains do, and give each run that leaves a branch point a buffer of
       its own. The specification's count of ten branch buffers changes with it. Done in 2e8adee (the
       division); each run already starts with a buffer of its own.
     - the flow's ``clock_free`` log of the next tree
   * - 41
     - ``balance_clock_groups`` fixes its target in the first pass, only adds delay, and times nothing
       after the last pass. In cts6 ``u_cg_input`` and ``u_cg_il1`` were 0.067 and 0.069 ns short in the
       third pass and got a third ``sg13g2_buf_8`` that was never timed. The first such buffer, counted
       as +0.10 ns, made ``u_cg_input``'s leaves 0.037 ns earlier. ``u_cg_output``'s region ended
       0.115 ns past the target and ``u_cg_bist`` 0.053 ns past it, and nothing brought the other groups
       up or reported either. A group with no leaves is skipped without a message, and the clock slew is
       not checked again once the delays are in (the worst register pin is 0.089 ns now).
     - low
     - Time the groups after the last pass, take the latest group as the target in every pass, and stop
       with the groups outside the tolerance when the passes run out. Check the clock pins' slew after
       the delays go in. Done in 2e8adee: the groups are timed once more after the last pass, printed
       with their parts, and the stage stops when one is more than 0.15 ns from the target, which it did
       once in the first run of that flow. The target stays that of the first timing. The slew is
       checked by the stage's clock slew report, which now takes the fitted capacitance (row 42).
     - the flow's ``clock_balance`` log of the next tree
   * - 42
     - The fitted wire capacitance of the flow settings never reaches the placement estimate.
       ``set_layer_rc -capacitance`` with ``-corner`` sets that corner's layer resistance to zero, and
       ``set_wire_rc -layers`` without ``-corner`` reads the database's layers instead, which hold the
       technology LEF's 0.515 ohm/um and 0.092 fF/um on Metal4 (against the fitted 0.159 fF/um). The
       flow's session and ``make clock-report``, which sets no layer values, give the same arrivals
       (2.181, 2.581 and 2.758 ns). The balance, the free trees' sizing and the 0.09 ns slew limit
       therefore rest on the LEF's capacitance. With the fitted capacitance and the LEF's resistance the
       group means spread from 2.90 to 3.16 ns instead of 2.53 to 2.70 ns, and route-9's tree comes within
       0.07 ns of its extracted mean (3.47 against 3.54 ns). ``flow/load.tcl`` is not part of this change,
       but this change is the first to balance groups of different wire content against each other.
     - medium
     - Set the wire values for each corner after its layer values (``set_wire_rc -corner``), with the
       layer resistance given as well, and balance again. The 2.4 of row 39 was measured against the
       LEF's figures and changes with them. Done in 2e8adee and 8fcc381 for every stage of the flow, the
       ECO rounds and the clock slew report. Every stage from the floorplan on changes with it, so the
       tree of run cts8 and route-11 are built on it.
     - a tree run with the corrected estimate, compared with route-10's extraction
   * - 43
     - Paths between groups share only the root, or the root and one branch buffer, and get 0.02 to
       0.05 ns of reconvergence credit. Route-9's tree shared nothing between its ungated branch and the
       gated groups (``clk`` and ``clk_regs`` split at the port), so those paths lose nothing. Its worst
       such path, ``writer_clock_en_q`` to the writer's head data (-0.091 ns at 8.333 ns, no credit),
       keeps +0.950 ns now. The lower insertion delay (mean 2.58 ns against 3.02 ns) takes about 0.04 ns
       off the derates on these paths. The split costs the credit between free regions, up to 0.24 ns
       (row 35). The worst setup path at 8.333 ns (+0.216 ns) stays inside ``u_cg_engines`` with
       0.132 ns of credit. For the ECO rounds, every clock pin of the tree database is on a net of type
       CLOCK, so round 1's test for clock cells, the macro pin repair (signal nets only) and round 2
       (path points from the launching register's output) leave the new delay cells and chains alone.
       Because the tree is frozen, the port window, the leads, the clock slew and the clock side of row
       35 must be settled on the base.
     - none, checked
     - None needed beyond rows 35 to 37.
     - route-10 and the ECO rounds on it
   * - 44
     - Idle power was split by instance over the idle window of the tree's own check (1.06 mW). The 89
       ungated registers take 0.35 mW, the 35 buffers of the free trees 0.20 mW, the 10 branch buffers
       0.12 mW, the 35 tap delay cells 0.11 mW, the root and gate drivers 0.06 mW, the 13 unit gates
       0.02 mW, and ``ring_clk`` with the rest 0.20 mW. No gated tree, trunk or macro chain toggles.
       Three delay cells and ``clock_free_10`` (18 uW) serve one clock pin, ``u_cg_output``'s, and the
       regions at the clock entry each carry their own 1.1 to 1.6 ns of delay (row 35). The method is the
       released one: ``scripts/idle_power.py`` is unchanged since 8bd00de, and the windows, corner and
       estimate are those of idle-5's 17.9%, so 10.8% compares with that and not with route-9's routed
       19.4%. Route-6 rose 1.5 points between tree and routing, which would give about 12.3%. On the
       same database ``make check-paced-power`` gives 11.2% for the paced spreader (route-9 32.2%, with
       the RTL of 5b8c4d8 and this tree together) but still 74.0% for the stalled encoder, so that check
       still fails (row 21).
     - low
     - Put ``u_cg_output``'s balancing delay behind the gate, as for the unit gates. Its enable from
       ``spr_ready`` then keeps about 1.2 ns instead of 2.43 ns at 8.333 ns, so decide together with
       row 35.
     - route-10's ``make check-idle-power`` and ``make check-paced-power``: 11.6% and 11.9% routed, and
       12.5% and 12.8% on route-11
   * - 45
     - The specification disagrees with the tree database in places. It gives the group means as 2.53
       to 2.63 ns (2.531 to 2.702 ns), one buffer behind ``u_cg_input`` and ``u_cg_il1`` in two passes
       (three, row 41), and ten branch buffers at one per 800 um (row 40). It says that ``u_cg_output``'s
       clock arrives with its registers', but it arrives at 1.98 ns against 2.70 ns for its leaves. It
       names two local gates as the tightest gate enables, where row 35 finds a third at +1.70 ns. It
       cites run cts6 as the fourth attempt in the idle power record, which has no such section, and the
       runs table has no row for cts6.
     - low
     - Correct the figures, and add the fourth attempt to the idle power record, with cts6 and route-10,
       and its rows to the runs table. Done: the Clock tree section gives the figures of route-11's tree
       stage (cts9) for the flow as it now stands, and the idle power record and runs table have the
       fourth attempt.
     - text only

Review of the parameter unit of one adder
-----------------------------------------

Commit 5a5bc0f replaces the design of the parameter unit, before any RTL, by one that computes every
value on a single 38-bit adder. This changes the architecture of the rate-matching core, so it was
reviewed against the specification's Function section and the released unit of release 1.1 in the same
way as the changes above. ``tests/param_design_check.py`` computes each output of the unit three ways
(the released RTL's formulas, the design's shortcuts, and the reference model or a walk of the pattern)
and stops at the first difference. Its default run (``python3 tests/param_design_check.py``, about
135 s) works the cases below with their numbers, then every N up to 300 with every dN and every frame
of a 20, 40 and 80 ms TTI, 400 punctured turbo channels at every boundary offset, and 20,000 random
legal frames at one to four engines, and it passes. It fails on each of five deliberately wrong
shortcuts given with ``--break``. The released RTL was also synthesized with ``flow/synth.tcl`` and
counted with ``flow/synth_units.py`` at one, two and four engines. Small modules were synthesized and
timed in the same way. The 12 bench entries ran on the released RTL with a probe bound into the design
that prints build and strobe cycles, and the rate-matching core's unit regression ran from a copy.
These runs are kept outside the repository. Five cases were worked: (a) a frame of four channels of
10, 20, 40 and 80 ms, some punctured and some repeated, (b) punctured turbo channels with both parity
streams at q > 2 and at q <= 2, (c) a frame with W = 0, (d) a build cut by ``build_abort`` in a
multiply, a divide or a walk, and the build after it, and (e) four engines with boundaries in short
channels and in turbo channels. The script computed (a), (b), (c) and (e). Case (d) was worked by
reading the RTL and the design and was not simulated. No RTL of the new unit
exists, so none of it was simulated, synthesized, placed or run through ``make check-gates``, and its
build lengths rest on its own step table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 46
     - The shortcuts that the design claims exact give the released unit's values. For a convolutional
       channel 2 (P mod N) + 1 equals (2P + 1) mod 2N. The shift table walk may stop at the frame's
       column, because every table set each column exactly once, in 1,682,800 swept channels and in
       every random frame. A segment numerator raised once by E_p is never negative and gives the same
       events and state. A punctured turbo channel has 3X of at least 3, so each parity stream steps
       exactly once in the first three positions, and its entry follows from its initial state. The
       column and turbo phase taken from the held CFN agree with P1 and the stream order for every F
       and CFN. Case (a), channels of 10, 20, 40 and 80 ms with the 20 ms turbo channel punctured by
       105 bits and the others repeated into 2,400 bits, case (b), turbo channels of 80 ms with N 900
       and dN -100 (q = 6), N 900 and dN -401 (q = 1) and N 901 and dN -300 (q = 2) in every frame,
       case (c), W = 0 (150 bits at SF 256, every Z_i 0), and case (e), four engines with one boundary
       at u = 1 of a channel of 3 output bits (position 264 of 791) and three in a punctured turbo
       channel (walks of 4), agree in every value. The longest turbo walk in 825,930 offsets is 9
       positions, within the design's 24. Every value fits its register. W x N_data reaches
       161,061,273,600, which fits ``acc_q`` only as an unsigned number.
     - none, checked
     - None needed. The sign of the product W x N_data must not be used.
     - ``tests/param_design_check.py``. ``--break raise-twice`` fails at engine 1 of 2 (position 595
       for 593), ``--break entry-after-step`` at channel 1's entry states, and
       ``--break shift-frame-number`` at the column of F 4, CFN 1
   * - 47
     - Two rules are missing from the design. For a punctured turbo stream it says only that e_ini
       follows from P mod X "the same way". With r = P mod X, parity 1 needs 2r + X when 2r < X,
       2r - X when 2r > X and 2X when 2r = X, and parity 2 needs r, or X when r = 0. Taking 2r + X
       alone gives an initial state of 700 for 100 at N 900, dN -100, frame 1 of 80 ms. The design also
       leaves out the offsets that the released unit treats apart: u = 0, a boundary at the start of a
       channel, which case (e) meets at every engine, and u < 2 or j_0 = 0 in a punctured turbo channel.
       Applied as written, u = 0 of a repeated channel sets the prime flag and reads bit -1, and u = 0
       of a 20 ms turbo channel with N 39 and dN -9 gives j_0 = -1 and a numerator of -33 that is still
       negative after one raise by 26.
     - medium
     - State the turbo e_ini with its compare and its zero case. Keep the released rules: at u = 0 a
       segment starts at position 0 with the initial states and no prime, and a punctured turbo channel
       walks from position 0 when u < 2 and from 3 j_0 with the initial states when j_0 = 0.
       Done: the design note (Rate-matching core, sections Sequence and Segment starts) gives the turbo e_ini
       with its compare and zero case and the offsets u = 0, u < 2 and j_0 = 0, which the RTL keeps in its
       test states. ``tests/param_design_check.py`` fails with ``--break turbo-eini-wrap`` at N 900, dN -100,
       F 8, frame 1 and with ``--break literal-offsets`` at N 39, dN -9, F 2, u 0, and passes without them,
       and the unit regression matches the model on every row at one to four engines.
     - ``tests/param_design_check.py``. ``--break turbo-eini-wrap`` fails at N 900, dN -100, F 8,
       frame 1, and ``--break literal-offsets`` at N 39, dN -9, F 2, u 0
   * - 48
     - The frame sequence bounds the build as the design says. ``msg_allowed`` needs no open message
       and no build, a build starts only on a written message and a free buffer, and a strobe sends
       only a Ready frame. Nothing else waits on ``params_ready``. The 6-cycle start comes from a
       preloaded buffer, and ``drain_cycles`` counts from the first granted read, so
       ``bench_drain_cycles`` does not change. Three figures are wrong, though. The design compares with
       1,287 to 2,091 cycles, where the unit regression measures 1,585, 1,870, 2,158 and 2,440 at one to
       four engines, so the new unit is 15 cycles shorter at one engine and 70, 152 and 240 cycles
       longer at two to four. It takes the drain as at most 2,500 cycles, but a punctured frame drains
       in 3,406 cycles at two engines, with ``build_done`` at 3,411. And the interface gives no worst
       case from the last coded word to a complete frame, which the chip needs to schedule the MAC. At
       two engines it is about 1,940 + 3,411 + 20 = 5,370 cycles (46.7 us).
     - low
     - Correct the figures, and give the worst case from the last coded word to a complete frame in the
       interface once the RTL has measured it.
       Done: the design note (Rate-matching core, section Build length) gives the previous unit's 1,585,
       1,870, 2,158 and 2,440 cycles beside this RTL's 1,456, 1,752, 2,063 and 2,340 from the unit
       regression, and its section Throughput gives the drain bound at one to four engines. The interface
       page (Frame timing) gives the longest time from the last coded word to a complete frame at one to
       four engines (11,896 cycles at two), from the step table's longest build, that drain bound, and the
       8 to 10 cycles to ``build_start`` and 21 to the first word pair.
     - the unit regression (longest builds and punctured drain at one to four engines), and
       ``tcmux_frame_seq.sv`` as read
   * - 49
     - The design gives only the longest build, but the locked testbench runs short frame periods. With
       the released unit, run ``narrow`` (1,500 cycles a frame, four channels) completes its frames 443
       to 2,006 cycles before their strobes with parameter phases of 754 to 997 cycles, and run ``tti``
       (4,000 cycles) at least 1,903 cycles before with 1,220 to 1,374. The design's fixed steps alone
       take 623 cycles for narrow's four channels at two engines (format 164, amounts 4 x 85, one
       offset 50, four tables 68, final 1), and its step maxima add up to 1,939. So the document cannot
       show that narrow keeps its frames. A build longer by more than 443 cycles misses a strobe there,
       and the locked testbench fails.
     - medium
     - Derive the builds of ordinary frames from the step table, with the short forms that the design
       intends (F = 1 without a table walk, dN = 0 without e_ini, a repeated or punctured boundary
       without the turbo walk), and show that narrow's stay below 1,440 cycles. Run ``narrow`` and
       ``tti`` on the new RTL with the build and strobe cycles printed.
       Done: the design note (Rate-matching core, sections Sequence and Build length) lists the short forms
       and bounds run ``narrow``'s builds at 959 cycles at two engines. ``make frame-timing`` runs ``narrow``
       (40 builds, parameter phases of 777 to 899 cycles, each frame done 555 to 2,004 cycles before its
       strobe) and ``tti`` (8 builds, 1,129 to 1,315 cycles, 1,995 to 5,223) on this RTL.
     - the 12 bench entries on the released RTL with the probe (outside the repository). The new RTL
       does not exist yet
   * - 50
     - The estimate misses the 50,000-cell target (50,310 at two engines) and gives no error. Its base
       and per-bit figures hold. Release 1.1 synthesizes to 57,317 cells, with the parameter unit at
       18,356, the engines at 10,483 and 9,863, the multiplexer at 2,995 and the other units at 15,620.
       The flow gives 256 flip-flops and 769 gates for 256 bits with one enable, and 1,088 flip-flops
       and 3,073 gates (488 ABC buffers aside) for 64 words of 17 bits on one bus. But the output
       registers need not cost 4 cells a bit. With a local clock gate for each 17-bit word, the same 64
       words take 1,088 flip-flops, 64 gates and 100 logic cells (1.15 a bit), because the hold
       multiplexer goes. For 1,659 bits that saves about 4,700 cells, which puts the unit near 6,600
       and the block near 45,600. The engines' four-way selection is the next lever: 306 bits selected
       four ways into registers take 3,675 logic cells from the flow's mapping and 1,225 with
       ``sg13g2_mux4_1`` cells, about 2,400 cells an engine.
     - medium
     - Load each output word behind a local clock gate enabled in the cycle of its write, as
       ``u_cg_cfn`` is, or shift each channel's 18 words in slot order into a chain behind one gate, which
       needs four to eight gates in place of about 100. Balance them with ``u_cg_param``'s group in the
       clock tree. Leave the engines' selection as it is unless the unit's synthesis comes out above
       50,000 cells.
       Done: no clock gate was added. One decoded word write for each output array and the registered operand
       selection bring the unit to 9,646 cells and the block to 49,439 at two engines in the flow's synthesis
       (design note Rate-matching core, section Size). The unit stays about 650 cells above 9,000, and the
       engines' selection is unchanged.
     - the synthesis of release 1.1 and of the small modules with ``flow/synth.tcl`` (outside the
       repository), and the first synthesis of the new unit (not yet run)
   * - 51
     - The columns for one, three and four engines hold the multiplexer at 3,000 cells and each engine
       at 10,170. Release 1.1 gives the engines and multiplexer 12,028 cells at one engine and 45,444
       at four (the multiplexer 1,714 and 5,690), and its parameter unit grows by about 300 cells an
       engine, not 510. The block then comes near 38,500 cells at one engine and 73,400 at four, against
       the table's 39,630 and 71,670.
     - low
     - Take the engines' and multiplexer's counts from the synthesis at each engine count.
       Done: the specification's cell table takes the engines and multiplexer from the synthesis at each
       engine count (12,447, 24,160, 35,355 and 46,857 cells) and the block from the same runs (36,972,
       49,439, 61,026 and 73,116).
     - the synthesis of release 1.1 at one, two and four engines (outside the repository)
   * - 52
     - No path of the new unit was timed, and its rule that each result goes from the adder into its
       register in the same cycle puts the operand selection from about 26 sources, the 38-bit adder,
       the saturation and the load of about 100 output words in one path. A model of that path (26
       sources of 38 bits, add or subtract with carry, saturation to 17 bits, 98 words of 17 bits),
       synthesized with the flow's script and timed as in the design note (slow corner, 8.333 ns, 5%
       derate, 0.25 ns uncertainty, ideal clocks, no wires), keeps 2.51 ns from the operand select to a
       word through 39 cells, and 3.90 ns into ``acc_q``. The design note records that paths with 1.9
       to 3.1 ns in this timing lost 2.2 to 3.5 ns at placement. The outputs that are no longer
       registers also add startpoints. ``build_cfn_q`` at the clock entry and the input unit's
       ``frame_bits_q`` in the west now reach the engines' ``extract_left_q``, ``extract_offset_q``,
       ``rd_bank`` and ``phase_q`` and the multiplexer's ``il2_wr_buffer`` through the bank and column
       decode, where each of these paths started at a register of the parameter unit.
     - medium
     - Register the operand selection one-hot a cycle ahead, and load the output words from ``acc_q`` a
       cycle after the sum is formed, saturating from the register, which adds about 100 cycles to a
       build. Keep the 89 bits of ``ch_input_bits``, ``ch_column``, ``ch_bank``, ``ch_phase`` and
       ``frame_buffer`` as registers loaded on ``build_start`` (about 100 cells behind a local gate), or
       time them in the unit's first synthesis.
       Done: ``pick_q`` holds each state's operand selection one-hot, decoded from the next state a cycle
       ahead, the output words load from ``bus_q`` a cycle after the sum with the saturation from that
       register, no transition reads the sum, and ``ch_bank``, ``ch_column`` and ``ch_phase`` are registers
       loaded on ``build_start``. ``ch_input_bits`` and ``frame_buffer`` stay logic with 1.87 ns and 4.62 ns
       of slack at 8.333 ns. At placement on release 1.2's outline (runs place-p2a and place-p2j) the unit
       goes from -1.105 ns and about 50 failing endpoints at 8.333 ns to +0.075 ns and none, and fails nothing
       at 8.695 ns.
     - the timing of the model (outside the repository), and the first synthesis and placed run of the
       new unit (not yet run)
   * - 53
     - Case (d) was worked by reading. ``build_abort`` is the BIST functional block and nothing else. A
       new message cannot abort a build, because ``msg_allowed`` stays low until ``build_done``. The
       held inputs hold: ``build_cfn_q`` and ``build_buffer_q`` load only on a build start, which needs
       ``build_active_q`` low, the input unit writes ``frame_bits_q`` only while it takes a header, and
       CTRL and CHANNEL writes wait for the end of the build. The design does not say what an abort
       leaves. Mid-multiply it leaves ``acc_q``, ``low_q`` and the step count part way, mid-divide a
       partial remainder, and mid-walk a table or turbo walk count in ``temp_q`` or ``weight_q``. The
       next build is whole only if every output that the engines read is written again. The released
       unit does that by working all four channels in every build, while the design works "each active
       channel". After CTRL.CHANNELS goes from 4 to 3 with ENABLE low, channel 3 would keep the
       positions of an earlier build.
     - medium
     - State that ``build_abort`` returns the sequencer, the step count and ``params_ready`` to idle on
       one edge, that each multiply, divide and walk loads ``acc_q``, ``low_q`` and its count on its
       first step, and that every build writes the positions, flags, thresholds and entry states of all
       four channels, with zero positions for a channel without bits.
       Done: ``build_abort`` now also clears the step count and the operand of a multiply or divide, the
       design note (Rate-matching core, section Outputs) states what an abort leaves, and every build works
       all four channels. The unit regression's abort case and its new case ``channels_down``, which lowers
       CTRL.CHANNELS from 4 to 3 between builds and cuts the first build after it, pass at one to four
       engines. A unit that left the fourth channel's positions stale also passes ``channels_down``, because
       no engine's range reaches past the last channel with positions.
     - the unit regression's abort case on the new RTL, and a case that lowers CTRL.CHANNELS between
       builds (not yet written)
   * - 54
     - The gating that the control unit relies on holds if ``param_busy`` stays ``state_q != IDLE`` from
       a register. The unit then takes ``build_start`` on the edge after the request and misses the next
       one, which only delays it, and it is awake for ``build_abort`` and ``build_done``, which both
       arrive while it is not idle. No arithmetic keeps a count in a module of its own, as the multiplier
       and divider did. Note that ``make check-gates`` keeps ``u_cg_param``'s enable in the block and in
       its open copy, so it cannot catch a ``busy`` that falls a cycle early. The unit regression, which
       models the gate, can.
     - none, checked
     - None needed. Derive ``busy`` from ``state_q`` alone.
       Done: ``busy`` stays ``state_q != IDLE``, and ``make check-gates`` passes on this RTL.
     - ``tcmux_frame_seq.sv`` and ``scripts/gate_check_sim.py`` as read. ``make check-gates`` on the new
       RTL (not yet run)
   * - 55
     - The commit leaves text that no longer holds. The core's interface table still says that
       ``build_done`` comes in the cycle after the last row write, where the unit regression measures
       3 cycles (2 for W = 0). The section Size and timing still gives the multiplier (560 cells), the
       divider (610 cells), and ``minus_a_q``, ``numerator_q`` and state ``SEGMENT_CARRY`` of the
       released unit.
     - low
     - Correct the interface table, and rewrite the section Size and timing when the new unit is
       synthesized.
       Done: the core's interface table gives ``build_done`` three cycles after the last row write (two
       for W = 0), and the design note's sections Datapath, Size and Size and timing are written again for
       this RTL.
     - text only

Review of the release 1.2 floorplan
-----------------------------------

Commits 7c0f4c8, 3a3a719, 955ce45 and b69d4a3 give release 1.2 a smaller outline and derive its macro
and pin places from the data flow. This changes the plan's floorplan, so it was reviewed in the same way
as the changes above, against the plan's section Floorplan, rows 9 and 10 above and the specification's
sections Floorplan and Clock tree. ``flow/macros.py``, ``flow/pins.py``, ``flow/data_flow.py``,
``flow/power_sources.py``, the floorplan settings of ``flow/config.mk``, ``scripts/check_floorplan.py``,
the integration notes, the floorplan record and the runs table were read. Merge 362955c was built in a
build folder of its own with ``make place`` and then ``make grt`` at 4 threads, and ``make data-flow``
was run on its global placement. Placement and global routing gave exactly the figures of place-fp5 and
grt-fp5 (setup -1.122 ns over 248 endpoints at 8.333 ns after placement, 5,134,442 um of routes without
overflow), and the tree's target was the same 2.781 ns. ``scripts/check_floorplan.py`` was run on the
placed database. Small scripts outside the repository counted the nets that span a macro or cross a
channel mouth, measured each SRAM read-data pin against its capture register, timed each macro's read
and input paths and the watched groups, and routed the tree database once more with no extra iterations
to see where the first pass overflows. ``flow/macros.py`` and ``flow/pins.py`` were run at other
corridor widths, and ``flow/power_sources.py`` wrote the feed points again into a scratch file. No
database was routed in detail or extracted, and neither the sign-off nor the IR drop analysis was run,
so every slack below is the flow's estimate.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 56
     - The TFC table lies across its own data flow. Its pins face north (MX), and its obstructions
       cover Metal1 to Metal4 with no full-height gap on Metal2 or Metal4, so no net can cross it. Its
       capture bank and the configuration's write registers lie above it, while the BIST registers at
       their pins, the input unit's entry register and part of the ring node lie below it. 216 nets of
       the global route have pins on both sides and a span inside the table's 784 um. They include
       ``macro_bist_din``, ``macro_bist_bm`` and ``macro_bist_addr`` into the table's wrapper, the
       read data ``macro_rdata[384]`` to ``[447]`` out to ``u_input.entry_q`` and
       ``u_bist.bist_dout_q``, and the ring's ``reg_wdata`` up to the configuration. Their route
       guides are 2.35 times their HPWL, against 1.48 for the other 4,723 nets of 150 to 800 um. The
       router's first pass puts 5,176 of its overflow on 1,049 gcells over the table, 972 of them
       vertical with no capacity, and six extra iterations clear it. Placement
       and repair time these nets by HPWL. The specification keeps the place because the registers
       lie on both sides of the table with their centroid 23 um from its pin centre, which is the case
       in which a macro with pins on one edge costs most.
     - medium
     - Face the table's pins toward the side that holds most of its logic, or move it out of the band
       between the BIST registers and its wrapper, and show the choice with a placed and globally
       routed run that counts the nets round its ends.
       Open: the table keeps its place in release 1.2. One of these nets failed the sign-off: on
       route-14 a BIST read-data net from north of the table to a gate 125 um south of it was routed
       round the table's end with 0.201 pF and 3.04 ns of transition at the slow corner, over the
       cells' 2.5074 ns (electrical check, run pre14). The flow's post-route ECO stage now buffers
       every net above 90% of that limit (run ecofix: four nets), which mends the symptom and not the
       place.
     - the global route of 362955c (same as grt-fp5), with the first-pass congestion report
   * - 57
     - The engine error-state loop, one of the paths that the plan watches, fails at the base period.
       It has +0.182 ns at 8.695 ns after the tree and -0.180 ns after global routing (-0.531 ns at
       8.333 ns). The setup repair of the global routing stage puts 22 ``sg13g2_buf_1``
       (``rebuffer30673`` to ``rebuffer30694``, all within 30 um of each other) in series into
       ``u_rm.g_engine[0].u_engine``'s path from ``phase_q[0]`` to ``state_a_q[4]``, and they take
       2.76 ns of it. The specification gives the figure without a cause. The floorplan tables count
       the endpoints outside the parameter unit and the SRAM read slack, but not the loop or the gate
       enables, so no run of the floorplan shows this.
     - serious
     - Find why the stage's repair builds a delay chain on the loop and stop it, then give the three
       watched groups for every floorplan run. The loop must keep positive slack at 8.695 ns after
       global routing before the outline is judged.
     - the flow's timing report after global routing (``engine error-state loop``), grt-fp5 and its
       rebuild
   * - 58
     - The plan asks for each macro's read data to drive one register bank placed against its pins,
       but the flow does not place the banks and no check measures them. The capture registers of
       ``u_il1.u_ram3`` lie a median 693 um from their read-data pins, with wire buffers on 19 of the
       32 pins, and those of ``u_il1.u_ram0`` 325 um. The worst read path at 8.333 ns
       (``A_DOUT[23]`` of ``u_il1.u_ram3``) passes three ``sg13g2_buf_4`` that take 0.68 ns. The
       specification credits the move of the strip with 0.14 to 0.15 ns of SRAM read slack, but the
       bank follows the placer's pull and not the macro. The read paths pass, with 1.197 ns after
       global routing at 8.333 ns in propagated clocks.
     - low
     - Place each capture bank against its macro's pins before global placement and fix it, and have
       ``make data-flow`` or the floorplan check report the distance from each read-data pin to its
       register.
     - the placed and globally routed databases of 362955c (not a check of the project)
   * - 59
     - The specification takes the outline from the global placement's area, "because that is where
       ``make check-floorplan`` judges it". That target, and the own check of ``make signoff``, judge
       the detailed placement, where this outline holds 54.9% (906,198 um2 of cells and 669,574 um2
       of macros on 2,870,970 um2). Only the CI flow judges the global placement (54.0%). Release 1.1
       took its outline from the placed area. The arithmetic is otherwise right (1,549,140 um2 / 0.54
       = 2.869 mm2, 4,175 sites by 379 rows, 1.399:1, a die of 2,945,760 um2 under the limit of
       3,120,000 um2). The check passes within its 3 points. The tree stage reports 57% and global
       routing 58.0%, where the check is not applied.
     - low
     - Say which database the outline is sized on. Sized on the placed area at 54%, the core would be
       2,021.28 by 1,443.96 um (4,211 sites by 382 rows, 1.400:1) in a die of 2,994,058 um2.
     - ``scripts/check_floorplan.py`` on the placed database of 362955c, the flow's area reports
   * - 60
     - ``flow/macros.py`` checks the encoder corridor against 94 pins at 0.96 um, 90.24 um, but
       ``flow/pins.py`` starts the north span a quarter halo (5.04 um) from the core edge and needs
       95.28 um. With ``FLOOR_ENC_CORRIDOR`` at 92.16 or 95.04 um the macro step passes and the pin
       step stops with "94 pins do not fit on the north edge at 0.96 um", so the macro step does not
       do what the specification says it does. At 150.72 um the pins stand at 1.44 um, as stated.
     - low
     - Check the corridor less the pin span's clearance in ``flow/macros.py``.
     - ``flow/macros.py`` and ``flow/pins.py`` run at 150.72, 95.52, 95.04 and 92.16 um
   * - 61
     - The corridor's width is derived from the 13,766 um2 of cells that place-fp1 put in a corridor
       of 302.9 um, at the block's mean density of 42.9%. Those cells are what the placer chose to put
       there, not a need. At 150.72 um the corridor holds 10,426 um2, 32.5% of its box. What the
       corridor must hold is the 94 pins (95.28 um, row 60) and the 119 nets that leave its south
       mouth, which its 314 Metal2 and 314 Metal4 tracks (before derating) carry easily. The width of
       150.72 um is therefore a choice.
     - low
     - State the width as a choice that the SRAM read slack of place-fp2 supports, with the pins and
       the mouth as its lower bound.
     - ``make data-flow`` on 362955c
   * - 62
     - Release 1.2 changes the outline and every pin against release 1.1, whose floorplan and pin order
       are part of its hand-off. The west pins move by 21.0 um, the east pins by 59.5 um, the north pins
       by 65 to 237 um and the south pins by up to 859 um (``rst_n``). The integration notes still give
       release 1.1's die of 2,083.68 by 1,496.88 um and core of 2,063.52 by 1,474.20 um.
     - medium
     - Give release 1.2's die, core and pin order in the integration notes, and say that the outline
       and the pins change from release 1.1, so that the chip takes them again.
       Done: the integration notes give the die of 2,024.16 by 1,455.30 um, the core of 2,004.00 by
       1,432.62 um, release 1.2's supply straps and scan chains, and say that release 1.1's pin order
       does not apply.
     - text only, checked against ``flow/pin_order.txt`` of 4ea61f2 and of 362955c
   * - 63
     - The geometry was worked through and holds. The strip is 1,680.96 um from x = 180.96 um, the
       corridor 150.72 um (314 sites) and 152.16 um of rows are left at the strip's east end, where no
       net has a pin in the 132 um beyond the halo. The second-interleaver macros leave
       201.78 um between them and 161.46 um of rows between the halos. Every halo is 20.16 um with a
       blockage. The pins keep their edges, layers and the order of ``flow/pin_order.txt``, at
       3.36 um (west and east), 1.44 um (north) and 3.84 um (south), and ``clk`` is at x = 1,105.44 um.
       All seven macros are in R0 or MX on the grid.
     - none, checked
     - None needed.
     - ``scripts/check_floorplan.py`` (0 failures) and the macro and pin logs of 362955c
   * - 64
     - The channels carry their nets. 365 nets cross the second-interleaver channel's west mouth,
       against about 380 Metal3 and 400 Metal5 tracks after derating and straps, and the router's
       first pass overflows only 17 gcells there. That pass also routes 1,315 gcells straight over the
       upper second-interleaver macro (overflow 1,828), because nets between the channel and the logic
       north of the stack can only leave by the west mouth. Global routing ends without overflow, with
       Metal2 at 52.4%.
     - none, checked
     - None needed.
     - the global route of 362955c and its first-pass congestion report
   * - 65
     - The tree reaches the macros. The first-interleaver gates need 5 to 7 trunk buffers and the
       macros' chains 2 to 4 buffers, and the tree's target is 2.781 ns, set by the parameter unit and
       the input unit, 0.024 ns apart. The leads are 1.10 to 1.20 ns, inside the windows. At 8.333 ns
       after global routing every macro input keeps at least 1.381 ns (``A_MEN`` of
       ``u_il2.u_ram0``), and hold is +0.138 ns at the fast corner.
     - none, checked
     - None needed. The lead windows still rest on route-4 and were not derived again here.
     - the tree stage and global route of 362955c
   * - 66
     - The feed points hold. ``flow/power_sources.py`` on the new grid gives the committed 264 points
       per rail. The VDD rows of the chip's straps run at y = 45 to 1,305 um, so the strip's upper
       137 um is fed from below, where release 1.1 had a VDD row at 1,485 um. Release 1.1 dropped
       0.017% on VDD against the limit of 3%, so this is unlikely to approach the limit, but no IR drop
       was run on this outline.
     - none, checked
     - None needed. Run the IR drop on the first routed database of release 1.2.
     - ``flow/power_sources.py`` into a scratch file, compared with the committed file
