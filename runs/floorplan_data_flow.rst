Release 1.2 floorplan from the data flow
========================================

Release 1.2's outline (core 2,004.00 by 1,432.62 um) took its macro and pin places from release 1.1
by scaling. These runs read the data flow of that placement with ``make data-flow``, moved what the
report showed out of place, and judged the result at placement, at the clock tree and at global
routing. Every run used 4 threads, the RTL of the parameter unit of one adder and the flow of its
commit. A rebuild of place-fp1 at 7c0f4c8 gave the same figures as that run.

What the report showed
----------------------

On place-fp1's global placement the first-interleaver macro at the strip's east end served logic
1,140 um to its west, and its read-data bank had been pulled away from its pins::

    u_il1.u_ram3.u_macro (RM_IHPSG13_1P_512x32_c2_bm_bist, R0), 186 signal pins on its south edge, pin centre ( 1805.7,  1251.3)
      pin nets  316, HPWL  100980.8 um in all,  1172.2 um longest
        u_il1.u_ram3                 109  ( 1537.1,  1199.3)   -268.6   -52.0   320.6
      logic served, all registers    461  (  666.1,   849.3)  -1139.7  -402.0  1541.7

The read path of that macro kept 0.067 ns at 8.333 ns, through four buffers that repair had put on the
wire (``wire27038`` to ``wire27041``). The corridor west of the strip was only a fifth full::

    encoder corridor west of the strip (   10.1,  1231.0) to (  313.0,  1444.0),  302.9 x  212.9 um
      817 cells,    13766 um2, 21.3% of the box; registers: u_writer 79, u_input 49

Among the ports, ``rst_n`` entered beside ``clk`` at x = 1,101.6 um while its synchronizer sat at
x = 469 um, and the registers of ``bist_en`` and ``bist_sel`` lay 500 um east of their pins.

Fix
---

``flow/macros.py`` now places the strip east of an encoder corridor of ``FLOOR_ENC_CORRIDOR`` =
150.72 um, the width that the corridor's cells need at the block's mean density of 42.9%, and fails if
the corridor cannot hold the encoder pins at their minimum pitch. ``flow/pins.py`` moves ``rst_n``,
``bist_en``, ``bist_sel``, ``enc_tx_valid`` and ``enc_tx_ready`` to where their registers lie. The
specification (Floorplan) gives the derivation and why the other places stay.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Places
     - Setup at 8.333 ns, WNS / TNS / failing
     - Outside ``u_rm.u_param``
     - SRAM read slack
     - HPWL (um)
   * - place-fp1
     - release 1.1's
     - -1.105 / -49.52 / 213
     - -0.503 / -31.64 / 166
     - 0.067
     - 3,234,605
   * - place-fp2
     - strip moved
     - -1.037 / -42.74 / 205
     - -0.500 / -24.76 / 147
     - 0.219
     - 3,189,885
   * - place-fp5
     - strip moved, new pin order
     - -1.122 / -56.10 / 248
     - -0.435 / -15.22 / 118
     - 0.254
     - 3,228,462

Place-fp3 (the strip and a first version of the pin order) and place-fp4 (that order with the strip
in its old place) complete the pairs. They show that the placer varies by about 0.3 ns in the
parameter unit's WNS and 1.2% in HPWL for a change of a few pins, so only the SRAM read slack (+0.14 to
+0.15 ns with the strip moved) and the count of failing endpoints outside the parameter unit (118 to
126 with the new orders against 147 to 166) are firm gains. Place-fp6 tried the MAC pins 110 um lower,
which the report's register offsets seemed to ask for. The registers moved with the pins and HPWL grew
to 3,390,735 um, so the MAC pins stayed.

Grt-fp5 took place-fp5 through the tree and global routing::

    clock_balance: target 2.781 ns after the shared delay, 2.929 ns at the first timing
    Total          1845054        541211           29.33%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5134442 um

At 8.695 ns after global routing, 123 of the 124 failing endpoints are in the parameter unit, and the
other is an engine's error state at -0.180 ns. In cts-fp2, on the old pin order,
``u_frame_seq.config_clock_en_q`` missed by 0.693 ns at 8.333 ns on a path from
``u_bist.func_block_q`` whose last gate drove 0.106 pF. In grt-fp5's tree that enable path misses by
0.046 ns.

What was not checked
--------------------

No run went past global routing, so detailed routing, extracted timing, IR drop on the moved strip and
the sign-off were not run. The SRAM clock lead windows rest on route-4's slacks and were not derived
again. The placement's variation was judged from these six runs only, and the parameter unit's misses,
which its own RTL change addresses, were not used to judge the floorplan.
