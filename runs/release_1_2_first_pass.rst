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
``make check-eco-allowance`` passes on both rounds. The SRAM lead windows are still the ones derived
from route-4's slacks, and were not derived again for this layout.

What was not run
----------------

No ``signoff run`` judged route-14 or its rounds, so the sign-off's timing, port register skew, clock
slew, DRC, LVS, IR drop and antenna checks are open for release 1.2. The own checks ``check-scan`` and
``check-four-state`` were not run on it, and none of the own checks was run on the rounds' databases.
The GDS, the views and the integration notes of release 1.2 were not written.
