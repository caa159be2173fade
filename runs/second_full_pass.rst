Second full pass and the first timing ECO
=========================================

Runs cts-6, grt-7 and route-4 took the RTL of feb7ecf (the frozen RTL with the local clock gates)
through every stage to GDS and the hand-off views with the flow of 93ffe24, which has the fitted wire
capacitance and the freeze outline. The whole sign-off then ran on route-4 with ``--record``, from an
export of fd7f263, whose testbench starts each run in a process of its own and whose RTL, constraints
and sign-off configuration equal 93ffe24's. Runs eco-1 to eco-3 then took route-4's routed database
through three forms of the new ECO stage. Each flow ran from an export of its commit in a build folder of
its own, with 8 threads.

What the sign-off found on route-4
----------------------------------

The fitted wire capacitance closed most of route-2's failures. Setup and recovery now pass at every
corner, port skew passes, and the capacitance and slew misses fell from 201 and 1,257 pins to 14 and
60::

    OPEN  slack        37 of 39 items passed
          fail hold/func/slow_1p08V_125C: -0.011772 ns, u_bist.bm_q[22]$_DFF_PN0_/Q to
               u_il2.u_ram1.bist_bm_q[22]$_DFF_PN0_/D; 1 of 16327 endpoints miss
    OPEN  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 253.67 ps (at most 150), u_frame_seq.msg_cfn_q[5]$_DFFE_PN0P_/CLK;
               6 of 7537 pins over
    OPEN  electrical   4 of 19 items passed
          fail slew/func/slow_1p08V_125C: 60 pins over; worst _209134_/A 3.477 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 14 pins over; worst place21985/X 698.7 fF (at most 600)
          fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_1_0_0_trunk_u_cg_output_u_cell_net/X 16
    OPEN  antenna      0 of 1 items passed
          fail nets: 11 nets break an antenna rule: net21781 on Metal3 at
               u_il1.u_ram1.bist_din_q[11]$_DFF_PN0_/D (ratio 253.08, at most 200.00), ...

    figures: setup_slack_ns=0.23395 hold_slack_ns=-0.011772

Every other check that had finished passed: lock, design, size, structure, bench (16 of 16), crossings
(6 of 6), parasitics, placement, corners, equivalence, coverage, grid, exceptions, constrained, sdc,
power, gate-level simulation (24 of 24), macros, LVS (12 of 12), IR drop and mutants (28 of 30 and 19
of 20, see the verification document).

Causes
------

The clock slew misses are leaves of the tree. The tree builder clusters sparse registers into leaves
that span up to 0.8 mm, such as ``clknet_4_6_1_clk_regs`` on the ungated branch, whose eight pins lie
between (413, 690) and (729, 1,207) um, and four pins of the CFN gate's tree lie 280 um from their
buffer. The two fanout misses are the first buffers of the output unit's trunk, with 16 loads each.

The electrical misses are nets that the global-route estimate left within their limits and the
extraction did not, most of them on the BIST buses. The antenna nets are the BIST broadcast nets to the
SRAM wrappers, 1 to 1.5 mm long with 4 to 14 sinks. Two rounds of diodes after detailed routing left
them as they were, because their Metal3 alone breaks the cumulative ratio.

The hold miss is one BIST mask register by 12 ps.

The ECO stage
-------------

The flow now has a stage for timing ECOs on the routed database (``flow/eco.tcl``, ``make eco``). It
reads ``route.odb``, times it on its own extraction, and then:

#. buffers every input and output (from 12df4ec, after eco-1),
#. splits each clock leaf whose pins lie farther from their buffer than a set reach: the buffer moves
   to the middle of its nearest group of pins, and each other group gets a copy of the buffer on the
   same input net. Any clock net with more than eight loads is split the same way,
#. repairs slew, capacitance and fanout, and splits every wire over 800 um,
#. repairs setup with 0.05 ns of margin and hold with 0.05 ns and the scan controls free,
#. legalizes only the new, resized and moved cells, with every other cell locked,
#. routes, and repairs antennas in two rounds.

Three ways of routing the changes were tried on route-4's database:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage of
     - Routing after the repairs
     - Outcome
   * - (first try)
     - fd7f263
     - only the nets that the ECO changed
     - the detailed router stopped at once with DRT-1010 (unsupported non-orthogonal wire) on nets that
       the ECO had not touched, such as ``enc_tx_data[2]`` and ``bist_dout[1]``
   * - eco-1
     - a5ed23b
     - every signal wire dropped, global and detailed routing from fresh guides
     - 0 router markers, 3 antenna nets; sign-off figures below
   * - eco-2
     - 12df4ec
     - the changed nets and the 2,068 nets whose wires have an extension point (12 of the 13 nets
       named by DRT-1010 have one); port buffers and a reach of 250 um
     - 380,975 markers during the first pass and 736,060 after two, against 0 for a full route; stopped
   * - eco-3
     - e27abd0
     - as eco-1, with port buffers and a reach of 250 um
     - 0 router markers, 1 antenna net; sign-off figures below

The router misreads a turn followed by a wire extension in a routed database that it reads back, and
re-reading route-4 in eco-2 still gave it a layout it could not repair, so only the full route
completed here. The cause was later found in the extraction that the stage ran in its own session, and
the stage now routes only the changed nets (the run record "Incremental routing in the ECO stage"). Eco-1 split 32 clock nets with 36 copies at a reach of 150 um, added 506 buffers in 400
nets and 107 hold buffers, and changed 679 cells. Eco-3 added 191 port buffers, split 17 clock nets
with 24 copies and changed 847 cells. Their sign-off runs (``--only timing,antenna``) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - eco-1
     - eco-3
   * - Setup WNS at 8.695 ns, slow
     - +0.234 ns
     - -0.033 ns, 1 endpoint (``spr_ready`` to ``u_output.frame_sent_q[1]``)
     - -0.053 ns, 2 endpoints, the same path
   * - Hold WNS
     - -0.012 ns, 1 endpoint, slow
     - -0.089 ns slow, -0.063 ns fast, 13 endpoints at the fast corner, most at the TFC macro's
       address and data pins; ``enc_rx_ready`` misses output hold by 0.029 ns
     - +0.017 ns, none
   * - Clock slew at typical, worst
     - 254 ps, 6 pins over 150 ps
     - 119 ps, none over
     - 191 ps, 1 pin over (``u_tfc.u_ram.bist_din_q[20]``)
   * - Port register spread, slow
     - 0.397 ns (limit 0.5)
     - 0.527 ns, 6 of 553 over (``u_frame_seq.frm_cfn_q[4]``)
     - 0.478 ns, none over
   * - Slew, capacitance and fanout misses, slow
     - 60, 14 and 2 pins
     - 38, 1 and 0 pins
     - 39, 3 and 0 pins
   * - Ports without a buffer
     - 184
     - 183
     - 0
   * - Antenna nets
     - 11
     - 3
     - 1
   * - Router markers
     - 0
     - 0
     - 0

Eco-1 mended the clock slew, fanout and most antenna and capacitance misses, but the full route moved
every wire, so the repairs that it made on route-4's extraction no longer held: hold at the TFC macro
and one setup path missed, and the moved clock leaves put six port registers outside the spread. Eco-3
meets hold, port skew, fanout and port buffering, and leaves one clock pin, 39 slew and 3 capacitance
pins and one antenna net, but setup now misses by 0.053 ns on the ``spr_ready`` input, behind its new
port buffer. The full route still takes the timing that the repairs had won, so a second round of
repairs after it, or a route that keeps the old wires, is what the stage needs next.

Eco-3 has had only the timing and antenna checks, so fill still takes ``route.odb`` unless
``FILL_FROM = eco`` is given, and ``make route`` and ``make signoff`` rebuild route-4, the layout with a
full sign-off run.

Project checks on route-4
-------------------------

The project's own checks ran on route-4's final database (``CHECK_DB`` set to a copy of it), each with
its self-test, which failed on its broken input every time:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-scan``
     - pass, 9 of 9 chains shift (928 to 929 flip-flops, and 110 on ``ring_clk``)
   * - ``make check-four-state``
     - pass, no control output unknown after reset
   * - ``make check-strobe``
     - pass, first spreader word 4 cycles after ``frm_strobe`` (limit 6)
   * - ``make check-idle-power``
     - fail, 22.5% of busy (2.54 of 11.31 mW, extracted parasitics), limit 15%
   * - ``make clock-report``
     - clk leaves 3.119 to 4.104 ns, mean 3.515 ns; SRAM leads 0.174 to 0.789 ns, two of seven in the
       plan of 0.5 to 1 ns
   * - ``make check-floorplan`` on ``place.odb``
     - pass, 54.0%

The clock report's port figure (1.03 ns) also counts the clock pins of the local gates whose enables
come from ports, which lead their own leaves by 0.5 to 0.65 ns. The sign-off's port skew counts
registers only and reads 0.397 ns.

What was not checked
--------------------

The sign-off's DRC notes that density was not checked, and it read the SRAM macros as black boxes. The
ECO runs were judged by ``signoff run --only timing,antenna``, so no DRC, LVS, equivalence, gate-level
simulation, power or IR figure exists for them. Eco-3 has no DRC, LVS, equivalence,
gate-level, power or IR result, and the project's own checks did not run on it.
