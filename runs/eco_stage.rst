Incremental routing in the ECO stage
====================================

The ECO stage (``flow/eco.tcl``) repairs route-4's routed database on its own extraction, so its
routes must keep the wires that the repairs were timed on. Runs eco-4 to eco-6 took route-4's database
(the build folder of the second full pass) through an incremental route instead of the full reroute of
eco-1 and eco-3. Each ran with 4 threads on a machine shared with other jobs, so elapsed times are
long against CPU times.

How the stage routes
--------------------

The stage reads route.odb and the SPEF that the route report wrote, both from disk. It then starts the
incremental global route, makes its edits (port buffers, clock splits, repairs and hold buffers), and
legalizes the new and resized cells with every other cell locked. The wire of each net whose pins
changed or moved is dropped, the global route ends, and the detailed router routes the nets without a
wire while it keeps every other wire. Two antenna rounds follow. ``make eco`` runs the route report at
8.333 ns first, which extracts route.odb in its own session, and reports timing at 8.695 and 8.333 ns
after the stage.

Why the incremental route had failed
------------------------------------

The detailed router reads each net from its wire. Where a turn is followed by a point with a wire
extension, it takes both segments as one diagonal segment and stops with DRT-1010. Route-4's database
as read back has no such wire: a walk over all 70,277 wires that follows the router's reading finds
none. They appear when ``extract_parasitics`` runs in the same session, because the extractor rewrites
every wire as long ordered paths. After extraction the same walk finds 970 nets, among them
``enc_tx_data[2]`` and ``bist_dout[1]``, on which the first incremental try had stopped. Part of the
Metal2 wire of ``enc_tx_data[2]`` after extraction reads::

    ( 108480 1375200 ) ( 108480 1390200 ) ( 108000 1390200 ) ( 108000 1496040 ext )

and the router takes (108.48, 1390.2) to (108.0, 1496.04) as one segment.

The rewritten wires are misread in other ways too. Eco-5 extracted in its session and dropped the 970
nets before routing, and the router's first pass left 807,155 markers, as eco-2 left 380,975 with its
2,068 nets dropped. Guides were not the cause: every net kept its guides through
``global_route -end_incremental``, whether or not they had been loaded before
``-start_incremental``.

So the stage never extracts. It reads the route report's SPEF (one per corner since eco-7), and the
walk now only guards against a rewritten wire: it drops any wire that the router would misread before
the global route ends, so that the net keeps its guides and is routed again, and it prints the count.

Runs
----

Eco-4 resized 10 cells and buffered 9 nets spread over the block. Eco-5 did the same after an
extraction in its session. Eco-6 ran the whole stage of b128468.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-4
     - eco-5
     - eco-6
   * - Cells changed
     - 19
     - 19
     - 847 (1.2% of 70,665)
   * - Wires dropped for changed nets
     - 36 of 45 nets
     - 36 of 45 nets
     - 703 of 1,535 nets
   * - Wires dropped as misread (DRT-1010)
     - 0
     - 970
     - 0
   * - Router markers, pass by pass
     - 889, 780, 789, 1, 0
     - 807,155 after the first pass, stopped
     - 11,005, 2,439, 2,270, 7, 1, 1, 0
   * - Detailed route, elapsed (CPU)
     - 14 min (53 min), pin access included
     - not finished
     - 21 min (76 min), pin access included
   * - Antenna rounds
     - not run (11 nets, as in route-4)
     -
     - 100 nets, then 5 with 218 diodes, then 0 with 6 more
   * - Whole session, elapsed
     - 16 min 45 s
     -
     - 54 min 45 s

The full reroute of eco-3 took 42 minutes and 5 hours 11 minutes of CPU for its first detailed route
with pin access at 8 threads, against 21 minutes and 76 minutes in eco-6. Its markers fell from 31,415
to 0 in nine passes.

The wires were compared net by net between route.odb and the stage's output, as sorted lists of
segments, vias and patches:

.. list-table::
   :header-rows: 1

   * - Nets of route-4 whose pins did not change
     - eco-4
     - eco-6
   * - Compared
     - 70,241
     - 69,568
   * - Wires exactly as before
     - 70,066
     - 68,549
   * - Wires changed
     - 175
     - 1,019
   * - Without a wire
     - 0
     - 0
   * - Segments, vias and patches, before and after
     - 1,185,439 and 1,185,455
     - 1,157,701 and 1,158,776

The changed wires are neighbours that the router moved in its repair passes, from the fourth pass on,
when it may rip up nets that already had wires, and nets rerouted in the antenna rounds.

Timing
------

The flow's own reports, extracted with the nominal rules, give (route-4 at 8.695 ns from its final
report, which has the same wires):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - eco-6
   * - Setup WNS at 8.695 ns, slow
     - +0.490 ns
     - -0.080 ns, 2 endpoints, TNS -0.122 ns
   * - Setup WNS at 8.333 ns, slow
     - +0.139 ns
     - -0.431 ns, 3 endpoints, TNS -0.999 ns
   * - Hold WNS, slow and fast
     - -0.016 and -0.043 ns
     - +0.052 and +0.030 ns
   * - Engine loop, gate enables, SRAM read at 8.333 ns
     - +0.139, +0.288, +1.063 ns
     - +0.121, +0.326, +1.060 ns

In this report the setup misses are the top bits of the frame counter ``u_config.frames_q[31:29]``. The stage's hold
repair put a new delay cell (``hold26429``, 0.6 ns) behind ``u_frame_seq.event_sent_q``, ahead of the
existing ``hold25405``, and the counter's carry chain had no room for it::

    u_config.frames_q[31]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.64   11.72   -0.08 (VIOLATED)
    u_config.frames_q[30]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.65   11.69   -0.04 (VIOLATED)

The route kept the other paths as the repairs left them: the watched groups moved by 0.04 ns at most.
At the slow corner the report lists 14 slew pins (route-4's: 24), the worst ``_208391_/B1`` at 2.69 ns
against 2.51, and 2 capacitance pins. Its ten fanout pins are long-wire buffers whose nets got diodes
in the antenna rounds (``wire26027`` drives 3 inputs and 9 diodes), which the sign-off does not count.

Sign-off
--------

Eco-6 was filled (``FILL_FROM = eco``) and given the sign-off's timing and antenna checks
(``signoff run --only timing,antenna``). Setup, hold, clocks and antennas pass, and their rows in
``signoff/pending`` now report that nothing fails under them::

    FAIL  slack        39 of 40 items passed, 159 s
            fail pending/*: nothing fails under the pending row roller_tcmux:slack: remove the row
    figures: period_ns=8.695 setup_slack_ns=0.061358 hold_slack_ns=0.05192

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - eco-3 (full reroute)
     - eco-6
   * - Setup WNS at 8.695 ns, slow
     - +0.234 ns
     - -0.053 ns, 2 endpoints
     - +0.061 ns
   * - Hold WNS
     - -0.012 ns, slow
     - +0.017 ns
     - +0.052 ns, fast
   * - Clock slew at typical, worst
     - 254 ps, 6 pins over 150 ps
     - 191 ps, 1 pin over
     - 125 ps, none over
   * - Port register spread, slow
     - 0.397 ns
     - 0.478 ns
     - 0.370 ns
   * - Slew and capacitance misses, slow
     - 60 and 14 pins
     - 39 and 3 pins
     - 50 and 6 pins
   * - Antenna nets
     - 11
     - 1
     - 0

The sign-off's extraction puts the frame counter above its limit, where the flow's own report has it
0.080 ns short. The electrical misses left are 50 slew pins at the slow corner (worst ``_208391_/B1``,
3.00 ns against 2.51), 6 capacitance pins (worst ``fanout25922/X``, 343 fF against 300), and at the
typical corner ``u_tfc.u_ram.u_macro/A_BIST_REN`` at 0.477 ns against 0.476.

What was not checked
--------------------

Eco-6 has had only the sign-off's timing and antenna checks, so it has no DRC, LVS, equivalence,
gate-level, power or IR figure, and the project's own checks did not run on it. Fill still takes
route.odb by default, and the pending rows stay until a full sign-off run on the ECO's database.

On route-5 (eco-7)
------------------

Route-5 went through the same stage, changed in three ways:

- The route report now scales its extraction by 1.12 at the slow corner and 0.88 at the fast one, as
  the sign-off's corners do, and writes one SPEF per corner for the stage. On the nominal extraction the
  only failing path of route-5, a wire-loaded ring crossing, read 0.6 ns better than the sign-off's.
- The stage no longer regroups clock leaves or buffers ports, since the tree stage and placement now do
  both. A first try on route-5 still regrouped and moved two leaf buffers of the first interleaver.
- Electrical repair is off (``ECO_REPAIR_DESIGN = 0``). The first try on route-5 ran it, and because it
  counts antenna diodes toward the fanout limit of 8, which the sign-off does not, it put X1 buffers into
  the fanout trees of nets that were not over the limit. Its final report then had 77 endpoints failing
  setup, worst -0.391 ns on the engines' ``word_q``. Route-5 passes the sign-off's electrical check
  without it.

Eco-7 then changed 5 cells (one resize on the crossing and four hold buffers) and 10 nets, routed with no
marker, and needed two antenna rounds (2 nets, then none).

.. list-table:: Route-5 before and after eco-7, the flow's scaled extraction
   :header-rows: 1

   * - Figure
     - Route-5
     - Eco-7
   * - Setup at 8.695 ns, slow
     - -0.19 ns, 1 endpoint
     - +0.120 ns
   * - Hold, slow and fast
     - -0.01 ns (worse of both)
     - +0.085, +0.055 ns
   * - Router markers, antenna nets
     - 0, 0
     - 0, 0

The sign-off's timing, antenna, routing and placement checks on eco-7 after fill (``--only``) all pass
on the design: setup +0.253 ns and hold +0.085 ns at 8.695 ns, with clocks, electrical, constraints and
exceptions clean. The slack check still printed FAIL, only because its pending row was in place and
nothing failed under it::

    PASS  electrical   19 of 19 items passed, 138 s
    FAIL  slack        39 of 40 items passed, 140 s
            fail pending/*: nothing fails under the pending row roller_tcmux:slack: remove the row
    PASS  clocks       16 of 16 items passed, 327 s
    PASS  routing      6 of 6 items passed, 397 s
    figures: ... setup_slack_ns=0.25301 hold_slack_ns=0.084699 ...

The stage reported that it dropped no wire for the changed nets, although the four hold buffers split
existing nets. The router still ended with no marker, and the sign-off's routing check found no open
and no short, so the rerouting was right, but the count in the log is not understood and is listed as
a weakness of the stage. Eco-7 has had no DRC, LVS, equivalence, gate-level, power or IR check, and the
project's own checks have not run on it. The flow now fills the ECO's database by default.

Macro pins (route-8)
--------------------

Route-8's sign-off failed electrical on two SRAM pins that the routed wires had taken over their
Liberty limits (runs/base_closure.rst). The stage printed the slew miss before its repairs and left
it, since electrical repair by the resizer stays off. It now repairs every macro pin within 10% of its
limits itself (``eco_repair_macro_pins`` in ``flow/eco_route.tcl``): a driver one size up on an input,
an ``sg13g2_buf_4`` at the pin on an output. The ECO revision's rounds call the same procedure. On
route-8's detailed route (run route-8m) it changed 5 cells, and the sign-off's electrical check then
passed 19 of 19. The count of wires dropped was explained at route-6: the changed nets had lost their
wires inside the incremental global route already.

In route-9, a whole ``make signoff`` from a clean checkout of c118467, the stage made the same five
repairs and the hold buffer (6 cells, 13 nets, no wire dropped for DRT-1010), left no macro pin within
10% of its limits, and both revisions' sign-offs passed electrical 19 of 19.
