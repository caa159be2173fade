ECO rounds of the 120 MHz revision
==================================

The 120 MHz revision is the 115 MHz base taken to 8.333 ns by timing ECO rounds on the base's routed
database. Each round is a script ``eco/round<n>.tcl`` that ``eco/run_round.tcl`` sources between
reading the round before it (with that round's extraction at both corners) and routing the nets that
the round changed. Routing uses the post-route ECO stage's procedures (``flow/eco_route.tcl``): only
new, resized and moved cells are legalized, every other cell keeps its place, the changed nets lose
their wires and are routed again, and every other net keeps its wires. The rounds may only resize,
buffer and move cells; the sign-off's ``frozen`` check holds the logic, ports, pins, pin order, outline
and clock tree to the base's. ``make eco-gds eco-views`` builds the rounds, the revision's GDS and its
hand-off views; ``make signoff`` builds both revisions and signs off the base and every round.

Timing figures in this record are the flow's own, at the slow corner, in the revision's functional
mode (``constraints/eco_func.sdc``), on an extraction with the nominal rules scaled by 1.12 (slow) and
0.88 (fast) as the sign-off scales them. The sign-off's own figures are given where a sign-off run was
made.

Cause and fix of each round
---------------------------

Round 1 (``eco/round1.tcl``) takes on weak drivers on long wires. On the base's failing paths at
8.333 ns on route-5 and route-6, most of the missing time sat in single stages of 0.5 to 2 ns at the
slow corner. These were X1 and X2 buffers that placement's repair had put on long nets (the BIST block
signal's broadcast into the frame sequencer's clock gate enables and the TFC macro's ``A_MEN``, and the
ring crossing's address decode), and X1 gates driving 0.1 to 0.2 pF of wire (the parameter unit's and
the engine loop's select terms). Their slews of 0.6 to 1.7 ns also slowed the stage after them. The
round gives every stage slower than 0.5 ns on a failing path a stronger cell of the same function.
Buffers and inverters go to X4, or from X4 to X8, and gates with an X2 twin go to it. Registers, clock
gates and the clock tree's cells are left alone, because the tree is frozen. The resizer then repairs
what is left by sizing, pin swaps and cloning to a margin of 0.15 ns, and hold is repaired with the scan
controls free, so that the round leaves no hold miss behind. The round's log lists every edit cell by
cell.

Round 2 (``eco/round2.tcl``) takes on hold cells on setup paths. After round 1 on route-6, the only
failing setup paths at 8.333 ns ran from the frame sequencer's ``event_sent_q`` through the
configuration unit's 32-bit frame counter into ``u_config.frames_q[31]`` and ``[30]`` (-0.057 and
-0.018 ns at the slow corner, on round 1's own extraction). Their first 0.85 ns was spent in a hold
buffer and an ``sg13g2_dlygate4sd3_1`` (0.74 ns) that the global route's hold repair had put on
``event_sent_q``'s output, ahead of the carry chain, where they delay the long path as well as the
short one they were put there for. The round swaps each delay cell and hold buffer on a path within
0.15 ns of a setup miss for a cell with less delay (``sg13g2_dlygate4sd3_1`` to ``sd2``, then ``sd1``,
then ``sg13g2_buf_1``), one step at a time. A step that takes the worst hold slack at the fast corner
below the ECO's hold margin is undone. The resizer then sizes, swaps pins and clones for what is left,
without buffering or buffer removal, and hold is repaired with the scan controls free.

Trial of round 1 on route-5 (eco-7)
-----------------------------------

Before the base's closing run was routed, round 1 was tried on eco-7's database (route-5 with the base
ECO stage, RTL feb7ecf), at 6 threads, with the round's setup margin at the base ECO's 0.05 ns. The
trial is not part of either revision; it set the round's margin.

Failing setup endpoints at 8.333 ns before the trial, by group (flow's extraction):

========================  =========  =========
Group                     worst ns   endpoints
========================  =========  =========
clock gate enable         -0.242     1
enable register           -0.219     1
engine loop               -0.185     10
parameter unit            -0.175     15
ring crossing             -0.062     1
========================  =========  =========

(The enable register, ``u_frame_seq.param_clock_en_q``, is now counted with the clock gate enables.)

The worst paths showed the cause: single stages of 0.6 to 1.7 ns, X1 buffers that placement's repair
had put on the BIST block signal's broadcast (``u_bist.func_block_q`` through five buffers into the
frame sequencer's gate enables) and on the ring crossing's address decode, and X1 gates driving 0.1 to
0.2 pF. The weak-driver step resized 23 cells (12 buffers and inverters to X4, 11 gates to X2), which
took the failing endpoints from 28 to 10 (WNS -0.185 ns, all in the engine loop but one). The resizer
then resized 10 more cells and swapped pins on 6, for +0.051 ns on the placement estimate of the changed
nets. In all 33 cells and 79 nets changed; detailed routing of those nets ended with 0 markers and 0
antenna violations, and the trial took 17 minutes.

After routing, the round's own extraction read -0.042 ns on 3 engine-loop endpoints (TNS -0.055 ns),
hold +0.085 ns slow and +0.054 ns fast. The changed nets had lost 0.093 ns from their estimate to their
routes, so round 1 now repairs to a margin of 0.15 ns (that loss, and the up to 0.03 ns by which the
flow's extraction has read better than the sign-off's).

The round's log printed "0 wires dropped for the changed nets" although 79 nets changed, as the base ECO
stage's log did for eco-7. The sign-off's LVS on eco-7's GDS passed 12 of 12 items (run alone, 922 s), so
the changed nets were routed and connected; the wires were already gone when the stage came to drop
them. The stage now also prints how many signal nets have no wire before and after legalizing.

The revision on route-6
-----------------------

Route-6 is the base built by ``make signoff`` from a clean checkout of 1bb7ac7 (RTL f9d029d). Its
rounds ran with the round scripts of 6d77f3a (round 1) and the round 2 script added after it, at 8
threads, by the commands of ``eco/eco.mk`` run one by one in a checkout of those scripts, since the
make rules would have rebuilt the base there (its flow scripts had changed since 1bb7ac7). Each round's
timing is the flow's, at the slow corner, in the revision's functional mode, on the round's own
extraction in a session of its own.

.. list-table:: Rounds at 8.333 ns
   :header-rows: 1

   * - Round
     - Setup WNS / TNS before (ns)
     - Setup WNS / TNS after (ns)
     - Failing endpoints before / after
     - Hold WNS after, slow / fast (ns)
     - Added / resized / moved (sign-off ``frozen``)
     - Nets rerouted
   * - 1, weak drivers
     - -0.240 / -4.477
     - -0.057 / -0.075
     - 60 / 2
     - 0.103 / 0.057
     - 1 / 96 / 45
     - 404
   * - 2, hold cells on setup paths
     - -0.057 / -0.075
     - +0.055 / 0.000
     - 2 / 0
     - 0.103 / 0.055
     - 0 / 3 / 1
     - 76

Both rounds ended with 0 router markers and 0 antenna violations. The sign-off's ``frozen`` check
passed each round against the one before it (logic, ports, pins, pin order, outline and clock tree
kept). ``scripts/eco_allowance.py`` sums them: 146 cells added, resized or moved, 0.200% of the base's
73,166 placed cells (at most 3,658, 5%), with the seven macros and the 66,730 shapes of the supply
wiring unchanged in both rounds; its self-test caught 4 of 4 broken inputs.

Round 1: weak drivers on long wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the round, by group: parameter unit -0.240 ns (54 endpoints), other -0.156 ns (2, the
configuration unit's frame counter), engine loop -0.107 ns (4). The base's worst path at 8.333 ns after
its detailed route had been the TFC macro's ``A_MEN`` (-0.339 ns): ``u_bist.func_block_q`` through five
X1 and X2 buffers of 0.54 to 0.76 ns each and an ``sg13g2_nor4_1`` of 1.65 ns. The weak-driver step
resized 63 cells (46 buffers and inverters, 17 gates), after which 6 endpoints failed (-0.156 ns, TNS
-0.600 ns). The resizer, without buffering (its buffering had stopped the first attempt of this round
with RSZ-0074 on ``u_rm.u_param.numerator_q[1]``, whose global route it could not read back), resized 33
more cells, swapped pins on 17 and added 1 hold buffer. In all 97 cells and 217 nets changed. The
round took 14 minutes.

After routing, two endpoints of the configuration unit's 32-bit frame counter failed,
``u_config.frames_q[31]`` (-0.057 ns) and ``[30]`` (-0.018 ns).

Round 2: hold cells on setup paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame counter's path starts at ``u_frame_seq.event_sent_q``, whose output carries a hold buffer and
an ``sg13g2_dlygate4sd3_1`` (0.74 ns) from the global route's hold repair, ahead of a carry
chain of 30 gates. The round stepped that delay cell down to ``sg13g2_dlygate4sd1_1``; the next step, to an
``sg13g2_buf_1``, would have left 0.007 ns of hold at the fast corner and was undone. Setup then read
+0.017 ns, and the resizer took it to +0.152 ns on the estimate with 2 cells resized and 9 pin swaps.
After routing the revision meets 8.333 ns on the flow's extraction with +0.055 ns.

The global route's hold margin of 0.15 ns, which over-repairs (runs/base_closure.rst), is the cause
behind this round; the base keeps it, since its clock tree and hold repair are frozen with it.

Where each round was signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Round 2 is the revision's final database. The whole sign-off ran on it (below). Round 1 had only the
``frozen`` check: its timing was known to miss from the flow's own extraction, and no third sign-off
fitted beside the base's and round 2's in the machine's memory.

Sign-off of the revision
------------------------

``signoff run signoff/roller_tcmux_eco.toml --record`` on round 2 (start: route-6's final database):
SIGNOFF FAIL, 29 checks pass and clocks fails (``runs/signoff.csv``).

.. code-block:: text

   PASS  slack        39 of 39 items passed, 279 s
   PASS  frozen       6 of 6 items passed, 540 s
   PASS  electrical   19 of 19 items passed, 268 s
   PASS  antenna      1 of 1 items passed, 196 s
   PASS  lvs          12 of 12 items passed, 1518 s
   PASS  drc          3 of 3 items passed, 9019 s
   FAIL  clocks       15 of 16 items passed, 542 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.56869 ns (at most 0.5), u_il2.u_ram0.bist_bm_q[3]$_DFF_PN0_/CLK
           at 4.092, mean 3.523; 5 of 553 port registers over

Setup at 8.333 ns is +0.296 ns at the slow corner (the flow's own extraction read +0.055 ns); hold is
+0.147 ns slow, +0.120 ns typical and +0.086 ns fast; the shift mode passes (setup +0.613 ns). DRC passed
every deck (density not checked), and equivalence, RTL, gate-level 24 of 24, crossings, IR drop
(0.035%, 0.42 mV), power (12.0 mW on the workload at 8.333 ns), bench, coverage and mutants (93.3%,
95.0% in control logic) pass. The clock check's one failing item is the base's: the same five scan
chain ends, on the tree that the revision keeps (runs/base_closure.rst gives the cause and the fix).

The project's own checks on round 2's database: scan 9 of 9 chains, four-state pass, first spreader
word 4 cycles after the strobe, each with its self-test failing on its bad input; idle power 19.4%
(fail) and the clock report with 6 of 7 SRAM leads (``u_il1.u_ram3`` 0.656 ns against 0.66 ns, fail),
both as on the base.

The rounds on route-7
---------------------

Route-7 (commit 12b8b62 routed from grt-9, with the new scan stitch and SRAM chains, no sign-off) was
the trial for the next base. The rounds ran on it at 8 threads. Round 1's resizer crashed there
(signal 11 in ``Resizer::stitchTrees``, called from its buffer-removal move), which, like the RSZ-0074
on route-6, builds trees from the routed database's global routes. Both rounds now also skip buffer
removal (``-skip_buffer_removal``, 11c3cc8); on route-6 the resizer had removed no buffer, so its rounds
are not affected. Route-8 below is the same database, so its rounds are these.

The revision on route-8 (make signoff)
--------------------------------------

Route-8 is the base built by one ``make signoff`` from a clean checkout of 293579a with an empty build
folder (runs/base_closure.rst). The same command ran both rounds on it with ``eco/eco.mk``'s rules, at 8
threads, while the base's sign-off ran, then built the revision's GDS and views and started its
sign-off. Route-8's final DEF is byte for byte route-7's, and so are both rounds' DEFs with those of the
trial on route-7 (the same MD5), so the figures below are also the trial's.

.. list-table:: Rounds on route-8 at 8.333 ns, the flow's extraction
   :header-rows: 1

   * - Round
     - Setup WNS / TNS before (ns)
     - Setup WNS / TNS after (ns)
     - Failing endpoints before / after
     - Hold WNS after, slow / fast (ns)
     - Added / resized / moved (sign-off ``frozen``)
     - Nets rerouted
   * - 1, weak drivers
     - -0.256 / -4.448
     - -0.036 / -0.036
     - 51 / 1
     - 0.088 / 0.073
     - 1 / 77 / 36
     - 190
   * - 2, hold cells on setup paths
     - -0.036 / -0.036
     - +0.062 / 0.000
     - 1 / 0
     - 0.088 / 0.061
     - 0 / 8 / 5
     - 50

Before round 1, by group: parameter unit -0.213 ns (37 endpoints), other -0.256 ns (8), engine loop
-0.088 ns (6). Round 1 resized 48 weak drivers (buffers of 0.5 to 0.9 ns a stage to X4, and gates such
as an ``sg13g2_nor3_1`` of 1.04 ns to X2), after which 5 endpoints failed (-0.201 ns); the resizer then
took them to +0.046 ns on the estimate, and 78 cells changed in all. Its last miss after routing is in
the parameter unit (``u_rm.u_param.numerator_q[15]``, -0.036 ns), not on a hold cell. Round 2 stepped one
hold delay cell (``hold28241``) from ``sg13g2_dlygate4sd3_1`` to ``sg13g2_dlygate4sd2_1`` (the next step
would have left 0.023 ns of fast hold) and its resizer closed the parameter unit's path: +0.062 ns after
routing on the flow's extraction, 8 cells changed. Both rounds ended with 0 router markers and 0
antenna violations.

The sign-off's ``frozen`` check passed each round against the one before it (logic, ports, pins, pin
order, outline and clock tree kept), run by ``make check-eco-allowance`` inside ``make signoff``.
``scripts/eco_allowance.py`` sums them: 127 cells added, resized or moved, 0.174% of the base's 73,123
(at most 3,656, 5%), with the seven macros and the 66,730 shapes of the supply wiring unchanged in both
rounds; its self-test caught 4 of 4 broken inputs in the same run. The project's own checks on round
2's database: scan 9 of 9 chains, four-state pass, first spreader word 4 cycles after the strobe, the
clock report with 7 of 7 SRAM leads in their windows (0.850 to 1.115 ns), each with its self-test failing
on its bad input; idle power 19.4% (fail).

Sign-off of round 1
~~~~~~~~~~~~~~~~~~~

The whole sign-off of the ECO configuration (``-D eco=build/eco/round1``, 6 cores) ran on round 1 of
the trial on route-7, whose DEF is byte for byte route-8's round 1. It was stopped during its DRC,
after every other check had ended, because a third sign-off beside route-8's two would have run the
machine out of memory (42 of 47 GB in use). So it has no DRC figure and wrote no record. Its printed
results: slack 39 of 39 (setup +0.105 ns at 8.333 ns at the slow corner, on ``u_config.reg_rdata_q[1]``
from the ring crossing, where the flow's extraction read -0.036 ns on the parameter unit; hold +0.136 ns
slow, +0.122 ns typical, +0.083 ns fast), frozen 6 of 6, clocks 16 of 16, LVS 12 of 12, gate-level 24
of 24, equivalence, RTL, crossings, routing, antenna, IR drop and power pass; electrical fails on the
base's two SRAM pins (below). So round 1 alone meets 8.333 ns at the sign-off; round 2 adds margin.

Sign-off of the revision
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran ``signoff run signoff/roller_tcmux_eco.toml --record`` on round 2 (start: route-8's
final database), beside the base's: SIGNOFF FAIL, 29 checks pass and electrical fails
(``runs/signoff.csv``).

.. code-block:: text

   PASS  slack        39 of 39 items passed, 338 s
   PASS  frozen       6 of 6 items passed, 632 s
   PASS  clocks       16 of 16 items passed, 679 s
   PASS  lvs          12 of 12 items passed, 1616 s
   PASS  drc          3 of 3 items passed, 7686 s
   FAIL  electrical   15 of 19 items passed, 328 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_il1.u_ram2.u_macro/A_BIST_MEN 0.6233 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tfc.u_ram.u_macro/A_DOUT[61] 64.28 fF (at most 64)
           (the same two pins in the shift mode)
   SIGNOFF FAIL roller_tcmux_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

Setup at 8.333 ns is +0.258 ns at the slow corner (the flow's extraction read +0.062 ns); hold is
+0.136 ns slow, +0.123 ns typical and +0.083 ns fast; the shift mode passes (setup +1.086 ns). The
``frozen`` check against route-8 counts 1 cell added, 84 resized and 41 moved (126; a cell that both
rounds changed counts once here and twice in the allowance's sum) and 399 nets rerouted. The clock
check passes with the base's tree: port register skew 0.432 ns, typical clock slew 148.97 ps. DRC
passed every deck in 2 h 8 min (density not checked); equivalence, RTL, gate-level 24 of 24,
crossings, antenna, routing, IR drop (0.036%, 0.44 mV), power (12.0 mW on the workload at 8.333 ns),
bench, coverage and mutants (93.3%, 95.0% in control logic) pass. Electrical fails on the base's two
SRAM pins, which the rounds did not touch.

Macro pins near their limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both sign-offs of route-8 fail electrical on two SRAM pins that the base's routing left over their
Liberty limits; the rounds neither made nor mended them (runs/base_closure.rst gives the cause). The base's
ECO stage and every round now repair macro pins within 10% of their limits (``eco_repair_macro_pins``
in ``flow/eco_route.tcl``, 2711f09): a driver one size up on an input, a buffer at the pin on an
output. Run route-8m (route-8's detailed route taken through the new ECO stage, fill and GDS, then both
rounds, all at 8 threads; not a clean checkout) shows the repair in the rounds:

- The base's ECO stage made the five repairs (runs/base_closure.rst). Round 1 then found no macro pin
  within 10% of its limits, changed 78 cells and 190 nets, and left -0.036 ns on one endpoint (hold
  +0.089 ns slow, +0.073 ns fast), as on route-8. Round 2 found none either, changed 7 cells and 43
  nets, and ended at +0.061 ns on the flow's extraction (hold +0.089 ns slow, +0.062 ns fast).
- Part of the sign-off ran on round 2 (``--only electrical,slack,frozen,antenna,placement``, 4 cores):
  all five pass. Electrical 19 of 19; slack 39 of 39, setup +0.183 ns at 8.333 ns at the slow corner,
  hold +0.137 ns slow, +0.123 ns typical, +0.083 ns fast; frozen 6 of 6 against route-8m's base, with
  1 cell added, 83 resized and 40 moved (124, 0.17% of the base's cells) and 407 nets rerouted.

Route-8m is not a clean checkout, had no DRC, LVS or other check, and no per-round ``frozen`` run; the
next whole ``make signoff`` gives those.

The revision on route-9 (make signoff)
--------------------------------------

Route-9 is the base built by one ``make signoff`` from a clean checkout of c118467 (flow of 2711f09)
with an empty build folder; it signs off (runs/base_closure.rst). The same command ran both rounds on
it at 8 threads while the base's sign-off ran, then built the revision's GDS and views and started its
sign-off. Route-9's round 1 DEF is byte for byte route-8m's (MD5 4ee62d4e...), and round 2 changed the
same cells as route-8m's round 2.

.. list-table:: Rounds on route-9 at 8.333 ns, the flow's extraction
   :header-rows: 1

   * - Round
     - Setup WNS / TNS before (ns)
     - Setup WNS / TNS after (ns)
     - Failing endpoints before / after
     - Hold WNS after, slow / fast (ns)
     - Added / resized / moved (sign-off ``frozen``)
     - Nets rerouted
   * - 1, weak drivers
     - -0.256 / -4.445
     - -0.036 / -0.036
     - 51 / 1
     - 0.089 / 0.073
     - 1 / 77 / 36
     - 190
   * - 2, hold cells on setup paths
     - -0.036 / -0.036
     - +0.061 / 0.000
     - 1 / 0
     - 0.089 / 0.062
     - 0 / 7 / 4
     - 43

Before round 1, by group: other -0.256 ns (8 endpoints), parameter unit -0.213 ns (37), engine loop
-0.088 ns (6), as on route-8. Round 1 resized 48 weak drivers (5 endpoints then failed, -0.201 ns) and
its resizer took them to +0.046 ns on the estimate; it found no macro pin within 10% of its limits,
since the base's ECO stage had repaired them. Round 2 stepped the hold delay cell ``hold28244`` from
``sg13g2_dlygate4sd3_1`` to ``sg13g2_dlygate4sd2_1`` (the next step would have left 0.022 ns of fast
hold) and its resizer closed the parameter unit's last path. Both rounds ended with 0 router markers
and 0 antenna violations.

``make check-eco-allowance`` ran the sign-off's ``frozen`` check on each round against the one before
it (6 of 6 each) and summed them: 125 cells added, resized or moved, 0.171% of the base's 73,126 (at
most 3,656, 5%), with the seven macros and the 66,730 shapes of the supply wiring unchanged in both
rounds; its self-test caught 4 of 4 broken inputs in the same run. The project's own checks on round 2's
database: scan 9 of 9 chains, four-state pass, first spreader word 4 cycles after the strobe, the clock
report with 7 of 7 SRAM leads in their windows (0.850 to 1.115 ns), each with its self-test failing on
its bad input; idle power 19.4% (fail).

Sign-off of round 1 on route-9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of the ECO configuration (run r1s2: ``-D eco=build/eco/round1 --record``, nice 19,
beside another run) was made on route-8m's round 1, whose DEF has the same MD5 as route-9's round 1.
Every check but DRC passed: lock, design, size, structure, bench, crossings, coverage, equivalence,
placement, antenna, grid, parasitics, electrical 19 of 19, slack 39 of 39, corners, macros,
constrained, clocks 16 of 16, exceptions, frozen 6 of 6, sdc, gate-level 24 of 24, mutants, power,
routing, IR drop, RTL and LVS 12 of 12. Its DRC was still running when the machine was restarted, and
its reports were lost with that machine; so round 1 had no DRC figure and no record in
``runs/signoff.csv``, and the list above is from the run's printed lines, not from a kept report. Run
r1-route9 (below) gives both.

Sign-off of the revision on route-9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran ``signoff run signoff/roller_tcmux_eco.toml --record`` on round 2 (start: route-9's
final database), beside the base's: **SIGNOFF PASS**, 30 checks pass (``runs/signoff.csv``).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 131 s
   PASS  slack        39 of 39 items passed, 140 s
   PASS  clocks       16 of 16 items passed, 312 s
   PASS  frozen       6 of 6 items passed, 362 s
   PASS  lvs          12 of 12 items passed, 1098 s
   PASS  drc          3 of 3 items passed, 6785 s
           note: density was not checked
   SIGNOFF PASS roller_tcmux_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup at 8.333 ns is +0.183 ns at the slow corner, on ``u_config.reg_rdata_q[1]`` from the ring
crossing (the flow's extraction read +0.061 ns on the parameter unit); hold is +0.137 ns slow,
+0.123 ns typical and +0.083 ns fast; the shift mode passes (setup +0.183 ns). The ``frozen`` check
against route-9 passes 6 of 6 (logic, ports, pins, pin order, outline and clock tree kept) and counts
1 cell added, 83 resized and 40 moved (124; a cell that both rounds changed counts once here and twice
in the allowance's sum) and 407 nets rerouted. Electrical passes 19 of 19. The clock check passes with
the base's tree: port register skew 0.432 ns, typical clock slew 148.97 ps. DRC passed every deck in
1 h 53 min (density not checked); LVS 12 of 12, equivalence, RTL, gate-level 24 of 24, crossings,
antenna, routing, IR drop (0.036%, 0.44 mV), power (12.0 mW on the workload at 8.333 ns), bench,
coverage and mutants (96.7%, 95.0% in control logic) pass.

Route-8's revision read +0.258 ns at the same check; the worst paths of the two runs were not
compared here.

Round 1 of route-9 signed off on its own (r1-route9)
----------------------------------------------------

Run r1-route9 is the whole sign-off of route-9's round 1, the database that ``make signoff`` of c118467
wrote as ``build/eco/round1.odb`` and ``.gds``, with route-9's final database as the start. It ran
``signoff run signoff/roller_tcmux_eco.toml --record -D eco=build/eco/round1 -D
run_name=roller_tcmux_eco_round1`` in a checkout whose RTL, testbench and constraints are those of
c118467, with the configuration's name taken from ``run_name`` (577e2e0). Its build folder linked
route-9's files and left them unchanged. It was the only whole sign-off on the machine, beside the
project's own checks on the same database and other runs, and took 1 h 47 min.

The verdict is **SIGNOFF PASS**, 30 checks pass, and the figures stand in ``runs/signoff.csv`` as
``roller_tcmux_eco_round1``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 295 s
   PASS  slack        39 of 39 items passed, 302 s
   PASS  frozen       6 of 6 items passed, 514 s
   PASS  clocks       16 of 16 items passed, 604 s
   PASS  power        4 of 4 items passed, 886 s
   PASS  ir           2 of 2 items passed, 1184 s
   PASS  lvs          12 of 12 items passed, 1364 s
   PASS  drc          3 of 3 items passed, 6431 s
           note: density was not checked
   SIGNOFF PASS roller_tcmux_eco_round1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup at 8.333 ns is +0.173 ns at the slow corner, on ``u_config.reg_rdata_q[1]`` from the ring
crossing's ``u_ring.xfer_addr_q[1]``, where the flow's extraction had read -0.036 ns on the parameter
unit. Hold is +0.137 ns slow, +0.122 ns typical and +0.083 ns fast, and the shift mode passes (setup
+0.173 ns). The ``frozen`` check against route-9's base passes 6 of 6 and counts 1 cell added, 77
resized and 36 moved, and 403 nets rerouted. The clock check passes with the base's tree (port register
skew 0.431 ns, typical clock slew 148.97 ps). DRC found no marker on any deck, and LVS, equivalence,
RTL, gate-level 24 of 24, crossings, antenna, routing, IR drop (0.036%, 0.44 mV), power (12.0 mW on
the workload at 8.333 ns), bench 16 of 16, coverage and mutants (96.7%, 95.0% in control logic) pass.

The project's own checks ran on the same database with the testbench of c118467
(``CHECK_BENCH``), and each self-test caught its bad input.

=======================  ==================================================  ======
Check                    Result on round 1                                   Limit
=======================  ==================================================  ======
``check-idle-power``     19.4% (2.209 mW idle, 11.41 mW busy, slow corner)   15%
``check-scan``           9 of 9 chains shift                                 all
``check-four-state``     no control output unknown after reset               none
``check-strobe``         first spreader word 4 cycles after the strobe       6
``clock-report``         7 of 7 SRAM clock leads in their windows            all
=======================  ==================================================  ======

Idle power fails on round 1 as on both revisions, with the same figures as round 2's. The other four
pass.

.. list-table:: Round 1 against round 2 on route-9, the sign-off's figures at 8.333 ns
   :header-rows: 1

   * - Figure
     - Round 1 (r1-route9)
     - Round 2, the revision
   * - Verdict
     - PASS, 30 checks
     - PASS, 30 checks
   * - Setup, slow corner (ns)
     - +0.173
     - +0.183
   * - Hold, slow / typical / fast (ns)
     - +0.137 / +0.122 / +0.083
     - +0.137 / +0.123 / +0.083
   * - Added / resized / moved against the base
     - 1 / 77 / 36
     - 1 / 83 / 40
   * - Nets rerouted
     - 403
     - 407
   * - DRC
     - 0 markers, 6431 s
     - 0 markers, 6785 s
   * - LVS
     - 12 of 12
     - 12 of 12
   * - Power on the workload
     - 12.0 mW
     - 12.0 mW
   * - Idle power (own check)
     - 19.4%
     - 19.4%

The run also gave the memory profile that ``make signoff`` schedules by. Its processes together held
up to 21.3 GB in the first 20 minutes, 15 to 21 GB while the DRC decks ran side by side until about
80 minutes, and 11.5 to 11.9 GB after that, with 9.3 GB of it in the sign-off's own process throughout.

Not run: ``check-floorplan``, which judges the placed base and which no round changes; ``make
worst-paths``; ``signoff run --release``; and the per-round ``frozen`` runs of ``make
check-eco-allowance``. The run was made on route-9's existing build, so it is not a clean checkout, and
``make signoff``'s schedule of three sign-offs side by side was not run as a whole.

Not done
--------

The revision signs off on route-9, and so does its round 1 on its own (r1-route9), with idle power
measured on both rounds. The resizer's buffering and buffer removal are left out of both rounds
(RSZ-0074 and a crash on routed databases). Idle power misses on both of route-9's revisions; it passes
on route-12's, below (runs/idle_power.rst).

Route-8's revision
~~~~~~~~~~~~~~~~~~

Route-8's revision is not signed off: electrical fails on the base's two SRAM pins, which route-9
mends at the base's ECO stage.

The rounds on route-11
----------------------

Route-11 (flow of 23d2523, the clock tree of the fourth idle-power attempt; runs/base_closure.rst) ran
both rounds with ``make eco-gds`` in its own build folder. The ECO revision was judged by the sign-off's
layout and timing checks only (``--only``, without the function checks, DRC, LVS and IR drop).

.. list-table::
   :header-rows: 1

   * - Figure, 8.333 ns
     - Before the rounds
     - After round 1
     - After round 2
   * - Setup WNS, flow's extraction, slow
     - -0.306 ns
     - +0.158 ns
     - +0.158 ns
   * - Setup TNS, failing endpoints
     - -4.366 ns, 46
     - 0, 0
     - 0, 0
   * - Hold, slow and fast
     - +0.304, +0.060 ns
     - +0.304, +0.060 ns
     - +0.304, +0.060 ns
   * - Cells changed, nets
     -
     - 36, 89
     - none

Round 1 resized 25 weak drivers on long wires (most ``sg13g2_buf_1`` to ``sg13g2_buf_4`` and X1 gates
to X2) and the resizer did the rest; round 2 found no hold cell to lighten and no failing path. The
sign-off's checks on the revision's database:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 84 s
   PASS  frozen       6 of 6 items passed, 89 s
   PASS  clocks       16 of 16 items passed, 183 s
   PASS  routing      6 of 6 items passed, 244 s
   SIGNOFF PARTIAL roller_tcmux_eco (not signed off): 12 passed

Setup is +0.336 ns at 8.333 ns at the sign-off's slow corner (release 1.0: +0.183 ns) and hold +0.092 ns
at the fast corner. The frozen check counts 0 cells added, 36 resized and 18 moved, with 221 nets
rerouted: 54 of 72,676 instances, 0.074% against the 5% allowance. Port skew is 0.294 ns and the typical
clock slew 88.85 ps, as on the base, since the rounds cannot touch the tree. On the revision's final
database the idle power is 12.5% and the paced spreader 12.8% (``make check-idle-power`` and ``make
check-paced-power``). Not run on the revision: the function checks, DRC, LVS, IR drop and power,
scan, four-state, strobe and ``make check-eco-allowance``.

The revision on route-12 (release 1.1)
--------------------------------------

Route-12 is one ``make signoff`` from a clean checkout of 4ea61f2 with an empty build folder, at 8
threads on 15 cores, which took 3 h 35 min 55 s and ended with exit 0. Its flow is route-11's (that of
23d2523, on the same RTL), and the flow is deterministic, so every figure of its rounds equals
route-11's.

.. list-table:: Rounds on route-12 at 8.333 ns, the flow's extraction
   :header-rows: 1

   * - Round
     - Setup WNS / TNS before (ns)
     - Setup WNS / TNS after (ns)
     - Failing endpoints before / after
     - Hold WNS after, slow / fast (ns)
     - Cells, nets changed
   * - 1, weak drivers
     - -0.306 / -4.366
     - +0.158 / 0.000
     - 46 / 0
     - 0.304 / 0.060
     - 36, 89
   * - 2, hold cells on setup paths
     - +0.158 / 0.000
     - +0.158 / 0.000
     - 0 / 0
     - 0.304 / 0.060
     - none

Round 1 resized 25 weak drivers on long wires, and the resizer resized the other 11 cells. Round 2
found nothing to change. ``make check-eco-allowance`` summed the rounds: 0 cells added, 36 resized and
18 moved, 54 of the base's 72,676 instances (0.074%, limit 5%).

The same run gave each round a whole sign-off with ``--record``:

.. list-table:: Sign-off of the rounds on route-12
   :header-rows: 1

   * - Figure
     - Round 1 (``roller_tcmux_eco_round1``)
     - Round 2, the revision (``roller_tcmux_eco``)
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - Setup at 8.333 ns, slow
     - +0.336 ns
     - +0.336 ns
   * - Hold, fast
     - +0.092 ns
     - +0.092 ns
   * - DRC
     - pass, 4,820 s
     - pass, 4,756 s
   * - IR drop, power on the workload
     - 0.023%, 10.7 mW
     - 0.023%, 10.70 mW
   * - Frozen items against the base
     - pass
     - pass, no change on any kept item

On the revision the port register skew is 0.294 ns and the typical clock slew 88.85 ps, as on the
base, because the rounds cannot touch the tree. The own checks passed on both rounds: idle power 12.5%, paced spreader 12.8%, scan 9 of 9 chains,
four-state with no control output unknown, first spreader word 4 cycles after the strobe, and all seven
SRAM clock leads in their windows (1.150 to 1.536 ns). The stalled encoder after a core reset reads
73.5%, printed without a limit. The floorplan check runs on the placed base only.

``signoff run --release`` on the revision of the same build, with ``signoff/pending`` empty, gave
SIGNOFF PASS with 31 checks. Its DRC notes that the kit's extra rules are not run on a release of over
10,000 cells. Round 1 was not run with ``--release``, and ``make signoff`` does not run ``make
worst-paths``.

The revision on route-15 (release 1.2 candidate)
------------------------------------------------

Route-15 is one ``make signoff`` from a clean checkout of 70db208 with an empty build folder, at 8
threads on 15 cores. The rounds are the same scripts as release 1.1's, run on route-15's routed base.

.. list-table:: Rounds on route-15 at 8.333 ns, the flow's extraction
   :header-rows: 1

   * - Round
     - Setup WNS / TNS before (ns)
     - Setup WNS / TNS after (ns)
     - Failing endpoints before / after
     - Hold WNS after, slow / fast (ns)
     - Cells, nets changed
   * - 1, weak drivers
     - -0.179 / -1.024
     - +0.088 / 0.000
     - 19 / 0
     - 0.303 / 0.077
     - 37, 94
   * - 2, hold cells on setup paths
     - +0.088 / 0.000
     - +0.143 / 0.000
     - 0 / 0
     - 0.303 / 0.077
     - 1, 5

Round 1 resized 13 weak drivers on long wires (``sg13g2_buf_1`` and ``_2`` to ``_4``, and X1 gates to
X2), which left 4 failing endpoints, and the resizer's setup repair the rest. Round 2 found no hold cell
to lighten, and the resizer resized one cell. ``make check-eco-allowance`` summed the rounds: 0 cells
added, 38 resized and 15 moved, 53 of the base's 64,166 instances (0.083%, limit 5%), with the frozen
check passing on each round. The base's final report gives -0.168 ns at 8.333 ns (TNS -0.845 ns, 15
endpoints); the round's own timing, after it reads the base again, -0.179 ns over 19.

The same run gave each round a whole sign-off with ``--record``:

.. list-table:: Sign-off of the rounds on route-15
   :header-rows: 1

   * - Figure
     - Round 1 (``roller_tcmux_eco_round1``)
     - Round 2, the revision (``roller_tcmux_eco``)
   * - Verdict
     - SIGNOFF FAIL: DRC alone, one M2.b marker; 29 checks pass
     - stopped in DRC before its verdict; 28 checks had passed and DRC had written the same M2.b marker
   * - Setup at 8.333 ns, slow (flow's extraction)
     - +0.313 ns (+0.088 ns)
     - not written (+0.143 ns)
   * - Hold, slow / typical / fast
     - +0.333 / +0.200 / +0.110 ns
     - not written
   * - IR drop, power on the workload
     - 0.035%, 10.22 mW
     - pass; figures not written
   * - Frozen items against the base
     - pass
     - pass

The marker is the base's: the rounds did not touch net ``_052791_``. The own checks passed on both
rounds: idle power 12.3%, paced spreader 12.7% (stalled encoder 77.0%, no limit), scan 9 of 9 chains,
four-state, strobe 4 cycles, and all seven SRAM clock leads in their windows (1.036 to 1.398 ns).
``signoff run --release`` was not run.

The revision on route-16 (release 1.2)
--------------------------------------

Route-16 is one ``make signoff`` from a clean checkout of 72ac804 with an empty build folder, at 8
threads on 15 cores: route-15's commit with the ECO stage's wire-step repair (runs document Releases,
section Release 1.2). The rounds ran the same scripts on route-16's routed base and gave route-15's
figures at 8.333 ns on the flow's extraction: round 1 changed 37 cells and 94 nets (-0.179 ns over 19
endpoints to +0.088 ns), round 2 one cell and 5 nets (+0.143 ns), hold +0.077 ns at the fast corner.
Each round's wire-step search found no step before its detailed route and none after it. ``make
check-eco-allowance`` summed 53 cells added, resized or moved (0.083% of 64,166), with the frozen check
passing on each round.

.. list-table:: Sign-off of the rounds on route-16
   :header-rows: 1

   * - Figure
     - Round 1 (``roller_tcmux_eco_round1``)
     - Round 2, the revision (``roller_tcmux_eco``)
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - PASS, 30 checks; ``--release`` PASS, 31
   * - Setup at 8.333 ns, slow (flow's extraction)
     - +0.313 ns (+0.088 ns)
     - +0.340 ns (+0.143 ns)
   * - Hold, slow / typical / fast
     - +0.333 / +0.200 / +0.110 ns
     - +0.333 / +0.200 / +0.110 ns
   * - Port register skew, slow; clock slew, typical
     - 0.352 ns; 111.96 ps
     - 0.351 ns; 111.96 ps
   * - IR drop VSS / VDD, power on the workload
     - 0.028% / 0.035%, 10.22 mW
     - 0.028% / 0.035%, 10.22 mW
   * - DRC, LVS
     - no marker in 5,273 s, pass
     - no marker in 5,712 s, 12 of 12
   * - Frozen items against the base
     - pass
     - pass

The own checks passed on both rounds: idle power 12.3%, paced spreader 12.7% (stalled encoder 77.0%,
no limit), scan 9 of 9 chains, four-state, strobe 4 cycles, and all seven SRAM clock leads in their
windows (1.036 to 1.398 ns). ``signoff run --release`` on the revision of the same build, with ``signoff/pending`` empty and route-16's
rows recorded, gave SIGNOFF PASS with 31 checks; round 1 was not run with ``--release``.

The rounds on route-17 (release 1.3, first candidate)
-----------------------------------------------------

Route-17 is one ``make signoff`` of e0a3bb4, whose RTL mends four defects of release 1.2, so its base
is a new layout (runs document Releases, section Release 1.3 candidate). At 8.333 ns the base missed by
0.026 ns over 2 endpoints on the flow's extraction. Round 1 resized 4 weak drivers (one stage of
1.085 ns on a ``sg13g2_nor3_1``) and the resizer 7 more cells, 11 resized and 7 moved in all, to
+0.120 ns. After its detailed route the wire-step search found one 0.175 um step in a clock trunk net of
``u_cg_input`` and routed that net again; none was left. Round 2 found no hold cell on a setup path and
changed no cell (+0.125 ns). ``make check-eco-allowance`` summed 18 cells (0.028% of 64,400).

.. list-table:: Sign-off of the rounds on route-17
   :header-rows: 1

   * - Figure
     - Round 1 (``roller_tcmux_eco_round1``)
     - Round 2, the revision (``roller_tcmux_eco``)
   * - Verdict
     - SIGNOFF OPEN, 29 checks pass, drain goal open
     - SIGNOFF OPEN with 29 checks passing and the drain goal open
   * - Setup at 8.333 ns, slow (flow's extraction)
     - +0.244 ns (+0.120 ns)
     - +0.242 ns (+0.125 ns)
   * - Hold, slow / typical / fast
     - +0.331 / +0.203 / +0.100 ns
     - +0.331 / +0.203 / +0.100 ns
   * - IR drop VSS / VDD, power on the workload
     - 0.030% / 0.026%, 12.53 mW
     - 0.030% VSS, 0.026% VDD, 12.53 mW
   * - DRC
     - no marker in 4,360 s
     - no marker (4,870 s), 12 of 12
   * - Frozen items against the base
     - pass
     - pass

The own checks passed on both rounds except ``make clock-report``, which failed on the TFC table's lead
against route-14's windows and passes 7 of 7 with the windows derived from route-17 (run lead17).

The rounds on route-22 (release 1.3)
------------------------------------

Route-22 is one ``make signoff`` of adc0f42 (runs document Releases, section Release 1.3). Its RTL is
route-21's, and its post-route ECO stage gave four flops at long BIST and TFC wires a larger size, so
the base is a new layout. The same two round scripts ran on it unchanged. Figures are the flow's
extraction at the slow corner at 8.333 ns, and instance counts are those of ``make
check-eco-allowance``, which reads each round's ``frozen`` check.

.. list-table:: ECO rounds on route-22, before and after
   :header-rows: 1

   * - Figure
     - Base, before round 1
     - After round 1
     - After round 2, the revision
   * - Setup WNS (flow's extraction)
     - -0.252 ns
     - +0.079 ns
     - +0.077 ns
   * - Setup TNS, failing endpoints
     - -0.656 ns, 5 (clock-gate enable -0.252 ns, engine loop -0.150 ns over 3, parameter unit -0.147 ns)
     - 0.000 ns, 0
     - 0.000 ns, 0
   * - Hold WNS, slow / fast
     - +0.231 / +0.101 ns
     - +0.236 / +0.101 ns
     - +0.234 / +0.100 ns
   * - Instances touched in the round
     - none
     - 34: 25 resized (11 weak drivers by the round, the rest by the resizer) and 9 moved, none added;
       25 cells and 65 nets rerouted
     - 2 resized by the resizer, none added or moved (no hold cell lightened); 2 cells and 12 nets rerouted
   * - Instances touched since the base
     - none
     - 34 of 64,124
     - 36 of 64,124 (0.056%, allowance 5%)
   * - Sign-off setup at 8.333 ns (sign-off's extraction)
     - not signed off at 8.333 ns
     - +0.282 ns
     - +0.282 ns
   * - Sign-off hold, slow / typical / fast
     - not signed off at 8.333 ns
     - +0.285 / +0.203 / +0.125 ns
     - +0.284 / +0.202 / +0.125 ns
   * - Sign-off verdict
     - base at 8.695 ns: SIGNOFF OPEN, 28 checks pass, drain goal open
     - SIGNOFF OPEN (``roller_tcmux_eco_round1``), 29 checks pass, drain goal open
     - SIGNOFF OPEN (``roller_tcmux_eco``), 29 checks pass, drain goal open

The revision's sign-off also gave port register skew 0.350 / 0.189 / 0.099 ns, clock slew 123.83 ps,
IR drop 0.037% / 0.033%, 12.44 mW on the workload, DRC clean in 5,810 s, LVS 12 of 12 and the frozen
items unchanged. Round 1's sign-off gave port register skew 0.350 / 0.189 ns (slow / typical), clock slew 123.83 ps, IR drop 0.037% / 0.033%, 12.44 mW, DRC clean in 5,703 s, LVS 12 of 12 and the frozen items unchanged. The own checks passed on both rounds, with ``make clock-report`` 7 of 7 within
the windows of run lead17 in the run and 7 of 7 within those of run lead22 afterwards.

The rounds on route-21 (release 1.3, third candidate)
-----------------------------------------------------

Route-21 is one ``make signoff`` of a144a9f, whose RTL (95508cf) puts the ring node's request
synchronizer behind ``tcmux_sync``, so its base is a new layout (runs document Releases, section Release
1.3, third candidate). The same two round scripts ran on it unchanged. At 8.333 ns the base missed by
0.150 ns over 5 endpoints on the flow's extraction (engine loop -0.150 ns over 3, parameter unit -0.147
ns, a clock-gate enable -0.097 ns). Round 1 resized 11 weak drivers and the resizer more cells, 25 cells
and 65 nets changed in all, to +0.089 ns after its detailed route. Round 2 changed no cell and 8 nets
(+0.127 ns). ``make check-eco-allowance`` summed 34 cells (0.053% of 64,119).

.. list-table:: Sign-off of the rounds on route-21
   :header-rows: 1

   * - Figure
     - Round 1 (``roller_tcmux_eco_round1``)
     - Round 2, the revision (``roller_tcmux_eco``)
   * - Verdict
     - SIGNOFF FAIL on ``electrical``, 28 checks pass, drain goal open
     - SIGNOFF FAIL on ``electrical``, 28 checks pass, drain goal open
   * - Setup at 8.333 ns, slow (flow's extraction)
     - +0.288 ns (+0.089 ns)
     - +0.297 ns (+0.127 ns)
   * - Hold, slow / typical / fast
     - +0.305 / +0.212 / +0.127 ns
     - +0.304 / +0.212 / +0.127 ns
   * - IR drop VSS / VDD, power on the workload
     - 0.037% / 0.033%, 12.44 mW
     - 0.037% / 0.033%, 12.44 mW
   * - DRC, LVS
     - no marker in 4,936 s, 12 of 12
     - no marker in 3,947 s, 12 of 12
   * - Frozen items against the base
     - pass
     - pass

``electrical`` fails on two BIST flop outputs of the base over the 0.3 pF load limit, which the rounds do
not touch; the ECO stage's mend (ddcf0df) is in the base's flow, not in the rounds. The own checks
passed on both rounds, with ``make clock-report`` 7 of 7 within the windows of run lead17.

The rounds on route-18 (release 1.3, second candidate)
------------------------------------------------------

Route-18 is one ``make signoff`` of 391d7d5, whose RTL mends two defects of the reset hold, so its base
is a new layout (runs document Releases, section Release 1.3, second candidate). The same two round
scripts ran on it unchanged. At 8.333 ns the base missed by 0.072 ns over 2 endpoints in the engine
loop on the flow's extraction. Round 1 resized 2 weak drivers and the resizer more cells, 13 cells and
38 nets changed in all, to +0.048 ns on the placement estimate and +0.011 ns after its detailed route.
Round 2 changed 2 cells and 8 nets (+0.083 ns). ``make check-eco-allowance`` summed 18 cells (0.028% of
64,158).

.. list-table:: Sign-off of the rounds on route-18
   :header-rows: 1

   * - Figure
     - Round 1 (``roller_tcmux_eco_round1``)
     - Round 2, the revision (``roller_tcmux_eco``)
   * - Verdict
     - SIGNOFF FAIL on ``crossings``, 28 checks pass, drain goal open
     - SIGNOFF FAIL on ``crossings``, 28 checks pass, drain goal open
   * - Setup at 8.333 ns, slow (flow's extraction)
     - +0.225 ns (+0.011 ns)
     - +0.203 ns (+0.083 ns)
   * - Hold, slow / typical / fast
     - +0.301 / +0.186 / +0.113 ns
     - +0.300 / +0.186 / +0.113 ns
   * - IR drop VSS / VDD, power on the workload
     - 0.034% / 0.026%, 12.46 mW
     - 0.034% / 0.026%, 12.46 mW
   * - DRC, LVS
     - no marker in 3,908 s, 12 of 12
     - no marker in 3,670 s, 12 of 12
   * - Frozen items against the base
     - pass
     - pass

``crossings`` fails on the scan chain of the base, which the rounds do not touch (scan chain 0 ends on
a synchronizer's first stage). The own checks passed on both rounds, with ``make clock-report`` 7 of 7
within the windows of run lead17.
