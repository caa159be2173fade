Roller-TCMUX specification
==========================

Roller-TCMUX is the uplink transport-channel multiplexer of a WCDMA Release-99 modem, built as one flat
block (``roller_tcmux``) in IHP SG13G2. It takes transport blocks from the MAC, attaches their CRC, cuts
them into code blocks for the channel encoder beside it, takes the coded blocks back, and then
interleaves, rate-matches and multiplexes up to four transport channels onto one or two DPDCHs. Each
radio frame leaves for the spreader as 16-bit words. The ports, registers and stream formats are
specified in the document Roller-TCMUX interface. This page gives the function behind them and the
design that implements it.

Function
--------

The block carries out the uplink chain of 3GPP TS 25.212 (Multiplexing and channel coding, FDD),
sections 4.2.1 to 4.2.11, with the channel coding itself done outside. This section gives every rule
and formula that you need to implement or check the chain without the standard at hand. Where the
standard leaves a choice, the choice is stated. Every quantity is an integer, and where the standard
uses a fraction the formula is scaled so that each step stays exact. Bits and indices count from 0,
whereas the standard counts from 1.

A transport channel is set up once in its CHANNEL register and gets a new transport format at the
start of each of its TTIs. The symbols below are used throughout.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Meaning
     - Source
   * - *i*
     - Channel, 0 to I - 1
     - I is ``CTRL.CHANNELS``
   * - *F*
     - Radio frames per TTI, 1, 2, 4 or 8 for 10, 20, 40 or 80 ms
     - ``CHANNEL.TTI``
   * - *L*
     - CRC length, 0, 8, 12, 16 or 24 bits
     - ``CHANNEL.CRC``
   * - *RM*
     - Rate-matching attribute, 1 to 256
     - ``CHANNEL.RM``
   * - *M*, *A*
     - Number of transport blocks (0 to 15) and their size (0 to 4095 bits)
     - TFC table entry of the header that starts the TTI
   * - *n*
     - Frame number within the TTI, ``CFN mod F``
     - CFN of the frame
   * - *PL*
     - Puncturing limit, ``CTRL.PL / 256``
     - ``CTRL.PL``

A channel's TTI starts in every frame whose CFN is a multiple of *F*. Its transport blocks arrive in
the message of that frame, and the chain below, up to the first interleaver, runs once per TTI. From
radio frame segmentation on, the chain runs once per frame over all channels.

CRC attachment
~~~~~~~~~~~~~~

Each transport block gets *L* parity bits (TS 25.212, section 4.2.1). The generator polynomials are
listed below, with the hexadecimal form giving the coefficients of D^(L-1) down to D^0.

.. list-table::
   :header-rows: 1

   * - *L*
     - Generator polynomial
     - Hexadecimal
   * - 24
     - D^24 + D^23 + D^6 + D^5 + D + 1
     - 0x800063
   * - 16
     - D^16 + D^12 + D^5 + 1
     - 0x1021
   * - 12
     - D^12 + D^11 + D^3 + D^2 + D + 1
     - 0x80F
   * - 8
     - D^8 + D^7 + D^4 + D^3 + D + 1
     - 0x9B

The parity bits p_1 to p_L are the remainder of a_0 D^(A+L-1) + ... + a_(A-1) D^L divided by the
generator, with p_1 the coefficient of D^(L-1). The shift register starts at zero and the remainder is
not inverted. The block is sent as its *A* data bits followed by the parity bits in reverse order,
p_L first and p_1 last, so a block takes B = A + L bits. Note that the remainder of the sent sequence
is not zero, because of the reversal.

A block of size zero in a TTI with M > 0 still gets its *L* parity bits, which are all zero. With
M = 0 the channel has no bits in that TTI.

Concatenation and code block segmentation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The *M* blocks with their CRC are joined in order into X = M x B bits (TS 25.212, section 4.2.2). The
sequence is then cut into C code blocks of K bits each, with the largest code block size Z set by the
coding type.

.. list-table::
   :header-rows: 1

   * - Coding
     - ``CODING``
     - Z
     - Coded length Y of a K-bit code block
   * - None
     - 0
     - no limit
     - K
   * - Convolutional 1/2
     - 1
     - 504
     - 2K + 16
   * - Convolutional 1/3
     - 2
     - 504
     - 3K + 24
   * - Turbo 1/3
     - 3
     - 5114
     - 3K + 12

::

    if X == 0:                      C = 0, K = 0     (no code block, no coded bits)
    elif coding == none:            C = 1, K = X
    elif coding == turbo and X < 40: C = 1, K = 40
    else:                           C = ceil(X / Z), K = ceil(X / C)
    filler bits Y_f = C*K - X

The Y_f filler bits are zeros and stand at the start of code block 0. Code block r then holds bits
r*K to r*K + K - 1 of the sequence formed by the fillers followed by the X data bits. A channel's TTI
must not need more than 32 code blocks, because the code block index on ``enc_tx_user`` has five
bits. The coded bits of the TTI are the C coded blocks joined in order, E = C x Y(K) bits.

Channel coding
~~~~~~~~~~~~~~

The encoder sits outside the block, and the testbench stands in for it with the encoder described
here. Only the coded length and the turbo bit order matter to the block, and both are true to TS
25.212, section 4.2.3.

With no coding the code block comes back unchanged. This also covers the marker block that Roller-TCMUX
sends after every core reset, which is an uncoded block of one word and is not part of any TTI. The
marker, and the rule that the encoder drops an unfinished block when a new block starts, are given in
the document Roller-TCMUX interface, section Encoder streams. The reference model and its vectors
leave the marker out.

The convolutional codes are those of TS 25.212, section 4.2.3.1, with constraint length 9. Eight zero
tail bits are appended to the K input bits, and the shift register starts at zero. For input bit u_k
(u_k = 0 for k < 0), output j is the modulo-2 sum of those of the nine bits u_k, u_(k-1), ...,
u_(k-8) that generator g_j selects. Bit 8 of the octal generator (its most significant bit) selects
u_k and bit 0 selects u_(k-8). The outputs of one input bit are sent together, output 0 first.

.. list-table::
   :header-rows: 1

   * - Rate
     - Output 0
     - Output 1
     - Output 2
   * - 1/2
     - 561 (octal)
     - 753 (octal)
     -
   * - 1/3
     - 557 (octal)
     - 663 (octal)
     - 711 (octal)

So the coded block of a single 1 followed by zeros reads, output by output, as the bits of the
generators from the most significant bit down.

The turbo stand-in keeps the two recursive systematic constituent encoders of TS 25.212, section
4.2.3.2.1, with g0 = 13 (octal, feedback, 1 + D^2 + D^3) and g1 = 15 (octal, forward, 1 + D + D^3).
Each has three state bits s1, s2, s3 (s1 the newest) that start at zero. For an input bit u:

::

    a = u XOR s2 XOR s3          (feedback)
    z = a XOR s1 XOR s3          (parity)
    s3 = s2, s2 = s1, s1 = a

The first encoder reads the code block in order, x_0 to x_(K-1). In place of the turbo internal
interleaver, the second encoder reads it in reverse, x'_k = x_(K-1-k). For each k the output is x_k,
z_k, z'_k. After the last bit each encoder is terminated in turn with three tail steps, in which the
input is taken as u = s2 XOR s3 (so a = 0) and that u is sent as the tail's systematic bit. The twelve
tail bits follow in the order of section 4.2.3.2.2:

::

    x_K, z_K, x_(K+1), z_(K+1), x_(K+2), z_(K+2), x'_K, z'_K, x'_(K+1), z'_(K+1), x'_(K+2), z'_(K+2)

Radio frame equalization and first interleaving
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The E coded bits of a TTI are padded to T = F x N bits, with N = ceil(E / F) bits per frame (TS
25.212, section 4.2.4). The T - E padding bits (0 to F - 1) are zeros at the end. They are carried
through rate matching like coded bits.

The first interleaver (section 4.2.5) writes the T bits row by row into a matrix of F columns and
R1 = N rows, permutes the columns, and reads them column by column. Radio frame segmentation (section
4.2.6) gives frame n the n-th column read out. So frame n of a channel carries, for k = 0 to N - 1:

::

    frame bit k = t[k*F + P1_F(n)]

.. list-table::
   :header-rows: 1

   * - TTI
     - F
     - P1_F(0) to P1_F(F - 1)
   * - 10 ms
     - 1
     - 0
   * - 20 ms
     - 2
     - 0, 1
   * - 40 ms
     - 4
     - 0, 2, 1, 3
   * - 80 ms
     - 8
     - 0, 4, 2, 6, 1, 5, 3, 7

Every frame of the TTI has the same N. In the standard's terms, N is N_i,j of the frame.

Spreading factor selection
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every frame, the block chooses the number of bits N_data that the DPDCHs will carry (TS 25.212,
section 4.2.7.1.1). The allowed values form SET0, built from ``CTRL.MIN_SF`` and ``CTRL.DUAL``.

.. list-table::
   :header-rows: 1

   * - ``spr_sf`` code
     - SF
     - DPDCHs
     - N_data
     - In SET0 when
   * - 6
     - 256
     - 1
     - 150
     - always
   * - 5
     - 128
     - 1
     - 300
     - MIN_SF <= 5
   * - 4
     - 64
     - 1
     - 600
     - MIN_SF <= 4
   * - 3
     - 32
     - 1
     - 1,200
     - MIN_SF <= 3
   * - 2
     - 16
     - 1
     - 2,400
     - MIN_SF <= 2
   * - 1
     - 8
     - 1
     - 4,800
     - MIN_SF <= 1
   * - 0
     - 4
     - 1
     - 9,600
     - MIN_SF = 0
   * - 0
     - 4
     - 2
     - 19,200
     - MIN_SF = 0 and DUAL = 1

Multi-code use is limited to two DPDCHs at SF 4, so DUAL has no effect when MIN_SF is above 0. A
MIN_SF of 7 acts as 6.

With W = sum over all I channels of RM_i x N_i and RM_min the smallest RM of the I channels (whether
or not they carry bits in the frame), the selection is:

::

    SET1 = { Nd in SET0 : RM_min * Nd >= W }
    SET2 = { Nd in SET0 : 256 * RM_min * Nd >= CTRL.PL * W }

    if SET1 is not empty and min(SET1) needs one DPDCH:
        N_data = min(SET1)
    elif SET2 is not empty:
        N_data = min(SET2)
        while N_data < max(SET2) and the next element of SET2 needs no more DPDCHs:
            N_data = next element of SET2
    else:
        N_data = max(SET0)

The last branch, which the standard does not cover, punctures beyond the limit. The spreading factor
and number of DPDCHs are those of the row that gives N_data. A frame in which no channel has bits
(W = 0) selects 150 bits by the first branch and is sent at SF 256 on one DPDCH, all zero. The
standard sends no DPDCH in that case, but the spreader interface needs a frame for every strobe.

Rate matching amounts
~~~~~~~~~~~~~~~~~~~~~

Each channel repeats (ΔN_i > 0) or punctures (ΔN_i < 0) bits so that the channels together fill
exactly N_data bits (section 4.2.7.1.1):

::

    Z_(-1) = 0
    Z_i    = floor( (RM_0*N_0 + ... + RM_i*N_i) * N_data / W )
    ΔN_i   = Z_i - Z_(i-1) - N_i

With W = 0 every ΔN_i is 0. W is at most 2^23, and its product with N_data stays below 2^38.
A channel with ΔN_i = 0, or with N_i = 0, passes its frame unchanged.

Rate matching pattern
~~~~~~~~~~~~~~~~~~~~~

A sequence of X bits is repeated or punctured with three parameters, e_ini, e_plus and e_minus, by
the algorithm of section 4.2.7.5. A repeated bit follows its original directly.

::

    e = e_ini
    for m = 0 to X - 1:
        e = e - e_minus
        if puncturing:
            if e <= 0:
                drop bit m
                e = e + e_plus
            else:
                keep bit m
        else:
            send bit m
            while e <= 0:
                send bit m again
                e = e + e_plus

With the parameters below, e_ini always lies in 1 to e_plus, and the number of bits dropped or added
is exactly the magnitude of the ΔN that the parameters were built from.

Convolutional, uncoded and repeated turbo channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These channels run the pattern once over the whole frame, with X = N and a = 2 (section 4.2.7.1.2.1).
A turbo channel is treated in this way whenever ΔN > 0. A TTI longer than 10 ms shifts the pattern
from frame to frame through a table S of F entries, which the parameter unit builds for the frame. The
fraction q' of the standard is a multiple of 1/8, so it is held as Q = 8q'.

::

    R = ΔN mod N                               (0 to N - 1, also for ΔN < 0)
    if R != 0 and 2R <= N:  q = ceil(N / R)
    else:                   q = ceil(N / (R - N))          (negative)
    if q is even:  Q = 8q + 8*gcd(|q|, F)/F
    else:          Q = 8q
    for x = 0 to F - 1:
        v = |floor(x*Q / 8)|
        S[v mod F] = v div F

    e_ini   = (2 * S[P1_F(n)] * |ΔN| + 1) mod (2N)
    e_plus  = 2N
    e_minus = 2|ΔN|

Floor rounds toward minus infinity and ceil toward plus infinity, also for negative values (for
example ceil(7 / -3) = -2 and floor(-9 / 8) = -2). The x loop sets every entry of S once. For F = 1
the table is S[0] = 0 and e_ini = 1.

Punctured turbo channels
~~~~~~~~~~~~~~~~~~~~~~~~

A turbo channel with ΔN < 0 never punctures systematic bits. Its frame is split into a systematic
stream and two parity streams (section 4.2.7.3), each parity stream is punctured on its own, and the
kept bits go back to their places, so the frame keeps its order. Frame bit k, for k < 3X with
X = floor(N / 3), has the position m = k mod 3 within its triplet, and belongs to stream b (1 for
systematic, 2 for parity 1, 3 for parity 2) when (α_b + β) mod 3 = m.

.. list-table::
   :header-rows: 1

   * - TTI
     - α_1, α_2, α_3
     - β
   * - 10 ms
     - 0, 1, 2
     - 0
   * - 20 ms
     - 0, 2, 1
     - n
   * - 40 ms
     - 0, 1, 2
     - n mod 3
   * - 80 ms
     - 0, 2, 1
     - n mod 3

The last N - 3X bits of the frame (0 to 2) are systematic. Apart from those, every bit that the
encoder sent as x_k falls in stream 1 and every z_k and z'_k in streams 2 and 3. The tail bits and
padding bits fall in whichever stream their place gives them.

Parity 1 (b = 2, a = 2) takes ΔN_2 = floor(ΔN / 2) and parity 2 (b = 3, a = 1) takes
ΔN_3 = ceil(ΔN / 2), so parity 1 loses the odd bit. Each stream with ΔN_b != 0 runs the pattern
over its X bits with (section 4.2.7.1.2.2):

::

    q = floor(X / |ΔN_b|)
    if q <= 2:
        for r = 0 to F - 1:
            S[(3r + b - 1) mod F] = r mod 2
    else:
        if q is even:  Q = 8q - 8*gcd(q, F)/F
        else:          Q = 8q
        for x = 0 to F - 1:
            v = ceil(x*Q / 8)
            S[(3*(v mod F) + b - 1) mod F] = v div F

    e_ini   = (a * S[P1_F(n)] * |ΔN_b| + X) mod (a*X),  or a*X if that is 0
    e_plus  = a*X
    e_minus = a*|ΔN_b|

A stream with ΔN_b = 0 is not punctured. The configuration must keep ``|ΔN_b| <= X`` for both parity
streams, because a stream cannot give up more bits than it has. The reference model rejects a case
that breaks this rule.

Multiplexing and physical channel segmentation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rate-matched frames of the channels are joined in channel order (section 4.2.8), N_data bits in
all. With P DPDCHs of U = N_data / P bits each, the first U bits go to DPDCH 1 and the next U bits
to DPDCH 2 (section 4.2.10).

Second interleaving
~~~~~~~~~~~~~~~~~~~

Each DPDCH is interleaved on its own (section 4.2.11). Its U bits are written row by row into a matrix
of 30 columns and R2 = U / 30 rows (5 to 320), bit k in row k div 30 and column k mod 30. U is always
a multiple of 30, so no dummy bits are needed. The columns are read out, each from row 0 down, in the
order P2(0), P2(1), ..., P2(29):

::

    0, 20, 10, 5, 15, 25, 3, 13, 23, 8, 18, 28, 1, 11, 21,
    6, 16, 26, 4, 14, 24, 19, 9, 29, 12, 2, 7, 22, 27, 17

Spreader words
~~~~~~~~~~~~~~

Output bit v of each DPDCH goes into word v div 16, bit 15 - (v mod 16). The last word of a frame is
padded with zeros, and on one DPDCH the words of DPDCH 2 are zero. A frame takes ceil(U / 16) word
pairs, from 10 at SF 256 to 600 at SF 4.

Reference model
~~~~~~~~~~~~~~~

The reference model (``model/tcmux_model.py``) follows this section frame by frame. It does not model
timing. ``model/gen_vectors.py`` reads a test case (``tests/cases/<case>/case.json``) and writes the
vector files of the testbench beside it. To regenerate every case and run the model tests, you type:

::

    python3 model/gen_vectors.py tests/cases/*/
    python3 -m pytest -q tests/test_model.py

To see the format, ΔN and pattern parameters that the model chose for each frame of a case, you run
the model on its own:

::

    python3 model/tcmux_model.py tests/cases/punct_turbo/case.json

The generator rejects, with a message naming the channel and frame, a case that breaks a rule of the
interface or of this section. Examples are a region that overflows its bank or overlaps another, more
than 32 code blocks in a TTI, a punctured turbo stream that cannot give up its bits, and a first frame
that does not start every channel's TTI.

Each MAC data word carries the next 32 bits of the PRBS x^31 + x^28 + 1, whose 31-bit register starts
at the case seed times 0x9E3779B1, modulo 2^31. A transport block takes the first *A* bits of its
words, so the unused low bits of its last word carry PRBS bits, which the block must ignore.

Design
------

The units follow the data from the MAC to the spreader. Each has its own design note.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Design note
   * - Input unit, first-interleaver writer, first interleaver, TFC table, wrappers
     - ``u_input``, ``u_writer``, ``u_il1``, ``u_tfc``
     - Front end
   * - Parameter unit, rate-matching engines, multiplexer
     - ``u_rm`` (``u_param``, ``g_engine[e].u_engine``, ``u_mux``)
     - Rate-matching core
   * - Frame sequencer, second interleaver, output unit, ring node, configuration, BIST interface
     - ``u_frame_seq``, ``u_il2``, ``u_output``, ``u_ring``, ``u_config``, ``u_bist``
     - Control and back end

``NUM_ENGINES`` is 2. An engine decides four positions a cycle, which are output bits when it repeats
and input bits when it punctures. A repeated frame of 19,200 bits therefore drains in 19,200 / 8 =
2,400 cycles at two engines, plus about 9 for the pipeline, and two is the smallest engine count that
meets the drain limit of 2,500 cycles for repeated frames. A punctured frame can miss it, because the
engines share a frame by output bit and one engine can take the whole input of a punctured channel.
The worst frame drains in 9,865 cycles at two engines and 8,670 at four (design note Rate-matching
core, section Throughput). A four-bit group never holds more than two channels. One that would reach
a third, behind a channel with one to three positions in the frame, ends after that channel, which
costs at most one cycle for each such channel.

Before the drain, the parameter unit computes the frame's parameters in at most 1,563 cycles at one
engine, 1,988 at two, 2,406 at three and 2,824 at four. The longest build is that of four punctured
turbo channels of 80 ms with every engine boundary in a turbo channel (design note Rate-matching core,
section Parameter unit). The unit regression's longest builds take 1,456, 1,752, 2,063 and 2,340
cycles. The frame sequence bounds it: the next message is accepted only once the build has ended, and
a frame must be built, drained and its first word pair read before the strobe of its CFN, so one
frame's message, coded blocks, build, drain and preload share the frame period of 1,150,000 cycles at
115 MHz. The longest build takes 0.17% of it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 8.695 ns (115 MHz), 8.333 ns in the ECO revision
     - 40 ns
     - 3% of the period (0.261 ns, 0.250 ns)
     - 0.05 ns
   * - ``ring_clk``
     - 50 ns, asynchronous to ``clk``
     - 40 ns
     - 1.5 ns (1.2 ns in ``shift``)
     - 0.05 ns

Timing is signed off at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), with 5%
OCV on cells and nets. The SRAM macros have no -40 C view, so their -55 C view stands in at the fast
corner. ``clk`` and ``ring_clk`` are never timed together. The ring crossing carries a request toggle
and an acknowledge toggle through two-flop synchronizers, with its data held in ``xfer_*`` registers of
the sending domain, so each crossing is bounded by ``set_max_delay`` of one core period with no hold
check. The asynchronous resets are bounded in the same way.

Mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0 by case analysis, and mode ``shift`` holds both
at 1. In ``shift`` every port other than the scan ports has 40% of the 40 ns period.

The unit clock gates (``sg13g2_slgcp_1`` behind ``tcmux_clock_gate``) take their enable from one
register on the ungated clock, computed a cycle ahead, with ``scan_en`` on the test enable. A unit's
``busy`` output is registered into its enable, so ``busy`` must be high in the cycle before every cycle
in which a register of the unit can change. A register stays on the ungated ``clk`` only when a transfer
or an event can reach it while its unit's gate is closed, or when it is itself a gate enable.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers on ``clk``
     - Flip-flops
     - Reason
   * - ``u_frame_seq``
     - both core-domain reset synchronizers, the reset hold, ``frm_strobe_q``, ``frm_cfn_q``, the buffer
       states, the message, build, preload and send commands, the status events, and the eight unit gate
       enables
     - 48
     - The strobe and the MAC header arrive while every unit gate is closed, and the enables open them
   * - ``u_input``
     - ``ready_q``, ``head_valid_q``, ``spare_valid_q``, ``header_phase_q``, ``accepted_q``
     - 5
     - A MAC header can arrive in any cycle while the block is idle
   * - ``u_writer``
     - ``ready_q``, ``head_valid_q``, ``spare_valid_q``, ``written_q``, ``marker_wait_q``
     - 5
     - ``enc_rx_ready`` is high while the block is idle, so an encoder word can arrive in any cycle
   * - ``u_il1``
     - ``clock_en_q`` of the four macro gates, and the read return pipeline (``stage_q``,
       ``stage_macro_q``, ``valid_q``, ``valid_macro_q``)
     - 16
     - Gate enables, and read returns that must reach an engine after a build is aborted
   * - ``u_il2``
     - ``ram_clock_en_q``
     - 2
     - Gate enables
   * - ``u_ring``
     - the request synchronizer, ``load_count_q``, ``ack_toggle_q``, ``reg_request_q``,
       ``request_stale_q``
     - 7
     - The receiving side of the ring crossing, and the reload after a ring reset
   * - ``u_bist``
     - ``bist_en_q``, ``mode_second_q``, ``mode_third_q``, ``mode_after_q``, ``func_block_q``,
       ``ignore_q``
     - 8
     - BIST entry is seen while every gate is closed

The encoder transmit queue and the spreader port run on the gate of their unit. A transfer there needs a
valid from the block. The input unit's ``busy`` is high in the cycle before every cycle in which
``enc_tx_valid`` can be high, so its gate is open whenever ``enc_tx_ready`` can act. The output unit
instead lets a word pair wait at the port with its gate closed, because a spreader paced at the air rate
takes one pair every 1,917 cycles at SF 4. A transfer (``spr_valid`` and ``spr_ready`` both high) goes
straight to ``u_cg_output``'s enable, beside the registered enable, so the gate passes the edge that
ends the transfer, and ``busy`` holds it open on the next edge. The enables below are the terms that
``busy`` adds, and each of them covers every load condition of the registers that moved.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers that run on it as well as the unit's datapath
     - Terms of the enable, registered a cycle ahead
   * - ``u_cg_input``
     - ``tx_valid_q``, ``tx_spare_valid_q``, ``marker_sent_q``, the queued words, ``allow_q``,
       ``allow_last_q``, ``format_q``
     - ``head_valid_q``, the sequencer not idle, ``packer_active_q``, ``allow_q`` not zero,
       ``tx_valid_q``, ``tx_spare_valid_q``, or ``marker_sent_q`` low
   * - ``u_cg_output``
     - every register of the output unit, including ``spr_valid_q`` and the spreader words, and the
       read buffer pipeline of ``u_il2``
     - registered: a read job now or in the next cycle, ``cur_active_q`` with no pair at the port, a
       transfer, a preload or send command of the frame sequencer in this or the next cycle, or a cut
       command in the next cycle. Unregistered, at the gate: a transfer in this cycle
   * - ``u_cg_config``
     - ``u_ring.xfer_rdata_q`` and ``u_ring.xfer_status_q``
     - unchanged, because ``reg_done`` can only be high in a cycle in which the gate is open

A cut clears ``cur_active_q`` and ``spr_valid_q`` on the edge that the command opens, and no register of
the unit changes on the edge after it unless a read job, a transfer or a new command opens it, so the cut
needs no term for that cycle.

While a paced frame is sent, the output gate therefore opens for each pair only: the edge of the
transfer, the edge after it, and the 18-cycle read job that fills the next pair, about 20 of the 1,917
cycles of a pair at SF 4. The transfer term is the one enable of a unit gate that comes from a port in
the same cycle. ``spr_ready`` has the spreader port's budget of 45% of the period, counted from the mean
clock arrival at the registers, and must then reach the gate at the clock entry before the gate's own
clock edge, which arrives earlier than the registers'.

The input unit's enable register has no reset. The unit is busy throughout its own reset, because its
marker block is still to send, so the enable is high on the first edge after the release and the queue
loads the marker there, as before. A reset value of 1 would have put an inverter between the register
and its gate.

The MAC and encoder return words load only on a transfer. They have local gates inside their unit,
placed beside their registers. Each enable is computed in the same cycle as the load from the port valid
through at most an AND and an OR, it covers every load condition of the group, and the registers keep
their own hold paths, so the gate never changes what they hold. The CFN registers of the frame
sequencer have a local gate of the same kind. ``scan_en`` opens every local gate during shift, as it
does the unit gates.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Flip-flops
     - Enable
   * - ``u_input.u_cg_head_data``
     - ``head_data_q``, ``head_last_q``, ``head_user_q``
     - 37
     - MAC transfer, or a word in the spare
   * - ``u_input.u_cg_spare_data``
     - ``spare_data_q``, ``spare_last_q``, ``spare_user_q``
     - 37
     - MAC transfer while the head is full
   * - ``u_writer.u_cg_head_data``
     - ``head_data_q``, ``head_last_q``, ``head_user_q``
     - 41
     - encoder transfer, or a word in the spare
   * - ``u_writer.u_cg_spare_data``
     - ``spare_data_q``, ``spare_last_q``, ``spare_user_q``
     - 41
     - encoder transfer while the head is full
   * - ``u_frame_seq.u_cg_cfn``
     - ``cfn_q``, ``msg_cfn_q``, ``build_cfn_q``, ``last_cfn_q``
     - 40
     - build start, message written, or a strobe

A port valid reaches a local gate's enable pin, so that path must meet the gate's setup at 8.333 ns
within the port's budget. The gate's clock arrives earlier than its registers' by the delay of the gate
and of its own small tree, which the enable loses. The flow moves only the unit gates to the clock entry
(``CTS_UNIT_GATES`` in the flow settings). The local gates and ``u_cg_output`` hang on the ungated branch
beside their registers, and their trees are balanced with the ungated registers (Clock tree). Port
registers behind a local gate must still arrive within the port skew window.

Timing budgets
--------------

Each port's delay outside the block is a share of its clock's period, counted from the mean clock
arrival at the block's registers. The block keeps the rest, less the uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Share
     - Outside at 8.695 ns
     - Outside at 8.333 ns
   * - MAC stream
     - 50%
     - 4.348 ns
     - 4.2 ns
   * - Encoder streams
     - 35%
     - 3.043 ns
     - 2.9 ns
   * - Spreader and frame strobe
     - 45%
     - 3.913 ns
     - 3.75 ns
   * - BIST port
     - 50%
     - 4.348 ns
     - 4.2 ns
   * - Register ring (``ring_clk``)
     - 40%
     - 20 ns
     - 20 ns

At 8.333 ns the ECO revision uses the figures in ns, which are at least the shares. Every port is
registered inside the block, so a 50% budget leaves the block about 4 ns, minus the uncertainty, for
the port's register and its wire.

The SRAM read path sets the tightest margin. The 512-word macros give their data 6.4 to 6.5 ns after
the clock at the slow corner, and the TFC table 5.2 ns. With 5% OCV on 6.5 ns (0.33 ns) and 0.25 ns of
uncertainty at 8.333 ns, the capture register keeps about 1.2 ns for its wire and setup, so each macro
output drives exactly one register bank placed at its pins, with no logic before it.

Clock tree
----------

Every cell of ``clk`` that sits above the unit gates, and every cell of the ungated branch, is clocked
while the block is idle. The tree keeps both as small as the slew limit allows and does all balancing
behind the gates, where it stops with them. The parts are:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Placed
     - Clocked while idle
   * - Root
     - one ``sg13g2_buf_8``
     - at the ``clk`` pin, south edge, x = 1,105 um
     - yes
   * - Gate drivers
     - two ``sg13g2_buf_8``, each driving at most 8 unit gates
     - in the gate block above the pin
     - yes
   * - Unit gates
     - 13 ``sg13g2_slgcp_1`` with their enable registers
     - in the gate block above the pin
     - clock pin only
   * - Balancing delay of a unit gate
     - delay cells and an ``sg13g2_buf_8`` on the gate's output
     - beside the gate
     - no
   * - Trunks
     - ``sg13g2_buf_8`` every 250 um from the gate toward the centre of its sinks
     - on the line to the sinks
     - no
   * - Shared delay of the ungated branch
     - delay cells and an ``sg13g2_buf_8``
     - at the root
     - yes
   * - Ungated branch
     - ``sg13g2_buf_8`` every 800 um from the root to the middle of each free region
     - on the line to each region
     - yes
   * - Balancing delay of a free region
     - delay cells and an ``sg13g2_buf_2`` at the region's tap, and at its registers' own net where the
       region also holds local gates
     - beside the tap
     - yes
   * - Leaves
     - the tree builder's buffers, at most 8 pins each, below each trunk, free region and local gate
     - among the sinks
     - in free regions only, sized down

The free sinks are the registers of ``clk`` that stay ungated, the five local gates and
``u_cg_output``. They are gathered into regions of at most 700 um half-perimeter, nearest sinks first,
which gives 98 free sinks in seven regions and 11 branch buffers on the RTL of 95508cf (route-22). ``u_cg_output`` stands beside
its unit as a local gate does, and not in the gate block, because a spreader transfer reaches its enable
in the same cycle from the east edge. Beside its unit that path keeps 1.6 ns at 8.333 ns after the tree,
where at the root it kept 0.75 ns.

The flow estimates wires before routing with the sign-off extraction's capacitance per layer (the flow
settings' fitted values, about 1.7 times the technology LEF's) and the LEF's resistance, at each corner.
The ungated branch's spacing follows from the clock slew limit of 150 ps at the typical corner. An
``sg13g2_buf_8`` driving 800 um of Metal4 (0.114 pF at the typical corner) and the next buffer's input
(0.008 pF) has an output transition of about 0.075 ns from its typical Liberty table, and about 0.08 ns
at the far end of the wire, half the limit. A run between branch points gets one buffer for every started
800 um. The trees below the free taps are sized down to the smallest buffer whose loads see at most
0.09 ns at the slow corner, about 0.06 ns typical. A register that the tree builder hangs on a net above
the leaves gets a leaf buffer of its own when it stands more than 100 um from the net's driver: route-9's
worst clock pin (148.97 ps at sign-off, 0.064 ns in the estimate with the LEF's capacitance) was such a
register, 150 um from its driver on a net of 650 um.

The tree builder builds each leaf tree on its own and balances none against another. The flow then times
every group at the slow corner: the leaves below each unit gate, and the leaves below each free tap,
taken as the tap's own registers and each of its local gates' leaves, each part counted once. The free
regions first share one delay at the root, as much as the least delayed of them needs less 0.3 ns below
the latest group at that first timing, so that their paths to one another have a common clock path. A
region that also holds local gates gets the lag of its own registers behind the gates' leaves on the
registers' own net. The groups are then timed again, and the latest of them sets the target. The shared
delay takes the ungated branch's load off the root, so the unit gates' leaves arrive about 0.19 ns
earlier than at the first timing, and a target taken there would delay every group by as much. Every
group then gets delay cells (``sg13g2_dlygate4sd3_1`` about 0.62 ns,
``sg13g2_dlygate4sd1_1`` about 0.26 ns, ``sg13g2_buf_2`` about 0.10 ns, and the ending buffer about
0.15 ns) in up to three passes, each after a new timing, and a shortfall under 0.08 ns is left alone.
After each pass, a group that a new chain took more than 0.08 ns past the target gets the chain's ending
buffer upsized (``sg13g2_buf_2`` to ``_4`` to ``_8``), because a free tap's small ending buffer on a long
tap net can take three times its planned delay, and no later pass can take delay away. The
groups are timed once more, and the stage stops if one is more than 0.15 ns from the target. A unit gate's
delay stands behind the gate, so it is off while the unit is idle. A free region's delay is always
clocked, but a delay cell toggling every cycle takes about 4 uW, against about 10 uW for an
``sg13g2_buf_8`` of the tree. In the tree stage of route-22 (the flow of adc0f42, RTL of 95508cf), the
free regions share 0.855 ns at the root, the target is 2.873 ns after that delay (2.956 ns at the first
timing, 0.083 ns more), and three passes add 39, 27 and 1 delay cells. The table gives that stage.

.. list-table::
   :header-rows: 1

   * - Group
     - Leaves
     - Trunk
     - Leaves in the first pass (ns)
     - After balancing (ns from the target)
   * - ``u_cg_input``
     - 893
     - 1,506 um, 6 buffers
     - 2.799
     - -0.074
   * - ``u_cg_il1``
     - 120
     - 1,862 um, 7 buffers
     - 2.570
     - -0.047
   * - ``u_cg_param``
     - 2,376
     - 798 um, 3 buffers
     - 2.802
     - -0.071
   * - ``u_cg_engines``
     - 1,609
     - 765 um, 3 buffers
     - 2.734
     - -0.060
   * - ``u_cg_config``
     - 329
     - 994 um, 3 buffers
     - 2.012
     - -0.032
   * - ``u_cg_tfc``
     - 206
     - 801 um, 3 buffers
     - 1.979
     - +0.000
   * - ``u_cg_bist``
     - 218
     - 383 um, 1 buffer
     - 1.867
     - -0.059
   * - ``u_il1.u_cg_ram0`` to ``ram3``
     - 109 each
     - 1,301 to 1,878 um, 5 to 7 buffers
     - 1.975 to 2.368
     - -0.026 to -0.001
   * - ``u_il2.u_cg_ram0``, ``ram1``
     - 205 each
     - 663 and 890 um, 2 and 3 buffers
     - 1.790 and 2.026
     - +0.050 and -0.003
   * - Free regions without local gates
     - 12 to 22 leaves
     - 2 or 3 of the free branch's 11 buffers
     - 2.061 to 2.219, after the shared 0.855 ns
     - -0.011 to +0.055
   * - Free regions with local gates (MAC port, encoder return port, ``u_cg_output``, ``u_frame_seq.u_cg_cfn``)
     - 60 to 244 leaves
     - 2 or 3 of the free branch's 11 buffers
     - 2.636 to 2.873
     - -0.006 to +0.077

Every group ends within 0.077 ns of the target (the free region of 81 leaves). Route-11's tree (run
cts9) still took the target at the first timing, 3.046 ns, so each of its groups carried about 0.19 ns more delay than it
needed; the same placement with the target after the shared delay (run cts10) gave 2.857 ns, 65 delay
cells for 91 and idle power of 11.6% at the tree. The unit gates' clock pins arrive at about 0.4 ns,
where on route-9 the latency balancer's delay ahead of them made them arrive at 0.69 to 2.19 ns.

A gate whose clock pin arrives earlier loses that time from its enable's setup. Each unit gate's enable
register stands beside its gate on the ungated branch, so its clock arrives with the other free sinks',
and the unit gates' enables keep 3.8 to 4.6 ns of setup slack at 8.333 ns after the tree. The paths into
the enable registers come from the units' registers, which arrive at the same target as the enable
registers, and from ``u_bist.func_block_q`` in another free region, with only the root and the shared
delay as common clock path (``config_clock_en_q`` keeps 0.65 ns after the tree). The tightest gate
enables are the local gates' port paths (``mac_tvalid`` to ``u_input.u_cg_spare_data``, 1.2 ns) and
``spr_ready`` to ``u_cg_output`` (1.6 ns). The sign-off's port register window does not count clock
gates: on route-9 it counted 552 port registers of ``clk`` where ``make clock-report`` lists 559, with
``u_writer.u_cg_head_data``'s clock pin 0.86 ns before the mean, and its worst register was 0.43 ns from
the mean.

An ungated register clocked earlier than the gated registers that it feeds would lose hold on those
paths and setup on the paths back. The ungated regions are balanced to the same target as the gated
groups, and within a region the handshake registers of a port to the data registers behind its local gate,
so both share the port window of 0.5 ns. Whether the routed window holds is shown by the sign-off's
clocks check, not by this estimate.

Because the gates' delay stands behind them, no unit gate, trunk or leaf tree of a gated unit toggles
while its unit is idle. ``make check-idle-power`` after the tree gave 10.8% with the LEF's capacitance
in the flow (run cts6) and 11.7% with the fitted capacitance (run cts8), where idle-5's tree gave 17.9%
(the idle power record, fourth attempt).

SRAM clock lead
~~~~~~~~~~~~~~~

Each macro is clocked ahead of the register leaves of its own gate, which are its wrapper's registers
(the read-data bank and the BIST registers). The lead is the mean clock arrival at those leaves minus
the arrival at ``A_CLK``, at the slow corner with propagated clocks. The read path gains the lead, and
so does the macros' input hold of about 0.9 ns, while the address and data inputs give it up from their
negative setup time. The inputs here are all input pins other than ``A_CLK``, ``A_BIST_CLK`` and the
tied ``A_DLY``, so the BIST pins are included.

A lead longer by dL at the slow corner gives the read setup (``A_DOUT`` to the read-data bank) and the
input hold dL more slack, and takes dL from the input setup and the read hold. At the fast corner the
same chain moves ``A_CLK`` by only r·dL, where r is the macro's lead at the fast corner over its lead at
the slow corner. On route-4 r is about 0.41, so a hold slack at the fast corner is worth about 2.4
times as much lead. Setup at the fast corner keeps more than 5.5 ns and is left out. With L the lead of
the run, S and H the worst setup and hold slacks at 8.333 ns, 0.10 ns kept on setup and 0.05 ns on hold,
each macro's window is::

    Lmin = L + max(0.10 - S_read,  0.05 - H_input,slow,  (0.05 - H_input,fast) / r)
    Lmax = L + min(S_input - 0.10,  H_read,slow - 0.05,  (H_read,fast - 0.05) / r)

The figures below come from run route-22 (the flow of adc0f42, RTL of 95508cf), on the database of its
last ECO round at 8.333 ns (run lead22), timed on the sign-off's extraction of the slow and the fast
corner (the revision's sign-off in the same ``make signoff``), one corner loaded at a time. ``make
lead-windows`` measures them (scripts/lead_slacks.tcl, one OpenROAD session a corner), derives the
windows (scripts/lead_windows.py) and writes them to scripts/sram_lead_windows.tcl, which ``make
clock-report`` reads. Lmin is rounded up and Lmax down to
10 ps. Release 1.1's windows came the same way, by hand, from run route-4 (RTL of feb7ecf).

.. list-table::
   :header-rows: 1

   * - Macro
     - L (ns)
     - r
     - Lmin (ns)
     - Bound at Lmin
     - Lmax (ns)
     - Bound at Lmax
   * - ``u_il1.u_ram0.u_macro``
     - 1.220
     - 0.414
     - 1.00
     - fast hold, ``A_BIST_BM[26]``
     - 3.67
     - setup, ``A_MEN``
   * - ``u_il1.u_ram1.u_macro``
     - 1.228
     - 0.410
     - 1.02
     - fast hold, ``A_BIST_DIN[31]``
     - 3.30
     - setup, ``A_MEN``
   * - ``u_il1.u_ram2.u_macro``
     - 1.192
     - 0.427
     - 0.97
     - fast hold, ``A_BIST_DIN[13]``
     - 3.32
     - setup, ``A_WEN``
   * - ``u_il1.u_ram3.u_macro``
     - 1.251
     - 0.414
     - 1.00
     - fast hold, ``A_BIST_BM[22]``
     - 3.57
     - setup, ``A_WEN``
   * - ``u_il2.u_ram0.u_macro``
     - 1.301
     - 0.419
     - 1.10
     - fast hold, ``A_BIST_DIN[47]``
     - 2.32
     - setup, ``A_MEN``
   * - ``u_il2.u_ram1.u_macro``
     - 1.128
     - 0.418
     - 0.97
     - fast hold, ``A_BM[7]``
     - 2.08
     - setup, ``A_MEN``
   * - ``u_tfc.u_ram.u_macro``
     - 1.363
     - 0.415
     - 1.15
     - fast hold, ``A_BIST_BM[7]``
     - 1.49
     - setup, ``A_MEN``

Every window is bounded below by an input's hold at the fast corner and above by an input's setup at the
slow corner. The read path binds neither end: its setup slack at 8.333 ns is at least 1.065 ns
(``u_il1.u_ram3``) and its hold slack at least 3.358 ns at the slow corner and 1.153 ns at the fast one
(``u_tfc.u_ram``). The window common to all seven macros is 1.15 to 1.49 ns, and the TFC table's own
window is the narrowest: its ``A_MEN`` keeps 0.231 ns of setup at 8.333 ns, so its lead may grow by only
0.13 ns. Each window is taken at its macro's own lead, so it holds only while the slacks around that
lead hold; the plan's 0.5 to 1 ns fits none of them.

Each macro hangs on a chain of ``sg13g2_buf_8`` buffers of its own, one every 800 um, from its gate's
output, so that the chain starts ahead of the gate's balancing delay and takes none of its load. Once
the groups are balanced, delay cells are added behind the chain's first buffer until the macro leads
the register leaves of its gate by the target of 1.2 ns (``CTS_MACRO_LEADS`` in the flow settings).
Routing raises the leads. On route-22's routed base ``make clock-report`` gives 1.108 to 1.336 ns, and
a new tree must be judged against the windows after routing, not at the tree.

A routed database must give each macro a lead within its own window in the table above. You can check
this with ``make clock-report CHECK_DB=...``, which measures each lead at the slow corner, prints pass
or fail for each macro and fails if any lead is outside. The windows rest on route-22's slacks, so they
must be derived again (``make lead-windows``) after a change that moves those slacks. The lead is frozen
with the tree at netlist freeze, because the ECO revision cannot change the tree.

Floorplan
---------

The block is planned at 57,344 cells, the count after synthesis of the RTL of feb7ecf (run route-4),
which is the frozen RTL with its local clock gates. This count replaces the first estimate of about
31,000 cells. Two rate-matching engines are the fewest that meet the drain limit of 2,500 cycles for
repeated frames, because one engine takes 4,807 cycles for a repeated 19,200-bit frame. Logic cells
are counted in the unit whose registers they feed. The fanout buffers that ABC inserts are left out,
as the flow removes them before the floorplan. The RTL of f9d029d, which leaves fewer registers on the
ungated clock, synthesizes to 57,431 cells (run route-6), 87 more; the flow's synthesis report gives
that run's units. The table gives the count of feb7ecf.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Logic
     - Clock gates
     - Macros
     - Cells
   * - Rate-matching core (``u_rm``)
     - 4,300
     - 37,492
     - 0
     - 0
     - 41,792
   * - Input unit (``u_input``)
     - 972
     - 6,503
     - 5
     - 0
     - 7,480
   * - First-interleaver writer (``u_writer``)
     - 207
     - 1,470
     - 2
     - 0
     - 1,679
   * - Output unit (``u_output``)
     - 233
     - 1,242
     - 2
     - 0
     - 1,477
   * - Configuration (``u_config``)
     - 295
     - 1,064
     - 0
     - 0
     - 1,359
   * - BIST interface (``u_bist``)
     - 226
     - 701
     - 0
     - 0
     - 927
   * - First interleaver (``u_il1``)
     - 452
     - 256
     - 4
     - 4
     - 716
   * - Ring node (``u_ring``)
     - 147
     - 531
     - 1
     - 0
     - 679
   * - Second interleaver (``u_il2``)
     - 414
     - 82
     - 2
     - 2
     - 500
   * - Frame sequencer (``u_frame_seq``)
     - 85
     - 336
     - 1
     - 0
     - 422
   * - TFC table (``u_tfc``)
     - 206
     - 89
     - 0
     - 1
     - 296
   * - Unit clock gates and port logic
     - 0
     - 9
     - 8
     - 0
     - 17
   * - Total
     - 7,537
     - 49,775
     - 25
     - 7
     - 57,344

The parameter unit of one adder (design note Rate-matching core, section Parameter unit) replaces the
unit counted above, which was 18,356 cells in the synthesis of release 1.1 (7,538 flip-flops and 57,317
cells in all). Its estimate comes from its register and datapath widths and the per-bit figures of the
flow's synthesis given in the design note. The other units are those of release 1.1, each engine about
10,200 cells and the multiplexer about 3,000.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``NUM_ENGINES`` = 1
     - 2
     - 3
     - 4
   * - Parameter unit (``u_rm.u_param``), estimate
     - 10,840
     - 11,350
     - 11,860
     - 12,370
   * - Engines and multiplexer (``u_rm``), release 1.1
     - 13,170
     - 23,340
     - 33,510
     - 43,680
   * - Other units, release 1.1
     - 15,620
     - 15,620
     - 15,620
     - 15,620
   * - Block, estimate
     - 39,630
     - 50,310
     - 60,990
     - 71,670
   * - Parameter unit, first synthesis of its RTL
     - 8,953
     - 9,646
     - 9,930
     - 10,423
   * - Engines and multiplexer, first synthesis
     - 12,447
     - 24,160
     - 35,355
     - 46,857
   * - Block, first synthesis
     - 36,972
     - 49,439
     - 61,026
     - 73,116

At one, three and four engines each engine is taken at 10,170 cells and the multiplexer at 3,000 in the
estimate. The synthesis is run at each engine count with ``SYNTH_PARAMS=NUM_ENGINES=N`` and counted as
the cell count record counts, with the fanout buffers of the mapper left out. It gives each engine
9,900 to 11,000 cells and the multiplexer 1,876 cells at one engine, 3,162 at two, 4,486 at three and
5,826 at four. At two engines the block comes to 49,439 cells, within the target of 50,000.

The core holds the standard cells and the macros at 54% utilization. At RTL freeze, placement of the
frozen RTL (run place-7) gave 972,616 um2 of standard cells, repair buffers included, beside 669,574 um2
of macros, so the core needs 1.642 mm2 / 0.54 = 3.041 mm2. At 1.4:1 in whole sites (0.48 um) and rows
(3.78 um), the core is 2,063.52 by 1,474.20 um, inside a die of 2,083.68 by 1,496.88 um. The trial runs
up to place-7 used a core of 2,054.40 by 1,466.64 um.

The first RTL of release 1.2's parameter unit of one adder took the block to 49,857 cells. The outline
is derived again from the same utilization and shape, with the global placement's area as the measure,
because that is where ``make check-floorplan`` judges it. On release 1.1's outline the new RTL (run cts11) placed
1,549,140 um2 of cells and macros at global placement, 50.9% of the core, where route-12 placed
1,643,687 um2, 54.0%. The core must therefore hold 1,549,140 um2 / 0.54 = 2.869 mm2. At 1.4:1 that is
2,004.1 by 1,431.5 um, and in whole sites and rows the core is 2,004.00 by 1,432.62 um (4,175 sites by
379 rows, 2.871 mm2, 1.399:1), inside a die of 2,024.16 by 1,455.30 um (2,945,760 um2, 5.6% less than
release 1.1's). The limits' die area stays the upper bound.

The macro and pin places on this outline are derived from its data flow. ``make data-flow`` reads the
global placement, finds each macro by its master and instance name as ``flow/macros.py`` does, and each
interface's ports by their names. It follows their pins through buffers to the registers at the pins
and one register stage beyond, and gives the centroids of those registers by unit, their offsets from
the pins and the HPWL of the pin nets, for each macro, port group and bus. It also gives the clock
sinks behind each gate and the cell area in the corridor, the channel and the bands beside the macros.
It stops on a macro or port group that it cannot find. With release 1.1's places on this outline (run
place-fp1) the report showed the following.

- The four first-interleaver macros serve the same registers, in the engines' read side, the writer
  and the BIST unit, and for every macro their centroid lies between x = 647 and 675 um. The strip ran
  flush with the north-east corner with its centre at x = 1,174 um, so ``u_il1.u_ram3`` stood 1,140 um
  east of the logic that it serves. Its read-data bank was pulled 270 um away from its pins, and its
  read path kept 0.067 ns at 8.333 ns through four wire buffers. The rows under the strip's eastern
  end stayed empty.
- The encoder corridor held 13,766 um2 of cells in its 302.9 by 212.9 um, 21% of its area, where the
  block's standard cells fill 42.9% of its rows.
- The second-interleaver macros talk to the multiplexer at the channel's west mouth (101 registers near
  x = 1,309 um), to the output unit in the channel and to the BIST registers. The channel's rows are
  53% full.
- The registers that the TFC table serves have their centroid 23 um east of its pin centre. Without
  the BIST registers below the table they lie 102 um west of it and 4 um above its pin edge, with the
  configuration's write registers and the wrapper above the table and the input unit's entry register
  below it.
- The clock sinks of the parameter unit lie 80 um west of the ``clk`` pin and those of the input unit
  870 um west of it. In the tree stage of the runs that follow (cts-fp2, grt-fp3 and grt-fp5) these
  are the two latest groups, and they arrive within 0.02 to 0.06 ns of each other.
- ``rst_n``'s synchronizer and the reset bypass sit 640 um west of its pin beside ``clk``, and the
  registers of ``bist_en`` and ``bist_sel`` 500 um east of their pins, between the BIST mask and
  read-data buses. The registers of ``enc_tx_valid`` and ``enc_tx_ready`` lie 150 um east of their
  pins, beyond the encoder's data. Within each interface, every other bus has its registers in the
  order of its pins or within 60 um of its neighbours. As whole groups, the MAC registers lie 100 to
  160 um south of their pins, and the ring node's 100 to 150 um east of the ring pins, which open the
  south edge.

The places follow from these figures. Because all four macros' logic lies west of the strip's centre,
the strip is placed as far west as the encoder corridor allows. At the block's mean density the
corridor's cells need 13,766 um2 / (0.429 x 212.9 um) = 150.7 um, so the corridor
(``FLOOR_ENC_CORRIDOR``) is 150.72 um, 314 sites. ``flow/macros.py`` places the strip that far plus
the halo from the west edge, and fails if the corridor cannot hold the encoder pins at their minimum
pitch of 0.96 um. The 94 encoder pins then stand at a pitch of 1.44 um, and 152.16 um of rows are left
at the strip's east end. The second-interleaver stack keeps the south-east corner and its 200 um
channel, because its logic lies at the channel's west mouth and in the channel, whose rows are already
fuller than the block's. The TFC table keeps its place, because the registers that it serves lie on
both sides of it and their centroid is 23 um from its pin centre along it.

The pins keep their edges. ``clk`` stays at the east end of the south pins (x = 1,105.44 um), because
the entry is balanced between the tree's two latest groups. ``rst_n`` moves beside the scan pins,
``bist_en`` and ``bist_sel`` between the mask and read-data buses, and ``enc_tx_valid`` and
``enc_tx_ready`` after the encoder's data, each to where its registers lie. The MAC pins keep the middle
of the west edge, because with the pins 110 um lower (run place-fp6) their registers lay 110 to 180 um
south of the new pins again and HPWL grew by 5%. That offset is the pull of the input unit's logic and
not a misplaced pin. The ring pins keep the start of the south edge. ``flow/pin_order.txt`` is written
again, and the supply feed points do not change, since the outline and the straps stay.

The runs below are timed by the flow's placement reports at the slow corner with ideal clocks. A
setup figure gives WNS and TNS in ns and the number of failing endpoints.

.. list-table::
   :header-rows: 1

   * - Run
     - Strip, pin order
     - Setup at 8.695 ns
     - Setup at 8.333 ns
     - Outside ``u_rm.u_param`` at 8.333 ns
     - SRAM read slack at 8.333 ns
     - HPWL (um)
   * - place-fp1
     - flush east, release 1.1's
     - -0.754, -7.82, 38
     - -1.105, -49.52, 213
     - -0.503, -31.64, 166
     - 0.067
     - 3,234,605
   * - place-fp4
     - flush east, first new order
     - -0.561, -5.98, 31
     - -0.912, -46.70, 226
     - -0.510, -20.14, 118
     - 0.079
     - 3,240,153
   * - place-fp2
     - 150.72 um corridor, release 1.1's
     - -0.686, -7.22, 36
     - -1.037, -42.74, 205
     - -0.500, -24.76, 147
     - 0.219
     - 3,189,885
   * - place-fp3
     - 150.72 um corridor, first new order
     - -0.995, -12.71, 34
     - -1.346, -58.25, 246
     - -0.463, -19.65, 126
     - 0.221
     - 3,229,744
   * - place-fp5
     - 150.72 um corridor, final order
     - -0.771, -11.16, 43
     - -1.122, -56.10, 248
     - -0.435, -15.22, 118
     - 0.254
     - 3,228,462
   * - place-fp6
     - as place-fp5, MAC pins 110 um lower
     - -0.909, -10.17, 24
     - -1.260, -42.93, 192
     - -0.341, -9.08, 67
     - 0.307
     - 3,390,735

Place-fp3 and place-fp4 used a first version of the new order, which also put the ring's outputs
before its inputs and ``bist_en`` and ``bist_sel`` before the mask bus. The final order leaves the ring
as it was, because its buses' registers lie within 42 um of each other, and follows the registers of
``bist_en`` and ``bist_sel``, which stayed 130 um east of those pins.

Small changes move the whole placement. The first new order alone (place-fp2 to place-fp3) moved the
parameter unit's WNS by 0.31 ns and HPWL by 1.2%, so differences of that size are the placer's own
variation. Two effects hold in every pair of runs. Moving the strip gains 0.14 to 0.15 ns of SRAM read
slack at 8.333 ns, and with the new pin orders 118 to 126 endpoints outside the parameter unit fail at
8.333 ns, where release 1.1's order leaves 147 to 166. Utilization is 54.9 to 55.0% after placement,
and ``make check-floorplan`` passes on place-fp2 and place-fp5. The parameter unit's misses belong to
its own RTL and are not used to judge the floorplan.

Run grt-fp5 takes place-fp5 through the clock tree and global routing. The tree's target is 2.781 ns,
the SRAM leads are 1.059 to 1.213 ns, and the worst clock pin slew at the typical corner is 0.083 ns
after the tree and 0.109 ns after global routing. Global routing has no overflow on any layer, with
Metal2 52.4% and Metal3 44.4% used and 5,134,442 um of routes.

.. list-table::
   :header-rows: 1

   * - Stage of grt-fp5
     - Setup at 8.695 ns
     - Setup at 8.333 ns
     - Outside ``u_rm.u_param`` at 8.333 ns
     - Hold, slow / fast (ns)
   * - Clock tree
     - -0.757, -10.40, 26
     - -1.108, -36.44, 211
     - -0.236, -6.48, 84
     - +0.151 / +0.042
   * - Global routing
     - -1.448, -47.23, 124
     - -1.799, -127.95, 390
     - -0.531, -9.78, 120
     - +0.389 / +0.138

At 8.695 ns every failing endpoint after the tree is in the parameter unit, and after global routing
all but one (an engine's error state, -0.180 ns).

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Place
     - Orientation
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - ``u_il1.u_ram0`` to ``u_ram3``
     - One strip along the north edge, east of an encoder corridor of 150.72 um, pins facing south
     - R0
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``u_il2.u_ram0``, ``u_il2.u_ram1``
     - Stacked in the south-east corner, facing a shared channel of 200 um
     - MX (lower), R0 (upper)
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - ``u_tfc.u_ram``
     - West half, 190 um from the west edge and 193 um from the south edge, pins facing up
     - MX

The strip is 4 x 416.64 um plus three gaps of 4.80 um, 1,680.96 um in all. Every macro has a halo of
20.16 um where it faces standard cells, with a placement blockage over it. The pins are on Metal2
(north and south) and Metal3 (east and west): the MAC on the west edge, the encoder in the corridor on
the north edge, the spreader on the east edge at the second-interleaver channel, and the ring, strobe,
BIST, scan, clocks and resets on the south edge. ``flow/pin_order.txt`` gives the order.

The second-interleaver channel is 200 um tall. At 121 um, global routing (run grt-3) found 377 nets
crossing its west mouth, 104 of them the BIST buses to the two macros' wrapper registers, and the mouth
routed only with Metal3 and Metal5 left almost underated. Between the two halos the channel now keeps
160 um of rows for the writer, the output unit and the macros' capture registers.

The power grid has Metal1 rails, horizontal Metal5 straps of 2 um at a pitch of 37.8 um and vertical
TopMetal1 straps of 4 um at a pitch of 60.48 um. Over each macro, Metal5 straps of 3 um at a pitch of
25 um cross its vertical Metal4 supply stripes over both its periphery band (``VDD!``) and its array
band (``VDDARRAY!``, which starts 45.5 um above the macro's bottom edge), and ``VDDARRAY!`` is joined to
VDD. TopMetal2 is left to the chip, which feeds the block at the crossings of its TopMetal2 straps with
the block's TopMetal1 straps. For the IR drop analysis the chip's straps are taken to run east to west
every 180 um, VDD 45 um and VSS 135 um above the die's south edge, and ``flow/power_sources.py`` writes
the crossings into ``signoff/roller_tcmux.power.toml``.
