SRAM clock lead on route-4
==========================

The clock report compared each SRAM clock pin with the mean arrival of every ``clk`` register leaf
and held it to the plan's 0.5 to 1 ns. On route-4 (RTL of feb7ecf) five of the seven macros fell
outside that range, with leads of 0.17 to 0.46 ns. Neither the reference nor the range fit the macros'
paths. The leaves of a macro's own gate are its wrapper's registers, and they arrive up to 0.57 ns
later than the ``clk`` mean. The plan's range had not been derived from any path.

Each macro's window was therefore derived from route-4's slacks at 8.333 ns, on the sign-off's
extraction of the slow and fast corners. It is given with its derivation in the specification (Timing
budgets, SRAM clock lead). Every lower bound is an input's hold at the fast corner, mostly on a BIST pin,
and every upper bound is the setup of ``A_MEN`` (``A_WEN`` on ``u_il1.u_ram2``). The window common to
all seven is 0.81 to 2.44 ns, and the plan's range does not fit it.

Fix
---

The flow now sets a lead target of 1.0 ns for each macro. The clock report measures each lead against
the register leaves of the macro's own gate at the slow corner, holds it to that macro's window, prints
pass or fail for each macro and exits with an error if any lead is outside. With ``SELF_TEST=1`` it
moves the window of ``u_il1.u_ram0.u_macro`` 0.05 ns above the measured lead and passes only if that
macro fails. Insertion delay and port register spread are reported as before.

Results
-------

The report ran on route-4's final database with 3 threads, with the nominal extraction that it makes
itself::

    make clock-report CHECK_DB=.../flow/final.odb CHECK_DIR=...

    macro                  gate net             leaves    mean ns   A_CLK ns  lead ns      window ns  result
    u_il1.u_ram0.u_macro   u_il1.ram_clk[0]        109      3.826      2.961    0.865   0.78 to 4.36  pass
    u_il2.u_ram0.u_macro   u_il2.ram_clk[0]        205      3.547      2.726    0.821   0.76 to 2.44  pass
    u_tfc.u_ram.u_macro    tfc_clk                 206      3.937      3.058    0.879   0.81 to 2.45  pass

    7 of 7 SRAM clock leads are within their windows.
    clock_report: PASS, every SRAM clock lead is within its window

.. list-table::
   :header-rows: 1

   * - Macro
     - Before, lead on ``clk`` mean (ns)
     - Before, against 0.5 to 1 ns
     - After, lead on own gate (ns)
     - Window (ns)
     - After, result
   * - ``u_il1.u_ram0.u_macro``
     - 0.554
     - within
     - 0.865
     - 0.78 to 4.36
     - pass
   * - ``u_il1.u_ram1.u_macro``
     - 0.174
     - outside
     - 0.698
     - 0.59 to 3.61
     - pass
   * - ``u_il1.u_ram2.u_macro``
     - 0.455
     - outside
     - 0.675
     - 0.38 to 3.44
     - pass
   * - ``u_il1.u_ram3.u_macro``
     - 0.408
     - outside
     - 0.750
     - 0.66 to 4.05
     - pass
   * - ``u_il2.u_ram0.u_macro``
     - 0.789
     - within
     - 0.821
     - 0.76 to 2.44
     - pass
   * - ``u_il2.u_ram1.u_macro``
     - 0.410
     - outside
     - 0.833
     - 0.74 to 2.91
     - pass
   * - ``u_tfc.u_ram.u_macro``
     - 0.457
     - outside
     - 0.879
     - 0.81 to 2.45
     - pass

``u_il2.u_ram0.u_macro`` has the least room, 0.06 ns above its lower bound. The self-test failed on the
moved window, as it should::

    clock_report: self-test moves the lead window of u_il1.u_ram0.u_macro up by 0.135 ns
    u_il1.u_ram0.u_macro   u_il1.ram_clk[0]        109      3.826      2.961    0.865   0.91 to 4.49  fail
    6 of 7 SRAM clock leads are within their windows.
    clock_report: self-test caught the moved window of u_il1.u_ram0.u_macro

What was not checked
--------------------

Route-4 was built with a single target of 0.75 ns, not with the 1.0 ns of each macro. Every chain of
route-4 already starts on its gate's output, which is where a target beyond the tree's reach puts it,
so the leads are expected to stay the same, but no run has been made with the new setting. Three
first-interleaver macros (``u_il1.u_ram1``, ``u_il1.u_ram2``, ``u_il1.u_ram3``) lie below the common
window of 0.81 ns, but within their own windows.

The report's nominal extraction gives leads 4 to 16 ps below those of the derivation. With the sign-off's
slow extraction (``SPEF`` set) the report gives 0.687 to 0.902 ns, within 8 ps of them. The windows rest
on route-4's slacks, and the typical corner, whose worst input hold is 0.137 ns, was not part of them.

Route-5 and route-6: the first setting misses by a few picoseconds
-------------------------------------------------------------------

With a lead target of 1.0 ns, each chain starts on its gate's output, and the lead is what the tree
gives: the delay from the gate to its register leaves, less the chain's. Route-5 (RTL feb7ecf) had 6 of
7 leads in their windows, the TFC table's macro 11 ps short (0.799 against 0.81 ns). Route-6 (RTL
f9d029d, ``make signoff`` from a clean checkout of 1bb7ac7) has 6 of 7 in their windows the other way
round: the TFC macro passes at 0.850 ns and ``u_il1.u_ram3.u_macro`` is 2 ps short (0.658 against
0.66 ns). ``make clock-report`` on route-6's final database, 3 threads::

    macro                  gate net             leaves    mean ns   A_CLK ns  lead ns      window ns  result
    u_il1.u_ram0.u_macro   u_il1.ram_clk[0]        109      4.160      3.352    0.807   0.78 to 4.36  pass
    u_il1.u_ram1.u_macro   u_il1.ram_clk[1]        109      4.021      3.298    0.723   0.59 to 3.61  pass
    u_il1.u_ram2.u_macro   u_il1.ram_clk[2]        109      4.014      3.337    0.677   0.38 to 3.44  pass
    u_il1.u_ram3.u_macro   u_il1.ram_clk[3]        109      4.026      3.368    0.658   0.66 to 4.05  fail
    u_il2.u_ram0.u_macro   u_il2.ram_clk[0]        205      4.134      3.268    0.867   0.76 to 2.44  pass
    u_il2.u_ram1.u_macro   u_il2.ram_clk[1]        205      3.885      3.063    0.823   0.74 to 2.91  pass
    u_tfc.u_ram.u_macro    tfc_clk                 206      4.015      3.164    0.850   0.81 to 2.45  pass

Cause: the chain is too slow
----------------------------

Both misses have the same cause: the chain from the gate to the macro takes one buffer per 500 um, 2 to
4 buffers of about 0.18 ns, and the lead cannot be larger than the gate-to-leaf delay less that. Every
window's upper bound is 1.6 ns or more above the leads, so a shorter chain costs nothing there.

Second attempt: one chain buffer per 800 um
-------------------------------------------

The chain's segment is now 800 um (``CTS_MACRO_SEGMENT``). It is set by the clock slew limit of 150 ps
at the typical corner: an ``sg13g2_buf_8`` gives 0.105 ns of output slew there at 0.187 pF (its
Liberty table), and 800 um of Metal4 at 1.59e-4 pF/um plus the next buffer's 8.6 fF is 0.136 pF, or
about 0.08 ns, which leaves 0.07 ns for the wire's resistance. The last buffer stays at the macro's
clock pins.

A trial at the tree stage on route-6's placed database (``flow/cts.tcl`` with ``CTS_MACRO_SEGMENT=800``
at 6 threads) gave one buffer less on every chain (1 to 3) and these leads on the placement estimate,
against route-6's tree at the same stage. Run grt-9 (commit 12b8b62, from global placement on, at the
pinned 8 threads, with the new scan stitch as well) gave the same leads to the picosecond, before and after the
tree's repair:

======================  ==============  ==============  ============
Macro                   route-6 (ns)    trial (ns)      window (ns)
======================  ==============  ==============  ============
``u_il1.u_ram0``        0.743           0.857           0.78 to 4.36
``u_il1.u_ram1``        0.647           0.759           0.59 to 3.61
``u_il1.u_ram2``        0.648           0.762           0.38 to 3.44
``u_il1.u_ram3``        0.673           0.794           0.66 to 4.05
``u_il2.u_ram0``        0.773           0.906           0.76 to 2.44
``u_il2.u_ram1``        0.753           0.895           0.74 to 2.91
``u_tfc.u_ram``         0.773           0.915           0.81 to 2.45
======================  ==============  ==============  ============

The typical-corner clock slew report on the trial's tree found 0 of 7,571 clock pins over 0.150 ns
(worst 0.076 ns). At grt-9's global route, hold repair found the design within 0.109 ns of its 0.15 ns
margin after 4 buffers (RSZ-0064 for the rest; the worst endpoint is the TFC macro's
``A_BIST_DIN[63]``), where route-6's global route had inserted 1,105 hold buffers. The earlier macro
clocks are the likely reason, since the SRAM inputs' hold sets each window's lower bound; the buffers
were not traced endpoint by endpoint. Setup on the global route's
estimate ended at -0.45 ns against route-6's -0.39 ns at the same point (route-6 signed off at
+0.339 ns). Routing has raised the leads of route-5 and route-6 by 0.03 to 0.15 ns over their
tree-stage figures. Run grt-9 was then routed to its final database (route-7: detailed route, two antenna rounds, the
base's ECO stage and fill, with no sign-off run). ``make clock-report`` on it, 3 threads::

    macro                  gate net             leaves    mean ns   A_CLK ns  lead ns      window ns  result
    u_il1.u_ram0.u_macro   u_il1.ram_clk[0]        109      4.388      3.484    0.903   0.78 to 4.36  pass
    u_il1.u_ram1.u_macro   u_il1.ram_clk[1]        109      4.059      3.210    0.850   0.59 to 3.61  pass
    u_il1.u_ram2.u_macro   u_il1.ram_clk[2]        109      4.415      3.559    0.856   0.38 to 3.44  pass
    u_il1.u_ram3.u_macro   u_il1.ram_clk[3]        109      4.411      3.515    0.896   0.66 to 4.05  pass
    u_il2.u_ram0.u_macro   u_il2.ram_clk[0]        205      4.334      3.310    1.024   0.76 to 2.44  pass
    u_il2.u_ram1.u_macro   u_il2.ram_clk[1]        205      4.061      3.034    1.028   0.74 to 2.91  pass
    u_tfc.u_ram.u_macro    tfc_clk                 206      4.624      3.509    1.115   0.81 to 2.45  pass

    7 of 7 SRAM clock leads are within their windows.

The flow's final report on route-7 reads setup +0.106 ns and hold +0.088 ns slow and +0.073 ns fast at
8.695 ns (47 endpoints fail at 8.333 ns, -0.245 ns, for the ECO rounds). No sign-off has run on
route-7, and it was seeded with route-6's early stages rather than built by ``make signoff`` from a
clean checkout, so the row stays in ``signoff/pending`` until the next full ``make signoff``.

The larger lead takes the same time from the macros' enable setup at 8.333 ns. On route-6 the TFC
macro's ``A_MEN`` is the worst path at 8.333 ns (-0.339 ns after routing, through the BIST block
signal's broadcast, which ECO round 1 resizes), and at 8.695 ns it has about 0.01 ns; with 0.14 ns more
lead the flow's setup repair at the tree and global route, with its margins of 0.10 and 0.20 ns, has
that path to repair.

Route-8: the second attempt from a clean checkout
-------------------------------------------------

Route-8 is one ``make signoff`` from a clean checkout of 293579a with an empty build folder, which
carries the chains of one buffer per 800 um (runs/base_closure.rst). Its final DEF is byte for byte
route-7's, and ``make clock-report``, which ``make signoff`` runs on the final database, gives the same
seven leads as above, all within their windows (0.850 to 1.115 ns); its self-test failed on its moved
window, as it should. The ECO revision keeps the tree, and the clock report on its final database
(round 2 on route-8) the same to 1 ps, 7 of 7 within their windows (0.850 to 1.115 ns). The row is out of ``signoff/pending``. The sign-off's slack
check passes at both revisions (runs/base_closure.rst, runs/eco_rounds.rst), so the leads cost neither
the read paths nor the macros' input hold.

Route-9 (``make signoff`` from a clean checkout of c118467, the same tree) gives the same seven leads on
both revisions' final databases, 0.850 to 1.115 ns, 7 of 7 within their windows, with the self-test
caught each time.
