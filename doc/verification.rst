Verification
============

The block is verified at its ports by one self-checking testbench, ``roller_tcmux_tb`` in ``tb/``. It
is written from the interface and the specification, never from the RTL, and it takes its expected
data from the reference model. Each test case in ``tests/cases/<case>/`` holds a hand-written
``case.json`` and the vector files that ``model/gen_vectors.py`` writes from it. The testbench replays
the MAC words, plays the channel encoder and the spreader, drives the frame strobe, the register ring
and the BIST port, and compares every word that leaves the block with the model.

Structure
---------

The top module instantiates the block once as ``dut`` and one agent for each interface. Every agent
is a module of its own and is told what to do by the run sequences in the top.

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - What it does
   * - ``roller_tcmux_tb``
     - clocks, resets, ``frm_*``, scan
     - Clocks, resets, the frame strobe and the run sequences. Checks the outputs around a core reset
       and that no output is unknown after reset.
   * - ``tcmux_tb_ring``
     - ``ring_*``
     - Ring master with one request in flight. Checks every response and sends packets for other
       nodes, which must leave the node unchanged and with a constant latency.
   * - ``tcmux_tb_mac``
     - ``mac_*``
     - Replays ``mac.hex`` with random or fixed gaps in ``mac_tvalid``. Checks that ``mac_tready``
       stays low while the block is in reset, disabled or in BIST.
   * - ``tcmux_tb_encoder``
     - ``enc_tx_*``, ``enc_rx_*``
     - Stand-in encoder. Checks every code block word against ``enc_tx.hex`` and returns coded block
       *i* from ``enc_rx.hex`` only after code block *i* has arrived whole. After a core reset it
       checks that the marker block comes first, and returns the marker behind every coded word that
       it still owes from before the reset.
   * - ``tcmux_tb_spreader``
     - ``spr_*``
     - Checks every word pair of the frame that each strobe selects against ``spr.hex``, with
       ``spr_sf`` and ``spr_dual`` held and ``spr_last`` on the last pair. Where a run allows either
       outcome, a strobe may instead send nothing, and then ``spr_valid`` must stay low.
   * - ``tcmux_tb_bist``
     - ``bist_*``
     - BIST controller: March C-, address signatures and masked writes on all seven macros.
   * - ``tcmux_tb_pkg``
     -
     - Register map and the failure report.

The core clock runs at the period given by ``+period_ns`` (8.695 ns if it is absent) and the ring
clock at 50 ns, offset from the core clock and free-running. Both resets are applied at power-up and
released on their own clock. The testbench samples outputs on the rising edge and changes inputs
1 ns after it, as an outside register would. Inputs that change on the edge itself race with the
registers behind the block's gated clocks in Verilator.

The strobe stands in for the timing unit with a compressed frame period. Each strobe comes at least
one period after the one before (4,000 to 20,000 core cycles, set by the run) and not before the
spreader has taken the whole frame before it, because the interface sets no rate for spreader words.
A strobe therefore always finds its frame built, except where a run withholds data on purpose.

Building and running
--------------------

The sign-off's bench check builds and runs every run from the list in ``design.json``, as CI does
with ``signoff run signoff/roller_tcmux.toml --only bench``. To run one by hand, you build with
Verilator against the RTL and the kit's models and start the run from the repository root:

::

    SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module roller_tcmux_tb \
        $SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
        $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v rtl/*.sv tb/*.sv
    obj_dir/Vroller_tcmux_tb +test=workload +period_ns=8.695

The run prints its progress (case loaded, register writes, strobes, frames and word pairs checked) and
ends with ``BENCH PASS``. The first failed check prints ``BENCH FAIL:`` with the reason and ends the
run. A watchdog ends a run that hangs after 3 ms of simulated time (``+watchdog_us`` changes it). The
eighteen runs take about 4 s together on the RTL, from 0.1 s to 1.5 s for an entry.

The dispatcher at the end of ``roller_tcmux_tb`` starts each run sequence (a ``run_*`` task) in a
process of its own with ``fork`` and ``join``, and a new run must be started in the same way. Verilator
inlines every task into the process that calls it. When the dispatcher called the sequences directly,
it became one C++ function of about 125,000 lines, and the sign-off's make step took 13.6 minutes with
four jobs. With one process for each sequence, the largest function has about 29,000 lines and the
make step takes under a minute. Processes that wait on a variable (``wait``) would split the code as
well, but Verilator wakes every waiting process at each evaluation, which doubled the run time.

Runs
----

Each run is selected with ``+test=NAME`` and uses the case of the same name in ``tests/cases``, or in
the folder that ``+cases=DIR`` names. Every run checks all words on all streams, so the table gives only
what the run adds. The sign-off takes at most twelve entries of plusargs, so ``design.json`` gives
several runs in one entry (``+test=boundary,narrow``). The runs of one entry follow each other in one
simulation, each from power-up with its own watchdog.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames
     - What it covers
   * - ``workload``
     - 6
     - Four frames of 19,200 bits on two DPDCHs at SF 4, repeated from one uncoded channel, one frame
       of the same size punctured from 21,336 bits, and last the frame that gives one engine the most
       input positions at two engines (design note Rate-matching core, section Throughput), with every
       ready high, idle gaps between frames and clocks running. DRAIN is read after each strobe. Prints
       the figures below.
   * - ``sf``
     - 6
     - SF 256, 128, 64 and 4 on one DPDCH, SF 4 on two DPDCHs, and a frame with no bits.
   * - ``tti``
     - 8
     - Channels of 10, 20, 40 and 80 ms TTI in every frame of one 80 ms TTI, punctured in the first
       half and repeated in the second.
   * - ``turbo``
     - 4
     - A punctured and a repeated turbo frame, and turbo with convolutional channels, repeated and
       punctured.
   * - ``tfci``
     - 7
     - A new TFCI in every frame on four channels, with empty channels and blocks of size zero. One
       channel is split into two code blocks with a filler bit ahead of the next channel's
       segmentation, and a 20 ms turbo channel with no CRC sends a 4-bit block behind 36 filler
       bits. Two punctured frames of that turbo channel end in a part triplet. The last frame needs
       SF 16 with the smallest RM of 96 and would fit SF 32 with the RM of 100 of the fourth channel.
       Its entry is written over the ring while the block runs and read back. One MAC word carries a
       wrong block-start flag, which must set ``STATUS.MAC_FORMAT`` and change nothing else.
   * - ``boundary``
     - 4
     - Four channels whose boundaries fall at every position of a four-bit group, in the output of
       repeated frames and in the input of punctured frames.
   * - ``backpressure``
     - 5
     - One traffic pattern per frame period: every ready held high, random valid and ready at one
       half, ready two cycles in three with a fixed MAC gap, and random at one fifth. The last
       message is held back until then and goes through an encoder that takes a word one cycle in
       four, so ``enc_tx`` is stalled where the first channel's last code block ends.
   * - ``resets``
     - 3, three times
     - A core reset in mid-frame after an odd count of ring transfers and one in mid-message after an
       even count, and a ring reset with a request in flight after an odd and after an even count.
       See Resets below.
   * - ``encreset``
     - 2
     - A core reset while the encoder holds half a code block and half a coded block. The block must
       take and discard the rest of the coded block, and the frames then run again.
   * - ``bist``
     - 5
     - BIST entered while the first frame is built, March C- and signature and masked-write checks on
       all seven macros, BIST writes in the cycles after entry, then a core reset and three frames.
       The last two frames are then built and wait in both buffers, and BIST is entered on the same
       edge as the strobe of the first of them. That strobe finds its frame dropped, so it must send
       nothing and set ``STATUS.FRAME_MISSED``.
   * - ``late``
     - 8
     - The message of the second frame arrives after its strobe, and the third frame is cut by the
       next strobe while the spreader holds ``spr_ready`` low. The sixth frame is complete when a
       strobe names the seventh, whose message is held back, and a strobe for the sixth then finds
       nothing. The seventh is completed after its strobe, and the eighth goes out.
   * - ``registers``
     - 3
     - ID, reset values, unknown addresses, writes refused while enabled, the TFC table through
       TFC_INDEX, TFC_LOW and TFC_HIGH, STATUS write 1 to clear, FRAMES, and clearing ENABLE. The TFC
       entries hold blocks for channels 2 and 3, which CTRL.CHANNELS leaves inactive. While enabled,
       writes to CTRL, every CHANNEL register, ID, FRAMES and DRAIN are refused between a write of
       TFC_LOW and one of TFC_HIGH, and the registers and the stored entry must be unchanged.
   * - ``narrow``
     - 40
     - An uncoded 80 ms channel with one block of 8 to 32 bits (1 to 4 bits a frame) and a 10 ms
       channel of 0 to 4 bits stand between two ordinary channels at SF 256. The first channel ends at
       every position of a four-bit group while the narrow channel carries 1, 2 or 3 bits after rate
       matching, so groups hold three or four channels, in both engines' segments and in repeated and
       punctured frames.
   * - ``strobe_edge``
     - 110
     - Each frame's strobe comes a set number of cycles after its last coded word. The run finds the
       earliest strobe that sends the frame, then strobes every cycle from 40 before it to 40 after it
       and every 16 cycles through the drain. Each strobe must either send the frame within 6 cycles
       or send nothing and set ``STATUS.FRAME_MISSED``. A missed frame must be dropped once complete,
       so a second strobe for its CFN finds nothing, and the next frame goes out with its own
       content. The last six frames wait for strobes that name CFNs 1 and 127 before and after them,
       and around the wrap from 255 to 0.
   * - ``encbacklog``
     - 4
     - A core reset while the encoder holds half of coded block 0 and all of code block 1. The encoder
       returns both after the reset, holding block 1 until the block has taken the next header or
       waited 2,000 cycles for it. That header starts with a code block of the same tag as block 1, and
       the frames after the reset must match the model.
   * - ``reconfig``
     - 12 and 8
     - Every header names TFC entry 0, which is rewritten over the ring while each frame is built, from
       0 to 950 cycles after its header, so each frame must use the entry read at its own header. Writes
       that would swap two channels' RM or shorten the 80 ms TTI are refused in mid-TTI. ENABLE is
       then cleared while the last frame is built, in the middle of the 80 ms TTI. Frames strobed after
       that may be sent or not, but must be whole if sent, and FRAMES must count them. The 80 ms
       channel is then set to 10 ms, and eight frames of case ``reconfig_10ms`` follow from the next
       CFN.

Turbo segment starts
~~~~~~~~~~~~~~~~~~~~

The last entry, ``+test=turbo,boundary +cases=tests/cases/turbo_starts``, runs ``turbo`` and ``boundary``
on two cases of their own. With two engines the second engine starts at output bit N_data / 2, and
in every frame but one of these cases that bit falls in a punctured turbo channel, at offset u. The
parameter unit finds the first position there from the estimate j_0 and a walk of one position a step
(Rate-matching core, Segment starts). At u = 0 or 1, and where j_0 is 0, it walks from position 0 with
the channel's initial states instead. No other case reaches that path.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames
     - Where the second engine starts
   * - ``turbo``
     - 8
     - A 10 ms turbo channel behind an uncoded channel at SF 64. The start falls at u = 0 and 1 (twice
       each), at u = 2, 3 and 4, where j_0 is 0, and once in the uncoded channel.
   * - ``boundary``
     - 8
     - An 80 ms turbo channel of 461 bits a frame between two uncoded channels, so that the turbo
       phase changes from frame to frame. The start falls at u = 0, at u = 1 in frames 1 and 5, at u = 3,
       where j_0 is 0, in frames 3 and 7, at the last of the two systematic tail bits, and after walks of
       four positions in frames 4 and 6.

The sizes are chosen so that a wrong parity 2 state or a wrong stream in the walk changes the frame.
Every other entry passes the RTL with the parity 2 state not stored at such a start, with either start
rule (u < 2 or j_0 = 0) removed, or with the walk's stream step wrapped late at 20 and 80 ms. This
entry fails on each (Mutants below).

Every serious finding of the design review that the testbench can reach has a run: the output unit's
row counter (``sf``), handshakes under back-pressure (``backpressure``), the TFC read on every header
(``tfci`` and the table in ``bist``), BIST entry (``bist``), the ring toggles (``resets``), cut code
blocks (``encreset`` and ``encbacklog``) and repeated turbo channels (``turbo``). The frame that is not
ready at its strobe, configuration writes in traffic and groups of three channels have ``strobe_edge``,
``reconfig`` and ``narrow``.

Resets
~~~~~~

In ``resets`` the core reset is asserted between clock edges while traffic flows. The testbench then
checks the following:

- ``mac_tready``, ``enc_rx_ready``, ``enc_tx_valid`` and ``spr_valid`` are low from the first edge of
  the reset until the third edge after its release.
- A ring write and a read during the reset are answered with status 1, and the write has no effect.
- A ring read started in the first ring cycle after the release is answered with status 0 or 1.
- The last ring write before the reset is not replayed, and the first write after it is carried out.
- CTRL, the CHANNEL registers, STATUS, FRAMES and DRAIN read zero, and the TFC table has kept its
  entries, so the frames after the reset run on a configuration written without the table.
- A MAC header is offered from the first cycle after the release and is not taken until ENABLE is
  set again.

The ring reset is asserted while frames are sent and a ring write is in flight. That write is never
answered. A read whose first byte is driven in the first ring cycle after the release is either
answered correctly or dropped whole. Every later access is carried out exactly once, CTRL keeps its
value, and the frames go on unchanged.

Checks
------

These checks hold in every run, at the ports:

- Every accepted word on ``enc_tx`` and ``spr`` equals the next expected word, so a word taken twice
  or skipped fails at once, with random ready and with ready held high.
- ``enc_tx_valid`` and ``spr_valid`` stay high with the word unchanged until it is taken, except in a
  cut frame or a core reset.
- The first word pair of a frame that is sent is valid at most 6 cycles after the cycle in which
  ``frm_strobe`` is high.
- ``spr_sf`` and ``spr_dual`` are held for the whole frame and ``spr_valid`` is low between frames.
- After a strobe that cuts a frame, every pair offered is either the next pair of the cut frame or
  the first pair of the new one, told apart by content, and the new frame starts within 6 cycles.
- No port output is unknown after reset. Verilator simulates two states, so this check only bites in a
  four-state simulator.
- Every ring response matches its request, every write response echoes the data whatever its
  status, and no packet appears without a request.
- At the end of each run STATUS and FRAMES hold the expected values.

The datasheet rule of no macro access in the cycle before or after ``A_BIST_EN`` changes is asserted
inside the RTL, at every macro. The ``bist`` run provokes it by entering BIST during a build.

Gate check
~~~~~~~~~~

Three checks look inside the block and so run outside the sign-off's bench, which must stay at the
ports. ``make check-gates`` builds the testbench once with all three bound in and runs every entry of
the bench list. CI runs it.

The gate checker is bound to the frame sequencer (``tb/tcmux_tb_gate_check.sv``,
``tests/gate_check_bind.sv``). A transfer on ``enc_tx`` or ``spr`` must fall in a cycle in which that
unit's gate is enabled, and their port registers must not change after a cycle with the gate off. The
output gate's enable is taken at the gate, after its transfer term, so for ``u_cg_output`` the transfer
check holds by construction and cannot test the terms of ``busy``.

The lockstep comparison (``tests/gate_lockstep.sv``) runs a copy of the RTL beside the block, with its
modules renamed, on the testbench's own port signals. In the copy every clock gate passes every edge,
except the four late-waking gates ``u_cg_config``, ``u_cg_input``, ``u_cg_param`` and ``u_cg_engines``.
Each of their enables is registered a cycle ahead from a level that the unit's request raises, so the
unit wakes a cycle after its request by design (Control and back end, Clock gates). Opened fully, these
gates would give the first ring response a core cycle early, take a waiting MAC word a cycle early and
end each build a cycle early, and the copy would differ from the block in every entry. In the copy each
of them therefore passes every edge but the block's wake edge. That is the edge which the block's gate
withholds while the register that drives its ``GATE`` pin is about to rise, with its D input high and
its output low. The probe copy described below reads that D input. The comparison fails the run at the
first difference in any of the following:

- every output port, at each falling edge of ``clk`` and of ``ring_clk``
- every register of ``u_output`` and ``u_il2.read_buffer_pipe_q``, at each falling edge of ``clk``

An edge that any gate withholds from a register that needs it, other than a late gate's wake edge,
therefore shows up as a difference at a port or in the output unit. Inside the block the comparison
looks only at the output unit's registers.

Late-waking gates
~~~~~~~~~~~~~~~~~

The probe copy (``tests/gate_wake.sv``, written by ``scripts/gate_probe.py``) is the same RTL read by
Yosys with ``read_slang``, taken through ``proc`` and ``flatten``, with any memory mapped to flip-flops,
and written as one flat module. It runs beside the block on the testbench's port signals, with every
gate as in the block. The script traces the clock pin of each flip-flop through buffers to the clock
gate cells, so the registers under each late gate, including any behind a second gate, are found from
the structure and none is named by hand. In the current RTL they are these, where each flip-flop cell
of Yosys counts as one register, so that an array counts once for each element:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Bits
     - Register that drives ``GATE``
   * - ``u_cg_config``
     - 20, with the ring node's response registers
     - 333
     - ``u_frame_seq.config_clock_en_q``
   * - ``u_cg_input``
     - 82
     - 895
     - ``u_frame_seq.input_clock_en_q``
   * - ``u_cg_param``
     - 220
     - 2,752
     - ``u_frame_seq.param_clock_en_q``
   * - ``u_cg_engines``
     - 173
     - 1,649
     - ``u_frame_seq.engines_clock_en_q``

In the middle of each cycle the probe copy samples, for each late gate, every register bit that the
coming edge would flip if the gate passed it, which is every bit whose D input differs from its output
while the register is out of reset. The wake check (``tests/gate_wake_check.sv``) then judges each edge.
A change is fresh when the edge before did not already withhold it. When a late gate withholds a fresh
change and passes the next edge, that wake edge must still make the change. A late wake may therefore
postpone a change by one edge but never lose it. A change that a gate holds back for longer is left to
the comparison, because some registers under ``u_cg_param`` and ``u_cg_engines`` keep a stale value
while their unit sleeps (see the findings below).

``make check-gates`` fails on any of the following:

- a difference in the lockstep comparison (``BENCH FAIL: lockstep:``)
- a withheld fresh change that its wake edge no longer makes (``BENCH FAIL: gate wake: G withheld bit N
  and its wake edge at T ns no longer flips it``), for which the script names the register
- a port of the probe copy that differs from the block's at a falling edge of either clock, or a late
  gate's enable that differs between them at an edge (``BENCH FAIL: gate wake: probe copy out of step``
  and ``BENCH FAIL: gate wake: G enable is``), because the judgement would then rest on another design
- a late gate that withholds no fresh change before a wake edge in any run of the block, so that the
  wake check never acted on it
- a ``GATE`` pin that is not driven by exactly one register, a flip-flop of Yosys's text that is not
  found in its structure, a flip-flop on a falling clock edge, a latch, a set-reset flip-flop or a
  memory, or a late gate with no flip-flop behind it, each of which stops the script because the check
  cannot run

Results
~~~~~~~

Each entry runs as it is and with the spreader paced to one ready cycle in 30 and in 1,917
(``+pace=N``), which makes 36 runs. One pair in 1,917 cycles is the air rate at SF 4, and it leaves word
pairs waiting behind a closed ``u_cg_output``. The short pace sends a worst-case frame of 600 pairs in
18,000 cycles, within the ``workload`` frame period of 20,000 cycles and with its idle gap of 1,000
cycles intact. At one in 40, ``workload`` fails its own idle-gap check. At one in 1,917 no frame is sent
whole in time, and the testbench stops each run with ``BENCH FAIL: frame cfn N still not sent whole 40000
cycles after its period``. Such a run counts as a pass of the comparisons only, and only when that line is
its one failure and neither comparison found a difference up to the stop. The script prints this verdict
for each such run. Every other run must end in ``BENCH PASS``. On the RTL of 5b8c4d8 the results are
these:

.. list-table::
   :header-rows: 1

   * - Runs
     - Result
   * - 12 entries, unpaced
     - ``BENCH PASS``, no difference, no wake failure
   * - 12 entries, one ready cycle in 30
     - ``BENCH PASS``, no difference, no wake failure
   * - 12 entries, one ready cycle in 1,917
     - Stopped at the frame limit with no difference and no wake failure up to the stop.
       ``u_cg_output`` is closed with a pair waiting on 43,494 to 61,768 edges a run, 688,130 in all

Over the 36 runs the late gates acted as follows:

.. list-table::
   :header-rows: 1

   * - Gate
     - Edges passed with a change
     - Edges that withheld a change
     - Wake edges judged
   * - ``u_cg_config``
     - 5,673
     - 2,224
     - 2,224
   * - ``u_cg_input``
     - 48,708
     - 523
     - 523
   * - ``u_cg_param``
     - 414,399
     - 236,068
     - 502
   * - ``u_cg_engines``
     - 97,765
     - 2,108,971
     - 499

``u_cg_config`` and ``u_cg_input`` withhold a change only on the edge before a wake. The script lists every
register that a late gate held back on two edges in a row in any run. Those below keep a stale value
while their gate is closed, so an open gate would change them where the block does not. The comparison
found no difference from them in any run, and each is loaded again on the first edges of the next build
before the unit uses it.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - What they would do with the gate open
   * - ``u_cg_param``
     - ``u_rm.u_param.rm_min_q``
     - Follow the channels' RM settings written over the ring between builds
   * - ``u_cg_param``
     - ``b_q``, ``count_q`` and ``product`` of ``u_rm.u_param.u_multiplier``
     - Finish a multiplication that the serial multiplier holds when the unit stops
   * - ``u_cg_engines``
     - ``out_last``, ``previous_q``, ``word_read_q`` and ``word_write_q`` of each engine
     - Clear on ``build_abort`` (the BIST functional block) while the engines sleep
   * - ``u_cg_engines``
     - ``count_q``, ``counting_q`` and ``finished_q`` of ``u_rm.u_mux``
     - Go on counting drain cycles, or clear on ``build_abort``

Self-tests
~~~~~~~~~~

Seven self-tests each change a copy of the RTL, in the block and both copies alike, and run the 12
entries unpaced. The changed file is placed in a scratch folder under ``build/gate_check``, never in
``rtl/``. The script stops when the text to change is not found exactly once, and it fails when a
self-test is not caught by its check in any run. An eighth run, ``+test=workload +probe_fault``, hides
every MAC word from the probe copy alone and must be caught as the probe copy leaving the block.

.. list-table::
   :header-rows: 1

   * - Change
     - Caught by
     - Entries that catch it
   * - ``output_wake`` removed from ``u_cg_output``'s enable (``output_gate_en``)
     - gate checker
     - 7 of 12. ``turbo``, ``resets``, ``encreset,encbacklog``, ``bist`` and ``workload`` pass
   * - ``(cur_active_q && !spr_valid_q)`` removed from the output unit's ``busy``
     - comparison
     - 11 of 12. ``workload`` passes
   * - ``wake`` removed from the output unit's ``busy``
     - comparison
     - 12 of 12
   * - ``u_cg_input``'s enable a cycle late (``input_busy`` through one more register)
     - comparison, first at ``mac_tready``
     - 12 of 12
   * - ``events_d`` removed from ``u_cg_config``'s enable
     - comparison, first at ``ring_out_data`` when STATUS is read
     - 9 of 12. ``backpressure``, ``resets`` and ``encreset,encbacklog`` pass
   * - ``u_cg_param``'s start term a cycle late (``build_start_q`` for ``start_now``)
     - wake check, at ``u_rm.u_param.state_q``
     - 12 of 12
   * - ``params_ready`` removed from ``u_cg_engines``'s enable (``engines_busy``)
     - comparison, first at ``mac_tready``
     - 12 of 12
   * - MAC words hidden from the probe copy (``+probe_fault``)
     - probe copy out of step, at ``mac_tready``
     - 1 of 1

The late start of ``u_cg_param`` moves the copy's wake edge with it, so both the copy and the block
miss the start and the comparison sees nothing. Only the wake check catches it. In the other three
changes the copy's unit takes an edge that the block's unit does not, and the comparison sees the
result at a port.

The block and the seven broken copies are built four at a time, on one thread each and without C++
optimization. Each build takes about 65 s, and the probe copy makes each run about three and a half
times as long as before, so the whole target takes about 5 minutes with four jobs, against about 90 s
before the late gates were judged. The runs and logs are placed in ``build/gate_check``, and each build's probe copy,
its Yosys log and the map from change bits to registers in ``build/gate_check/<build>/probe``.

Weaknesses
~~~~~~~~~~

- A change that a late gate holds back for more than one edge is judged only by its effect at the ports
  and in the output unit. A stale register whose value reaches a port only in a case that no entry
  reaches is not seen.
- The copy's wake edge follows the block's own enable register. A change that moves that register's D
  input (such as a late start term) moves the carve-out with it, and only the wake check can catch it,
  and only when the missed change is fresh on the edge before the wake.
- The probe copy is Yosys's reading of the RTL, not Verilator's. The comparison of its ports and enables
  with the block guards against a difference in reading, but only at those points.
- ``scan_en`` is low in every entry, so the gates' test enables are not judged here.
- The four late gates are named in ``scripts/gate_check_sim.py``. Their registers and enable registers
  are found from the structure, so a rewritten unit is judged without a change to the script, but a new
  late-waking gate must be added to that list.

Defect checks
-------------

``make check-defects`` (``tests/defect_checks.py``, about 45 s) runs seven checks, the simulated ones at two
and four engines, each written for a defect and shown to fail on the RTL that had it (595a3c0 of release
1.2, e0a3bb4 of the first release 1.3 candidate, or 391d7d5 of the second). Five run in
``tcmux_defect_tb`` (``tests/defect_tb.sv``), a Verilator testbench of the block that reuses the ring
master and the encoder of ``tb/`` and has its own MAC driver, which offers a header in an exact cycle,
and its own spreader recorder, which logs every pair without stopping the run. The other two are checks
of the structure in Yosys (``tests/tfc_reset_cone.py`` and ``tests/sync_wrappers.py``).

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Passes when
     - On 595a3c0
   * - ``disable_header``
     - A clearing CTRL write on an idle block, with the next header offered from 4 cycles before to 4
       cycles after the configuration unit's access (case ``defect_disable``, two code blocks of K = 316)
     - Every trial either takes the whole message, builds it, sends it against the model and counts it
       in FRAMES, or refuses the header and takes it once ENABLE is set again
     - Fails with the header offered in the cycle after the access: 1 of 21 words taken, then ENABLE 0
       and ``mac_tready`` low
   * - TFC reset cone
     - The RTL as Yosys reads it, flattened, with the muxes of unassigned signals removed
     - No register whose output reaches a pin of the TFC macro other than its clocks through logic alone
       has an asynchronous control from the core reset, and none lies within three register levels of
       the data and enable inputs of the table write registers (``tfc_request_q``, ``tfc_write_q``,
       ``tfc_index_q``, ``tfc_low_q`` and ``tfc_high_q`` of ``tcmux_config``). The search must find the
       macro, its pins, each write register and at least one register.
     - Fails: 20 of 20 registers in the cone and 14 within three levels are cleared asynchronously. On
       e0a3bb4 the second part fails with 7 (``reg_done_q``, ``reg_request_q`` and the core half of the
       ring crossing behind them).
   * - ``strobe_disabled``
     - Strobes with no frame and ENABLE low, after a core reset and after a clearing write with STATUS
       cleared
     - STATUS reads 0 and ``spr_valid`` stays low
     - Fails: STATUS reads 0x1
   * - ``cut_last``
     - A strobe swept around the last pair of a 10-pair frame at SF 256 (case ``defect_cut``), with
       ``spr_ready`` always high, two cycles in three and one in four
     - FRAMES and ``STATUS.FRAME_CUT`` agree with whether the pair with ``spr_last`` was taken, and the
       new frame's first pair comes in cycle 4 of its strobe
     - Fails in 6 of 39 trials: last pair taken, frame counted as cut
   * - ``cut_bist``
     - ``bist_en`` raised at an offset swept around the last pair of the same frame, held high for five
       edges and then lowered, with the same three ``spr_ready`` patterns. Every trial begins with a core
       reset and a new build of the frame, because the memories are undefined after BIST.
     - FRAMES and ``STATUS.FRAME_CUT`` agree with whether the pair with ``spr_last`` was taken, FRAME_MISSED
       stays clear, no pair is valid once ``bist_en`` falls, and each pattern gives at least one last pair
       taken after the rise and one cut frame
     - Fails in 6 of 39 trials: last pair taken on the second or third edge after the rise, FRAMES
       unchanged and STATUS 0x2
   * - ``reset_bist``
     - ``bist_en`` raised with no frame, then a core reset of 3, 7 or 12 edges released 1.0, 4.3 or
       7.7 ns after an edge with ``bist_en`` still high. The encoder returns the marker two cycles after
       it takes it. Each trial ends with ``bist_en`` low and a second core reset.
     - ``enc_rx_ready`` is low and no ``enc_rx`` word is taken on every edge from the reset until 40
       edges after the release. After the second reset the marker goes out, its return is taken and
       ``enc_rx_ready`` rises. Every trial sends the marker during BIST and has its return offered.
     - Fails in 9 of 9 trials: ``enc_rx_ready`` high on the fourth edge after the release. On e0a3bb4
       it is high on edges 4 to 6 and the marker's return is taken on edge 6.
   * - Synchronizer wrappers
     - The RTL as Yosys reads it with ``proc`` and ``flatten`` only, so that a register with an enable
       keeps the mux in front of its D input. Each register's clock is traced back through the clock
       gates to a clock port.
     - Every register whose D input is driven by a register of another clock, through port buffers only,
       comes from the source file of a synchronizer wrapper (``tcmux_sync`` or ``tcmux_reset_sync``). The
       search must find two clock domains and at least one such register, and every register must trace
       to one clock port.
     - Passes on 595a3c0 and e0a3bb4, where both toggles went through ``tcmux_sync``. Fails on 391d7d5:
       ``u_ring.req_meta_q`` loads from ``u_ring.req_toggle_q`` in ``tcmux_ring_node`` itself.

Five edges is the shortest hold in which the BIST port can accept a request, because requests are
ignored for four cycles after the rise. The RTL of 42cada9, which mended the strobe case only, passes
``cut_last`` and fails ``cut_bist`` in the same 6 trials as 595a3c0.

The item fails when the testbench cannot be built or run, times out, or prints no verdict, and the cone
check fails when Yosys fails or the search finds nothing. Their weaknesses:

- ``disable_header`` uses an idle block with one message. A clearing write during a build or a send, and
  a second clearing write that replaces a pending one, are not covered. The offsets before the access are
  placed from the latency of earlier trials and printed as measured.
- The cone check reads the RTL, not the synthesized netlist, and does not look at the ring reset. Its
  walk behind the write registers stops after three levels, the most that the hold's timing allows a
  value taken on the reset's edge to travel, and it leaves out the hold's flops and the table's read data
  register by name. The bound and the two exclusions are argued from the structure, and no simulation
  asserts a reset inside the macro's window.
- ``cut_last`` and ``cut_bist`` hold the last pair back for at most three cycles, so a long backlog
  behind a slow spreader is not covered.
- ``cut_bist`` enters BIST only while one frame is in Send, with no frame waiting or being built, and
  makes no BIST access. A strobe cut that BIST meets while the buffer is in Stop is not covered.
- The wrapper check places a register in its module by the source file that Yosys records for it, which
  holds one module. It finds only plain loads: a first stage behind logic, or one with an enable, is
  not seen, and nor is a crossing into a macro's pins.
- ``reset_bist`` watches the encoder ports only while ``bist_en`` is high. The two cycles after
  ``bist_en`` falls are exercised only by the normal start after the second reset, and the wrappers'
  functional block is not observed directly.

Rate-matching core
------------------

The rate-matching core (``tcmux_rm_core``) has a regression of its own, so that a changed parameter unit
can be checked at every engine count without the rest of the block. The testbench
``tcmux_rm_core_tb`` (``tests/rm_core_tb.sv``) holds the core alone, and ``make unit-test`` builds it
with Verilator at ``NUM_ENGINES`` = 1, 2, 3 and 4 and runs every case at each. CI runs it. The four
builds take about 17 s side by side and the 52 runs 0.1 to 0.9 s each, so the target takes about 28 s
with four jobs. Icarus Verilog 13 rejects a variable index followed by a second select in
``tcmux_rm_engine.sv`` (``ch_entry_state[after_next[1:0]][0]``) and then crashes, so the regression uses
Verilator, as the sign-off's bench does. You run the regression, its self-test, or the generator of its
cases after a change of the model with:

::

    make unit-test
    make unit-test-selftest
    python3 tests/rm_core_cases.py

The testbench stands in for the units around the core as follows:

.. list-table::
   :header-rows: 1

   * - Ports
     - Model
   * - ``build_start``, ``param_clk``, ``engine_clk``
     - As the frame sequencer drives them. ``build_start`` is a one-cycle pulse from a register, and
       each clock passes a latch gate whose enable is registered a cycle ahead from the start and
       ``param_busy`` or ``engines_busy``. A build starts once both busy outputs are low, after a gap
       of 0 to 12 cycles.
   * - ``eng_rd_*``
     - Word w of bank b is in macro 2b + w[0]. Each macro serves the lowest requesting engine, only
       from the cycle after a request for its bank appears, as its gate opens then, and never while
       ``build_abort`` is high. The word comes two cycles after the grant, and ``eng_rd_data``
       carries random values in every other cycle. In some random frames a macro's grant is also
       withheld in 10% or 35% of the cycles. Words that no case writes are random.
   * - ``il2_wr_*``
     - Every write is checked on the clock edge. A write while ``build_abort`` is high is ignored, as
       the second interleaver ignores it.
   * - ``cfg_*``, ``tf_frame_bits``
     - From the case. Channels above ``CTRL.CHANNELS`` get random register values and N, and the bank
       that a frame does not read keeps an earlier TTI's N (random at first).

``tests/rm_core_cases.py`` writes one file for each case, ``tests/cases/rm_core_<case>.txt``, from the
reference model. For every frame it gives the configuration, the words of each TTI that starts there
at BASE in bank (CFN >> log2 F) & 1, N of every channel and bank, the format, and the 60-bit rows of the
second interleaver (row r of DPDCH 1 in bits 29:0 and of DPDCH 2 in bits 59:30, column j in bit j).
Before it writes a file, the generator reads the rows back through the column permutation and compares
them with the model's spreader words, and it stops when a case no longer holds what the table below
says of it.

.. list-table::
   :header-rows: 1

   * - Case
     - Builds
     - What it covers
   * - ``four_tti``
     - 8
     - Four channels of 10, 20, 40 and 80 ms TTI over one 80 ms TTI, uncoded, convolutional and turbo,
       repeated and punctured in the same frames
   * - ``punct_turbo``
     - 12
     - An 80 ms turbo channel punctured by an odd ΔN in each frame of its TTI, and two turbo channels
       punctured by odd and even ΔN so far that q <= 2 in every parity stream
   * - ``empty``
     - 6
     - Three frames with W = 0 between ordinary ones, one of them from blocks of size zero without CRC
   * - ``abort``
     - 10
     - ``build_abort`` for 6 cycles at 3, 151 and 701 cycles after ``build_start`` and at 1 and 120
       cycles after ``params_ready`` (after up to 51 row writes). Two aborted frames are built again
       into the other buffer, and the others are followed by the next frame.
   * - ``channels_down``
     - 9
     - Four channels, the fourth with bits in every frame, then CTRL.CHANNELS at 3 with the fourth
       channel's registers and N stale. The first build after the change is cut in its parameter phase
       and built again.
   * - ``short``
     - 8
     - A one-bit 80 ms channel and a 10 ms channel of one to three bits between two long channels,
       whose sizes move the boundaries through a four-bit group, repeated and punctured
   * - ``long_build``
     - 8
     - Four turbo channels, punctured and repeated. These gave the longest builds among 22 random
       valid configurations of four turbo channels.
   * - ``worst``
     - 6
     - 19,200-bit frames on two DPDCHs at SF 4 by repetition, from two long channels and with two short
       channels between two long ones, and one punctured 19,200-bit frame of 24,123 input bits
   * - ``turbo_starts``
     - 16
     - The frames of the bench cases ``turbo`` and ``boundary`` in ``tests/cases/turbo_starts``. At two
       engines they start a segment at the first two bits of a punctured turbo channel, where j_0 is 0,
       and in its systematic tail, which the generator checks. At other engine counts the starts fall
       elsewhere.
   * - ``random_1`` to ``random_4``
     - 40, 44, 41, 37
     - Seeded random configurations of one to four channels with 3 to 8 frames each, SF 4 to 256, about
       a fifth of the channels punctured. Gaps, buffers and stalls vary by frame, and a few builds are
       aborted.

A run prints ``UNIT FAIL:`` with the build and CFN for each of the following, and ends with
``UNIT PASS`` only when there was none:

- A row write to the other buffer, to a row at or beyond R2, with mask bits 63:60, or with a masked bit
  that differs from the model's row.
- A bit written twice in one build, or a row written outside a build or after ``build_abort`` rose.
- At ``build_done``, a row that lacks a bit of its frame (bits 29:0, and 59:30 on two DPDCHs), a wrong
  ``frame_sf`` or ``frame_dual``, no ``params_ready`` since the start, or ``build_done`` more than
  three cycles after the last row write.
- ``drain_cycles`` other than the cycles from the first grant to the last row write, both counted, or
  other than 0 for W = 0.
- A read request dropped or changed before its grant, or made outside a build, or no read granted in
  a frame with channel bits.
- ``param_busy`` or ``engines_busy`` still high after 6 cycles of ``build_abort`` or 200 cycles after
  ``build_done``.
- No ``build_done`` within 60,000 cycles of ``build_start``, which also stops the run.
- An unknown line in the case file, or a file that ends without ``end``.

``make unit-test`` fails when a run fails, exits with an error, prints no ``UNIT PASS`` or runs over
120 s, when a build fails or runs over 600 s, and when a case file is missing or differs from a fresh
generation. The testbench reads ``dut.params_ready``, the core's own net between the parameter unit and
the engines, so a new parameter unit must keep that connection.

Each completed build prints its build time, from the cycle of ``build_start`` to the first cycle of
``params_ready``, and its drain, from that cycle to the cycle of ``build_done``, with ``drain_cycles``.
On the RTL of release 1.1 the target ends with these figures, and in every 19,200-bit frame the drain to
``build_done`` is 5 cycles longer than ``drain_cycles``:

.. list-table::
   :header-rows: 1

   * - Engines
     - Longest build (``long_build``)
     - Longest build, other cases
     - ``drain_cycles``, 19,200 bits, two long channels
     - ``drain_cycles``, 19,200 bits, short channels
     - ``drain_cycles``, punctured 19,200 bits
   * - 1
     - 1,585
     - 1,089
     - 4,807
     - 4,808
     - 6,131
   * - 2
     - 1,870
     - 1,374
     - 2,408
     - 2,409
     - 3,406
   * - 3
     - 2,158
     - 1,612
     - 1,612
     - 1,612
     - 2,278
   * - 4
     - 2,440
     - 1,900
     - 1,213
     - 1,213
     - 1,712

The drains agree with the figures of the cell count record (4,807, 2,409, 1,612 and 1,213 cycles) to
within one cycle. The longest builds are 298 to 349 cycles above those of the earlier unit testbench
(1,287, 1,572, 1,806 and 2,091 cycles). The other cases stay below those figures, so the difference
comes from the frames of four turbo channels. A new parameter unit should be compared with the table
above. The parameter unit of one adder, with its operands decoded a cycle ahead, takes 1,456, 1,752,
2,063 and 2,340 cycles in its longest builds, with the same drains.

``make unit-test-selftest`` shows that bad inputs fail the check. It builds the core at two engines
unchanged and with three copies of the parameter unit, each renamed behind a wrapper of the same ports
that changes one output, and takes about 25 s. It fails when any of these is not caught:

.. list-table::
   :header-rows: 1

   * - Bad input
     - What failed
   * - One case file removed from a copy of ``tests/cases``
     - The case check: ``rm_core_four_tti.txt is missing``
   * - A line appended to a copy of ``rm_core_short.txt``
     - The case check: the file differs from a fresh generation
   * - Bit 12 of row 17 flipped in a copy of ``rm_core_four_tti.txt``
     - ``four_tti`` build 0: row 17, wrong bits ``000000000001000``
   * - ``rm_core_four_tti.txt`` cut before row 17
     - ``four_tti``: the file ends without ``end``
   * - A time limit of 0.01 s on ``worst``
     - The run is reported as over its time
   * - Threshold T[1][0] of channel 1 one higher
     - 8 of 13 cases, first ``punct_turbo`` build 9, row 8
   * - Threshold T[2][1] of channel 0 one lower
     - 3 of 13 cases, first ``punct_turbo`` build 0, row 7
   * - Entry state 1 of channel 2 one lower
     - 7 of 13 cases, first ``four_tti`` build 2, row 11

An entry state one higher passed every case. Outside a punctured turbo channel every state is odd and
every threshold even, because e_ini is odd and E_m and E_p are even, so a state one higher takes the
same decisions. The self-test therefore lowers the state.

The regression does not cover the following:

- ``build_done`` timing exactly as the design note states it. The multiplexer raises it three cycles
  after the last row write (two for W = 0), and the check allows one to three.
- A build that starts while ``engines_busy`` is still high after ``build_done``, a reset in mid-build,
  and ``build_abort`` in the cycle of ``build_start`` or longer than 6 cycles.
- Random frames on two DPDCHs, which only ``worst`` has.
- Errors that the reference model shares with the specification, since the expected rows come from the
  model.
- The worst build of the current unit. ``long_build`` is the longest found, not a proven bound.

``make frame-timing`` measures the build inside the block. It builds the sign-off bench with a probe
bound into ``roller_tcmux`` (``tests/frame_timing_probe.sv``), runs ``narrow`` and ``tti``, and prints
for each run the range of the cycles from the last coded word to ``build_start``, of the parameter
phase, from ``build_start`` to ``build_done``, from ``build_done`` to the first word pair and from
``build_done`` to the frame's strobe. It fails when a run does not pass or prints no probe lines, and it
sets no limit of its own, since the bench already fails a frame that misses its strobe.

Figures
-------

The ``workload`` run prints these lines:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``drain_cycles``
     - The largest DRAIN read in the run
   * - ``punct_drain_cycles``
     - DRAIN read after the last frame is sent, that of the last frame
   * - ``strobe_to_spr_cycles``
     - Largest delay from ``frm_strobe`` to the first ``spr_valid`` in the run
   * - ``busy_start_ns``, ``busy_end_ns``
     - From the second strobe to the last transfer on any stream in that frame period
   * - ``idle_start_ns``, ``idle_end_ns``
     - From 300 cycles after that last transfer to 4 cycles before the third strobe

The busy window holds the output of a frame, the build of a later one and the MAC and encoder
traffic of the message after it. By the last transfer both second-interleaver buffers hold frames
that wait for their strobes, so no unit can start before the third strobe and the idle window holds
only idle clocks. The run fails if that window is shorter than 1,000 cycles.

DRAIN holds the figure of the last frame built, which after strobe *k* is frame *k* or *k* + 1. A long
build can end after the read of one strobe while the next frame is built before the read of the next,
and then no read sees it. The frame of most input positions, whose build takes about 10,500 cycles, is
therefore the last frame of the case, and both figures are its DRAIN, 9,865 cycles at two engines. The
repeated frames of 13,208 bits read 2,409 cycles, and the punctured frame of 21,336 bits reads 2,675
after strobe 3.

Error injection
---------------

Two bench-only options show that each run can fail. ``+inject_error=1`` flips one expected bit of the
second word pair of the last frame and of the sixth BIST read. ``+cases=DIR`` reads the cases from
another folder, so you can run against a copy of ``tests/cases`` with one vector word changed. Neither
option changes the block.

Mutants
-------

The sign-off's mutants check runs all twelve entries on each mutant of its fixed draw. Mutants that its
proof shows to change no output are replaced by others. On the RTL of release 1.1, run alone with four
cores at e01f577, it caught 29 of 30 mutants over all modules and 19 of 20 in control logic. In the full
sign-off run of route-4, with six cores and the other checks beside it, the proof of ``drain_cycles`` did
not finish, so that mutant counted as a survivor and the figure was 28 of 30.

The parameter unit of one adder changes the draw in that unit. Run alone with four cores at a96355b, the
check catches 26 of 30 over all modules and 20 of 20 in control logic, with the same four survivors
before and after the ``turbo_starts`` entry was added. None of them reaches a port, for the reasons in
the table.
In route-15's sign-offs of the base and of ECO round 1 (release 1.2 candidate, 70db208, four cores
beside other sign-offs) the check caught 29 of 30 and 20 of 20 in control logic, with 98.4% of lines and
97.8% of branches covered; the one survivor is ``engines_busy`` stuck at 1, as on 595a3c0. The
gate-level check passed 24 of 24 on the synthesized and the final netlist of both.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Status
   * - ``engines_busy`` stuck at 1 in ``tcmux_rm_core``
     - No port shows it. The signal only keeps the engines' clock gate enabled. The engines and the
       multiplexer hold their state while idle, so the frames are unchanged, and the only effect is
       idle power.
   * - ``drain_cycles`` never reset in ``tcmux_mux``
     - Proved to change no output when the proof finishes in time. ``DRAIN`` is a register of the
       configuration that a core reset clears, and it takes the multiplexer's figure only when a frame
       is built, after the multiplexer has written the figure of that frame. The stale figure never
       reaches the ring. ``resets`` reads ``DRAIN`` as zero after each core reset, and a copy of the RTL
       without this reset passes every entry.
   * - Bit 6 of a state constant inverted in the ``seg_state_b`` store of ``tcmux_param_unit``
     - The constant is ``SEGMENT_PLAIN_B`` (89), so the store moves to ``OFFSET_ROW`` (25). That store
       ends a segment start outside a punctured turbo channel, where the engine never reads the parity
       2 state, and every start in a punctured turbo channel writes ``seg_state_b`` later in the build
       than ``OFFSET_ROW``. No port shows it.
   * - Bit 0 of the index bound inverted in the ``seg_phase`` write at ``WALK_COUNT``
     - The write then also takes index 2, which selects element 0. During a walk the index is the
       engine whose start is being found, which is 1 with two engines, so index 2 never occurs there.
       No port shows it.

The proof of ``drain_cycles`` takes about 13 s of the 25 s of processor time that the check allows it
when the machine is otherwise idle, so under load it stays undecided and counts as a survivor. No test
can catch these four, since no output changes.

The second pass of the parameter unit, with its operands decoded a cycle ahead, changes the draw in that
unit again. On the head that holds it and ``turbo_starts`` (commit 595a3c0, run alone with four cores),
the check catches 29 of 30 over all modules and 20 of 20 in control logic. The one survivor is
``engines_busy`` stuck at 1, and the same run with coverage gives 98.4% of the lines and 97.8% of the
branches. The two survivors of the parameter unit in the table above belong to the earlier draw.

The last two survivors of that draw sit beside the turbo start logic, which no entry reached before ``turbo_starts``.
Each change below was made to a copy of ``tcmux_param_unit.sv`` outside the repository, and all twelve
entries were run on it. The first two are the survivors as drawn. The core's unit regression fails on
the third, fourth and fifth only in its case ``turbo_starts``, at two and four engines, and passes the
first two at two engines.

.. list-table::
   :header-rows: 1

   * - Change
     - Entries that fail
   * - ``seg_state_b`` stored at ``OFFSET_ROW`` instead of ``SEGMENT_PLAIN_B``
     - none
   * - ``seg_phase`` element 0 stepped at ``WALK_COUNT`` when the index is 2
     - none
   * - No ``seg_state_b`` store at ``TURBO_ZERO_B``
     - ``turbo_starts``, both runs at frame 0
   * - Starts at u < 2 sent to ``TURBO_X`` instead of ``TURBO_ZERO``
     - ``turbo_starts``, both runs (no frame ready at the first strobe)
   * - Starts where j_0 is 0 sent to ``TURBO_POSITION`` instead of ``TURBO_ZERO``
     - ``turbo_starts``, ``boundary`` at frame 3
   * - Walk stream wrapped late at 20 and 80 ms (phase 1 stepped to 3)
     - ``turbo_starts``, ``boundary`` at frame 1
   * - Walk stream wrapped late at 10 and 40 ms (phase 2 stepped to 3)
     - ``sf,tti``, and ``turbo_starts`` (``turbo`` at frame 4)
   * - Walk stream stepped the other way
     - ``sf,tti`` and ``turbo_starts``
   * - Walk stream not stepped
     - ``sf,tti``, ``turbo``, ``workload`` and ``turbo_starts``

The same check run with coverage gives 98.2% of the lines and 97.6% of the branches, against 98.0% and
97.2% without ``turbo_starts``. The entry reaches the ``TURBO_ZERO`` states, the j_0 = 0 branch and
the walk into the systematic tail, which no other entry does.

Gate-level workload
-------------------

Two targets of the specification are measured on a layout database rather than on the RTL: the first
spreader word at most 6 cycles after ``frm_strobe``, and standard-cell power while idle at most 15% of
full load. You run them with ``CHECK_DB`` set to a database after the clock tree, and they put their
files in ``CHECK_DIR`` (``build/checks`` if you leave it out):

::

    make check-strobe CHECK_DB=build/flow/final.odb
    make check-idle-power CHECK_DB=build/flow/final.odb

Both take the netlist that OpenROAD writes from the database and run ``workload`` on it, unchanged,
with Verilator. The standard cells are modelled from their Liberty functions by Yosys, with no delay.
``read_liberty`` gives no function for ``sg13g2_slgcp_1``, so ``scripts/workload_sim.py`` adds a
model of its own, and the SRAMs use the kit's functional models. ``tests/workload_dump.sv`` is bound
into the testbench and writes a VCD of the block's nets from late in the first frame period until the
third strobe. The two checks share one run, which is used again while the database file is unchanged.
The build takes about 4 minutes on 3 threads and the run about 100 seconds.

The testbench must match the RTL that built the database. To check an older database, you export the
testbench, its cases and ``design.json`` of that database's commit into a folder and name it in
``CHECK_BENCH``:

::

    mkdir -p build/bench_42f0e3d
    git archive 42f0e3d design.json tb tests/cases | tar -x -C build/bench_42f0e3d
    make check-strobe CHECK_DB=build/flow/cts.odb CHECK_BENCH=build/bench_42f0e3d

The strobe check reads ``strobe_to_spr_cycles``, or the testbench's own failure on a late word. The
power check counts the toggles and the time high of every net in the busy and idle windows (see
Figures), writes them as SAIF for every pin, and reads each window into ``report_power`` at the slow
corner (1.08 V, 125 C). Parasitics are extracted with the flow's nominal rules once the database is
routed and estimated from placement before that, unless you give ``--spef``. Standard-cell power is
the total less the ``Macro`` group. The check fails when fewer pins are annotated than were written,
or when a net of the database is missing from the dump.

Each check has a self-test that must fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Expected outcome
   * - ``check-strobe``
     - A copy of the netlist with ``frm_strobe`` passed through three flip-flops, built without tracing
     - The testbench stops on a first word 7 cycles after the strobe
   * - ``check-idle-power``
     - The busy window's activity given as the idle window's
     - Idle power is 100% of busy

Note that zero-delay simulation counts no glitches, so combinational power is low against a timed
simulation, and the clock tree and registers, which are counted in full, weigh more in both windows.

``make check-paced-power`` measures two more windows in the same way, against the same busy window.
``tests/paced_power.sv`` is bound into the testbench and sets its agents' own variables. In run
``workload`` it paces the spreader from the third strobe at one ready cycle in 1,917 (one word pair per
word time at SF 4) and measures 20 word times of the send. In run ``encreset`` it holds ``enc_tx_ready``
low from the core reset and measures 1,500 cycles after the release. The check fails when the run does
not reach a window, when the spreader takes a number of pairs other than the pacing gives, when any
other transfer, strobe or input toggle falls in a window, or when a clock gate opens that the window
does not allow. The paced send is judged against the 15% limit. The stalled encoder's figure is printed
without a limit, because it lasts only while the encoder holds its ready low after a reset. Its
self-test paces at half the word time (41 pairs where 20 are due) and starts the encoder window 8 cycles
after the release, while the encoder still returns words, and must see both caught.

Clock report
------------

``make clock-report CHECK_DB=...`` writes ``clock_report.txt`` in ``CHECK_DIR`` for a database after
the clock tree. It loads the slow corner alone, reads ``constraints/func.sdc`` with propagated clocks
and takes the late clock arrival at each pin. For each clock it gives the insertion delay of the
register leaves (minimum, mean and maximum), the spread of the registers that start or end a port
path, and, for each SRAM macro, its lead on the mean arrival at the register leaves of its own gate.
It judges each lead against that macro's window in ``scripts/sram_lead_windows.tcl``, which ``make
lead-windows`` writes from one run's slacks (specification, SRAM clock lead; route-14's since release
1.2), and fails if any lead lies outside. Its self-test moves the first macro's window above its lead
and must see that macro fail. It judges no port skew, because that is the sign-off's. It also fails when
the clock ports still drive their registers themselves (no tree), or when a clock, a register leaf, a
port register or an SRAM clock pin can't be found.

Not covered
-----------

- Scan shift and the scan chains, which are stitched after placement and tested by their own
  simulation.
- A TFC table write that meets a header read in the same cycle. The ring crossing makes the cycle
  impossible to place from the ports.
- A strobe that skips a complete frame while the next frame may be complete too, because the outcome
  then depends on whether the block has built ahead. The ``late`` run holds the next message back.
- Whether a frame that is built, or still being built, when ENABLE is cleared is sent at its strobe,
  and whether that strobe sets ``STATUS.FRAME_MISSED`` when it is not. The interface leaves both open,
  so ``reconfig`` accepts either outcome and only prints it.
- The moment at which a frame counts as complete for its strobe. The interface names no latency from
  the last coded word, so ``strobe_edge`` finds the edge and checks the outcome on both sides of it.
- Four-state behaviour, including unknown outputs, in the Verilator runs.
- Clock frequencies other than the one given, and timing of any kind.
