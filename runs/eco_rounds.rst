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
hand-off views; ``make signoff`` builds both revisions and signs both off.

Timing figures in this record are the flow's own, at the slow corner, in the revision's functional
mode (``constraints/eco_func.sdc``), on an extraction with the nominal rules scaled by 1.12 (slow) and
0.88 (fast) as the sign-off scales them. The sign-off's own figures are given where a sign-off run was
made.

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
