Releases
========

A release of Roller-TCMUX is a commit from which one ``make signoff``, run in a clean checkout with
an empty build folder, builds both revisions to GDS and views and signs them off. The repository holds
no tag for either release, so each is named by its commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Closing run
     - Verdict
   * - 1.3, third candidate
     - a144a9f (RTL 95508cf)
     - route-21
     - not signed off: SIGNOFF FAIL on the base, on round 1 and on the ECO revision, because two BIST flop
       outputs load their routed wires beyond the cells' 0.3 pF limit (``electrical``), mended in the flow
       at ddcf0df; the drain goal (9,865 cycles against 2,500) is open; every own check passes
   * - 1.3, second candidate
     - 391d7d5 (RTL 391d7d5)
     - route-18
     - not signed off: SIGNOFF FAIL on the base, on round 1 and on the ECO revision, because scan chain 0
       ends on a synchronizer's first stage (``crossings``), mended in the flow at 2707bfc; the drain goal
       (9,865 cycles against 2,500) is open; every own check passes
   * - 1.3, first candidate
     - e0a3bb4 (RTL e0a3bb4)
     - route-17
     - not signed off: SIGNOFF OPEN on the base, on round 1 and on the ECO revision, with the drain goal
       (9,865 cycles against 2,500) the only open item; every own check passes with the SRAM lead
       windows derived again from route-17
   * - 1.2
     - 72ac804 (RTL 595a3c0)
     - route-16
     - signed off: SIGNOFF PASS on the base, on round 1 and on the ECO revision, every own check
       passes; ``signoff run --release`` PASS on the base and on the revision
   * - 1.2, first candidate
     - 70db208 (RTL 595a3c0)
     - route-15
     - not signed off: the base's DRC finds one Metal2 notch (M2.b), mended in 72ac804; every other
       check of the base and every own check passes
   * - 1.1
     - 4ea61f2 (RTL 5b8c4d8)
     - route-12
     - signed off: SIGNOFF PASS on the base, on round 1 and on the ECO revision, every own check passes
   * - 1.0
     - c118467 (RTL f9d029d)
     - route-9
     - not signed off: SIGNOFF PASS on both revisions, but idle power fails (19.4% against 15%)

``runs/signoff.csv`` holds route-21's figures under ``roller_tcmux``, ``roller_tcmux_eco_round1`` and
``roller_tcmux_eco``, written by its sign-offs with ``--record``. Route-18's figures are in the file at
d09813f, route-17's at b5082fb, route-16's (release 1.2) at 5a8c99b, route-12's (release 1.1) at 3c3612d, and all of them on
this page. Release 1.0's figures stand on this page and in the records of its runs.

Release 1.3, third candidate (route-21)
---------------------------------------

The third candidate's RTL (95508cf) puts the ring node's request synchronizer back behind the
synchronizer wrapper: ``u_req_sync`` is a ``tcmux_sync`` whose parameter ``RESET`` is 0, so that its two
flops keep no reset, as the reset hold of the second candidate needs. Its first stage is
``u_ring.u_req_sync.meta_q``. Item 7 of ``make check-defects`` (``tests/sync_wrappers.py``) fails where a
register that loads straight from another clock's register lies outside a synchronizer wrapper; it
fails on 391d7d5 (``u_ring.req_meta_q``) and passes on 95508cf, e0a3bb4 and 595a3c0. The flow at that
commit holds the scan stitcher's mend (2707bfc) and the reordered post-route ECO stage (269d350).

Route-20, one ``make signoff`` from a clean checkout of 95508cf at 8 threads from 14:51 UTC, stopped
after 50 min 36 s in the post-route ECO stage with ``invalid command name "NULL"``. The wire-step
search had named the net ``u_rm.u_param.store_channel_q\[0\]``, and reading the report's lines as Tcl
lists dropped the backslashes, so the database found no such net. a144a9f reads the report by pattern.

Route-21 is one ``make signoff`` from a clean checkout of a144a9f, at 8 threads on 15 cores, started at
16:07 UTC (``make signoff`` empties the build folder first). The base had its GDS at 17:08 and the two
rounds theirs by 17:29. The base's sign-off ended at 18:23, round 1's at 18:56 and the revision's at
19:22, after it waited 41 minutes at the memory gate. ``make signoff`` stopped after 3 h 15 min 0 s with exit
2 from the failed sign-offs. Memory peaked at 36.6 GB used of 47 GB (``free`` sampled every 60 s), at 18:23 with the eco-fix21 stage
running beside it.

The base's sign-off with ``--record`` gave SIGNOFF FAIL with 27 checks passing:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 295 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_bist.bm_q[20]$_DFF_PN0_/Q 352.6 fF
           (at most 300), u_bist.din_q[53]$_DFF_PN0_/Q 306.9 fF (at most 300)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_bist.bm_q[20]$_DFF_PN0_/Q 317.1 fF
           (at most 300)
           (the same two in mode shift)
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL roller_tcmux (not signed off): 27 passed; failed: electrical; open: goals

The two flops drive BIST mask and data bits to the macros over long routed wires. The flow's routed
database showed both before its ECO stage (0.35 and 0.31 pF), but that stage repaired only transition.
ddcf0df makes it also read the load of every standard-cell net that spans more than 200 um or has
more than 16 pins, and give a driver whose load passes 90% of its smallest Liberty limit a size up or a
buffer (``ECO_SLOW_NET_SPAN``). Run on route-21's routed database at 4 threads (run eco-fix21), the
stage read 3,543 loads, resized four flops to ``sg13g2_sdfrbpq_2`` (``bm_q[20]`` 0.3535 pF,
``din_q[53]`` 0.3079, ``u_tfc.u_ram.rdata_q[53]`` 0.2857 and ``sel_pipe3_q[1]`` 0.2735), treated the
three slow nets as before, and ended after 20 min 46 s with no router or antenna violation and no wire
step. On its filled database ``signoff run --only electrical,slack`` passed 19 of 19 and 39 of 39 (setup
+0.233 ns at 8.695 ns on the path from ``u_bist.func_block_q`` to ``config_clock_en_q``, +0.387 ns on
route-21's base; hold +0.126 ns). No round, GDS or whole sign-off of it ran, and no layout of ddcf0df
has a sign-off.

Every other check passed on the base, ``crossings`` among them: setup +0.387 ns at 8.695 ns (+0.212 ns
on the flow's extraction), hold +0.300 / +0.211 / +0.127 ns, port register skew 0.338 / 0.183 / 0.098
ns, typical clock slew 124.80 ps, IR drop 0.036% on VSS and 0.032% on VDD, 11.93 mW on the workload, DRC
clean in 4,208 s, LVS 12 of 12, gate level 24 of 24, coverage 98.2% of lines and 97.7% of branches,
mutants 93.3% (28 of 30) and 100% in the control logic. The two survivors are ``engines_busy`` stuck at
1, as before, and ``drain_cycles`` never reset in the multiplexer, whose equivalence proof did not
finish in its time beside the other checks (verification, section Mutants, gives both).

Round 1 resized 11 weak drivers and the resizer more cells (25 cells and 65 nets changed in all), from
-0.150 ns over 5 endpoints (engine loop, parameter unit and a clock-gate enable) to +0.089 ns at 8.333
ns on the flow's extraction. Its sign-off (``roller_tcmux_eco_round1``) gave SIGNOFF FAIL on
``electrical`` alone, with 28 checks passing: setup +0.288 ns, hold +0.305 / +0.212 / +0.127 ns, port
register skew 0.337 ns, IR drop 0.037% / 0.033%, 12.44 mW, DRC clean in 4,936 s, LVS 12 of 12. Round 2
changed no cell and 8 nets (+0.127 ns on the flow's extraction). The revision's sign-off (``roller_tcmux_eco``) gave SIGNOFF FAIL on ``electrical`` alone, with 28 checks passing and the drain goal open: setup +0.297 ns at 8.333 ns, hold +0.304 / +0.212 / +0.127 ns, port register skew 0.336 / 0.182 / 0.099 ns, clock slew 124.81 ps, IR drop 0.037% / 0.033%, 12.44 mW, DRC clean in 3,947 s, LVS 12 of 12, frozen items unchanged. ``make check-eco-allowance``
counted 34 cells added, resized or moved over both rounds (0.053% of 64,119).

Own checks on the base, on round 1 and on the revision all passed: floorplan, scan 9 of 9 chains,
four-state, strobe 4 cycles, drain 9,865 cycles, idle power 12.6%, paced spreader 12.9% (stalled encoder
78.2%, no limit), and ``make clock-report`` 7 of 7 leads (1.108 to 1.335 ns) within the windows of run
lead17, which came from route-17. ``signoff run --release`` was not run.

Release 1.3, second candidate (route-18)
----------------------------------------

The second candidate mends two defects of the first one's RTL (e0a3bb4) at the reset hold, each with a
check in ``make check-defects`` that fails on e0a3bb4 (verification, section Defect checks):

- ``func_block_q`` was cleared to 0 for the whole hold, so after a core reset released with ``bist_en``
  high, ``enc_rx_ready`` was high for three cycles and the marker's return was taken during BIST. It now
  loads ``bist_en`` during the hold (check ``reset_bist``).
- The table access registers had left the asynchronous reset, but the registers that decide whether they
  start an access had not (``reg_request_q`` of the ring node and ``reg_done_q`` of the configuration
  unit, and the core half of the ring crossing behind them). A core reset on the edge that starts a read
  of the TFC table could turn it into a write of another entry. The core half and ``reg_done_q`` are now
  cleared through the hold, and the request synchronizer has no reset (TFC reset cone check, extended to
  three register levels behind the table write registers).

Route-18 is one ``make signoff`` from a clean checkout of 391d7d5 with an empty build folder, at 8
threads on 15 cores, started at 05:44 UTC. The base had its GDS at 06:57 and the two ECO rounds theirs by
07:23. The base's sign-off ended at 08:08 and the revision's at 08:28. Round 1's sign-off waited 45
minutes at the memory gate and ended at 09:10, when ``make signoff`` stopped after 3 h 25 min 35 s with
exit 2 from the failed sign-offs. Memory peaked at 31.3 GB used of 47 GB (``free`` sampled every 60 s).

The base's sign-off with ``--record`` gave SIGNOFF FAIL with 27 checks passing:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 305 s
           fail synchroniser/u_ring.req_toggle_q: u_ring.req_toggle_q to u_ring.req_meta_q: stage 1 of 2
           (u_ring.req_meta_q) must feed one flip-flop of its own clock and nothing else, and feeds
           scan_out[0], u_ring.req_toggle_core
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL roller_tcmux (not signed off): 27 passed; failed: crossings; open: goals

391d7d5 wrote the request synchronizer's two flops in the ring node itself, without ``tcmux_sync``, so
that they keep no reset. The scan stitcher found a synchronizer's first stage only by the name
``meta_q``, did not see ``req_meta_q`` as one, and ended chain 0 on it. 2707bfc makes the stitcher also
take a flop whose D comes straight from a flop of another clock root as a first stage. On route-18's
unstitched global placement only chain 0 changes, which then ends on ``u_config.tfc_low_q[7]``. Route-18's
three databases carry the old chain, so every sign-off of route-18 fails ``crossings``.

Every other check passed on the base: setup +0.518 ns at 8.695 ns (+0.290 ns on the flow's extraction),
hold +0.301 / +0.186 / +0.114 ns, port register skew 0.281 / 0.181 / 0.129 ns, typical clock slew
127.96 ps, IR drop 0.033% on VSS and 0.025% on VDD, 11.95 mW on the workload, DRC clean in 3,977 s, LVS
12 of 12, gate level 24 of 24, coverage 98.2% of lines and 97.7% of branches, mutants 96.7% and 100% in
the control logic. The one mutant survivor is ``engines_busy`` stuck at 1, as before.

Round 1 resized 2 weak drivers and the resizer more cells (13 cells and 38 nets changed in all), from
-0.072 ns over 2 endpoints in the engine loop to +0.011 ns at 8.333 ns on the flow's extraction. Its
sign-off (``roller_tcmux_eco_round1``) gave SIGNOFF FAIL on ``crossings`` alone, with 28 checks passing:
setup +0.225 ns, hold +0.301 / +0.186 / +0.113 ns, port register skew 0.281 ns, IR drop 0.034% /
0.026%, 12.46 mW, DRC clean in 3,908 s, LVS 12 of 12.
Round 2 changed 2 cells and 8 nets (+0.083 ns on the flow's extraction). The revision's sign-off
(``roller_tcmux_eco``) gave SIGNOFF FAIL on ``crossings`` alone, with 28 checks passing and the drain goal
open: setup +0.203 ns at 8.333 ns, hold +0.300 / +0.186 / +0.113 ns, port register skew 0.281 / 0.181 /
0.129 ns, clock slew 120.48 ps, IR drop 0.034% / 0.026%, 12.46 mW, DRC clean in 3,670 s, LVS 12 of 12,
frozen items unchanged. ``make check-eco-allowance`` counted 18 cells added, resized or moved over both
rounds (0.028% of 64,158).

Own checks on the base, on round 1 and on the revision all passed: floorplan, scan 9 of 9 chains,
four-state, strobe 4 cycles, drain 9,865 cycles, idle power 12.7%, paced spreader 13.1% (stalled encoder
78.8%, no limit), and ``make clock-report`` 7 of 7 leads (1.149 to 1.291 ns) within the windows of run
lead17, which came from route-17. ``signoff run --release`` was not run.

Route-19 is ``make route gds`` from a clean checkout of 2707bfc at 8 threads, started at 08:48 UTC beside
route-18's last sign-off. It stopped after 45 min 34 s in the post-route ECO stage:

.. code-block:: text

   flow: net _018173_        slew 2.331 ns of 2.5074, _101038_ sg13g2_a22oi_1 has no larger size, sg13g2_buf_4 at its output
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 50 GRT-0703

The stage buffers a net near the cells' slew limit with ``insert_buffer`` before its setup repair, and
``repair_timing`` then stopped in the incremental global route. On route-18 the same repair ran (from
-0.13 ns at 8.695 ns) with no net to buffer. The ECO stage now buffers those nets after its setup and hold repairs. Run on route-19's routed
database as ``make build/flow/eco.odb`` in the same build folder (run eco-fix19), it repaired setup,
buffered the net, resized 10 drivers and buffered 2 macro outputs, and finished its incremental detailed
route with no violation and no wire step left, in 12 min 50 s. Fill, GDS, the rounds and every sign-off
of route-19 were not run.

.. list-table:: Release 1.3, second candidate (route-18) against the first (route-17)
   :header-rows: 1

   * - Figure
     - Limit
     - route-18 base
     - route-18 ECO revision
     - route-17 base
     - route-17 ECO revision
   * - Sign-off verdict
     - SIGNOFF PASS
     - FAIL on ``crossings``, 27 pass, drain goal open
     - FAIL on ``crossings``, 28 pass, drain goal open
     - OPEN, 28 pass, drain goal open
     - OPEN, 29 pass, drain goal open
   * - Setup (8.695 ns base, 8.333 ns revision)
     - no negative slack
     - +0.518 ns
     - +0.203 ns
     - +0.543 ns
     - +0.242 ns
   * - Hold, slow / typical / fast
     - no negative slack
     - +0.301 / +0.186 / +0.114 ns
     - +0.300 / +0.186 / +0.113 ns
     - +0.331 / +0.203 / +0.100 ns
     - +0.331 / +0.203 / +0.100 ns
   * - Port register skew, slow; clock slew, typical
     - 0.5 ns; 150 ps
     - 0.281 ns; 127.96 ps
     - 0.281 ns; 120.48 ps
     - 0.174 ns; 127.44 ps
     - 0.173 ns; 127.44 ps
   * - Cells after routing, fill aside; after synthesis
     - none; 1.5 times the plan
     - 64,158; 104,787
     - 64,159; the same netlist
     - 64,400; 105,561
     - 64,400; the same netlist
   * - IR drop, VSS / VDD; power on the workload
     - 3%; none
     - 0.033% / 0.025%; 11.95 mW
     - 0.034% / 0.026%; 12.46 mW
     - 0.029% / 0.025%; 12.02 mW
     - 0.030% / 0.026%; 12.53 mW
   * - Idle power, between frames / paced at SF 4
     - 15%
     - 12.7% / 13.1%
     - 12.7% / 13.1%
     - 13.2% / 13.6%
     - 13.2% / 13.6%
   * - DRC, LVS
     - clean
     - no marker in 3,977 s, 12 of 12
     - no marker in 3,670 s, 12 of 12
     - no marker in 4,184 s, 12 of 12
     - no marker in 4,870 s, 12 of 12

Release 1.3, first candidate (route-17)
---------------------------------------

Release 1.3 mends four defects of release 1.2's RTL (595a3c0), each with a check of its own in ``make
check-defects`` that fails on 595a3c0 (verification, section Defect checks):

- A clearing CTRL write took effect on the edge on which a header offered under ``mac_tready`` could be
  transferred, which left the message open with ENABLE low. The pending value now waits for
  ``mac_tready`` low as well (42cada9).
- The registers at the TFC macro's enables, address, data and BIST pins were cleared asynchronously by
  the core reset, inside the macro's window. A hold that follows the synchronized core reset through two
  flops (``tcmux_reset_hold``) now clears them on clock edges, and the input, configuration and table
  gates stay open while it does (42cada9).
- A strobe that found no frame set FRAME_MISSED while ENABLE was low (42cada9).
- A buffer that a strobe or the start of BIST cut was freed as cut while the output unit could still
  hand over its last pair with ``spr_last``. The buffer now waits in a Stop state for the output unit's
  answer (42cada9 for the strobe, e0a3bb4 for BIST).

The bench workload also changed (854f3ea, 1248b79): the locked testbench takes the drain over every
frame, and the workload ends with the frame that gives one engine the most input positions that the
bank allows, 9,865 cycles at two engines against the goal of 2,500. ``signoff/pending`` lists that
goal, so no sign-off of this release can read PASS.

Route-17 is one ``make signoff`` from a clean checkout of e0a3bb4 with an empty build folder, at 8
threads on 15 cores, started at 00:57 UTC. Three earlier starts of route-17 (on 42cada9, 854f3ea and
1248b79, from 00:11 UTC) were stopped in synthesis, placement and detailed routing when the workload
and the BIST cut changed, and left nothing that this record uses. The flow built the base to GDS and
views by 01:55 UTC and the two ECO rounds by about 02:30, and then ran the three sign-offs with
``--record`` and the own checks. ``make signoff`` ended at 04:24 UTC, after 3 h 27 min 39 s, with exit 2,
because ``make clock-report`` failed on all three databases (below). Memory peaked at 32.4 GB used of
47 GB (``free`` sampled every 60 s beside the run).

The base's sign-off with ``--record`` gave SIGNOFF OPEN with 28 checks passing, DRC clean in 4,184 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4184 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_drain_cycles: 9865 (at most 2500) [open: 9,865 cycles at two engines against 2,500: ...]
   SIGNOFF OPEN roller_tcmux (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Its other figures: setup +0.543 ns at 8.695 ns (+0.336 ns on the flow's extraction), hold +0.331 /
+0.203 / +0.100 ns, port register skew 0.174 / 0.112 / 0.083 ns, typical clock slew 127.44 ps, IR drop
0.029% on VSS and 0.025% on VDD, 12.02 mW on the workload, LVS 12 of 12, gate level 24 of 24, coverage
98.2% of lines and 97.7% of branches, mutants 93.3% (28 of 30, 2 proved equivalent) and 100% in the
control logic. The two survivors change nothing at a port: ``engines_busy`` stuck at 1, as before, and
the multiplexer's ``drain_cycles`` without a reset, which the configuration unit's DRAIN register, itself
reset, reads only after a build has loaded it. The lines that the bench leaves uncovered include the
Stop state's last-pair branches, which only ``make check-defects`` reaches.

Round 1 (``roller_tcmux_eco_round1``) resized 4 weak drivers and the resizer 7 more cells (11 resized,
7 moved, 33 nets), from -0.026 ns over 2 endpoints to +0.120 ns at 8.333 ns on the flow's extraction;
the wire-step search found one 0.175 um step in a clock trunk net after its route and routed it again.
Its sign-off gave SIGNOFF OPEN with 29 checks passing: setup +0.244 ns, hold +0.331 / +0.203 /
+0.100 ns, port register skew 0.174 ns, IR drop 0.030% / 0.026%, 12.53 mW, DRC clean in 4,360 s. Round
2 found no hold cell on a setup path to lighten and changed no cell (+0.125 ns on the flow's extraction).
The revision's sign-off (``roller_tcmux_eco``) gave SIGNOFF OPEN with 29 checks passing and the drain goal open: setup +0.242 ns at 8.333 ns, hold
+0.331 / +0.203 / +0.100 ns, port register skew 0.173 / 0.112 / 0.083 ns, clock slew 127.44 ps, IR drop 0.030% on VSS and 0.026% on VDD, 12.53 mW, DRC clean in 4,870 s, LVS 12 of 12, and the frozen
items unchanged against the base. It waited 32
minutes at the memory gate. ``make check-eco-allowance`` counted 18 cells added, resized or moved over
both rounds (0.028% of 64,400), with the frozen check passing on each round.

Own checks on the base, on round 1 and on the revision: floorplan (no failure), scan 9 of 9 chains,
four-state, strobe 4 cycles, drain 9,865 cycles, idle power 13.2% and paced spreader 13.6% (stalled
encoder 78.7%, no limit), each with its self-test. ``make clock-report`` failed on all three:

.. code-block:: text

   u_tfc.u_ram.u_macro    tfc_clk                 206      2.989      1.799    1.189   1.27 to 2.95  fail
   6 of 7 SRAM clock leads are within their windows.
   clock_report: FAIL, SRAM clock lead outside its window for u_tfc.u_ram.u_macro

The window came from route-14's slacks, where the TFC table's ``A_DIN[1]`` kept 0.115 ns of fast-corner
hold at a lead of 1.428 ns. Run lead17 derived the windows again (``make lead-windows``) from route-17's
round 2 on the sign-off's slow and fast extraction (``signoff run --only parasitics``): the TFC
table's window is now 1.06 to 2.58 ns, bounded by 0.114 ns of hold on ``A_DIN[42]`` at a lead of
1.210 ns, and the common window 1.06 to 2.43 ns (1efff40). ``make clock-report`` with these windows,
run from the main checkout on route-17's three databases, passes 7 of 7 on each (1.167 to 1.252 ns).
The windows rest on the slacks of the layout that they then check.

``signoff run --release`` was not run: it allows nothing open, and the drain goal is open.

.. list-table:: Release 1.3, first candidate (route-17) against release 1.2 (route-16)
   :header-rows: 1

   * - Figure
     - Limit
     - 1.3 candidate, base
     - 1.3 candidate, ECO revision
     - 1.2, base
     - 1.2, ECO revision
   * - Sign-off verdict
     - SIGNOFF PASS
     - OPEN, 28 checks pass, drain goal open
     - SIGNOFF OPEN with 29 checks passing and the drain goal open (round 1: OPEN, 29 pass)
     - PASS, 29 checks; ``--release`` PASS, 30
     - PASS, 30 checks; ``--release`` PASS, 31
   * - Worst-case frame drain at two engines
     - 2,500 cycles
     - 9,865 cycles
     - 9,865 cycles
     - 2,408 cycles over repeated frames only
     - the same
   * - Cells after routing, fill aside; after synthesis
     - none; 1.5 times the plan
     - 64,400; 105,561
     - 64,400; the same netlist
     - 64,166; 104,046
     - 64,167; the same netlist
   * - Setup (8.695 ns base, 8.333 ns revision)
     - no negative slack
     - +0.543 ns
     - +0.242 ns
     - +0.452 ns
     - +0.340 ns
   * - Hold, slow / typical / fast
     - no negative slack
     - +0.331 / +0.203 / +0.100 ns
     - +0.331 / +0.203 / +0.100 ns
     - +0.334 / +0.200 / +0.110 ns
     - +0.333 / +0.200 / +0.110 ns
   * - Port register skew, slow / typical / fast; clock slew, typical
     - 0.5 ns; 150 ps
     - 0.174 / 0.112 / 0.083 ns; 127.44 ps
     - 0.173 / 0.112 / 0.083 ns; 127.44 ps
     - 0.352 / 0.231 / 0.155 ns; 111.96 ps
     - 0.351 / 0.231 / 0.155 ns; 111.96 ps
   * - IR drop, VSS / VDD; power on the workload
     - 3%; none
     - 0.029% / 0.025%; 12.02 mW
     - 0.030% VSS, 0.026% VDD; 12.53 mW
     - 0.027% / 0.033%; 9.81 mW
     - 0.028% / 0.035%; 10.22 mW
   * - Idle power, between frames / spreader paced at SF 4
     - 15%
     - 13.2% / 13.6%
     - 13.2% / 13.6%
     - 12.3% / 12.7%
     - 12.3% / 12.7%
   * - ECO cells added, resized or moved
     - 5% of the base's
     - not applicable
     - 18 of 64,400 (0.028%)
     - not applicable
     - 53 of 64,166 (0.083%)
   * - DRC, LVS
     - clean
     - no marker in 4,184 s, 12 of 12
     - no marker (4,870 s), 12 of 12
     - no marker in 5,381 s, 12 of 12
     - no marker in 5,712 s, 12 of 12
   * - Coverage, lines / branches; mutants, all / control logic
     - 90%; 85% / 70%
     - 98.2% / 97.7%; 93.3% / 100%
     - the same
     - 98.4% / 97.8%; 96.7% / 100%
     - the same

The power and idle figures moved with the workload, whose busy window now holds uncoded repeated frames
and a different build; they are not a change of the layout's power.

Release 1.2 (route-16)
----------------------

Route-16 is one ``make signoff`` from a clean checkout of 72ac804 with an empty build folder, at
8 threads on 15 cores, started at 09:11 UTC. 72ac804 is route-15's commit 70db208 with the ECO stage's
wire-step repair (below) and the records of route-15. The flow built the base to GDS and views by
10:20 UTC (1 h 9 min), the two ECO rounds by 10:48, and then ran the three sign-offs with ``--record``
and the own checks. ``make signoff`` ended at 13:04 UTC with exit 0, after 3 h 53 min 18 s.

**The Metal2 notch of route-15.** Route-15's only failure was one marker of the kit's rule M2.b in net
``_052791_``: its Via2 enclosure on Metal2 stands 5 nm wider than its Via1 enclosure and its own
off-track wire, and the step's edge faces the lower edge of a wrong-way Metal2 jog of the same net
0.045 um higher, 0.2099 um away corner to corner. The detailed router reads no violation there. The
post-route ECO stage now writes each signal net's wire and via shapes above Metal1, merges them per
net and layer in KLayout, and lists every step shorter than 10 nm whose outer side faces another edge
of the same shape closer than the layer's spacing in the technology LEF (``flow/wire_steps.py``,
``ECO_STEP_MAX``). It drops those wires with the ECO's changed nets before its detailed route, and
searches again after it, routing what is left up to twice more (``ECO_STEP_ROUNDS``). On route-15's
route, final and round databases the search finds the same two nets, ``_052791_`` (0.2099 and
0.2016 um) and ``_006147_`` (0.2002 um, which the deck did not flag); on the ECO stage's own route it
finds none in 63,999 nets. Run stepfix tried it on a copy of route-15's routed database, and route-16
did the same from scratch: two wires dropped beside the ECO's 31, no step after the route, the
router's DRC and antennas clean, and the same timing as route-15. The search is a repair of the
router's output and not a check of the rules; the kit's deck at sign-off judges the layout.

The base's sign-off with ``--record`` gave SIGNOFF PASS with 29 checks, DRC clean in 5,381 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5381 s
           note: density was not checked
   SIGNOFF PASS roller_tcmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other figure of the base equals route-15's, because the two rerouted nets are all that differs
between them: setup +0.452 ns at 8.695 ns, hold +0.334 / +0.200 / +0.110 ns, port register skew
0.352 / 0.231 / 0.155 ns, typical clock slew 111.96 ps, IR drop 0.027% on VSS and 0.033% on VDD,
9.81 mW on the workload, LVS 12 of 12, gate level 24 of 24, coverage 98.4% of lines and 97.8% of
branches, mutants 96.7% (29 of 30, ``engines_busy`` stuck at 1 survives) and 100% in the control
logic. The base's hand-off Liberty, SDC, LEF and netlist views are byte for byte route-15's; its SPEF
and GDS differ in the two nets.

Own checks on the base, on round 1 and on the revision: floorplan (no failure), scan 9 of 9 chains,
four-state, strobe 4 cycles, drain 2,408 cycles, idle power 12.3%, paced spreader 12.7%, and the clock
report with all seven SRAM leads in their windows (1.036 to 1.398 ns), each with its self-test. The
ECO allowance passed with 53 cells added, resized or moved over both rounds (0.083% of 64,166).

Round 1 (``roller_tcmux_eco_round1``) gave SIGNOFF PASS with 30 checks: setup +0.313 ns at 8.333 ns,
hold +0.333 / +0.200 / +0.110 ns, port register skew 0.352 ns, clock slew 111.96 ps, IR drop 0.028% /
0.035%, 10.22 mW, DRC clean in 5,273 s. The revision, round 2 (``roller_tcmux_eco``), gave SIGNOFF PASS with 30
checks: setup +0.340 ns at 8.333 ns (+0.143 ns on the flow's extraction), hold +0.333 / +0.200 /
+0.110 ns, port register skew 0.351 / 0.231 / 0.155 ns, clock slew 111.96 ps, IR drop 0.028% /
0.035%, 10.22 mW, LVS 12 of 12, DRC clean in 5,712 s, frozen items unchanged against the base, and
route-15's coverage and mutant figures. Its rows replace route-12's under ``roller_tcmux_eco`` in
``runs/signoff.csv``. The sign-off counts 64,167 cells on both rounds, one more than the base: round
1's antenna repair added the diode ``ANTENNA_157``. The sign-off's frozen check, from which ``make
check-eco-allowance`` takes its counts, reports it as no cell added, so the allowance's 53 cells leave
it out; with it the rounds changed 54 cells (0.084%).

Memory peaked at 37.6 GB used of 47 GB at 11:44 UTC (the run's own sampling of ``/proc/meminfo`` every
15 s), with the three sign-offs on 4 cores each side by side; the limit for the run was 40 GB. The
revision's sign-off waited 37 minutes at the memory gate for 26 GB free.

``signoff run --release`` then ran on the same build, in clean checkouts whose ``runs/signoff.csv``
holds route-16's rows, with ``signoff/pending`` empty. The base (72ac804, 12:12 to 12:45 UTC, beside
the revision's sign-off) gave SIGNOFF PASS with 30 checks, its record within 2% of the recorded rows.
The ECO revision (b39d32d, which adds its rows, started at 13:05 UTC) gave SIGNOFF PASS with 31 checks (13:05 to 14:22 UTC). The
releases' DRC notes that the kit's extra rules are not run on a release of over 10,000 cells; the
``--record`` sign-offs above ran them. Round 1 was not run with ``--release``.

.. list-table:: Release 1.2 (route-16) against release 1.1 (route-12)
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.2, base
     - Release 1.2, ECO revision
     - Release 1.1, base
     - Release 1.1, ECO revision
   * - Sign-off verdict
     - SIGNOFF PASS
     - PASS, 29 checks ; ``--release`` PASS, 30
     - PASS, 30 checks; ``--release`` PASS, 31
     - PASS, 29 checks; ``--release`` PASS, 30
     - PASS, 30 checks; ``--release`` PASS, 31
   * - Cells after routing, fill aside
     - none
     - 64,166
     - 64,167
     - 72,676
     - 72,676
   * - Cells after synthesis (the sign-off's count)
     - 1.5 times the plan
     - 104,046
     - the same netlist
     - 120,125
     - the same netlist
   * - Die area
     - 3,120,000 um2
     - 2,945,760 um2
     - the same
     - 3,119,019 um2
     - the same
   * - Utilization, cells and macros over the core
     - none
     - 58.2%
     - 58.2%
     - 57.8%
     - 57.8%
   * - Setup (8.695 ns base, 8.333 ns revision)
     - no negative slack
     - +0.452 ns
     - +0.340 ns
     - +0.181 ns
     - +0.336 ns
   * - Hold, slow / typical / fast
     - no negative slack
     - +0.334 / +0.200 / +0.110 ns
     - +0.333 / +0.200 / +0.110 ns
     - +0.360 / +0.190 / +0.092 ns
     - fast +0.092 ns
   * - Port register skew, slow / typical / fast
     - 0.5 ns
     - 0.352 / 0.231 / 0.155 ns
     - 0.351 / 0.231 / 0.155 ns
     - 0.294 / 0.200 / 0.142 ns
     - 0.294 ns slow
   * - Clock slew, typical
     - 150 ps
     - 111.96 ps
     - 111.96 ps
     - 88.78 ps
     - 88.85 ps
   * - IR drop, VSS / VDD
     - 3%
     - 0.027% / 0.033%
     - 0.028% / 0.035%
     - 0.022% / 0.017%
     - 0.023%
   * - Power on the workload
     - none
     - 9.81 mW
     - 10.22 mW
     - 10.26 mW
     - 10.70 mW
   * - Idle power, between frames / spreader paced at SF 4
     - 15%
     - 12.3% / 12.7%
     - 12.3% / 12.7%
     - 12.5% / 12.8%
     - 12.5% / 12.8%
   * - ECO cells added, resized or moved
     - 5% of the base's
     - not applicable
     - 53 of 64,166 (0.083%)
     - not applicable
     - 54 of 72,676 (0.074%)
   * - DRC, LVS
     - clean
     - no marker in 5,381 s (density not checked), 12 of 12
     - no marker in 5,712 s, 12 of 12
     - no marker in 4,815 s, 12 of 12
     - no marker in 4,756 s, pass
   * - Coverage, lines / branches; mutants, all / control logic
     - 90%; 85% / 70%
     - 98.4% / 97.8%; 96.7% / 100%
     - 98.4% / 97.8%; 96.7% / 100%
     - 97.9% / 96.5%; 93.3% / 95%
     - pass
   * - ``make signoff`` from a clean checkout
     - none
     - 3 h 53 min, exit 0, 37.6 GB peak
     - the same run
     - 3 h 36 min, exit 0, 45 GB peak
     - the same run

Release 1.2, first candidate (route-15)
---------------------------------------

Route-15 is one ``make signoff`` from a clean checkout of 70db208 with an empty build folder, at
8 threads on 15 cores, started at 03:59 UTC. 70db208 carries the parameter unit of one adder (RTL of
595a3c0), the outline of 2,004.00 by 1,432.62 um with the macros and pins placed from the data flow,
the clock balance target taken after the ungated branch's shared delay, the SRAM lead windows derived
from route-14 (run lead14) and the post-route ECO stage's slow-net repair (run ecofix). The flow is
deterministic: route-15 gives grt-14's global-route slack, and its ECO stage ecofix's changes (four
nets buffered, 17 cells and 36 nets). A first start of the same run on fd5c852 was stopped in
detailed routing once run pre14 had found the electrical failure that 70db208 mends.

The base's sign-off with ``--record`` gave SIGNOFF FAIL: 28 checks pass, and DRC fails with one marker.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 6955 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (1489.92, 993.47) in roller_tcmux
   SIGNOFF FAIL roller_tcmux (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

The marker's edge pair is (1490.02, 993.445) and (1489.815, 993.49), 0.2099 um apart, both edges of net
``_052791_`` (``_139132_/Y`` to ``_139170_/A`` and ``_141327_/A2``). The detailed router ends its Metal2
patch under a Via2 at x = 1489.920 um and starts the segment above it at x = 1489.915 um, so the two
shapes of the same net step by 5 nm and leave a notch. The router's own check and the flow's DRC report
are empty, and route-14's final DEF holds the same wire, so route-14 would have failed the same way. Of
64,000 routed nets, 1,603 carry a segment under 50 nm, and this is the only one that the deck flags.

.. list-table:: Route-15's base against release 1.1
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.2 candidate, route-15
     - Release 1.1, route-12
   * - Setup at 8.695 ns, slow (flow's extraction)
     - no negative slack
     - +0.452 ns (+0.183 ns)
     - +0.181 ns (+0.056 ns)
   * - Hold, slow / typical / fast
     - no negative slack
     - +0.334 / +0.200 / +0.110 ns
     - +0.360 / +0.190 / +0.092 ns
   * - Port register skew, slow / typical / fast
     - 0.5 ns
     - 0.352 / 0.231 / 0.155 ns
     - 0.294 / 0.200 / 0.142 ns
   * - Clock slew, typical
     - 150 ps
     - 111.96 ps
     - 88.78 ps
   * - Mean ``clk`` arrival at the registers, slow, hand-off SDC (nominal extraction)
     - none
     - 2.754 ns
     - 2.923 ns
   * - IR drop, VSS / VDD
     - 3%
     - 0.027% / 0.033%
     - 0.022% / 0.017%
   * - Power on the workload
     - none
     - 9.81 mW
     - 10.26 mW
   * - DRC, LVS
     - clean
     - 1 marker in 6,955 s (density not checked), 12 of 12
     - no marker in 4,815 s, 12 of 12
   * - Cells after synthesis (the sign-off's count), after routing with fill aside
     - 1.5 times the plan
     - 104,046; 64,166
     - 120,125; 72,676
   * - Cell area, utilization
     - none
     - 1,001,830 um2, 58.2%
     - 1,089,981 um2, 57.8%
   * - Die area
     - 3,120,000 um2
     - 2,945,760 um2
     - 3,119,019 um2
   * - Coverage, lines / branches
     - 90%
     - 98.4% / 97.8%
     - 97.9% / 96.5%
   * - Mutants, all / control logic
     - 85% / 70%
     - 96.7% / 100%
     - 93.3% / 95%

The typical clock slew rose from 88.78 ps to 111.96 ps, at ``u_ring.response_data_q[14]`` on both
route-14 (109.28 ps) and route-15. The flow's global-route estimate for that pin on route-14 was 0.111 ns
and its worst clock pin 0.114 ns, so the flow reads the sign-off's figure within a few picoseconds, and
the 38 ps left to the limit is more than that difference. The mean insertion delay fell by 0.17 ns, close
to the 0.19 ns that the clock balance target after the shared delay was to take off.

Own checks on the base: floorplan (no failure), scan 9 of 9 chains, four-state, strobe 4 cycles, idle
power 12.3%, paced spreader 12.7% (stalled encoder after a reset 77.0%, no limit), and the clock report
with all seven SRAM leads in their windows (1.036 to 1.398 ns), each with its self-test.

The ECO rounds ran on the base's routed database (runs document ECO rounds of the 120 MHz revision,
section The revision on route-15). Round 1's sign-off with ``--record`` (``roller_tcmux_eco_round1``)
gave SIGNOFF FAIL on the same DRC marker alone: 29 checks pass, setup +0.313 ns at 8.333 ns, hold +0.110
ns at the fast corner, port register skew 0.352 ns, typical clock slew 111.96 ps, IR drop 0.035% and
10.22 mW on the workload. The revision's sign-off (``roller_tcmux_eco``) was stopped at 08:47 UTC, 4 h
48 min into the run, before its DRC had ended: 28 checks had passed (slack, clocks, electrical, LVS, IR,
power, gate-level, RTL, mutants and the rest), and its DRC's back-end deck had written the same M2.b
marker, so its verdict would be SIGNOFF FAIL as well. It wrote no figures to ``runs/signoff.csv``. Every
own check passed on round 1 and on the revision, and the ECO allowance passed with 53 cells (0.083%).

Memory peaked at 33.1 GB used of 47 GB (the run's own sampling of ``/proc/meminfo`` every 15 s), with
at most three sign-offs on 4 cores each side by side for part of the time: the revision's gate found
27 GB free 64 minutes after it began to wait, while the base's and round 1's DRC were still running.

``signoff run --release`` was not run on release 1.2, since nothing of it is signed off.

The first start of ``make signoff`` on fd5c852 (03:21 UTC) was stopped in detailed routing, after the
sign-off groups on route-14 had shown that its electrical check would fail; route-15 started on 70db208
at 03:59 UTC. A test outside the flow on route-15's ECO database (run drcfix) dropped the wire of
``_052791_`` and let the ECO stage's detailed route take it again: the new wire runs on x = 1489.92 and
1489.44 um with no step, and the antenna repair after it added one diode. The deck was not run on it.

Release 1.1
-----------

Route-12 is one ``make signoff`` from a clean checkout of 4ea61f2 with an empty build folder, at
8 threads on 15 cores. It took 3 h 35 min 55 s and ended with exit 0. It built the base and both ECO
rounds to GDS and views, gave SIGNOFF PASS with ``--record`` on the base (29 checks), on round 1
(``roller_tcmux_eco_round1``, 30 checks) and on round 2, the ECO revision (``roller_tcmux_eco``,
30 checks), and passed every own check on all three databases. Memory peaked at 45 GB used of 47 GB
(3.2 GB free).

``signoff run --release`` then ran on the base and on the ECO revision of the same build, with
``signoff/pending`` empty. The base gave SIGNOFF PASS with 30 checks (the record compared against
route-12's rows) and the ECO revision SIGNOFF PASS with 31. Its DRC notes that the kit's extra rules
are not run on a release of over 10,000 cells. Round 1 was not run with ``--release``.

Route-12's figures equal route-11's, because both run the same flow (that of 23d2523) on the same RTL.
The commit after 4ea61f2 (3c3612d) changes only the README, ``runs/signoff.csv`` and the pending list.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0, route-9
     - Release 1.1, route-12
   * - Sign-off verdict, base
     - SIGNOFF PASS
     - PASS, 29 checks
     - PASS, 29 checks; ``--release`` PASS, 30
   * - Sign-off verdict, ECO round 1
     - SIGNOFF PASS
     - PASS, 30 checks (r1-route9, a separate run)
     - PASS, 30 checks
   * - Sign-off verdict, ECO revision
     - SIGNOFF PASS
     - PASS, 30 checks
     - PASS, 30 checks; ``--release`` PASS, 31
   * - Idle power, base / round 1 / revision
     - 15%
     - 19.4%, fail
     - 12.5% / 12.5% / 12.5%
   * - Idle power, spreader paced at SF 4
     - 15%
     - 32.2%, fail
     - 12.8% / 12.8% / 12.8%
   * - Setup at 8.695 ns, base
     - no negative slack
     - +0.324 ns
     - +0.181 ns
   * - Hold, slow / typical / fast, base
     - no negative slack
     - +0.138 / +0.122 / +0.083 ns
     - +0.360 / +0.190 / +0.092 ns
   * - Port register skew, slow
     - 0.5 ns
     - 0.431 ns
     - 0.294 ns
   * - Clock slew, typical
     - 150 ps
     - 148.97 ps
     - 88.78 ps
   * - SRAM clock leads
     - each in its window
     - 7 of 7 (0.850 to 1.115 ns)
     - 7 of 7 (1.150 to 1.536 ns) on every database
   * - IR drop, base
     - 3%
     - 0.035%
     - 0.022%
   * - Power on the workload, base / revision
     - none
     - 11.5 / 12.0 mW
     - 10.26 / 10.70 mW
   * - Setup at 8.333 ns, ECO revision
     - no negative slack
     - +0.183 ns
     - +0.336 ns (round 1 alone: +0.336 ns)
   * - Hold, fast, ECO revision
     - no negative slack
     - +0.083 ns
     - +0.092 ns
   * - ECO cells added, resized or moved
     - 5% of the base's
     - 125 (0.171%)
     - 54 (0.074%): 36 resized, 18 moved
   * - ``make signoff`` from a clean checkout
     - none
     - 4 h 25 min, exit 1 (idle power)
     - 3 h 36 min, exit 0

Release 1.1 moves the unit gates onto the clock root, balances the latency behind each gate, gives the
ungated registers a short branch of their own (the specification, Clock tree) and opens the output
unit's gate for each word pair. That takes idle power under its limit and cuts the mean insertion
delay at the slow corner from about 3.5 ns to about 3.0 ns. No port, pin or budget changed.

Release 1.0
-----------

Run route-9 is one ``make signoff`` from a clean checkout of c118467 with an empty build folder, at
8 threads on 15 cores (15:16 to 19:41, 4 h 25 min). Both revisions were built to GDS and views and
signed off with ``--record``, and the project's own checks ran on both final databases. The command
gave the base SIGNOFF PASS with 29 checks and the ECO revision SIGNOFF PASS with 30. ``make signoff``
ended with an error because idle power failed on both revisions, so the release is not signed off.
``signoff run --release`` was not run, since it is meant for a configuration with nothing open.

**Base revision, 115 MHz (8.695 ns).** The sign-off passed slack (setup +0.324 ns, hold +0.138 ns slow,
+0.122 ns typical, +0.083 ns fast), electrical 19 of 19, clocks (port register skew 0.431 ns, typical
clock slew 148.97 ps against 150 ps), antenna, DRC on every deck (density not checked), LVS 12 of 12,
equivalence, gate-level 24 of 24, crossings, IR drop and power. The ECO stage repaired the five macro
pins within 10% of their Liberty limits, among them the two that failed route-8's electrical check. The
own checks passed (floorplan, scan 9 of 9 chains, four-state, strobe, all seven SRAM clock leads in
their windows) except idle power.

**ECO revision, 120 MHz (8.333 ns).** The same run built two timing ECO rounds on route-9's routed
database: 51 failing endpoints (-0.256 ns on the flow's extraction) to none (+0.061 ns). Round 1
upsized the weak drivers on long wires, and round 2 stepped one hold delay cell down. The allowance was
125 cells added, resized or moved, 0.171% of the base's 73,126, with macros and supply wiring unchanged.
The revision's sign-off gave SIGNOFF PASS with 30 checks (setup +0.183 ns, hold +0.137 ns slow,
+0.083 ns fast, IR drop 0.036%, power 12.0 mW). Round 1 got a whole sign-off of its own later, run
r1-route9: SIGNOFF PASS with 30 checks, setup +0.173 ns, DRC clean in 6,431 s, idle power 19.4%.

The typical clock slew of release 1.0 passes with 1 ps to spare (148.97 ps).

.. list-table:: Release 1.0, route-9 and its round 2 unless the run column says otherwise
   :header-rows: 1

   * - Target
     - Limit
     - Base, 8.695 ns
     - ECO revision, 8.333 ns
     - Run
   * - Sign-off verdict
     - SIGNOFF PASS
     - PASS, 29 checks
     - PASS, 30 checks
     - route-9, its round 2
   * - Setup
     - no negative slack at sign-off
     - +0.324 ns
     - +0.183 ns
     - route-9, its round 2
   * - Hold, slow / typical / fast
     - no negative slack at sign-off
     - +0.138 / +0.122 / +0.083 ns
     - +0.137 / +0.123 / +0.083 ns
     - route-9, its round 2
   * - ECO allowance
     - at most 5% of the base's instances
     - not applicable
     - 125 of 73,126 (0.171%), macros and supply wiring unchanged
     - ``make check-eco-allowance``
   * - Slew, capacitance, fanout, port buffers
     - Liberty's limits, fanout 8, a buffer at each switching port
     - 19 of 19
     - 19 of 19
     - route-9, its round 2
   * - Clock slew, typical
     - 150 ps
     - 148.97 ps
     - 148.97 ps
     - route-9, its round 2
   * - Port register skew
     - 0.5 ns from the mean
     - 0.431 ns
     - 0.432 ns
     - route-9, its round 2
   * - SRAM clock lead
     - each macro in its window
     - 7 of 7 (0.850 to 1.115 ns)
     - 7 of 7, the same to 1 ps
     - ``make clock-report``
   * - Cells
     - 62,000 after synthesis
     - 57,431 after synthesis; 73,126 after routing, fill aside
     - 73,135
     - route-9
   * - Utilization
     - 54%
     - 58.2% routed, macros included
     - 58.2%
     - route-9
   * - Outline
     - die at most 3,120,000 um2
     - die 2,083.68 x 1,496.88 um (3,119,019 um2), core 2,063.52 x 1,474.20 um
     - the same
     - route-9
   * - Router markers, antennas
     - none
     - 0, 0
     - 0, 0
     - route-9, its rounds
   * - DRC
     - clean
     - every deck in 1 h 50 min (density not checked)
     - every deck in 1 h 53 min (density not checked)
     - route-9, its round 2
   * - LVS
     - clean
     - 12 of 12
     - 12 of 12
     - route-9, its round 2
   * - Static IR drop
     - at most 3% per rail
     - 0.035% (0.42 mV) at 11.5 mW
     - 0.036% (0.44 mV) at 12.0 mW
     - route-9, its round 2
   * - Worst-case 19,200-bit frame drain
     - at most 2,500 cycles
     - 2,408 cycles
     - 2,408 cycles
     - testbench run ``workload``
   * - First spreader word after the frame strobe
     - at most 6 cycles
     - 4 cycles
     - 4 cycles
     - ``make check-strobe``
   * - Idle power
     - at most 15% of full-load standard-cell power
     - 19.4%, fail
     - 19.4%, fail
     - ``make check-idle-power``
   * - Testbench, gate level
     - every run passes
     - 16 of 16; 24 of 24
     - 16 of 16; 24 of 24
     - sign-off runs
   * - Coverage, mutants
     - 90% of lines and branches; 85% of 30, 70% of 20 in control logic
     - 97.9%, 96.5%; 96.7%, 95.0%
     - the same
     - sign-off runs
   * - Scan chains
     - every chain shifts
     - 9 of 9
     - 9 of 9
     - ``make check-scan``
   * - Control outputs known after reset
     - none unknown
     - none unknown
     - none unknown
     - ``make check-four-state``

The records Closure of the 115 MHz base and ECO rounds of the 120 MHz revision give both releases' runs
in full, and ``runs/runs.csv`` has a row for each stage and round.
