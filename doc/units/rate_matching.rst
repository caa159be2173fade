Rate-matching core
==================

The rate-matching core turns the first interleaver's contents into the rows of the second
interleaver, once per radio frame. It is one module, ``tcmux_rm_core``, that holds a parameter unit
(``tcmux_param_unit``), ``NUM_ENGINES`` rate-matching engines (``tcmux_rm_engine``) and the
multiplexer (``tcmux_mux``). The parameter unit runs on the clock of gate ``u_cg_param``, and the
engines and the multiplexer run on the clock of gate ``u_cg_engines``. The parameter unit works on
one adder, which also carries out its multiplies and divides.

A build runs in two phases. The parameter unit first computes the frame's format, each channel's
rate-matching constants and the point where each engine starts, which takes up to about 2,700
cycles. It then raises ``params_ready``, and every engine reads its own contiguous part of the
multiplexed frame from the first interleaver, decides four bit positions per cycle and hands its
output bits to the multiplexer, which writes 30-bit rows with the bit mask. The function is that of the Function
section of the specification, and the reference model gives the same bits.

Interface
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``param_clk``, ``engine_clk``
     - in
     - 1
     - Gated clocks of the parameter unit and of the engines and multiplexer
   * - ``build_start``
     - in
     - 1
     - Start a build. It is taken while the parameter unit is idle, so it can be a single cycle
       when ``param_clk`` runs in that cycle, or a level until ``param_busy`` rises.
   * - ``build_cfn``, ``build_buffer``
     - in
     - 8, 1
     - CFN of the frame and the second-interleaver buffer it fills, held with ``build_start``
   * - ``build_abort``
     - in
     - 1
     - Level. Every unit returns to idle while it is high, and no row is written after it rises.
   * - ``build_done``
     - out
     - 1
     - One cycle, the cycle after the last row write
   * - ``frame_sf``, ``frame_dual``
     - out
     - 3, 1
     - Spreading factor code and second DPDCH of the frame, valid from ``build_done`` to the next
       build
   * - ``drain_cycles``
     - out
     - 16
     - Cycles from the first granted read to the last row write, both counted, saturating at
       0xFFFF. It changes with ``build_done`` and is 0 for a frame without channel bits.
   * - ``param_busy``
     - out
     - 1
     - The parameter unit is not idle
   * - ``engines_busy``
     - out
     - 1
     - Parameters wait for the engines, or an engine or the multiplexer is not idle
   * - ``cfg_*``
     - in
     -
     - ``CTRL`` and ``CHANNEL`` fields, static during a build
   * - ``tf_frame_bits``
     - in
     - 4 x 2 x 16
     - N of each channel and first-interleaver bank
   * - ``eng_rd_*``
     - out, in
     -
     - One first-interleaver read port for each engine
   * - ``il2_wr_*``
     - out
     -
     - Second-interleaver write port, driven from registers

Both busy outputs come from registers. You gate the clocks with enables registered a cycle ahead,
``param_clock_en <= start | param_busy`` and ``engines_clock_en <= start | engines_busy``.
``engines_busy`` includes ``params_ready``, so the engines' clock starts as soon as the parameters
are ready, and it stays on until every engine has seen ``params_ready`` fall after the build.

Each engine reads word ``w`` of bank ``b`` by holding ``rd_req`` with ``rd_bank`` and ``rd_addr``
until ``rd_grant``, and takes the word on ``rd_valid`` two cycles after the grant. It keeps at most
four words granted and unread, so it never refuses a word. Its addresses run upward through each
channel's region, so consecutive reads of one engine alternate between the bank's two macros.

Parameter unit
--------------

The parameter unit computes every value below on one adder of 38 bits. Its multiplies and divides
are sequences of shift-and-add steps on the same adder, so the unit holds no other adder, and every
result goes from the adder straight into the register that keeps it, in the cycle in which it is
formed. A sequencer steps through the frame, the channels and the engine boundaries, and decodes
the adder's operands and the registers to load from its registered state.

Datapath
~~~~~~~~

The adder forms ``A + B`` or ``A - B`` with a carry in. Both operands come from registers or from fixed
functions of registers (shifts, and the channel's configuration selected by the registered channel
index), so no arithmetic stands in front of an operand.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Use
   * - ``acc_q``
     - 38
     - Accumulator. Holds a product as it is formed and the partial remainder of a divide.
   * - ``low_q``
     - 38
     - Multiplier, shifted out from the top one bit per step, or dividend shifted out with the
       quotient shifted in
   * - ``weight_q``
     - 24
     - W, then a working value of the channel and segment steps (R, a divisor, a stream's amount, the
       kept bits still to walk)
   * - ``temp_q``
     - 24
     - SF 256 size and single-DPDCH size, the running sum of the amounts, then a channel's output
       bits, the shift table step, and the segment offset u
   * - ``spare_q``
     - 16
     - j_0 - 1 and the first input bit of a segment
   * - ``total_q``
     - 4 x 15
     - Z_i of each channel
   * - ``amount_q``, ``third_q``
     - 16, 15
     - abs(dN) and X of the channel
   * - ``minus_q``, ``plus_q``
     - 18, 18
     - E_m and E_p of the channel's first stream
   * - ``start_a_q``, ``start_b_q``
     - 19, 19
     - Initial state of each stream
   * - ``bits``, ``rm``, ``base``, ``tti``, ``column``, ``phase``, ``total``, ``total_before``
     - 59
     - The channel's N, RM, BASE, TTI, column, stream phase, Z_i and Z_(i-1), taken every cycle from
       the channel that ``channel_q`` selects
   * - ``bus_q`` and its copies of state, channel, slot and engine
     - 49
     - The last sum and what formed it, from which the output registers are loaded
   * - ``state_q``, counters, flags
     - about 40
     - Sequencer state, step count of a multiply or divide, channel, engine, slot, code, and the
       sign and zero flags of the last result

A state that changes ``channel_q`` is followed by one cycle in state ``SETTLE``, so the channel's
values stand in registers before any operand uses them and no selection by ``channel_q`` lies in
front of the adder. This costs one cycle for each change of channel, about 16 in a build.

Every output register is loaded a cycle after its value is formed, from ``bus_q``, a copy of the
sum taken every cycle, under the state, channel, slot and engine that formed it, also copied. The
adder and its flags therefore drive only the working registers, and no enable of the 1,300 output
bits. The unit reads back only the boundary's offset, states and phase, two or more cycles after
they are stored.

Operand A is ``acc_q``, ``acc_q`` shifted left by one with the top bit of ``low_q`` shifted in,
``weight_q`` or zero. Operand B is one of about 26 sources: ``acc_q``, ``low_q``, ``weight_q``,
``temp_q`` (also shifted left by 8), ``spare_q``, Z_i and Z_(i-1), the channel's N, RM and BASE,
``CTRL.PL``, the word part of a bit's address, ``amount_q`` (also halved), ``third_q``,
``minus_q``, ``plus_q``, both initial states, the boundary's offset, entry states and phase,
N_data, R2, the gcd term of the shift table, and a few constants (1, 3, 7, 8, 30, 150,
``NUM_ENGINES``).

A multiply puts the multiplier in bits 37:17 of ``low_q`` and runs 21 steps of
``acc = 2 acc + (top bit of low_q ? B : 0)``, most significant bit first. A divide is non-restoring: each
step shifts the next dividend bit into the partial remainder, adds or subtracts the divisor by the
sign of the last step, and shifts the quotient bit into ``low_q``. A long divide takes 38 steps on a
dividend of up to 38 bits, a short one 21 steps on a dividend of up to 21 bits placed like a
multiplier, and one more cycle adds the divisor back to a negative remainder. So a multiply takes 22
cycles, a short divide 23 and a long one 40.

The serial multiplier and the serial divider of the previous unit are not used. They hold 176
flip-flops and two adders of their own (560 and 610 cells in the synthesis of the previous unit), and
each needs its operand selections. On the unit's adder the same steps need only ``low_q`` and a step
counter.

Sequence
~~~~~~~~

The steps below run once per build. The cycle counts bound the longest build from above: four
punctured turbo channels of 80 ms, each with both parity streams punctured at q > 2, and every engine
boundary in a turbo channel with a walk of 24 positions.

.. list-table::
   :header-rows: 1

   * - Step
     - Work
     - Cycles
   * - Format
     - W = sum of RM x N over the active channels (one multiply each), RM_min, SET0 scanned from SF 256
       down by doubling the SF 256 size, then PL x W against 256 times the chosen size
     - 164
   * - Amounts
     - For each active channel, N x RM added to the running sum, the sum times N_data, divided by W
       (long divide) into Z_i. An inactive channel keeps the last quotient.
     - 85 each
   * - Offsets
     - For each engine e from 1, t_e = e x N_data / ``NUM_ENGINES``, then t_e / 30 into the boundary's
       row, column and DPDCH
     - 50 each
   * - Channel
     - Output bits, dN, positions and the region's last word, then the pattern constants: R and q for
       the shift table, the table walked until it reaches the frame's column, S x abs(dN) and e_ini,
       once for a convolutional channel and once for each parity stream of a punctured turbo one
     - 249 each
   * - Table and entry
     - The 14 threshold slots (10 for a punctured turbo channel) and the four entry states with the
       events and streams of the first three positions
     - 17 each
   * - Segment start
     - For each boundary that falls in the channel, its first position, input bit, states and phase
       by the closed form of the segment starts, the turbo walk, and its first-interleaver addresses
     - 320 each
   * - Final
     - ``params_ready``
     - 1

Every channel is worked through in order, so its pattern constants are still in ``minus_q``,
``plus_q``, ``start_a_q`` and ``start_b_q`` when the boundaries that fall in it are worked out. The unit
therefore never reads its own output registers back. A frame with W = 0 goes from the format step to
the final step, which clears the positions and boundaries as before.

Some steps reach the same values by a shorter road than the previous unit, and each gives exactly the
same result:

- e_ini is taken from P mod N (P mod X for a turbo stream) with P = S x abs(dN): for a convolutional
  channel e_ini = 2 (P mod N) + 1, which is (2P + 1) mod 2N, and the turbo streams follow the same way.
- The shift table walk stops at the entry of the frame's own column, because every entry is set once.
- A numerator of the segment starts that can be negative is raised by its divisor E_p. The quotient
  is then the event count itself and the remainder is the remainder taken toward minus infinity, so
  no negative numerator reaches a divide.
- The entry of a turbo stream depends only on whether one of the first three positions belongs to it
  and on its state before that step, which is the initial state.

Outputs
~~~~~~~

Every output that the engines read is a register loaded from the adder's sum, saturated to 17 bits
for threshold slots 0 to 8. At two engines they hold 1,659 bits:

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
   * - Thresholds, 14 slots of 17 bits for each channel
     - 952
   * - Entry states, events and streams
     - 308
   * - Positions, last word, triplets, puncture and turbo flags of each channel
     - 176
   * - Frame fields
     - 15
   * - Boundaries (111 for each engine less 14)
     - 208

``ch_input_bits``, ``ch_column``, ``ch_bank``, ``ch_phase`` and ``frame_buffer`` are no longer
registers. They follow from ``build_cfn``, ``build_buffer``, the configuration and ``tf_frame_bits``
through a few gates, and all of these are held from ``build_start`` until ``build_done``: the frame
sequencer changes ``build_cfn`` and ``build_buffer`` only on a build start, the configuration is
static during a build, and the input unit takes no header while a build runs.

Build length
~~~~~~~~~~~~

The longest build, derived from the step table, takes at most about 1,570 cycles at one engine,
1,940 at two, 2,310 at three and 2,680 at four. The RTL was run beside the previous unit on 3,000
random frames of four punctured turbo channels of 80 ms at each engine count, and the longest build
took 1,491, 1,778, 2,072 and 2,354 cycles (the previous unit 1,639, 1,928, 2,215 and 2,505 on the
same frames). Over 12,000 random frames of every kind at each engine count, the two units gave
the same value on every output that the engines read. That side-by-side run is not in the
repository. The unit regression (``make unit-test``) measures 1,436, 1,726, 2,033 and 2,306 cycles in
its longest frames, where the previous unit took 1,585, 1,870, 2,158 and 2,440. What bounds it is the frame
sequence: a message is accepted only after the build before it has ended, and a frame must be built,
drained and its first word pair read before the strobe of its CFN. One message, its coded blocks,
the build, the drain (at most 2,500 cycles) and the preload therefore share one frame period of
1,150,000 cycles at 115 MHz. The longest build takes 0.23% of it. The testbench compresses the frame
period to 1,500 to 20,000 cycles, and the builds of its cases are far shorter than the longest one.

Size
~~~~

The estimate rests on per-bit figures measured with the flow's own synthesis script
(``flow/synth.tcl``, the slow library, the flow's ABC script and dont-use list) on small modules
synthesized on their own:

.. list-table::
   :header-rows: 1

   * - Element
     - Measured
     - Cells
   * - Flip-flop with enable, loaded from a shared bus
     - 256 bits with one enable: 256 flip-flops and 769 gates; 64 words of 17 bits on one bus: 3,168 gates
     - 4.0 a bit
   * - Adder with inverted operand and carry in
     - 24 bits: 198 gates; 36 bits: 305 gates
     - 8.5 a bit
   * - Operand selection from registers
     - 24 bits from 8, 16 and 32 sources: 360, 864 and 1,512 gates
     - 2.0 for each source bit

.. list-table::
   :header-rows: 1

   * - Part at two engines
     - Count
     - Cells
   * - Output registers
     - 1,659 bits
     - 6,640
   * - Working registers (``low_q`` with its three loads)
     - 342 bits
     - 1,440
   * - Adder
     - 38 bits
     - 320
   * - Operand A and B selection, the channel's configuration and Z_i
     - about 470 source bits and four 4-to-1 selections
     - 1,770
   * - Saturation, word address, shift table column, streams, flags
     -
     - 480
   * - Sequencer
     - about 70 states
     - 700
   * - Total
     -
     - 11,350

Each further engine adds 111 output bits and one more boundary source, about 510 cells, so the unit is
about 10,840 cells at one engine, 11,860 at three and 12,370 at four. The output registers alone take
6,640 of the 11,350 cells, which is why the unit stays above the 9,000 cells once aimed at: each of their
1,659 bits needs its own hold path.

The first synthesis of the RTL, counted as the cell count record counts, gives:

.. list-table::
   :header-rows: 1

   * - ``NUM_ENGINES``
     - 1
     - 2
     - 3
     - 4
   * - Parameter unit, flip-flops
     - 2,093
     - 2,207
     - 2,318
     - 2,432
   * - Parameter unit, cells
     - 10,030
     - 10,611
     - 10,998
     - 11,453
   * - Block, cells
     - 37,898
     - 49,857
     - 61,595
     - 73,294

The first RTL, which stored results from the adder in the same cycle and selected the channel's
values by ``channel_q`` in front of it, gave 11,676 cells for the unit and 50,402 for the block at two
engines. Its path from ``channel_q`` through the adder into the enables of the output registers took
14.7 ns in the timing described under Size and timing, against 10.2 ns for the previous unit. The
settle cycle and the registered result bus cut the unit's worst path to 9.2 ns and its size by 1,065
cells, because the mapper no longer builds fast logic for that path.

One error-state form
~~~~~~~~~~~~~~~~~~~~

The engines use one recurrence for both kinds of rate matching. Every position is decided from the
state s alone: it is an event when s <= 0, and then s becomes s - E_m + E_p, otherwise s - E_m.
For puncturing, a position is an input bit, and an event drops it. For repetition, a position is an
output bit, and an event repeats the last bit taken instead of taking the next one. The constants
follow from the pattern parameters of the specification.

.. list-table::
   :header-rows: 1

   * - Mode
     - E_m
     - E_p
     - Initial s
     - Positions
   * - Puncturing, and channels with dN = 0
     - e_minus
     - e_plus
     - e_ini - e_minus
     - N
   * - Repetition
     - e_minus
     - e_plus + e_minus
     - e_ini
     - N + dN
   * - Punctured turbo, each parity stream
     - a x abs(dN_b)
     - a x X
     - e_ini - e_minus
     - N, of which the last N - 3X are systematic

With this form, s always lies in (-E_m, E_p - E_m]. After j positions of a stream with d events,
s = s_0 - j E_m + d E_p, and d = floor(((j - 1) E_m - s_0) / E_p) + 1. This closed form gives each
engine's starting state without running the pattern.

Thresholds
~~~~~~~~~~

After k positions with w events so far, the next position is an event exactly when s <= T[k][w],
with T[k][w] = k E_m - w E_p. The unit stores 14 values of 17 bits for each channel. A punctured
turbo channel keeps parity 1 in the first five slots and parity 2 in the next five.

.. list-table::
   :header-rows: 1

   * - Slots
     - One stream
     - Punctured turbo
   * - 0 to 4
     - T[1][0..1], T[2][0..2]
     - Parity 1: T[1][0..1], T[2][0..2]
   * - 5 to 8
     - T[3][0..3]
     - Parity 2: T[1][0..1], T[2][0..1]
   * - 9 to 13
     - T[4][0..4]
     - Parity 2: T[2][2] in slot 9

The state needs 17 bits. N is at most 32,768 because a channel's region holds at most 1,024 words,
so E_p is at most 65,536 and s lies within -65,535 to 65,535. The compared slots are therefore
saturated to 17 bits without changing any decision, and the slots that are only subtracted (9 to
13 of one stream) are stored modulo 2^17, which gives the true next state because that state fits.

Entry states
~~~~~~~~~~~~

A group of four positions can end one channel and begin the next. For each channel, the unit
therefore also stores four entry states of 17 bits, and the event and stream of each of its first
three positions. The engine takes the new channel's positions from these bits and loads the state
after them, so the switch costs no cycle.

.. list-table::
   :header-rows: 1

   * - Entry state
     - One stream
     - Punctured turbo
   * - 0
     - State after 0 positions
     - Parity 1 before its first step
   * - 1
     - State after 1 position
     - Parity 1 after its first step
   * - 2
     - State after 2 positions
     - Parity 2 before its first step
   * - 3
     - State after 3 positions
     - Parity 2 after its first step

Three consecutive positions of a turbo channel belong to three different streams, so each parity
stream steps at most once before the entry point. The engine picks the state after that step when
one of the positions it skips belongs to the stream. The parity 2 state of any other channel is
zero.

Segment starts
~~~~~~~~~~~~~~

Engine e starts at output bit t_e = floor(e x N_data / ``NUM_ENGINES``), so the segments differ by
at most one bit, and with two engines on two DPDCHs each engine fills exactly one DPDCH. The unit
finds the channel that holds t_e from the running sums Z_i and the offset u within the channel.

.. list-table::
   :header-rows: 1

   * - Mode
     - First position m
     - First input bit
   * - Repetition
     - u
     - u - d. The bit before it is read first, because the first output may repeat it.
   * - Puncturing
     - floor((u E_p - s_0 - E_m) / (E_p - E_m)) + 1
     - m
   * - Punctured turbo
     - 3 j_0 with j_0 = floor((u - 2) 3X / (3 (3X - abs(dN)))), then one position per cycle until u
       bits are kept, at most 24 positions
     - m

The state at the start follows from the remainder r of the same division, with no further
multiply: s = E_p - E_m - r for repetition and s = (E_p - E_m) - r - E_m for puncturing, where
r is taken toward minus infinity. Engine e ends where engine e + 1 starts.

The unit also hands each engine the first-interleaver addresses it needs, so that the engines do
no address arithmetic: the last word of each channel's region, and for each boundary the word and
bit offset of the first bit read after it and the word of the last bit read before it. Bit k of a
frame's column is bit k x F + P1_F(n) of the channel's equalized sequence, which is word
BASE + (k x F + P1_F(n)) div 32, bit 31 - (k x F + P1_F(n)) mod 32.

Engine
------

Loop
~~~~

The loop decides one group of four positions per cycle. It compares the state with all 13 stored
thresholds and with zero at once, chains the four decisions through small multiplexers, and takes
the next state from the candidates s - T that were formed in parallel with the comparisons. The
loop path therefore holds one 17-bit comparison, the decision chain and a five-way selection, and
the constants to subtract are chosen from registers before the cycle starts. In a punctured turbo channel, each parity stream appears once or twice in a group, and
the stream of each position follows from the stream of the group's first position, which steps by
one (10 and 40 ms) or by two (20 and 80 ms) modulo 3.

Everything that does not depend on the error state is ready at the start of the cycle. The group
size (``here_q``, at most 4) and the last-group flag (``exhausted_q``) are registered beside
``remaining_q`` and are computed from the next count when it is loaded, so no 16-bit compare of
the count precedes the entry decision. The entry states and tables are selected by the registered
``next_q`` and the channel after it, and the short spill then chooses between the two.

When a group reaches the end of a channel, its remaining positions are taken from the next channel's
entry events, and the state, table and counters of that channel are loaded in the same cycle. The
table is loaded from the parameter unit through one 4-to-1 selection, and the next channel's
position counts are held in registers, so the entry decision only subtracts the spill of at most
three positions.

A channel can have as few as one to three positions in a frame (an uncoded 80 ms channel with one
8-bit block and no CRC has one). When all of its positions fit in the rest of the group, they are
decided from its entry events, the group ends with that channel, and the next group starts at the
following channel with that channel's entry state 0 (and 2 for a punctured turbo channel). A group
therefore never holds more than two channels, and the loop keeps its one comparison set. A channel
with no positions in the frame is left out of the engine's range and is never entered.

Read path
~~~~~~~~~

Each engine keeps a queue of four words. The request for the next cycle compares the words granted
and not yet popped, plus this cycle's grant, with 4 and with 5, and the pop decision picks one of
the two. A word is popped when at most four bits of its column or of the channel remain, which
follows from the registered offset, TTI and remaining count without the column-selection adder. Column selection takes up to four bits of the frame's
column from the oldest word each cycle into a queue of 12 bits. Four credits are enough for one
word per cycle, because a freed credit is granted again four cycles later. The bit
queue takes new bits only when it holds at most eight, and the decisions take at most four, so it
never runs dry while words arrive.

The decisions of each group pass through a queue of two entries to the data stage, which takes the
kept or repeated bits from the bit queue and sends one beat of up to four bits to the multiplexer.

Throughput
~~~~~~~~~~

An engine sends four output bits per cycle when repeating and takes four input bits per cycle when
puncturing. A frame of 19,200 output bits on two engines therefore needs 2,400 cycles of groups.
The first read, the read latency, the queues and the last row write add about ten cycles. A group
that ends with a short channel holds fewer than four positions, so each such channel can cost one
more cycle. With two channels of one to three positions between two long ones, a 19,200-bit frame
drains in 2,409 cycles instead of 2,408 in the unit regression.

Multiplexer
-----------

The multiplexer keeps a row buffer and one pending row for each engine. Each beat is placed at the
engine's next column, and a full row moves to the pending row, which is written with the columns
that the engine filled as the mask. Row r of DPDCH 1 goes to bits 29:0 and of DPDCH 2 to bits
59:30, and an engine moves to DPDCH 2 when its row count reaches R2. One row write per cycle is
available, the lowest engine first, and an engine closes a row only every 7.5 cycles at most, so an
engine waits only when its pending row is still full and its next beat may close another row. The
frame is complete when every engine has sent its last beat and no row is pending.

Size and timing
---------------

The engine and multiplexer figures below come from ``tcmux_rm_core`` at two engines, synthesized with
its hierarchy kept and the flow's mapping script, dont-use list and flip-flop mapping, and timed at the
slow corner at 8.333 ns with a 5% derate, 0.25 ns of uncertainty, ideal clocks and no wires. Cell
counts include the buffers that the mapper inserts. All figures are estimates until the placed run.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Cells
     - Worst register path
     - Slack at 8.333 ns
   * - Engine (each)
     - 600
     - 12,050
     - Column selection into ``bit_q`` and ``extract_left_q``
     - 3.5 ns
   * - Multiplexer
     - 409
     - 3,900
     - Row fill to the pending row
     - 5.2 ns

The paths that the pipelining shortened have the slack below in this timing. Before the
pipelining, the same paths had 1.9 to 3.1 ns here and -0.13 to -0.42 ns after placement, so you
should expect placement to take 2.2 to 3.5 ns from each of them.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Logic levels
     - Slack at 8.333 ns
   * - Engine ``state_a_q`` (the loop)
     - 25
     - 4.0 ns
   * - Engine ``threshold_q``
     - 8
     - 4.1 ns
   * - Engine ``rd_req``
     - 5
     - 4.5 ns

In a placed run of the whole block at two engines, timed at 8.333 ns after repair at 8.695 ns,
the engine loop has 0.34 ns of slack, ``threshold_q`` 0.82 ns and ``rd_req`` 2.47 ns.

The parameter unit of one adder was timed on the flow's flat synthesis netlist of the whole block at
two engines: the mapper's buffers removed as the floorplan stage removes them, ``repair_design`` with
a fanout limit of 16 and no wires, no gate sizing, the slow corner at 8.333 ns with a 5% derate and
the functional constraints. Gates are left at the mapper's sizes, so these delays are longer than
after placement and repair, and they serve to compare units timed the same way.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Worst endpoint of the parameter unit
     - Arrival
   * - Release 1.1, previous unit
     - ``walk_a_q``
     - 10.22 ns
   * - First RTL of one adder
     - ``seg_channel[0]``, through the adder's zero flag
     - 14.66 ns
   * - RTL of one adder with settle cycle and result bus
     - ``count_q``, from ``turbo_q`` through the adder
     - 9.21 ns
   * - Same netlist, multiplexer
     - ``il2_wr_mask``
     - 9.21 ns

Most of the parameter unit's flip-flops hold the channel table that the engines load from, which
is 14 thresholds and 4 entry states of 17 bits for each of the four channels.
