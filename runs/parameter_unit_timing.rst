Parameter unit timing on release 1.2's outline
==============================================

These runs took the whole block from synthesis to placement (``make place`` at 4 threads) on the
outline of 2,004.00 by 1,432.62 um, with the parameter unit of one adder, and timed the placed design
at 8.695 ns and 8.333 ns at the slow corner with placement parasitics, ideal clocks and 5% OCV. The
goal was no failing endpoint in ``u_rm.u_param`` at 8.333 ns. The figures are in ``runs.csv``.

Cause
-----

Place-p2a repeats place-fp1 on the RTL of 7c0f4c8. Every failing path of the unit ran from the
sequencer state through the decode of about 150 states into the operand selection, the 38-bit adder
and its flags, and into ``low_q``, ``acc_q`` or ``state_q``::

    u_rm.u_param.low_q[26]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.72    8.83   -1.11 (VIOLATED)

On that path the decode took 3.3 ns, the selection 0.9 ns, the adder 2.2 ns, and the repair's
rebuffer chain of 15 ``buf_1`` cells 1.6 ns. The flags of the sum also chose the next state, so the
decode, the adder and the next state's choice stood in one cycle.

Fix
---

The operand selection is decoded from the next state a cycle ahead into registered one-hot select
lines, and no transition reads the sum (design note Rate-matching core, section Parameter unit). The
first try (place-p2b) was slower, because the conditions that were left to the adder's own cycle went
through up to 4 ns of logic and the adder's zero flag still chose control registers. Each later run
removed the path that the one before showed:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Unit at 8.333 ns (failing, worst)
     - Block cells
   * - place-p2a
     - none
     - 47, -1.105 ns
     - 49,857
   * - place-p2b
     - operands decoded a cycle ahead, late steps as a 5-bit code
     - 190, -1.400 ns
     - 49,405
   * - place-p2c
     - one register for each late step, flags from the registered sum a cycle later
     - 9, -0.291 ns
     - 49,656
   * - place-p2d
     - multiply operand cleared after the selection, zero flag in four parts
     - 5, -0.336 ns
     - 49,696
   * - place-p2e
     - walked stream and shift table match registered
     - 8, -0.371 ns
     - 49,292
   * - place-p2f
     - boundary's offset and states registered behind SETTLE
     - 0, +0.054 ns
     - 49,513
   * - place-p2g
     - puncture flag registered
     - 7, -0.303 ns
     - 49,592
   * - place-p2h
     - flags that do not change into a state decoded with its operands, address word and gcd term
       registered
     - 22, -0.240 ns
     - 49,321
   * - place-p2i, place-p2j
     - sources used alone moved to operand A
     - 0, +0.075 ns
     - 49,439

Place-p2j is the committed RTL (1a8f767). It gives place-p2i's netlist and timing, so the flow is
repeatable on it. At 8.695 ns the unit fails nothing (worst +0.426 ns). Its worst path at 8.333 ns
runs from ``slot_q`` through a threshold row's late choice and the adder into ``low_q``::

    u_rm.u_param.low_q[35]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.73    7.65    0.07 (MET)

Note that each change of the unit's RTL moved its worst path at 8.333 ns by up to 0.3 ns in either
direction, because synthesis and placement changed around it (place-p2f passed and place-p2g, which
only registered one more flag, did not). In place-p2h the registered select lines themselves failed
by 0.199 ns through a selection of 26 sources that the mapper had built as a chain of buffered gates.
Moving the five sources that are only ever added to zero onto operand A shortened that selection, and
place-p2j keeps +0.214 ns on it.

Left open
---------

At 8.333 ns the block still fails 52 endpoints after placement in place-p2j: 22 in the engines
(``extract_left_q``, ``bit_q``, -0.385 ns) and 30 in the input unit (``frame_bits_q``, ``words_q``,
-0.288 ns). At 8.695 ns one engine endpoint fails by 0.034 ns before the clock tree. These were not
worked on. The clock tree, routing and sign-off were not run on this RTL.
