First routed pass of release 1.2 (route-14)
===========================================

Route-14 is the first pass of release 1.2 from synthesis to the ECO rounds. It runs the flow of commit
595a3c0 at 8 threads: the parameter unit with its operands decoded a cycle ahead, the derived outline of
2,004.00 by 1,432.62 um, and the macro and pin places from the data flow. No sign-off was run on it, so
every slack below is the flow's own, on its nominal extraction with the capacitance scaled by 1.12 at the
slow corner.

.. image:: ../doc/images/route14.png
   :width: 600

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at 8.695 ns
     - Setup at 8.333 ns
     - Hold, fast
   * - Global route (grt-14)
     - -0.489 ns, 39 endpoints
     - -0.799 ns, 145 endpoints
     - +0.144 ns
   * - Detailed route and post-route ECO (route-14)
     - +0.181 ns
     - -0.170 ns, 15 endpoints
     - +0.102 ns
   * - ECO round 1 (eco14-r1)
     - not run
     - +0.049 ns
     - +0.101 ns
   * - ECO round 2 (eco14-r2)
     - not run
     - +0.048 ns
     - +0.102 ns

Global routing had no overflow, and detailed routing left no violation. Its misses at global route sit
on ``spr_ready`` into ``u_output.spr_dpdch2_q`` and on the ripple increment of ``u_config.frames_q``.
Each of those paths runs through a hold delay cell of the tree or global routing stage
(``sg13g2_dlygate4sd3_1``, 0.66 to 1.14 ns), whose delay grew with the slew of a long input net once it
was routed globally. Both recovered after detailed routing, as release 1.1's global-route misses did
(grt-9 at -0.446 ns, route-7 at +0.106 ns). Before the rounds, the 15 misses at 8.333 ns are 7 in the
engines, 5 in the parameter unit (``ch_positions`` and ``pick_q``) and 3 on ``u_config.frames_q``.
Round 1 resized 15 weak drivers on them before its own repair, and the rounds together changed 57 cells, 0.089% of 64,163.

Own checks on the base
----------------------

On route-14's final database, ``make check-idle-power`` gives 12.3% (release 1.1: 12.5%),
``make check-paced-power`` 12.7% (12.8%), ``make check-strobe`` 4 cycles, ``make check-floorplan`` no
failure (9 scan chains, 7,223 scan flip-flops), and ``make clock-report`` all 7 SRAM clock leads in their
windows (1.036 to 1.397 ns). The register leaves of ``clk`` arrive at 2.673 to 3.390 ns (mean 2.918 ns).
``make check-eco-allowance`` passes on both rounds. These leads were first judged against the windows
derived from route-4's slacks; the windows derived from route-14 (below) hold them as well.

Sign-off groups on route-14
---------------------------

After route-14 was built, parts of the sign-off ran on its databases at 3 or 4 cores
(runs lead14 and pre14 in ``runs/runs.csv``), with ``--only`` and an output folder of their own:

.. code-block:: text

   signoff run signoff/roller_tcmux_eco.toml --only parasitics,slack -j 4 -D eco=build/eco/round2 ...
   PASS  parasitics   3 of 3 items passed, 152 s
   PASS  slack        39 of 39 items passed, 152 s
   figures: period_ns=8.333 setup_slack_ns=0.27317 hold_slack_ns=0.12915

   signoff run signoff/roller_tcmux.toml --only parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions -j 3 ...
   FAIL  electrical   17 of 19 items passed, 186 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _121666_/A 3.039 ns (at most 2.507), _121662_/Y 3.032 ns (at most 2.507)
   PASS  slack        39 of 39 items passed, 188 s
   PASS  clocks       16 of 16 items passed, 500 s

On the sign-off's extraction the base has +0.449 ns of setup at 8.695 ns and +0.129 ns of hold at the
fast corner, and the ECO revision +0.273 ns at 8.333 ns and +0.129 ns; the flow's extraction read
+0.181 and +0.048 ns. The clocks check gives a port register skew of 0.354 ns at the slow corner
(0.233 typical, 0.156 fast; limit 0.5 ns) and a typical clock slew of 109.28 ps at
``u_ring.response_data_q[14]``, which the flow's global-route estimate put at 0.111 ns.

Electrical failed on both the base and the revision on one net. ``_121662_`` (an ``sg13g2_o21ai_1`` of
the BIST read-data multiplexer, north of the TFC macro) drives ``_121666_``, 125 um south of it across
the macro, and the routed wire of 0.201 pF goes round the macro's end: 3.04 ns of transition at the slow
corner against the cells' 2.5074 ns. The placement, tree and global-route repairs had timed the straight
estimate. The flow's post-route ECO stage printed the same two pins (3.04 and 3.03 ns) and repaired
nothing, because its slew repair (``ECO_REPAIR_DESIGN``) is off since route-5. This is a case of the
TFC table lying across its own logic (design review, row 56).

The ECO stage now gives every standard-cell net with a pin above 90% of that limit a stronger driver,
or where the driver has no larger size a ``sg13g2_buf_4`` at its output (flow/eco_route.tcl,
``ECO_SLOW_NET_MARGIN``). Rerun from route-14's routed database (run ecofix), it buffered four nets
(3.042, 2.472, 2.397 and 2.361 ns, all behind ``sg13g2_a22oi_1`` or ``sg13g2_o21ai_1``), changed 17 cells
and 36 nets in all, and left no slew or capacitance violator on the flow's extraction; the BIST net's
wire fell to 0.092 pF behind the buffer. Setup at 8.695 ns is +0.183 ns and hold at the fast corner
+0.076 ns on the flow's extraction.

SRAM lead windows
-----------------

``make lead-windows`` derived the windows again from the last ECO round's database at 8.333 ns and
the sign-off's slow and fast extraction of run lead14, one corner loaded at a time (specification,
SRAM clock lead). Every lower bound is an input's hold at the fast corner and every upper bound the
setup of ``A_MEN`` (``A_WEN`` on ``u_il1.u_ram2``). The common window is 1.27 to 2.11 ns, against
route-4's 0.81 to 2.44 ns, and ``make clock-report`` on route-14's base finds all seven leads inside
their own windows (1.036 to 1.397 ns).

What was not run
----------------

No whole ``signoff run`` judged route-14 or its rounds; the groups above are all that ran before the
ECO stage changed. A whole sign-off on route-14's GDS was started and stopped, so that it would not run
beside route-15. The own checks ``check-scan`` and ``check-four-state`` were not run on route-14, and
none of the own checks was run on its rounds' databases. Route-15 (runs document Releases, section
Release 1.2) holds the same detailed route, and its DRC found one Metal2 notch in it.
