Rate-matching core
==================

The rate-matching core turns the first interleaver's contents into the rows of the second
interleaver, once per radio frame. It is one module, ``tcmux_rm_core``, that holds a parameter unit
(``tcmux_param_unit``), ``NUM_ENGINES`` rate-matching engines (``tcmux_rm_engine``) and the
multiplexer (``tcmux_mux``). The parameter unit runs on the clock of gate ``u_cg_param``, and the
engines and the multiplexer run on the clock of gate ``u_cg_engines``. The parameter unit works on
one adder, which also carries out its multiplies and divides.

A build runs in two phases. The parameter unit first computes the frame's format, each channel's
rate-matching constants and the point where each engine starts, which takes up to about 2,000 cycles
at two engines. It then raises ``params_ready``, and every engine reads its own contiguous part of the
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
     - One cycle, three cycles after the last row write (two for a frame without channel bits)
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
are sequences of shift-and-add steps on the same adder, so the unit holds no other adder. A sequencer
steps through the frame, the channels and the engine boundaries. The adder's operands are decoded
from the next state a cycle ahead and registered, each result goes from the adder into the working
register that keeps it in the cycle in which it is formed, and the output registers are loaded a
cycle later from a registered copy of the sum.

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
   * - ``offset``, ``boundary_state_a``, ``boundary_state_b``
     - 50
     - The boundary's output offset t_e and its two states, taken every cycle from the boundary that
       ``engine_q`` selects
   * - ``pick_q``
     - 52
     - Operand selection of the state, decoded in the cycle before it: one select line for each source
       of A and B, inversion, carry in, a constant, and one bit for each of the 18 late steps
   * - ``operand_q``
     - 21
     - Source of a multiply or divide, one select line for each source of B, cleared when the multiply
       or divide ends
   * - ``bus_q``, ``bus_zero_q`` and the copies of state, channel, slot and engine
     - 59
     - The last sum, its zero flag in four parts, and what formed it
   * - ``locate_word_q``, ``shift_match_q``, ``gcd_step_q``
     - 15
     - Values that the next step reads through logic from ``acc_q``, taken from the sum that loads it
   * - ``state_q``, counters, flags
     - about 80
     - Sequencer state, step count of a multiply or divide, channel, engine, slot, code, the channel's
       flags, and the phase and stream of the walked position

Operand A is ``acc_q``, ``acc_q`` shifted left by one with the top bit of ``low_q`` shifted in,
``weight_q``, the word part of a bit's address, ``spare_q``, ``CTRL.PL``, the boundary's offset and
states, or zero. The last four are only ever added to zero, so they sit on A and leave operand B its 21
sources: ``acc_q``, ``low_q``, ``weight_q``, ``temp_q`` (also shifted left by 8), Z_i and Z_(i-1), the
channel's N, RM and BASE, ``amount_q`` (also halved), ``third_q``, ``minus_q``, ``plus_q``, both initial
states, N_data, R2, the gcd term of the shift table, and a constant (2, 3, 7 or 8, or the constant of a
multiply or divide: 3, 30, 150 or ``NUM_ENGINES``). Each source is gated by its own select line and the
gated values are ORed, so no decode stands between a select register and its source.

The select lines, the inversion, the carry and the constant are decoded from the next state and
registered in ``pick_q``. The decode also reads the flags that no transition changes on its way into
the state that reads them: the channel's turbo, puncture and sign flags, ``small_q``, ``stream_q``,
``prime_q``, ``walk_stream_q``, the stepped flags of the entry states and the channel's registers.
The 18 late steps depend on a flag or on data written on the edge into them. Each has its own bit
in ``pick_q``, and its choice is added in the adder's own cycle from registers: the sign and zero
flags of the last sum, ``shift_match_q``, ``slot_q``, ``event_q``, ``flag_q``, ``walk_stream_q``,
``puncture_q``, and for the multiply and divide steps the top bits of ``low_q`` and ``acc_q``. A
multiply that skips its operand, and the add-back of a divide, clear the selected value after the
AND-OR, so that ``low_q`` and ``acc_q`` drive one gate for each bit and no select line.

No transition reads the sum of its own cycle. A step that branches on a result (the SF scan, the
dual-DPDCH limit, the ratio of a convolutional pattern, a turbo stream's amount and size, the
segment compare, the offset u and j_0) is followed by a test state, which reads the sign of
``bus_q`` and ``bus_zero_q``. Each such branch costs one cycle. Flags that a step derives from its
result (the channel's sign and zero, the smaller RM, R = 0, the walked position's event) are loaded
from the registered flags one cycle later in the same way.

A state that changes ``channel_q`` or ``engine_q`` is followed by one cycle in state ``SETTLE``, so
the channel's values and the boundary's offset and states stand in registers before any operand uses
them. This costs one cycle for each change of channel and for each boundary, about 16 in a build
at two engines.
The unit reads a boundary's states back two or more cycles after it stores them, so the registered
copy is always current.

Every output register is loaded a cycle after its value is formed, from ``bus_q``, a copy of the
sum taken every cycle, under the state, channel, slot and engine that formed it, also copied. The
adder and its flags therefore drive only the working registers, and no enable of the 1,300 output
bits. Each output array that several steps write (entry states, positions, segment starts and
states, end words) is loaded through one decoded word write, so each bit has one hold multiplexer.

A multiply puts the multiplier in bits 37:17 of ``low_q`` and runs 21 steps of
``acc = 2 acc + (top bit of low_q ? B : 0)``, most significant bit first. A divide is non-restoring: each
step shifts the next dividend bit into the partial remainder, adds or subtracts the divisor by the
sign of the last step, and shifts the quotient bit into ``low_q``. A long divide takes 38 steps on a
dividend of up to 38 bits, a short one 21 steps on a dividend of up to 21 bits placed like a
multiplier, and one more cycle adds the divisor back to a negative remainder. So a multiply takes 22
cycles, a short divide 23 and a long one 40, the launching state included.

Sequence
~~~~~~~~

The steps below run once per build. The cycle counts hold every state of a step, the launching
states of its multiplies and divides, the test states and the settle cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Work
     - Cycles
   * - Format
     - RM_min over the active channels, W = sum of RM x N over them (one multiply each), SET0 scanned
       from SF 256 down by doubling the SF 256 size, then PL x W against 256 times the chosen size
     - at most 178
   * - Amounts
     - For each active channel, N x RM added to the running sum, the sum times N_data, divided by W
       (long divide) into Z_i. An inactive channel keeps the last quotient in 2 cycles.
     - 87 each
   * - Offsets
     - For each engine e from 1, t_e = e x N_data / ``NUM_ENGINES``, then t_e / 30 into the boundary's
       row, column and DPDCH
     - 50 each
   * - Channel fields
     - Output bits, dN, positions, triplets and the region's last word
     - 11
   * - Pattern, dN = 0
     - E_m = 0, E_p = 2N, s = 1
     - 3
   * - Pattern, F = 1
     - E_m and E_p, e_ini = 1 with no table walk
     - at most 7
   * - Pattern, convolutional with F > 1
     - R and q for the shift table, the table walked until it reaches the frame's column (at most F
       steps), S x abs(dN) and e_ini
     - at most 124
   * - Pattern, punctured turbo
     - X, 2X and 3X, then the same steps and the e_ini rule for each parity stream
     - at most 227
   * - Table and entry
     - The 14 threshold slots (10 for a punctured turbo channel) and the four entry states with the
       events and streams of the first three positions
     - 22 (17)
   * - Segment check
     - For each channel, the test whether the next boundary falls in it, the channel step and SETTLE
     - 5 (3 at one engine)
   * - Segment start
     - For each boundary, its first position, input bit, states and phase, its first-interleaver
       addresses and SETTLE: 15 cycles at u = 0, 81 for repetition, 82 for puncturing, and 224 plus
       6 for each walked position in a punctured turbo channel
     - at most 368
   * - Final
     - ``params_ready``
     - 2

Every channel is worked through in order, so its pattern constants are still in ``minus_q``,
``plus_q``, ``start_a_q`` and ``start_b_q`` when the boundaries that fall in it are worked out. The unit
therefore never reads its own output registers back, except the boundary's offset and states. A frame
with W = 0 goes from the format step to the final step, which clears the positions and boundaries.

Some steps reach the same values by a shorter road than the previous unit, and each gives exactly the
same result:

- e_ini is taken from r = P mod N (P mod X for a turbo stream) with P = S x abs(dN). For a
  convolutional channel e_ini = 2r + 1, which is (2P + 1) mod 2N. For parity 1 of a punctured turbo
  channel e_ini = 2r + X when 2r < X, 2r - X when 2r > X and 2X when 2r = X, and for parity 2
  e_ini = r, or X when r = 0.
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

``ch_bank``, ``ch_column`` and ``ch_phase`` are registers that load on the build start from
``build_cfn`` and the configuration. As logic they were the end of a path from the frame sequencer's
``build_cfn_q`` into the engines' column selection, which missed 8.333 ns by 0.16 ns at placement.
``ch_input_bits`` and ``frame_buffer`` follow from ``tf_frame_bits``, ``ch_bank``, ``CTRL.CHANNELS`` and
``build_buffer`` through a few gates, with 1.87 ns and 4.62 ns of slack at 8.333 ns at placement. All of
their inputs are held from ``build_start`` until ``build_done``: the frame sequencer changes
``build_cfn`` and ``build_buffer`` only on a build start, the configuration is static during a build,
and the input unit takes no header while a build runs.

``build_abort`` returns the sequencer, the step count, the operand of a multiply or divide and
``params_ready`` to idle on one edge, and no output register is written while it is high. A multiply,
divide or walk that it cuts leaves ``acc_q``, ``low_q`` and its count part way, which does no harm,
because each multiply, divide and walk loads ``acc_q``, ``low_q`` and its count on its first step. Every
build works all four channels in order, so it writes the positions, flags, thresholds and entry states
of all four. A channel beyond ``CTRL.CHANNELS`` has no bits and gets zero positions.

Build length
~~~~~~~~~~~~

The step table bounds the longest build, four punctured turbo channels of 80 ms with both parity
streams at q > 2 and every boundary in a turbo channel with a walk of 24 positions, at 1,563 cycles at
one engine, 1,988 at two, 2,406 at three and 2,824 at four. The unit regression (``make unit-test``)
measures 1,456, 1,752, 2,063 and 2,340 cycles in its longest frames, where the previous unit took
1,585, 1,870, 2,158 and 2,440 and the first RTL of this unit 1,436, 1,726, 2,033 and 2,306. The test
states and the settle cycles of the boundaries make the difference to the first RTL.

A frame of ordinary channels takes the short forms of the step table: 7 cycles for the pattern of a
channel with F = 1, 3 for a channel with dN = 0, and 81 or 82 for a repeated or punctured boundary,
which needs no turbo walk. Run ``narrow`` of the testbench has three channels with F = 1, one with
F = 8 and no turbo channel, so at two engines its builds take at most 178 + 349 + 51 + 4 x 11 +
3 x 7 + 124 + 4 x 22 + 4 x 5 + 82 + 2 = 959 cycles, below the 1,440 cycles that the design review
takes as the limit for that run. ``make frame-timing`` runs ``narrow`` and ``tti`` with a probe bound into the
block:

.. list-table::
   :header-rows: 1

   * - Run
     - Frame period
     - Builds
     - Parameters
     - ``build_start`` to ``build_done``
     - ``build_done`` to the frame's strobe
   * - ``narrow``
     - 1,500
     - 40
     - 777 to 899
     - 811 to 932
     - 555 to 2,004
   * - ``tti``
     - 4,000
     - 8
     - 1,129 to 1,315
     - 1,292 to 1,559
     - 1,995 to 5,223

What bounds the build is the frame sequence: a message is accepted only after the build before it has
ended, and a frame must be built, drained and its first word pair read before the strobe of its CFN.
``build_done`` follows ``params_ready`` by the drain plus 5 cycles. The interface page (Frame timing)
takes the worst case from the last coded word to a complete frame from the longest build above and the
drain bound of section Throughput. One frame period is 1,150,000 cycles at 115 MHz, and the longest
build takes 0.17% of it.

Size
~~~~

The first synthesis of this RTL, counted as the cell count record counts (the flow's synthesis report
by unit, with the mapper's fanout buffers left out), gives:

.. list-table::
   :header-rows: 1

   * - ``NUM_ENGINES``
     - 1
     - 2
     - 3
     - 4
   * - Parameter unit, flip-flops
     - 2,211
     - 2,376
     - 2,487
     - 2,601
   * - Parameter unit, cells
     - 8,953
     - 9,646
     - 9,930
     - 10,423
   * - Engines and multiplexer, cells
     - 12,447
     - 24,160
     - 35,355
     - 46,857
   * - Block, cells
     - 36,972
     - 49,439
     - 61,026
     - 73,116

At two engines the unit's cells fall into the groups below, each with the logic that feeds its
registers. About 370 cells that feed several groups are left out.

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Logic
   * - Thresholds
     - 952
     - about 1,650
   * - Entry states, events and streams
     - 308
     - about 710
   * - Other output registers, and the bank, column and phase
     - 471
     - about 1,260
   * - ``acc_q``, ``low_q`` and ``bus_q``, with the adder and the operand selection
     - 118
     - about 1,300
   * - Sequencer, operand decode and multiply and divide control
     - 124
     - about 1,180
   * - Other working registers
     - 313
     - about 890

The output registers take about 5,350 of the 9,646 cells: every one of their 1,731 bits needs a
flip-flop and a hold multiplexer of about two logic cells, because each word is written in one cycle
and held for the rest of the build. Writing each output array through one decoded word write took
the entry states from 4.7 to 2.3 logic cells a bit. A local clock gate for each output word would
remove most of the hold multiplexers, but the block meets its target of 50,000 cells at two engines
without one, so the unit has none. It stays about 650 cells above the 9,000 once aimed at.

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

Three offsets take no division. At u = 0 the boundary falls at the start of the channel, and the
segment starts at position 0 with the initial states and without reading a bit ahead, in every mode.
A punctured turbo channel walks from position 0 with the initial states when u < 2, where u - 2 would
be negative, and when j_0 = 0.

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

An engine decides one group of four positions per cycle. The positions are output bits when it repeats
and input bits when it punctures, so the drain follows from the positions of the busiest engine, not
from the frame's output bits. A repeated frame of 19,200 bits gives each of two engines 9,600
positions, or 2,400 cycles of groups. The first read, the read latency, the queues and the last row
write add about ten cycles. A group that ends with a short channel holds fewer than four positions, so
each such channel can cost one more cycle. With two channels of one to three positions between two
long ones, a repeated 19,200-bit frame drains in 2,409 cycles instead of 2,408 in the unit regression.

A punctured channel gives its engine all of its input bits, and because the engines share the frame by
output bit, one engine can take the whole input of such a channel. The most positions fall to one
engine when a channel of RM 256 in front is repeated past the engine boundary and a channel of RM 1
behind it is punctured to a few output bits. While the back channel's Z_B output bits fit in the last
engine's segment, that engine takes the front channel's output bits from its start and all N_B input
bits of the back channel:

::

    positions = N_data / NUM_ENGINES - Z_B + N_B
    Z_B       = floor(N_data x N_B / (256 x N_F + N_B))

Both regions share the 1,024 words of a bank, so N_B is at most 32 x (1,024 - ceil(N_F / 32)). A
larger N_F lowers Z_B, and a smaller one leaves room for a larger N_B. The largest value, with
N_data = 19,200, comes at N_F = 1,440 (45 words) and N_B = 31,328 (979 words), where Z_B = 1,504. A
single DPDCH gives fewer. The drain bound below adds 16 cycles to the groups for the read latency, the
queues, the multiplexer, and the first reads and row writes of the lower engines, which win each
arbitration. The 16 cycles are not counted from the RTL. They are the largest overhead that the runs
below show (15 cycles) plus one.

.. list-table::
   :header-rows: 1

   * - ``NUM_ENGINES``
     - Positions of the busiest engine
     - Cycles of groups
     - Drain bound
     - Drain of the frame
   * - 1
     - 49,024
     - 12,256
     - 12,272
     - 12,263
   * - 2
     - 39,424
     - 9,856
     - 9,872
     - 9,865
   * - 3
     - 36,224
     - 9,056
     - 9,072
     - 9,068
   * - 4
     - 34,624
     - 8,656
     - 8,672
     - 8,669

The last column comes from run ``workload`` of the testbench with ``+cases=DIR`` on a case that
starts with this frame (CTRL MIN_SF 0, DUAL 1, PL 200, two uncoded 10 ms channels without CRC, channel
0 at BASE 0 with one block of 1,440 bits and RM 256, channel 1 at BASE 45 with eight blocks of 3,916
bits and RM 1), with the frame timing probe bound into the block and ``NUM_ENGINES`` changed in a copy
of the top module. At two and four engines, frames with N_F of 38 to 52 words drain 8 to 15 cycles
after their groups, the longest in 9,865 cycles at two engines and 8,670 at four (N_F of 44 and 48
words, whose busiest engine has one position or one group fewer than the frame in the table but a
longer overhead). The testbench's own
``workload`` case ends with the frame of most positions at two engines, a turbo channel of 1,440 coded
bits in front of an uncoded channel of 31,328 bits, which drains in 9,865 cycles at two engines.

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

The parameter unit is timed with the whole block at two engines after placement on release 1.2's
outline (``make place``, repaired at 8.695 ns, with the placement's parasitics, the slow corner, 5% OCV
and the functional constraints), at both periods.

.. list-table::
   :header-rows: 1

   * - RTL
     - Worst path of the parameter unit
     - Slack at 8.695 ns
     - Slack at 8.333 ns
     - Failing endpoints of the unit at 8.333 ns
   * - Operand selection decoded in the adder's cycle
     - ``state_q`` through the state decode, the operand selection and the adder into ``low_q``
     - -0.754 ns
     - -1.105 ns
     - about 50
   * - Operand selection decoded a cycle ahead
     - ``slot_q`` through a threshold row's late choice and the adder into ``low_q``
     - +0.426 ns
     - +0.075 ns
     - none

In the second RTL the registered select lines reach the adder's top bits with +0.214 ns at 8.333 ns,
and the next-state decode reaches ``pick_q`` with +0.652 ns. From one synthesis of the unit to the
next, placement moves these paths by about 0.3 ns, so they are the ones to watch at 8.333 ns.

Most of the parameter unit's flip-flops hold the channel table that the engines load from, which
is 14 thresholds and 4 entry states of 17 bits for each of the four channels.
