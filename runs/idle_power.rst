Idle power with local clock gates (idle-1 to idle-3)
====================================================

Run cts-2 missed the idle power target with 35.1%. All 14 unit gates were off while idle, but 492
registers on the ungated ``clk`` branch were still clocked, and the tree above the gates reached them
across the die. Most of them were whole data words beside the port handshakes: the two skid buffers of
the MAC port, the encoder transmit queue, the writer's skid buffer, the spreader word pair and the ring
response data. Those registers load only on a transfer or an event. The valid and ready registers must
stay on ``clk`` (design review, finding 2), but the words beside them need not.

The change came after the RTL freeze, with this record's measurement as its reason. The runs below used
the flow of 2a3e9a4 on the trial outline, with the technology LEF's wire capacitance, and were not
routed.

Change
------

Local gates (``tcmux_clock_gate``, test enable on ``scan_en``) now clock those words, inside their units
and beside their registers. Each enable is computed in the cycle of the load and covers every load
condition of its group, and the registers keep their own hold paths, so they hold the same values as
before on every edge. Idle-1 had eight such gates. Idle-2 added three more, on the MAC allowance counter,
the output unit's frame formats and the frame sequencer's CFN registers. The specification (Clocks,
resets and modes) lists all eleven with their enables.

The flow had treated every ``sg13g2_slgcp`` as a unit gate. ``CTS_UNIT_GATES`` in the flow settings
now names the 14 unit gates, and only those are moved to the clock entry, fixed there and given trunks.
The local gates stay where global placement put them::

    clock_gates: 14 unit gates, 11 local gates left in place
    [INFO CTS-0010]  Clock net "u_input.tx_clk" has 49 sinks.
    [INFO CTS-0010]  Clock net "u_output.pair_clk" has 37 sinks.

In idle-2 the CFN gate was enabled by ``msg_waiting_q``. A written message waits for a free
second-interleaver buffer through the whole idle gap, so that gate stayed open while idle and its own
tree of 17 buffers and its 40 registers cost 0.39 mW. Idle-3 takes the build start itself
(``start_now``) instead.

Results
-------

Each run went through ``make cts``, ``make check-idle-power`` and ``make check-strobe`` with
``CHECK_DB`` set to its ``cts.odb``. Power is at the slow corner with parasitics estimated from
placement. Cts-2 was built from the RTL of 42f0e3d, and the frozen RTL has 170 more
flip-flops, so its column differs in more than the gates. Idle-3::

    window         ns  sequential W  combinational W    clock W    macro W    cells W
    busy       139440    5.2600e-03       5.6700e-04 4.6300e-03 2.3900e-03 1.0410e-02
    idle        31854    5.3700e-04       2.9800e-05 1.5500e-03 1.0800e-05 2.1192e-03
    idle standard-cell power is 20.4% of busy (limit 15%), corner slow_1p08V_125C, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-2
     - idle-1
     - idle-2
     - idle-3
   * - Idle standard-cell power
     - 4.57 mW
     - 2.64 mW
     - 2.52 mW
     - 2.12 mW
   * - Busy standard-cell power
     - 13.01 mW
     - 11.01 mW
     - 10.81 mW
     - 10.41 mW
   * - Idle against busy (limit 15%)
     - 35.1%
     - 24.0%
     - 23.3%
     - 20.4%
   * - Registers clocked while idle on ``clk``
     - 492
     - 169
     - 111
     - 111
   * - Buffers on the ungated branch
     - 267
     - 184
     - 152
     - 147
   * - Mean insertion delay of the ``clk`` leaves, slow
     - 2.386 ns
     - 2.979 ns
     - 3.015 ns
     - 3.000 ns
   * - Instances
     - 69,943
     - 69,264
     - 69,394
     - 69,505
   * - Flip-flops, clock gates
     - 7,367, 14
     - 7,537, 22
     - 7,537, 25
     - 7,537, 25
   * - Setup WNS at 8.695 ns, slow
     - 0.072 ns
     - 0.383 ns
     - 0.387 ns
     - 0.191 ns
   * - Setup WNS at 8.333 ns, slow
     - -0.279 ns
     - 0.032 ns
     - 0.057 ns
     - -0.160 ns
   * - Hold WNS, slow and fast
     - 0.110, 0.048 ns
     - 0.105, 0.041 ns
     - 0.105, 0.045 ns
     - 0.083, 0.046 ns
   * - First spreader word after ``frm_strobe``
     - 4 cycles
     - 4 cycles
     - 4 cycles
     - 4 cycles

On the RTL of idle-3, ``signoff run`` with lock, design, bench and coverage passed all 16 testbench
runs (drain 2,408 cycles, first spreader word after 4 cycles) and gave 97.9% of lines and 96.3% of
branches covered.

The busy figure falls as well, because the word registers are no longer clocked in the quiet cycles of
the busy window, so the ratio falls less than the idle power.

At 8.333 ns, in idle-3, the enables from the ports keep 2.01 ns (``mac_tvalid`` to
``u_input.u_cg_spare_data``) and 3.54 ns (``enc_rx_valid`` to ``u_writer.u_cg_spare_data``) of setup
slack at the gate, with the input delays of the SDC's shares (4.167 and 2.917 ns). The ECO revision's
4.2 ns for the MAC takes 0.033 ns more. The other local enables start at registers and keep 3.08 ns or
more. In idle-3 ten endpoints of ``u_rm.g_engine[1].u_engine.stream_left_q`` miss 8.333 ns by up to
0.16 ns (TNS -0.994 ns). They are inside the engines, on no path of a local gate, and idle-2 met
8.333 ns with the same gates, so the miss is a placement outcome, not an effect of the gates.

What remains
------------

.. list-table::
   :header-rows: 1

   * - Group in idle-3, idle window
     - Instances
     - Idle power
   * - Buffers on the ungated ``clk`` branch, above every gate
     - 147
     - 1.47 mW
   * - Registers on the ungated ``clk`` branch
     - 111
     - 0.44 mW
   * - ``ring_clk`` registers and tree
     - 133
     - 0.12 mW
   * - Clock gates
     - 25
     - 0.03 mW
   * - Everything else
     - 69,089
     - 0.07 mW

The split comes from ``report_power -instances`` on the same activity and database. The limit at
10.41 mW busy is 1.56 mW.

The tree above the gates is now the main cost. The ungated registers sit 26 buffers below the root
(20 in cts-2), and more than half of the ungated buffers drive a single buffer. They are delay padding
that the tree builder adds to balance the ungated leaves against the trunks of the unit gates, which
reach their sinks 1.5 to 2 mm from the clock entry, and every one of them is a ``sg13g2_buf_8``. The
branch must still reach the MAC port on the west edge, the encoder corridor in the north-west and the
spreader port on the east edge, because the handshake registers stay beside their pins.

A copy of idle-1 built with ``sg13g2_buf_2`` and ``sg13g2_buf_4`` as tree buffers (the trunks kept
``sg13g2_buf_8``) gave 2.40 mW idle against 9.61 mW busy, 25.0%, because it saved more in the gated
trees than on the ungated branch. That setting was therefore not kept.

The limit needs a shorter ungated branch, not more local gates, since the remaining registers take only
0.44 mW. Two ways are open, and both change the clock plan, so they need a review of their own.
The unit gates could stand at the root of their own trees near their sinks, as the local gates do, so
that the ungated leaves need no padding to match long trunks. Or the ungated registers could be given
an earlier clock than the gated ones on purpose, with the hold and setup of the paths between them
repaired, which removes most of the padding.

Second attempt: one delay chain ahead of the ungated branch (idle-4)
--------------------------------------------------------------------

The first attempt left the clock tree above the gates as the main cost, and the split above read most of
its 147 buffers as delay padding. Idle-4 tested that reading. Before the tree was built, the 122 ungated
sinks of ``clk`` (the 111 registers and the 11 local gates) were moved behind a chain of three
``sg13g2_dlygate4sd3_1`` cells beside the clock pin, about 1.6 ns at the slow corner, so that the tree
builder would need less padding on that branch. Both runs below used the flow of 84dddb0 on the RTL of
feb7ecf, took ``place.odb`` of the same run, and were measured after the tree with ``make
check-idle-power``.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-6 (no chain)
     - idle-4 (chain)
   * - Idle standard-cell power
     - 2.23 mW
     - 2.37 mW
   * - Busy standard-cell power
     - 10.51 mW
     - 10.71 mW
   * - Idle against busy (limit 15%)
     - 21.2%
     - 22.1%
   * - Clock power while idle
     - 1.67 mW
     - 1.80 mW
   * - Mean leaf arrival of the SRAMs' gates, slow
     - 3.0 ns
     - 4.6 ns

The chain made things worse, and the tree builder's own log shows why::

    [INFO CTS-0011]  Clock net "clk_ungated_regs" for registers has 111 sinks.
    [INFO CTS-0018]     Created 67 clock buffers.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 11.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 94 delay buffers

The ungated registers sit in every corner of the core (the frame sequencer and the BIST port near the
clock entry, the MAC port on the west edge, the spreader port and the ring node on the east edge), so
their tree needs a repeater every 100 um of its 2 mm span whatever delay stands ahead of it. The added
delay then put that branch last, and the latency balancer padded the unit gates' inputs, which stay
clocked while idle. Padding is therefore not what limits the idle power: the span of the ungated
branch is. The chain is not kept.

A further attempt would have to shorten that span, either by gathering the ungated registers that need
not stand at their ports, or by driving the far ones from a trunk of few, widely spaced buffers, and it
changes the clock plan again.

Third attempt: fewer registers on the ungated branch (idle-5)
--------------------------------------------------------------

Idle-3 left 111 registers and 11 local gates on the ungated ``clk``, spread from the MAC port on the
west edge to the spreader port on the east edge. Most of them only have to see a transfer while their
unit's gate is open anyway. Idle-5 keeps on ``clk`` only the registers that a transfer or an event can
reach while every gate is closed, and the gate enables themselves. The others run on their unit's gate,
whose ``busy`` term is widened so that the gate is open in every cycle in which they can change. The
change came after the RTL freeze, with this record as its reason. Port behaviour is unchanged.

The 111 registers of idle-3, read from the synthesized netlist (one register of the frame sequencer
is ``u_output.fetch_active_q``, which synthesis merged with ``output_clock_en_q``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers on ``clk`` in idle-3
     - Count
     - Idle-5
   * - ``u_frame_seq``
     - reset synchronizers, ``frm_strobe_q``, ``frm_cfn_q``, buffer states, message, build, preload and
       send commands, status events, eight gate enables
     - 46
     - stay, because the strobe and the MAC header arrive with every gate closed
   * - ``u_input``
     - ``ready_q``, ``head_valid_q``, ``spare_valid_q``, ``header_phase_q``, ``accepted_q``
     - 5
     - stay, MAC handshake
   * - ``u_input``
     - ``tx_valid_q``, ``tx_spare_valid_q``, ``marker_sent_q``, ``format_q``
     - 4
     - move to ``u_cg_input``
   * - ``u_writer``
     - ``ready_q``, ``head_valid_q``, ``spare_valid_q``, ``written_q``, ``marker_wait_q``
     - 5
     - stay, because ``enc_rx_ready`` is high while idle
   * - ``u_il1``
     - ``clock_en_q``, ``stage_q``, ``stage_macro_q``, ``valid_q``, ``valid_macro_q``
     - 16
     - stay, gate enables and the read return of an aborted build
   * - ``u_il2``
     - ``ram_clock_en_q``
     - 2
     - stay, gate enables
   * - ``u_il2``
     - ``read_buffer_pipe_q``
     - 2
     - move to ``u_cg_output``
   * - ``u_output``
     - ``spr_valid_q``, ``cur_active_q``, ``cur_buffer_q``, ``live_q``, ``init_q``, ``take_toggle_q``,
       ``frame_sent_q``, ``fetch_buffer_q``, ``fetch_init_q``, ``fetch_first_q``, ``preload_done_q``
     - 16
     - move to ``u_cg_output``
   * - ``u_ring``
     - request synchronizer, ``load_count_q``, ``ack_toggle_q``, ``reg_request_q``, ``request_stale_q``
     - 7
     - stay, receiving side of the ring crossing
   * - ``u_bist``
     - ``bist_en_q``, ``mode_second_q``, ``mode_third_q``, ``mode_after_q``, ``func_block_q``,
       ``ignore_q``
     - 8
     - stay, BIST entry

Of the eleven local gates, ``u_input.u_cg_tx_data``, ``u_input.u_cg_tx_spare_data``,
``u_input.u_cg_allow``, ``u_output.u_cg_spr_data``, ``u_output.u_cg_format`` and
``u_ring.u_cg_xfer_rdata`` go, and their registers run on the unit gate (the ring response on
``u_cg_config``). The MAC and encoder return words and the CFN registers keep their five local gates.
The specification (Clocks, resets and modes) lists the 89 registers that stay and the new enable terms.

The enables were checked in two ways. Each added term is argued in the code from the load conditions
of the registers that moved. The testbench was also built with the frozen RTL and the new RTL side by
side, driving the ports from the new one and comparing every output on every edge. All twelve runs
gave no difference, and a copy without ``cur_active_q`` in the output unit's ``busy`` was caught at once
(``spr_valid`` differed). A copy without the allowance term in the input unit's ``busy`` was not caught,
because the sequencer is never idle while the allowance counts. The term is kept so that the argument
holds without that property.

The first build (idle-5a) gave the input unit's enable register a reset value of 1, for the marker
block on the first edge after reset. Synthesis put an inverter behind that register, so the flow found
no register behind ``u_cg_input`` and left it 1 mm away in the west::

    clock_gates: u_cg_input.u_cell            moved   1460.0 um, enable none found, enable left in place

Idle-5 takes that enable from a register without reset, which is high when the reset ends because the
marker still to send keeps the unit busy. The marker still rises on the third edge after ``rst_n``.

Results
~~~~~~~

Idle-5 is the RTL of f9d029d through ``make cts`` in its own build folder, with ``make
check-idle-power`` and ``make check-strobe`` on its ``cts.odb``::

    window         ns  sequential W  combinational W    clock W    macro W    cells W
    busy       139440    5.3800e-03       5.7100e-04 4.5900e-03 2.3900e-03 1.0510e-02
    idle        31854    4.5100e-04       2.9600e-05 1.3900e-03 1.0800e-05 1.8792e-03
    idle standard-cell power is 17.9% of busy (limit 15%), corner slow_1p08V_125C, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - idle-3
     - cts-6
     - idle-5
   * - Idle standard-cell power
     - 2.12 mW
     - 2.23 mW
     - 1.88 mW
   * - Busy standard-cell power
     - 10.41 mW
     - 10.51 mW
     - 10.51 mW
   * - Idle against busy (limit 15%)
     - 20.4%
     - 21.2%
     - 17.9%
   * - Clock power, idle and busy
     - 1.55, 4.63 mW
     - 1.67 mW idle
     - 1.39, 4.59 mW
   * - Registers on ``clk``
     - 111
     - 111
     - 89
   * - Clock gates on ``clk`` (unit and local)
     - 25
     - 25
     - 19
   * - Buffers on the ungated branch
     - 147
     - not recorded
     - 139
   * - Setup WNS at 8.695 ns, slow
     - 0.191 ns
     - not recorded
     - 0.236 ns
   * - Setup WNS at 8.333 ns, slow
     - -0.160 ns
     - not recorded
     - -0.115 ns
   * - Hold WNS, slow and fast
     - 0.083, 0.046 ns
     - not recorded
     - 0.121, 0.044 ns
   * - First spreader word after ``frm_strobe``
     - 4 cycles
     - 4 cycles
     - 4 cycles

Idle-5 has 69,537 instances, 7,538 flip-flops and 19 clock gates. At 8.333 ns ten endpoints of
``u_rm.g_engine[0].u_engine.threshold_q`` miss by up to 0.115 ns (TNS -0.372 ns), inside the engines and
on no path of a gate. The gate enables keep 1.27 ns at 8.333 ns. Idle-5a, with the remote enable, gave
17.8%.

On the RTL of f9d029d, ``signoff run`` with lock, design, bench and coverage passed all 16 testbench
runs (drain 2,408 cycles, first spreader word after 4 cycles) and gave 97.9% of lines and 96.5% of
branches covered. The cases of the design review's finding 2 were already in the testbench: ready held
high over many cycles and in fixed patterns (``backpressure``), each reset alone in mid-traffic
(``resets`` and ``encreset``), and an access in the first cycle after each reset (a ring read in the
first ring cycle after a ring reset, a ring read at once after a core reset, and a MAC header and
encoder words offered while the core reset ends). No case was added.

What limits it
~~~~~~~~~~~~~~

The target is still missed. The limit at 10.51 mW busy is 1.58 mW. The split of the idle window, from
``report_power -instances`` on the same activity:

.. list-table::
   :header-rows: 1

   * - Group in idle-5, idle window
     - Instances
     - Idle power
   * - Delay buffers of the latency balancer on the ungated branch
     - 83
     - 0.71 mW
   * - Other buffers on the ungated branch
     - 56
     - 0.61 mW
   * - Registers on ``clk``
     - 89
     - 0.19 mW
   * - Clock gates
     - 19
     - 0.02 mW
   * - Everything else, ``ring_clk`` included
     - 69,290
     - 0.34 mW

The branch lost its east end, because no register of the output unit, the second interleaver or the
ring response stands on it any more. It still reaches the MAC port on the west edge, the encoder return
port in the north-west corner and the ring node in the south-west. Those registers must stay, so RTL
alone cannot shorten the branch further. Most of its cost is now latency padding. All 83 delay buffers
that the tree builder inserted for clock ``clk`` are on the ungated side: 19 form one chain ahead of the
89 registers, and 64 stand ahead of the unit and local gates, where they balance the gates' short trunks
against the long ones and stay clocked while every gate is closed. Padding placed behind each gate, in
its trunk, would be off while idle and would save up to 0.6 mW, which is enough for the target. So
would a tree for the ungated group alone, placed together near the clock entry, with the frame
sequencer, the BIST mode pipeline and the gate enables already there. Both are flow work and were not
tried here.

``make check-four-state`` on idle-5 passed, with all eight control outputs known after reset. Its
self-test had tied the D input of ``spr_valid_q`` to X, which a closed output gate never loads in an
idle run, so the self-test was not caught. It now ties the register behind ``enc_rx_ready``, which is
on the ungated clock, and is caught::

    four_state_sim: [  10.4 s] self-test: unknown enc_rx_ready caught (exit 1)

``make check-scan`` on idle-5 shifted all nine chains, and ``signoff run`` with mutants on the RTL
caught 29 of 30 mutants over all modules and 19 of 20 in control logic (the survivors are in the
engines' busy and abort logic, not in the changed code).

Not checked: routing, extraction, gate-level simulation, the equivalence and crossing checks of the
sign-off. The review that finding 2 of the design review needs for this change is given below.
``make clock-report`` on idle-5 gave a spread of 0.788 ns over the 560 port registers, with
the writer's head gate earliest, as in the routed runs, and three first-interleaver macros and one
second-interleaver macro with a clock lead under 0.5 ns. No earlier run at this stage has that report
to compare with.

Review of the change
~~~~~~~~~~~~~~~~~~~~

The change was reviewed as the design review asks for a change of the clock plan, and its findings
are rows 20 to 22 of the design review. No functional fault was found. With a paced spreader
(medium), the output gate stays open for the whole send of a frame, because ``cur_active_q`` holds
``busy`` high until the last pair is taken. In run ``test=sf`` (spreader ready 2%) that gave 10.85 M
register clock edges over 46,170 cycles of sending, against 2.53 M before the change. The idle window
of the workload starts after the last transfer, so the 17.9% above does not see it. This is a weakness
of idle-5, estimated at about 0.4 mW and not measured. An encoder that holds ``enc_tx_ready`` low
after a core reset (low) keeps ``u_cg_input`` open until it takes the marker. Neither is fixed, and
the workload variant and the encoder run that would measure them have not been run. The documents
were corrected where they contradicted the RTL.

The rule of finding 2 is now checked by ``make check-gates``. It builds the testbench with a checker
bound to the frame sequencer, which fails on a transfer on ``enc_tx`` or ``spr`` in a cycle in which
that unit's enable is low, and on a change of an ``enc_tx`` or ``spr`` port register after such a
cycle. The binding stays out of the sign-off bench, whose design check rejects it::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/roller_tcmux_tb.sv:106 bind tcmux_frame_seq

On a copy of the RTL without ``cur_active_q`` in the output unit's ``busy``, every one of the twelve
runs failed at its first word pair, for example::

    fail run/test=workload: BENCH FAIL: spr transfer at 183198.6 ns with u_cg_output closed, after: [tb] strobe for cfn 0 (frame 0 of the case) at 183160.5 ns

The self-test of ``make check-gates`` repeats that case. On the RTL of this record all twelve runs
pass with the checker. The check of port register changes has not been seen to fail, because no bad
input was tried for it. ``signoff run`` with lock, design and bench on this RTL, with the checker
outside the bench, passed all 16 testbench runs (drain 2,408 cycles, first spreader word after 4
cycles).

On the routed database
----------------------

On route-4's final netlist, with extracted parasitics, ``make check-idle-power`` gives 22.5% (2.54 mW
idle against 11.31 mW busy, of which 1.97 mW idle is clock power). Routing adds about a point to the
21.2% of the same tree before routing (cts-6).

What was not checked
--------------------

No database was routed, so no figure uses extracted parasitics. ``make clock-report`` and the sign-off
checks on the layout (clocks and port skew, crossings, equivalence, electrical, gate-level simulation)
were not run on these databases, so the port skew of the registers behind the local gates is not
confirmed. ``make check-scan`` was not run. In idle-1 and idle-2 two buffers of the ``u_cg_output``
trunk drove 16 pins against the fanout limit of 8, which idle-3 does not show. The BIST enable of one
SRAM still misses the slew limit after the tree (``u_il2.u_ram1.u_macro/A_BIST_MEN`` by 0.09 ns in
idle-3, ``u_il1.u_ram3`` by 0.02 ns in cts-2). The SRAM macros are left out of the power figures.

The third attempt routed (route-6)
----------------------------------

Route-6 is the first routed run of the third attempt's RTL (f9d029d), built by ``make signoff`` from a
clean checkout of 1bb7ac7. ``make check-idle-power`` on its final database, with extracted parasitics,
gives 19.4% against 15%: it fails. The ECO revision's final database (round 2 on route-6) gives 19.4%
as well (5.39 mW sequential, 0.76 mW combinational, 5.30 mW clock in the busy window; 0.45, 0.04 and
1.72 mW idle). The third attempt's 17.9% after the tree (idle-5) rose by 1.5 points with routing, as
the first attempts' figures rose by about a point. Clock power is 78% of what stays on while idle.
The sign-off's clock check passes the typical clock slew and fails the port register skew on scan chain
ends, which does not bear on this figure (runs/base_closure.rst). The three attempts are the ones this
record lists; the row stays in ``signoff/pending`` with this figure and the limit named there.

Route-8
-------

Route-8, the next ``make signoff`` from a clean checkout (293579a, the same RTL, with the new scan stitch
and SRAM chains), gives 19.4% on its final database with extracted parasitics (``make
check-idle-power``, run by ``make signoff``), and the ECO revision's final database (round 2 on route-8)
gives 19.4% as well. The flow changes since route-6 moved neither figure. The row stays pending with the three
attempts above.

Route-9
-------

Route-9 (``make signoff`` from a clean checkout of c118467, the same RTL and tree, with the ECO stage's
macro pin repair) gives 19.4% on the base's final database and 19.4% on the ECO revision's (round 2 on
route-9), each with extracted parasitics, and each self-test (the busy window's activity given as the
idle window's, 100.0%) was caught. The row stays pending with the three attempts above.

Paced spreader and stalled encoder on route-9 (paced-1, encreset-1)
-------------------------------------------------------------------

The workload holds every ready high, so its idle window begins only after the spreader has taken the
whole frame. In connected mode the spreader takes one word pair per word time of the frame's spreading
factor, and on the RTL of f9d029d ``cur_active_q`` holds ``busy`` high until the last pair is taken, so
``u_cg_output`` stays open for the whole send (design review, finding 20). After a core reset the marker
waits in ``tx_valid_q`` from the third edge, and ``u_cg_input`` stays open for as long as the encoder
holds ``enc_tx_ready`` low (finding 21). Neither case had been measured. ``make check-paced-power``
measures both as the idle power check measures its idle window, on the same database, with the same
extraction rules, corner and busy window.

Windows
~~~~~~~

The testbench is not edited. ``tests/paced_power.sv`` is bound into it in place of the workload dump,
dumps the block around its window and sets the agents' own traffic variables. The spreader model takes
its ready from a 16-cycle pattern or from a percentage drawn every cycle, so neither can pace a word time
of 1,917 cycles (64 chips at SF 4, 16.667 us). The wrapper sets ``u_spreader.ready_percent`` to 100 for
one cycle in every word time and to 0 in the others, which makes ``spr_ready`` exact. The model still
counts every take from its own ready and checks that a waiting pair does not change. A force on
``spr_ready`` was not used, because the model would then count takes from a ready that the block does not
see.

.. list-table::
   :header-rows: 1

   * - Window
     - paced-1
     - encreset-1
   * - Testbench run
     - ``test=workload``
     - ``test=encreset``
   * - Traffic in the window
     - spreader ready one cycle in 1,917 from the third strobe (frame cfn 2, SF 4 on two DPDCHs)
     - ``enc_tx_ready`` held low from the run's core reset
   * - Start
     - 2,875 cycles after the strobe (556,022 ns)
     - 300 cycles after the release (9,496 ns)
   * - Length
     - 38,340 cycles (20 word times, 333.4 us)
     - 1,500 cycles (13.0 us)
   * - Word pairs taken
     - 20
     - 0
   * - Gates open
     - ``u_cg_output`` in all 38,340 cycles, ``u_il2.u_cg_ram0`` in 360
     - ``u_cg_input`` in all 1,500 cycles

The workload checks for an idle gap just before its third strobe, which a paced frame 0 or 1 would
remove, so frame cfn 2 is the first frame that can be paced. Every MAC message of the case has been
accepted before that strobe, so the block only sends in the window. The testbench fails a frame that is
not sent 40,000 cycles after its period, and a paced frame needs 600 word times. The wrapper therefore
returns the spreader to full rate at the end of the window, and the remaining 578 pairs are sent in about
11,500 cycles. In the same way the encreset run fails when the marker is not taken within 2,000 cycles of
the release, so the window ends 1,800 cycles after the release and the wrapper then releases
``enc_tx_ready``. The block has taken the rest of the cut coded block by the 29th cycle after the release,
well before the window. The encreset run also sets ``quiet_inputs``, as the workload does, to hold
``frm_cfn`` and the ring's idle bytes still.

Both runs go on to the end of their sequence, so the script requires BENCH PASS and not only a clean run
up to the end of the window. The frame checker has thus compared every pair of the paced frame with the
model. The script fails, giving the reason, when:

- a run fails, or ends without printing its window bounds and closing line
- the window does not hold exactly the clock edges that were asked for
- the spreader takes a number of pairs other than one per 1,917 cycles of the window (none in
  encreset-1)
- a transfer happens on the MAC or either encoder stream, ``frm_strobe`` is high or ``rst_n`` is low
- an input port other than ``clk``, ``ring_clk`` and, while paced, ``spr_ready`` toggles
- a clock gate opens other than ``u_cg_output`` and the second-interleaver macro gates (paced) or
  ``u_cg_input`` (encreset), which catches a build, MAC or encoder words and ring writes through their
  gates
- in encreset-1, ``enc_tx_valid`` is not high with ``enc_tx_ready`` low on every edge
- a file is missing, a dump line cannot be read, or a power table is missing or not fully annotated

The self-test breaks one window of each kind and was caught on both::

    self-test: paced_broken caught (paced_broken window: the spreader took 41 word pairs where the pacing implies 20)
    self-test: encreset_broken caught (encreset_broken window: 21 transfers on enc_rx; 34 input port bits toggle, for example enc_rx_data[0], enc_rx_data[10], enc_rx_data[11], enc_rx_data[12], enc_rx_data[13]; u_cg_il1, u_writer.u_cg_head_data, u_writer.u_cg_spare_data opened)

The first paces at half the word time, and the second starts the encoder window 8 cycles after the
release, over the cut coded block.

Results
~~~~~~~

You run the check with the database's commit exported as the bench root, for example::

    git archive c118467 | tar -x -C BENCH
    make check-paced-power CHECK_DB=FLOW/final.odb CHECK_BENCH=BENCH CHECK_DIR=CHECKS

Paced-1 and encreset-1 are one such run, with the check of 033bc14, on route-9's base final database.
The busy window comes from the workload run that the idle power check keeps in ``CHECKS/workload``. That
run was made again here and gave exactly the released busy groups. The check ends with ``paced_power:
FAIL`` (exit 1)::

    window          ns  sequential W  combinational W    clock W    macro W    cells W
    busy        139440    5.3900e-03       7.6900e-04 5.2900e-03 2.3900e-03 1.1410e-02
    paced       333404    1.2900e-03       4.2000e-05 2.3500e-03 1.0800e-05 3.6792e-03
    encreset     13044    3.9900e-03       3.6900e-05 4.7000e-03 1.0800e-05 8.7292e-03
    paced standard-cell power is 32.2% of busy (limit 15%), 38340 cycles, 20 word pairs taken
    encreset standard-cell power is 76.5% of busy (limit 15%), 1500 cycles, 0 word pairs taken

.. list-table::
   :header-rows: 1

   * - Figure
     - busy
     - idle (route-9)
     - paced-1
     - encreset-1
   * - Window
     - 139,440 ns
     - 31,854 ns
     - 333,404 ns
     - 13,044 ns
   * - Sequential
     - 5.39 mW
     - 0.45 mW
     - 1.29 mW
     - 3.99 mW
   * - Combinational
     - 0.77 mW
     - 0.04 mW
     - 0.04 mW
     - 0.04 mW
   * - Clock
     - 5.29 mW
     - 1.73 mW
     - 2.35 mW
     - 4.70 mW
   * - Macro (left out)
     - 2.39 mW
     - 0.01 mW
     - 0.01 mW
     - 0.01 mW
   * - Standard cells
     - 11.41 mW
     - 2.21 mW
     - 3.68 mW
     - 8.73 mW
   * - Against busy (limit 15%)
     - 100%
     - 19.4%
     - 32.2%
     - 76.5%

The paced send costs 1.47 mW more than the idle window, 0.84 mW in the registers behind ``u_cg_output``
and 0.62 mW in its tree, because both are clocked in every cycle of the send. The design review estimated
about 0.4 mW for those registers alone, half of what they take. In connected mode every frame is sent at
the air rate until the next strobe, so the idle window of the workload never occurs there and 32.2% is
the figure that applies. The limit at 11.41 mW busy is 1.71 mW.

The stalled encoder costs 6.52 mW more than the idle window (3.54 mW in registers, 2.97 mW in the clock
tree), because all 895 registers behind ``u_cg_input`` are clocked in every cycle. It lasts for as long
as the encoder holds ``enc_tx_ready`` low after a core reset, and the data is not affected.

What was not checked
~~~~~~~~~~~~~~~~~~~~

Only SF 4 on two DPDCHs was paced, over 20 of the frame's 600 word times. Other spreading factors and a
send during which the next message arrives and is built were not simulated. The encoder window covers
1,500 cycles of a stall, which the testbench limits to 2,000 cycles, and a longer stall was not simulated,
although every cycle of the window is alike. The ECO revision's database was not measured. As in the idle
power check, the activity comes from a simulation without delays, so glitches are not counted, and the
SRAM macros are left out. The fix that finding 20 proposes was not tried.

Fourth attempt: the clock tree built for idle power (idle-6)
------------------------------------------------------------

Idle-5's split put 1.32 of its 1.88 mW idle in the buffers of the ungated side of the tree: 83 delay
buffers that the latency balancer had put ahead of the unit gates and in one chain ahead of the ungated
registers, and 56 other ``sg13g2_buf_8`` of the branch. Both are an outcome of letting the tree builder
balance the whole of ``clk`` at once. Idle-6 builds the tree in parts (specification, Clock tree): the unit
gates hang directly on the root, the 89 ungated registers, the local gates and ``u_cg_output`` get a
branch of their own with one ``sg13g2_buf_8`` per 800 um, the tree builder builds each leaf tree alone,
and the flow balances the groups with delay cells behind each unit gate and at each free tap. The paced
spreader of paced-1 also needed the output unit's gate to open for each word pair, which the RTL now
does (5b8c4d8), so every build below is on that RTL.

Each build is ``make cts`` on the same placement of the new RTL, judged with ``make check-idle-power`` and
``make clock-report`` on its ``cts.odb``, with parasitics estimated from placement. The design review and
the specification name the tree databases cts1 to cts7: idle-6a is cts1, idle-6b cts3, idle-6c cts4,
idle-6d cts5, idle-6 cts6, and the build after idle-6 is cts7.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Idle, busy (mW)
     - Idle share
     - Note
   * - idle-6a
     - first build of the parts
     - 1.18, 9.81
     - 12.0%
     - ``ring_clk`` left without a tree (not a tree root), free taps 0.2 ns late
   * - idle-6b
     - ``ring_clk`` built, SRAM chains from each gate with their own delay
     - 1.30, 10.01
     - 13.0%
     - leads 1.12 to 1.23 ns
   * - idle-6c
     - free trees sized down (0.185 ns at the slow corner), a small buffer ending each tap's delay
     - 0.99, 9.61
     - 10.3%
     - typical clock slew 0.120 ns estimated
   * - idle-6d
     - free trees sized to 0.09 ns, registers on upper clock nets buffered beyond 100 um
     - 1.03, 9.71
     - 10.6%
     - typical clock slew 0.062 ns estimated
   * - idle-6
     - ``u_cg_output`` beside its unit instead of at the root
     - 1.05, 9.71
     - 10.8%
     - ``spr_ready`` to the gate keeps 2.4 ns at 8.333 ns, against 0.75 ns at the root

A build between idle-6a and idle-6b tapped each SRAM chain on the gate's delay chain. The chain's first
buffer and wire then loaded a delay cell and moved the leaves of ``u_il2.u_ram0``'s gate from 2.63 to
3.16 ns, so each chain now starts on the gate's output ahead of the delay. A build after idle-6 delayed
``u_cg_output``'s region until the gate's clock pin came within 0.4 ns of the target, for the port
window. Route-9's sign-off counted 552 port registers where ``make clock-report`` counts 559 and does not
count clock gates, so that build was not kept.

The split of idle-6's idle window, from ``report_power -instances`` on the same activity:

.. list-table::
   :header-rows: 1

   * - Group in idle-6, idle window
     - Instances
     - idle-6b
     - idle-6
   * - Registers (89 ungated on ``clk``, the ``ring_clk`` registers, and the leakage of all)
     - 7,538
     - 0.454 mW
     - 0.450 mW
   * - Leaf trees below the free taps
     - 35
     - 0.355 mW
     - 0.200 mW
   * - Ungated branch, one ``sg13g2_buf_8`` per 800 um
     - 9, 10
     - 0.118 mW
     - 0.118 mW
   * - Delay at the free taps
     - 36, 35
     - 0.194 mW
     - 0.115 mW
   * - Root and gate drivers
     - 3
     - 0.055 mW
     - 0.059 mW
   * - ``ring_clk`` tree, clock gates and everything else
     - 62,000 or so
     - 0.14 mW
     - 0.12 mW

The limit at 9.71 mW busy is 1.46 mW, and idle-6 uses 1.05 mW. Busy power fell by 0.8 mW from idle-5's
10.51 mW, because the balancing delay behind the gates toggles only while its unit runs, so the share
fell less than the idle power.

Checks after the tree (idle-6):

.. list-table::
   :header-rows: 1

   * - Figure
     - idle-5
     - idle-6
   * - Setup WNS at 8.695 ns, 8.333 ns, slow
     - +0.236, -0.115 ns
     - +0.578, +0.227 ns
   * - Hold WNS, slow and fast
     - +0.121, +0.044 ns
     - +0.155, +0.049 ns
   * - Register leaves of ``clk``, slow
     - not recorded
     - 2.18 to 2.76 ns, mean 2.58 ns
   * - Unit gates' clock pins, slow
     - 0.69 to 2.19 ns (route-9's tree)
     - 0.37 ns
   * - Worst gate enable at 8.333 ns
     - 1.27 ns
     - 1.70 ns (``u_frame_seq.u_cg_cfn``), unit gates 4.8 ns
   * - SRAM clock leads
     - 4 of 7 under 0.5 ns
     - 7 of 7 in their windows, 1.14 to 1.24 ns
   * - Typical clock slew, estimated
     - not recorded
     - 0.060 ns
   * - Paced spreader (``make check-paced-power``)
     - not measured (route-9 routed: 32.2%)
     - 11.2%
   * - Stalled encoder after a core reset
     - not measured (route-9 routed: 76.5%)
     - 74.0%

The stalled encoder is still open (design review, finding 21). ``make check-paced-power`` judges the
paced send against the idle limit and prints the stalled encoder's figure without a limit, because it
lasts only while the encoder holds ``enc_tx_ready`` low after a core reset.

Routing added 1.5 points to idle-5's figure, and idle-6 leaves 4.2 points. On route-9 the sign-off's
extraction read clock slews up to 2.4 times the placement estimate (0.151 against 0.064 ns on
``u_input.format_q``), so the free trees are sized to 0.09 ns at the slow corner, about 0.06 ns typical.
These are figures after the tree. The routed figures of the same flow are those of route-10 below.

The fourth attempt routed (route-10, route-11)
----------------------------------------------

Route-10 is the flow of idle-6 (commit 97338b0 with the RTL of 5b8c4d8) through ``make route gds views``,
started from idle-6's placement. Route-11 is the flow after the design review of idle-6 (commit 23d2523),
which gives the estimates the fitted wire capacitance, shares the ungated branch's delay and balances each
free region on its parts, from synthesis in a build folder of its own. Both ran ``make check-idle-power``
and ``make check-paced-power`` on their final database with the released method and extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-9 (release 1.0)
     - route-10
     - route-11
   * - Idle, busy standard-cell power
     - 2.21, 11.41 mW
     - 1.21, 10.41 mW
     - 1.30, 10.41 mW
   * - Idle window (limit 15%)
     - 19.4%, fail
     - 11.6%, pass
     - 12.5%, pass
   * - Paced spreader (limit 15%)
     - 32.2%, fail
     - 11.9%, pass
     - 12.8%, pass
   * - Stalled encoder after a core reset (no limit)
     - 76.5%
     - 72.4%
     - 73.5%
   * - Clock power idle
     - 1.73 mW
     - 0.72 mW
     - 0.81 mW

Routing added 0.8 points to idle-6's 10.8% and 0.8 points to cts8's 11.7%, where it had added 1.5 points to
idle-5. The stalled encoder stays open (design review, finding 21): all 895 registers behind
``u_cg_input`` are clocked while the encoder holds ``enc_tx_ready`` low after a core reset. Route-11's
figure is the one of the flow as it stands; its ECO rounds and their own checks are recorded in the
closure records. Neither run is a ``make signoff`` from a clean checkout.

Release 1.1 (route-12)
----------------------

Route-12 is one ``make signoff`` from a clean checkout of 4ea61f2, which carries route-11's flow and RTL,
with an empty build folder. It ran ``make check-idle-power`` and ``make check-paced-power`` on the base,
on ECO round 1 and on the ECO revision, each with its self-test, and every one passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Base
     - Round 1
     - Revision
   * - Idle window
     - 15%
     - 12.5%
     - 12.5%
     - 12.5%
   * - Paced spreader at SF 4
     - 15%
     - 12.8%
     - 12.8%
     - 12.8%

The stalled encoder after a core reset reads 73.5%, printed without a limit, and stays open (design
review, finding 21). The figures equal route-11's. The idle power row left ``signoff/pending`` after
this run.

Release 1.2 candidate (route-15)
--------------------------------

Route-15 is one ``make signoff`` from a clean checkout of 70db208, which carries the parameter unit of
one adder, the smaller outline and the clock balance target taken after the shared delay. It ran ``make
check-idle-power`` and ``make check-paced-power`` on the base, on ECO round 1 and on the ECO revision,
each with its self-test, and every one passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Base
     - Round 1
     - Revision
   * - Idle window
     - 15%
     - 12.3%
     - 12.3%
     - 12.3%
   * - Paced spreader at SF 4
     - 15%
     - 12.7%
     - 12.7%
     - 12.7%

The stalled encoder after a core reset reads 77.0% (release 1.1: 73.5%), printed without a limit, and
stays open (design review, finding 21). Route-14's base gave the same 12.3% and 12.7%.

Release 1.2 (route-16)
----------------------

Route-16 is one ``make signoff`` from a clean checkout of 72ac804, route-15's commit with the ECO
stage's wire-step repair, which routes two nets again. It ran ``make check-idle-power`` and ``make
check-paced-power`` on the base, on ECO round 1 and on the ECO revision, each with its self-test, and
every one passed with route-15's figures: 12.3% in the idle window and 12.7% with the spreader paced at
SF 4 (limit 15%) on all three databases. The stalled encoder after a core reset reads 77.0%, printed
without a limit, and stays open (design review, finding 21).

Release 1.3, first candidate (route-17)
---------------------------------------

Route-17 is one ``make signoff`` of e0a3bb4, a new layout of the mended RTL, with a new bench workload:
its repeated frames now come from one uncoded channel, and its busy window (strobe 1 to the last
transfer, 142,892 ns) holds different traffic. ``make check-idle-power`` reads 13.2% and ``make
check-paced-power`` 13.6% (limit 15%) on the base, on round 1 and on the revision, each with its
self-test. The stalled encoder after a core reset reads 78.7%, printed without a limit.

.. code-block:: text

   window         ns  sequential W  combinational W    clock W    macro W    cells W
   busy       142892    5.0300e-03       7.5100e-04 4.1500e-03 2.2000e-03 9.9000e-03
   idle        28401    4.6000e-04       3.2400e-05 8.1600e-04 1.0800e-05 1.3092e-03
   idle standard-cell power is 13.2% of busy (limit 15%), corner slow_1p08V_125C

Route-16's 12.3% was measured on the old workload, so the two ratios differ in their busy windows as
well as in their layouts; no run measured the old workload on route-17.

Release 1.3 (route-22)
----------------------

Route-22 is one ``make signoff`` of adc0f42 (RTL 95508cf, the same as route-21's) on the same workload.
``make check-idle-power`` reads 12.6% and ``make check-paced-power`` 13.0% (limit 15%) on the base, on
round 1 and on the revision, each with its self-test. The stalled encoder after a core reset reads
78.3%, printed without a limit.

.. code-block:: text

   window         ns  sequential W  combinational W    clock W    macro W    cells W
   busy       142892    5.0300e-03       7.4900e-04 4.1100e-03 2.2000e-03 9.9000e-03
   idle        28401    4.6000e-04       3.2100e-05 7.5700e-04 1.0800e-05 1.2492e-03
   idle standard-cell power is 12.6% of busy (limit 15%), corner slow_1p08V_125C

The post-route ECO stage's four larger BIST and TFC flops leave the idle window as it was on route-21
to three figures (clock power 0.757 mW against 0.756 mW).

Release 1.3, third candidate (route-21)
---------------------------------------

Route-21 is one ``make signoff`` of a144a9f (RTL 95508cf) on the same workload. ``make
check-idle-power`` reads 12.6% and ``make check-paced-power`` 12.9% (limit 15%) on the base, on round 1
and on the revision, each with its self-test. The stalled encoder after a core reset reads 78.2%, printed
without a limit.

.. code-block:: text

   window         ns  sequential W  combinational W    clock W    macro W    cells W
   busy       142892    5.0300e-03       7.4900e-04 4.1100e-03 2.2000e-03 9.9000e-03
   idle        28401    4.6000e-04       3.2100e-05 7.5600e-04 1.0800e-05 1.2492e-03
   idle standard-cell power is 12.6% of busy (limit 15%), corner slow_1p08V_125C

Against route-18 the idle window's clock power fell from 0.769 to 0.756 mW with the new clock tree.

Release 1.3, second candidate (route-18)
----------------------------------------

Route-18 is one ``make signoff`` of 391d7d5 on the same workload. ``make check-idle-power`` reads 12.7%
and ``make check-paced-power`` 13.1% (limit 15%) on the base, on round 1 and on the revision, each with
its self-test. The stalled encoder after a core reset reads 78.8%, printed without a limit.

.. code-block:: text

   window         ns  sequential W  combinational W    clock W    macro W    cells W
   busy       142892    5.0300e-03       7.5600e-04 4.1300e-03 2.2000e-03 9.9000e-03
   idle        28401    4.6000e-04       3.2800e-05 7.6900e-04 1.0800e-05 1.2592e-03
   idle standard-cell power is 12.7% of busy (limit 15%), corner slow_1p08V_125C

Against route-17 the idle window's clock power fell from 0.816 to 0.769 mW with the new clock tree;
the busy window is the same to three figures.
