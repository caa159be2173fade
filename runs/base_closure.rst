Closure of the 115 MHz base (route-5)
=====================================

Route-4 (RTL feb7ecf, flow 93ffe24) was signed off in full and came out SIGNOFF OPEN with four failing
checks: slack, clocks, electrical and antenna. Route-5 takes the same RTL through a flow that fixes
each class at the stage that caused it. This record gives each class's cause and fix, the derivation
of the new settings, and the figures of route-5 against route-4.

Route-5 was built in a flow folder seeded with route-4's synthesis, floorplan, pins, scan and grid
stages, whose inputs are unchanged, so that only global placement onward ran again.

Ports
-----

The flow placed no port buffer, and the sign-off's electrical check listed 184 switching ports without
one. Eco-3 added them after routing and lost 0.053 ns of setup on ``spr_ready``, because nothing
upstream had seen the buffer. The placement stage now runs ``buffer_ports`` on every input and output
before its repair, with the scan controls freed from case analysis so that they are buffered too. The
tool puts each buffer at its pin, and legalization keeps it there. Placement, the tree and every repair
after it then see the buffers.

Long nets
---------

The BIST broadcast nets run 1 to 1.5 mm to the SRAM wrappers with a few sinks. Route-4 left 60 slew and
14 capacitance misses at the slow corner and 11 antenna nets, most of them on these nets, because the
repairs before routing saw less wire than the router drew (up to 25% more slew on the SRAMs' BIST
inputs).

Repair now buffers every net longer than 900 um. The limit follows from the weakest driver that repair
leaves on a long net, an X1 output with 0.3 pF of capacitance limit at the slow corner. Less a 20%
margin and eight 5 fF pins that leaves 0.20 pF of wire, and at Metal3's fitted 2.18e-4 pF/um (the
highest of the signal layers) that is 917 um. The slew limit of 2.507 ns is not reached at that load
(1.5 ns). The SRAMs' inputs allow only 0.595 ns, which repair reads from their Liberty views, so the
margin does that work there. Placement and the tree repair with 20% slew and capacitance margins,
global routing with 25%.

Antenna repair at global routing keeps a ratio margin of 30% (10% before), and diodes after detailed
routing are left for what remains.

Clock tree
----------

Route-4 had six register clock pins over 150 ps at the typical corner, up to 255 ps on the CFN
registers. Their leaf buffer stood 290 um from its four registers, and the router took 1.4 mm of wire
(0.23 pF) to reach them. The tree builder also hung single registers on its upper nets up to 250 um from
their driver, and two trunk buffers of the output unit drove 16 loads.

The leaf span follows from the typical corner's tables. 150 ps less 20% is 0.12 ns. A ``buf_4`` output
rises 1.0 ns per pF at that corner, so it drives 0.10 pF. Eight clock pins take 0.02 pF, which leaves
0.08 pF of wire, 475 um at 1.7e-4 pF/um. Taking a leaf's wire as 1.2 times its half-perimeter, no leaf may
span more than 400 um. After the tree the flow now

- moves each local clock gate to the centroid of its registers before the tree is built,
- splits every leaf wider than 400 um or with more than 8 pins, each part with its own buffer,
- moves a leaf buffer that stands more than 100 um off its registers to their middle,
- gives registers that hang more than 200 um off an upper net a buffer of their own, and leaves clock
  gates where the tree put them, since a buffer ahead of a gate delays its whole branch,
- splits any tree or trunk net with more than 8 loads, and
- upsizes a leaf driver whose clock pins exceed 0.185 ns at the slow corner, the typical limit scaled by
  the slow corner's 1.55 times slower edges.

A new report, ``reports/STAGE_clock_slew.txt``, times every clock pin at the typical corner after the
tree and after global routing. The placement estimate saw nothing over 0.09 ns on route-4's tree, so
the global-route report is the one that predicts the sign-off.

SRAM clock lead
---------------

The specification now derives each macro's lead window from its paths (section SRAM clock lead) and
``make clock-report`` judges it (``runs/sram_clock_lead.rst``). The flow aims at 1.0 ns for every macro,
and the last buffer of each macro's chain now stands at its clock pins.

Hold and setup margins
----------------------

Route-4's slack as the flow saw it at each stage, against the sign-off's on the same database, at
8.695 ns:

.. list-table::
   :header-rows: 1

   * - View
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - After the tree, placement estimate
     - +0.530
     - +0.042
     - +2.882
     - -0.013 (two port paths)
   * - After global routing, its estimate
     - -0.426 (3 endpoints)
     - +0.076
     - +2.628
     - +0.050
   * - Final, the flow's nominal extraction
     - +0.490
     - -0.016 (1)
     - +2.726
     - -0.043 (20)
   * - Sign-off
     - +0.234
     - -0.012 (1)
     - +2.663
     - +0.015

Two causes stand out. The flow read its constraints before its parasitics, so the SDC took the mean
register arrival for the port budgets from a tree without wires. The reference register came out at
3.267 ns where the sign-off's is at 3.618 ns, and every port path was 0.35 ns off. Each stage now loads
its parasitics, sources the SDC and loads them again, as the sign-off does.

On register paths the global-route view saw up to 0.18 ns more setup slack than the sign-off on the
endpoints that ended within 0.5 ns of failing, and up to 0.16 ns more hold slack on those that ended
within 0.05 ns. The global-route margins are now 0.20 ns for setup and 0.15 ns for hold (0.05 ns each
before). The tree's margins stay at 0.10 and 0.05 ns, since the placement view is too far off for a
margin to mean much and hold is repaired again after global routing. The nominal extraction of the
final database is 0.22 ns optimistic in the median against the sign-off's, because the sign-off scales
capacitance by 1.12 at the slow corner. The SRAM inputs' hold moved by at most 0.12 ns at the fast
corner between global routing and sign-off, which the hold margin covers.

Results
-------

Route-5 was built from commit 5e2c540 with the frozen RTL (feb7ecf), in a flow folder seeded with
route-4's synthesis, floorplan, pin, scan and grid stages, whose inputs had not changed. Placement
onward ran again. The detailed router ended with no marker. Antenna repair took 38 nets to 2 after the
first round and to none after the second (route-4: 54, 11, 11). The whole sign-off then ran on it with
``--record`` (``runs/signoff.csv``). Its verdict was SIGNOFF FAIL: 25 checks passed, slack was open,
and clocks, electrical and antenna failed on their pending rows alone, as below.

.. list-table:: Route-4 against route-5 at the sign-off, 8.695 ns
   :header-rows: 1

   * - Class
     - Route-4
     - Route-5
   * - Setup, slow corner
     - +0.234 ns
     - -0.090 ns, 1 endpoint (the ring read crossing below)
   * - Hold, slow, fast and typical corners
     - -0.012, +0.015, +0.006 ns
     - +0.098, +0.021, +0.061 ns
   * - Clocks (typical slew, port skew)
     - 6 pins over 150 ps, worst 255 ps
     - pass
   * - Electrical
     - 60 slew, 14 capacitance, 2 fanout pins, 184 ports unbuffered
     - pass
   * - Antenna
     - 11 nets
     - pass
   * - DRC, LVS, IR drop, equivalence, gate-level, crossings
     - pass
     - pass (DRC every deck in 2 h 19 min, density not checked; LVS 12 of 12; gate-level 24 of 24)
   * - Utilization after routing
     - 57%
     - 58%

The clocks, electrical and antenna checks report their own items as passing. They still show FAIL in
this run, because ``signoff/pending`` held a row for each of them when the run started, and the sign-off
fails a pending row under which nothing fails. The rows are gone from the pending list since.

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 165 s
           fail pending/*: nothing fails under the pending row roller_tcmux:antenna: remove the row
   FAIL  electrical   19 of 20 items passed, 333 s
           fail pending/*: nothing fails under the pending row roller_tcmux:electrical: remove the row
   FAIL  clocks       16 of 17 items passed, 617 s
           fail pending/*: nothing fails under the pending row roller_tcmux:clocks: remove the row
   OPEN  slack        37 of 39 items passed, 344 s
           fail setup/func/slow_1p08V_125C: -0.089842 ns (at least 0), u_ring.xfer_addr_q[3]$_DFFE_PP_/Q
           to u_config.reg_rdata_q[1]$_DFFE_PN0P_/D; 1 of 16331 endpoints miss

The project's own checks on route-5's final database: scan shift 9 of 9 chains, four-state pass, first
spreader word 4 cycles after the strobe, floorplan with no failure, and each with its self-test failing
on a bad input. Idle power is 22.7% (fail, the frozen RTL). The clock report passes six SRAM leads and
fails the TFC table's macro by 11 ps (0.799 ns against 0.81 ns).

The remaining setup miss
------------------------

The only failing path is the ring read crossing from ``ring_clk`` into the configuration unit, bound by
``set_max_delay`` to one core period. It runs through nets of 130 to 190 fF on X1 drivers, so it is
almost all wire, and the flow's nominal extraction read it 0.6 ns better than the sign-off's, which
scales capacitance by 1.12 at the slow corner. The flow's own final report gave +0.499 ns at 8.695 ns.

Extraction in the flow now scales capacitance by 1.12 at the slow corner and by 0.88 at the fast one, so
that the route, ECO and final reports time what the sign-off times. On route-5's routed database that
view reads the crossing at -0.19 ns, 0.1 ns on the pessimistic side.

The same comparison on route-5, at 8.695 ns:

.. list-table::
   :header-rows: 1

   * - View
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - After the tree, placement estimate
     - +0.54
     - +0.04
     -
     -
   * - After global routing, its estimate
     - -0.114 (2 endpoints)
     - -0.151
     - +2.644
     - -0.108
   * - Final, the flow's nominal extraction
     - +0.499
     - +0.095
     - +2.672
     - -0.005
   * - Routed, extraction scaled as the sign-off's
     - -0.19 (1)
     - -0.01, the worse of both corners
     -
     -
   * - Sign-off
     - -0.090 (1)
     - +0.098
     - +2.754
     - +0.021

With the port reference fixed, the global-route view is now pessimistic for hold by 0.1 to 0.25 ns, so
its hold margin of 0.15 ns repaired more than it needed to (1,133 hold buffers at global routing against
225 in route-4). The scaled extraction reads setup 0.1 ns worse and hold within 0.1 ns of the sign-off,
which is what the ECO stage now repairs on.

Worst paths
-----------

``make worst-paths`` times route-5's final database on the sign-off's slow-corner SPEF, in a session of
the flow's own. It reads 0.10 ns worse than the sign-off on the crossing, which the sign-off's older copy
of the standard-cell views may account for. The ten worst setup paths, at 8.695 ns (1 failing endpoint)
and at 8.333 ns (29 failing endpoints):

.. code-block:: text

   Ten worst setup paths at 8.695 ns, slow corner, SPEF slow_1p08V_125C.spef
   1 endpoints fail setup
      slack  group               startpoint                                      endpoint
     -0.190  ring crossing       u_ring.xfer_addr_q[3]$_DFFE_PP_/Q               u_config.reg_rdata_q[1]$_DFFE_PN0P_/D
      0.100  clock gate enable   u_bist.func_block_q$_DFF_PN0_/Q                 u_frame_seq.u_cg_cfn.u_cell/GATE
      0.130  other               u_bist.func_block_q$_DFF_PN0_/Q                 u_frame_seq.param_clock_en_q$_DFF_PN0_/D
      0.180  engine loop         u_rm.u_param.seg_channel[2]$_DFFE_PN0P_/Q       u_rm.g_engine[0].u_engine.next_limit_q[9]$_DFFE_PN0P_/D
      0.190  parameter unit      u_rm.u_param.state_q[5]$_DFFE_PN0P_/Q           u_rm.u_param.numerator_q[20]$_DFFE_PN0P_/D
      0.210  engine loop         u_rm.u_param.seg_channel[2]$_DFFE_PN0P_/Q       u_rm.g_engine[0].u_engine.next_limit_q[12]$_DFFE_PN0P_/D
      0.220  engine loop         u_rm.u_param.seg_channel[2]$_DFFE_PN0P_/Q       u_rm.g_engine[0].u_engine.next_triplets_q[0]$_DFFE_PN0P_/D
      0.220  engine loop         u_rm.u_param.seg_channel[2]$_DFFE_PN0P_/Q       u_rm.g_engine[0].u_engine.next_triplets_q[1]$_DFFE_PN0P_/D
      0.220  engine loop         u_rm.u_param.seg_channel[2]$_DFFE_PN0P_/Q       u_rm.g_engine[0].u_engine.next_limit_q[13]$_DFFE_PN0P_/D
      0.220  parameter unit      u_rm.u_param.state_q[0]$_DFFE_PN0P_/Q           u_rm.u_param.walk_a_q[10]$_DFFE_PN0P_/D

   Ten worst setup paths at 8.333 ns, slow corner, SPEF slow_1p08V_125C.spef
   29 endpoints fail setup
      slack  group               startpoint                                      endpoint
     -0.550  ring crossing       u_ring.xfer_addr_q[3]$_DFFE_PP_/Q               u_config.reg_rdata_q[1]$_DFFE_PN0P_/D
     -0.250  clock gate enable   u_bist.func_block_q$_DFF_PN0_/Q                 u_frame_seq.u_cg_cfn.u_cell/GATE
     -0.220  other               u_bist.func_block_q$_DFF_PN0_/Q                 u_frame_seq.param_clock_en_q$_DFF_PN0_/D
     -0.170  engine loop         u_rm.u_param.seg_channel[2]$_DFFE_PN0P_/Q       u_rm.g_engine[0].u_engine.next_limit_q[9]$_DFFE_PN0P_/D
     -0.160  parameter unit      u_rm.u_param.state_q[5]$_DFFE_PN0P_/Q           u_rm.u_param.numerator_q[20]$_DFFE_PN0P_/D
     -0.140  engine loop         u_rm.u_param.seg_channel[2]$_DFFE_PN0P_/Q       u_rm.g_engine[0].u_engine.next_limit_q[12]$_DFFE_PN0P_/D
     -0.140  engine loop         u_rm.u_param.seg_channel[2]$_DFFE_PN0P_/Q       u_rm.g_engine[0].u_engine.next_triplets_q[0]$_DFFE_PN0P_/D
     -0.140  engine loop         u_rm.u_param.seg_channel[2]$_DFFE_PN0P_/Q       u_rm.g_engine[0].u_engine.next_triplets_q[1]$_DFFE_PN0P_/D
     -0.130  engine loop         u_rm.u_param.seg_channel[2]$_DFFE_PN0P_/Q       u_rm.g_engine[0].u_engine.next_limit_q[13]$_DFFE_PN0P_/D
     -0.130  parameter unit      u_rm.u_param.state_q[0]$_DFFE_PN0P_/Q           u_rm.u_param.walk_a_q[10]$_DFFE_PN0P_/D

At 8.333 ns the crossing's bound shrinks with the period. The clock gate enables start at the BIST
interface's ``func_block_q``, which fans out to every unit's enable. The engine paths start at the
parameter unit's segment channel, the parameter set selection of the engines. No SRAM read and no port
path is among the ten.

The ECO stage on route-5
------------------------

The ECO stage, which now reads the scaled extraction, resized one cell on the crossing and added four
hold buffers (eco-7). The sign-off's timing, antenna, routing and placement checks then pass on the
design, with setup at +0.253 ns and hold at +0.085 ns (``runs/eco_stage.rst``). The flow fills the ECO's
database by default from 7102dd0. Eco-7 had no DRC, LVS, equivalence, gate-level, power or IR check.

Route-5's open items
--------------------

Route-5 did not run ``make signoff`` from a clean checkout and an empty build folder: it reused
route-4's synthesis to grid stages, whose inputs had not changed, and the RTL of the third idle-power
attempt, merged after route-5 was built, had not been placed or routed. Route-6 below is that run.

Route-6: make signoff from a clean checkout
-------------------------------------------

Route-6 is one ``make signoff`` from a clean checkout of 1bb7ac7 (RTL f9d029d) with an empty build
folder, at 8 threads: synthesis to GDS and views in 2 h 2 min (22:21 to 00:23), then the whole
sign-off with ``--record``, then the project's own checks on the final database.

The flow: the ECO stage on the routed database changed 1 cell and 5 nets; the detailed router ended
with no marker; antenna repair took 39 nets to none in one round. After fill the flow read setup
+0.122 ns and hold +0.102 ns slow and +0.057 ns fast at 8.695 ns, on its extraction scaled as the
sign-off's (``build/flow/reports/final_timing_8.695.txt``). The tree's hold repair added 1,295 buffers
and the global route's 1,105.

The sign-off (``runs/signoff.csv``): SIGNOFF FAIL, 28 checks pass; clocks fails on one item. Every deck of the DRC
passed in 2 h 20 min (density not checked), LVS 12 of 12, equivalence, RTL, gate-level 24 of 24,
crossings 6 of 6, IR drop 0.034% (0.40 mV), power 11.5 mW on the workload, bench 16 of 16, coverage
(97.9% lines, 96.5% branches) and mutants (96.7%, 95.0% in control logic). Clock slew at the typical
corner is 140 ps against 150 ps.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 221 s
   PASS  electrical   19 of 19 items passed, 209 s
   PASS  antenna      1 of 1 items passed, 156 s
   PASS  lvs          12 of 12 items passed, 1289 s
   FAIL  clocks       15 of 16 items passed, 422 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.56829 ns (at most 0.5), u_il2.u_ram0.bist_bm_q[3]$_DFF_PN0_/CLK
           at 4.092, mean 3.524; 5 of 553 port registers over

.. list-table:: Route-5 against route-6 at the sign-off, 8.695 ns
   :header-rows: 1

   * - Class
     - Route-5 (RTL feb7ecf)
     - Route-6 (RTL f9d029d)
   * - Setup, slow corner
     - -0.090 ns, 1 endpoint
     - +0.339 ns
   * - Hold, slow, typical and fast corners
     - +0.098, +0.061, +0.021 ns
     - +0.146, +0.121, +0.090 ns
   * - Clocks: typical slew; port register skew
     - pass; pass (0.397 ns)
     - pass; 0.568 ns, fail
   * - Electrical, antenna
     - pass
     - pass
   * - DRC, LVS, IR drop, equivalence, gate-level, crossings
     - pass
     - pass (DRC every deck in 2 h 20 min, density not checked; LVS 12 of 12; gate-level 24 of 24)
   * - Instances after routing, fill aside; utilization
     - 72,668; 58%
     - 73,166; 58.3%

Port register skew: cause and fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off counts the first and last flop of each scan chain as port registers, since ``scan_in``
and ``scan_out`` are ports. Route-6's stitch by location had ended chain 5 and begun and ended chains 6
and 7 on registers of ``u_il2.u_ram0``, the wrapper of a second-interleaver macro, and begun and ended
chain 0 in the TFC table's wrapper. Those registers hang under the macro's clock gate, whose leaves
the tree puts about 0.55 ns after the mean register arrival (``u_il2.u_ram0.bist_bm_q[3]`` at
4.092 ns against 3.524 ns), and five of them are over 0.5 ns. Route-5 had also ended chains 5 to 7
in ``u_il2.u_ram0`` and passed at 0.397 ns; on route-6's tree that wrapper's leaves came later, and the
chain ends with them. The tree was not examined further for why.

The stitch (``flow/scan_stitch.py``) now takes both ends of each chain from flops clocked through no
SRAM gate, in addition to the rule on synchronizers' first stages. Run alone on route-6's unstitched
placement it ends the chains on ``u_input``, ``u_config``, ``u_bist``, ``u_frame_seq``, ``u_rm.u_mux``
and ``u_output`` registers, whose route-6 arrivals lie 0.40 ns or less from the mean (3.135 to
3.736 ns).

Run grt-9 takes commit 12b8b62 (the new stitch and the SRAM chains of one buffer per 800 um) from
global placement to the clock tree and global route, seeded with route-6's synthesis to grid stages,
whose inputs are unchanged. On the tree's placement estimate, with the same register walk as the
sign-off's port registers (every register that a port other than the clocks, resets and scan controls
reaches through logic, scan chains included), the latest port register arrives 0.139 ns after the mean
clock register arrival; on route-6's tree the same walk gives +0.400 ns for the five chain ends, which
routing took to +0.568 ns. No detailed route or sign-off has run on the change, so the check is not yet
shown to pass. Routed to its final database (route-7, no sign-off), the project's clock report puts
the latest ``clk`` port register 0.285 ns after the mean (3.827 against 3.542 ns; the report's early end,
-0.855 ns, is a local clock gate's pin, which it counts and the sign-off does not). The row is not in
``signoff/pending``: the next run is expected to pass it, and a pending row under a passing item fails
the sign-off.

Own checks on route-6
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran the project's own checks on route-6's final database after the sign-off, each
with its self-test, which failed on its bad input as it should: floorplan with no failure, scan shift
9 of 9 chains, four-state pass (8 of 8 control outputs known after reset), first spreader word 4 cycles
after the strobe, idle power 19.4% against 15% (fail; the third attempt's RTL, runs/idle_power.rst),
and the clock report with 6 of 7 SRAM leads in their windows (fail; ``u_il1.u_ram3`` 2 ps short,
runs/sram_clock_lead.rst). ``make signoff`` therefore ended with an error, as it should with a failed
sign-off and two failed own checks.

Worst paths on route-6
~~~~~~~~~~~~~~~~~~~~~~

``make worst-paths`` on route-6's final database and the sign-off's slow SPEF (main's script of
12b8b62, 3 threads): no endpoint fails at 8.695 ns (worst +0.12 ns, the script's 0.1 to 0.2 ns of
pessimism against the sign-off's +0.339 ns included), and 53 fail at 8.333 ns. The ECO rounds start
from this list (``runs/eco_rounds.rst``).

.. code-block:: text

   Ten worst setup paths at 8.333 ns, slow corner, SPEF slow_1p08V_125C.spef
   53 endpoints fail setup
      slack  group               startpoint                                            endpoint
     -0.230  parameter unit      u_bist.func_block_q$_DFF_PN0_/Q                       u_rm.u_param.delta_q[6]$_DFFE_PN0P_/D
     -0.190  parameter unit      u_bist.func_block_q$_DFF_PN0_/Q                       u_rm.u_param.delta_q[4]$_DFFE_PN0P_/D
     -0.180  parameter unit      u_bist.func_block_q$_DFF_PN0_/Q                       u_rm.u_param.delta_q[10]$_DFFE_PN0P_/D
     -0.170  parameter unit      u_bist.func_block_q$_DFF_PN0_/Q                       u_rm.u_param.delta_q[7]$_DFFE_PN0P_/D
     -0.170  parameter unit      u_bist.func_block_q$_DFF_PN0_/Q                       u_rm.u_param.delta_q[8]$_DFFE_PN0P_/D
     -0.140  other               u_frame_seq.event_sent_q$_DFF_PN0_/Q                  u_config.frames_q[31]$_DFFE_PN0P_/D
     -0.140  parameter unit      u_rm.u_param.numerator_q[2]$_DFFE_PN0P_/Q             u_rm.u_param.numerator_q[15]$_DFFE_PN0P_/D
     -0.130  parameter unit      u_rm.u_param.state_q[4]$_DFFE_PN0P_/Q                 u_rm.u_param.ch_threshold[593]$_DFFE_PN0P_/D
     -0.130  parameter unit      u_rm.u_param.state_q[4]$_DFFE_PN0P_/Q                 u_rm.u_param.ch_threshold[589]$_DFFE_PN0P_/D
     -0.130  parameter unit      u_rm.u_param.state_q[4]$_DFFE_PN0P_/Q                 u_rm.u_param.ch_threshold[594]$_DFFE_PN0P_/D

The parameter unit's worst paths start at the BIST interface's ``func_block_q``, the same broadcast
that fed route-5's clock gate enables; the ``other`` path is the configuration unit's frame counter.
No engine-loop, SRAM read or port path is among the ten.

Route-8: make signoff from a clean checkout
-------------------------------------------

Route-8 is one ``make signoff`` from a clean checkout of 293579a (RTL f9d029d; the stitch that keeps
chain ends off the SRAM gates and the SRAM chains of one buffer per 800 um) with an empty build folder,
at 8 threads: synthesis to GDS and views in 2 h 0 min (05:28 to 07:28), then the base's sign-off with
``--record`` in the background while the ECO rounds ran (runs/eco_rounds.rst), then the project's own
checks on both revisions. Route-8's global route log and final DEF are byte for byte those of grt-9
and route-7, which were seeded with route-6's early stages: the flow repeats itself at a fixed thread
count.

The flow: the global route's hold repair added 4 buffers (route-6: 1,105); the detailed router ended
with no marker; the ECO stage changed 1 cell (a hold buffer on the TFC macro's ``A_BIST_DIN[63]``) and
2 nets. After fill the flow read setup +0.106 ns and hold +0.088 ns slow and +0.073 ns fast at 8.695 ns,
and 47 endpoints fail at 8.333 ns (-0.245 ns) for the ECO rounds. 73,123 cells after routing, fill
aside.

The sign-off (``runs/signoff.csv``): SIGNOFF FAIL, 28 checks pass; electrical fails on two SRAM pins.
Slack passes at every corner in both modes (setup +0.324 ns at 8.695 ns at the slow corner; hold
+0.136 ns slow, +0.122 ns typical, +0.083 ns fast). The clock check passes all 16 items: the port
register skew is 0.431 ns (route-6: 0.568 ns, fail), with the earliest port register,
``u_bist.func_block_q``, 0.431 ns before the mean and no chain end among the late ones, and the
clock slew at the typical corner is 148.97 ps against 150 ps (route-6: 140 ps), with 1 ps to spare.
Every deck of the DRC passed in 2 h 28 min (density not checked), LVS 12 of 12, equivalence, RTL,
gate-level 24 of 24, crossings 6 of 6, antenna, routing, IR drop 0.035% (0.42 mV), power 11.5 mW on
the workload, bench 16 of 16, coverage (97.9% lines, 96.5% branches) and mutants (96.7%, 95.0% in
control logic).

.. code-block:: text

   PASS  slack        39 of 39 items passed, 220 s
   PASS  clocks       16 of 16 items passed, 512 s
   PASS  lvs          12 of 12 items passed, 1593 s
   FAIL  electrical   15 of 19 items passed, 212 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_il1.u_ram2.u_macro/A_BIST_MEN 0.6235 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tfc.u_ram.u_macro/A_DOUT[61] 64.29 fF (at most 64)
           (the same two pins in the shift mode)
   SIGNOFF FAIL roller_tcmux (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Route-6 against route-8 at the sign-off, 8.695 ns
   :header-rows: 1

   * - Class
     - Route-6 (1bb7ac7)
     - Route-8 (293579a)
   * - Setup, slow corner
     - +0.339 ns
     - +0.324 ns
   * - Hold, slow, typical and fast corners
     - +0.146, +0.121, +0.090 ns
     - +0.136, +0.122, +0.083 ns
   * - Clocks: typical slew; port register skew
     - 140 ps; 0.568 ns, fail
     - 148.97 ps; 0.431 ns, pass
   * - Electrical
     - pass
     - 2 SRAM pins over, fail
   * - SRAM clock leads in their windows (own check)
     - 6 of 7
     - 7 of 7
   * - Hold buffers at the tree; at global route
     - 1,295; 1,105
     - 1,268; 4
   * - Instances after routing, fill aside; utilization
     - 73,166; 58.3%
     - 73,123; 58.2%

Electrical: cause and fix
~~~~~~~~~~~~~~~~~~~~~~~~~

The two pins are SRAM pins, whose Liberty limits (0.5952 ns of transition on most inputs, 64 fF on an
output) are far below the standard cells' (2.5 ns, 300 fF):

- ``u_il1.u_ram2.u_macro/A_BIST_MEN``, 0.6235 ns: an ``sg13g2_nor2b_1`` (the wrapper's BIST enable,
  forced low around a change of ``bist_en``) drives 85 um of wire to the pin; 0.47 ns at its output and
  0.63 ns at the pin. The flow's ECO stage printed the miss (0.63 ns against 0.60) and left it, since
  its electrical repair is off (``ECO_REPAIR_DESIGN = 0``, runs/eco_stage.rst).
- ``u_tfc.u_ram.u_macro/A_DOUT[61]``, 64.29 fF: the TFC macro sits mirrored with its pins on its north
  edge, and the placer put the read-data register ``u_tfc.u_ram.rdata_q[61]`` 100 um south of the pin,
  across the macro. Placement's repair had put buffers on four neighbouring bits (59, 60, 62, 63); this
  bit was under the limit on placement's estimate. The flow's extraction reads it at 64.51 fF.

Route-6 passed both at the sign-off; route-8's tree and stitch moved cells near both macros. The flow's
own figures match the sign-off's within 0.5% on both pins, so the flow can see them; it did not act.
The fix (2711f09) is a repair at the ECO stage, and in every ECO round, of each macro pin within 10%
of its limit: the driver of an input goes one size up, and an output gets an ``sg13g2_buf_4`` at the
pin. The read data have over 1.3 ns of setup slack at 8.333 ns up to their register (the binding read
path starts at that register), so a buffer there costs no closure. On route-8 the margin takes 5 of
1,790 macro signal pins: ``A_BIST_REN`` of ``u_il1.u_ram1`` (0.543 ns) and ``A_BIST_MEN`` of
``u_il1.u_ram2`` (0.631 ns) get an ``sg13g2_nor2b_2``; ``A_DOUT[12]`` of ``u_il1.u_ram3`` (58.5 fF) and
``A_DOUT[14]`` and ``A_DOUT[61]`` of the TFC macro (59.8 and 64.5 fF) get a buffer.

Run route-8m takes route-8's detailed route (the stages before it unchanged, so reused) through the new
ECO stage, fill and GDS at 8 threads; it is not a clean checkout. The ECO stage changed 6 cells (the 5
repairs and the hold buffer) and 13 nets, and the router ended with no marker. The flow then reads
setup +0.106 ns and hold +0.088 ns slow and +0.073 ns fast at 8.695 ns, as on route-8. Part of the
sign-off ran on it (``--only electrical,slack,antenna,routing,placement,clocks``, 4 cores):

.. code-block:: text

   PASS  placement    3 of 3 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 99 s
   PASS  electrical   19 of 19 items passed, 371 s
   PASS  slack        39 of 39 items passed, 372 s

It was stopped during its routing check, before routing and clocks had ended, when the machine had 1 GB
of memory left beside route-8's two sign-offs; an earlier try of the same repair with the ECO stage at
4 threads had also passed placement, antenna, electrical and slack.
A whole ``make signoff`` with the repair has not run.

Own checks on route-8
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran the project's own checks on route-8's final database, each with its self-test,
which failed on its bad input: floorplan with no failure, scan shift 9 of 9 chains, four-state pass,
first spreader word 4 cycles after the strobe, the clock report with 7 of 7 SRAM leads in their
windows (0.850 to 1.115 ns, runs/sram_clock_lead.rst), and idle power 19.4% against 15% (fail,
runs/idle_power.rst).

Worst paths on route-8
~~~~~~~~~~~~~~~~~~~~~~

``scripts/worst_paths.tcl`` (the commands of ``make worst-paths``, 3 threads) on route-8's final
database and its sign-off's slow SPEF: no endpoint fails at 8.695 ns (worst +0.11 ns, against the
sign-off's +0.324 ns; the script reads 0.1 to 0.2 ns more pessimistic), and 47 fail at 8.333 ns, the
count that the flow's own report gives. The ECO rounds start from this list (runs/eco_rounds.rst).

.. code-block:: text

   Ten worst setup paths at 8.333 ns, slow corner, SPEF slow_1p08V_125C.spef
   47 endpoints fail setup
      slack  group               startpoint                                            endpoint
     -0.240  other               u_rm.u_mux.row_fill_q[6]$_DFFE_PN0P_/Q                u_rm.u_mux.pending_row_q[9]$_DFFE_PN0P_/D
     -0.200  other               u_rm.u_mux.row_fill_q[6]$_DFFE_PN0P_/Q                u_rm.u_mux.pending_row_q[13]$_DFFE_PN0P_/D
     -0.200  parameter unit      u_rm.u_param.state_q[4]$_DFFE_PN0P_/Q                 u_rm.u_param.ch_threshold[832]$_DFFE_PN0P_/D
     -0.200  parameter unit      u_rm.u_param.state_q[4]$_DFFE_PN0P_/Q                 u_rm.u_param.ch_threshold[831]$_DFFE_PN0P_/D
     -0.190  parameter unit      u_rm.u_param.state_q[4]$_DFFE_PN0P_/Q                 u_rm.u_param.ch_threshold[828]$_DFFE_PN0P_/D
     -0.190  parameter unit      u_rm.u_param.numerator_q[2]$_DFFE_PN0P_/Q             u_rm.u_param.numerator_q[15]$_DFFE_PN0P_/D
     -0.160  parameter unit      u_rm.u_param.state_q[4]$_DFFE_PN0P_/Q                 u_rm.u_param.ch_threshold[803]$_DFFE_PN0P_/D
     -0.160  parameter unit      u_rm.u_param.state_q[4]$_DFFE_PN0P_/Q                 u_rm.u_param.ch_threshold[827]$_DFFE_PN0P_/D
     -0.140  parameter unit      u_rm.u_param.state_q[4]$_DFFE_PN0P_/Q                 u_rm.u_param.ch_threshold[799]$_DFFE_PN0P_/D
     -0.130  parameter unit      u_rm.u_param.state_q[4]$_DFFE_PN0P_/Q                 u_rm.u_param.ch_threshold[82]$_DFFE_PN0P_/D

The multiplexer's row fill (``other``) and the parameter unit's state decode lead; no engine-loop, clock
gate enable, SRAM read or port path is among the ten. Route-6's list was led by the BIST block
signal's broadcast into the parameter unit, which is not among route-8's ten.

Route-9: make signoff with the macro pin repair
-----------------------------------------------

Route-9 is one ``make signoff`` from a clean checkout of c118467 (flow of 2711f09, RTL f9d029d) with an
empty build folder, at 8 threads, on a new machine: synthesis to GDS and views in 1 h 50 min (15:16 to
17:06), then the base's sign-off with ``--record`` in the background while the ECO rounds ran
(runs/eco_rounds.rst), then the project's own checks on both revisions. Up to detailed routing it is
route-8's flow; the ECO stage now carries the macro pin repair (2711f09).

The flow: after global routing 47 endpoints failed at 8.333 ns (-0.245 ns), as on route-8; the detailed
router ended with no marker; the ECO stage repaired the five macro pins that route-8m's did (2 drivers
one size up, 3 SRAM outputs buffered, 0 left within 10% of a limit) and the hold buffer on the TFC
macro's ``A_BIST_DIN[63]``: 6 cells and 13 nets, with no wire dropped for DRT-1010. After fill the flow
read setup +0.106 ns and hold +0.089 ns slow and +0.073 ns fast at 8.695 ns. 73,126 cells after
routing, fill aside (route-8: 73,123, the three new buffers apart).

The sign-off (``runs/signoff.csv``): **SIGNOFF PASS**, 29 checks pass. Electrical passes 19 of 19, so
the two SRAM pins of route-8 are mended. Slack passes at every corner in both modes: setup +0.324 ns at
8.695 ns at the slow corner (on ``u_rm.u_mux.pending_row_q[9]``), hold +0.138 ns slow, +0.122 ns typical
and +0.083 ns fast (on the TFC macro's ``A_BIST_DIN[63]``); the shift mode has +0.493 ns of setup. The
clock check passes all 16 items: port register skew 0.431 ns, clock slew at the typical corner
148.97 ps against 150 ps, as on route-8. Every deck of the DRC passed in 1 h 50 min (density not
checked); LVS 12 of 12, equivalence, RTL, gate-level 24 of 24, crossings 6 of 6, antenna, routing with
no router marker, IR drop 0.035% (0.42 mV), power 11.5 mW on the workload, bench 16 of 16, coverage
(97.9% lines, 96.5% branches) and mutants (96.7%, 95.0% in control logic) pass.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 158 s
   PASS  slack        39 of 39 items passed, 165 s
   PASS  clocks       16 of 16 items passed, 361 s
   PASS  lvs          12 of 12 items passed, 1002 s
   PASS  drc          3 of 3 items passed, 6595 s
           note: density was not checked
   SIGNOFF PASS roller_tcmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Route-8 against route-9 at the sign-off, 8.695 ns
   :header-rows: 1

   * - Class
     - Route-8 (293579a)
     - Route-9 (c118467)
   * - Verdict
     - SIGNOFF FAIL, electrical
     - SIGNOFF PASS
   * - Electrical
     - 15 of 19; ``A_BIST_MEN`` 0.6235 ns, ``A_DOUT[61]`` 64.29 fF
     - 19 of 19
   * - Setup, slow corner
     - +0.324 ns
     - +0.324 ns
   * - Hold, slow, typical and fast corners
     - +0.136, +0.122, +0.083 ns
     - +0.138, +0.122, +0.083 ns
   * - Clocks: typical slew; port register skew
     - 148.97 ps; 0.431 ns
     - 148.97 ps; 0.431 ns
   * - Instances after routing, fill aside; utilization
     - 73,123; 58.2%
     - 73,126; 58.2%

Own checks on route-9
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran the project's own checks on route-9's final database, each with its self-test,
which failed on its bad input: floorplan with no failure, scan shift 9 of 9 chains, four-state pass,
first spreader word 4 cycles after the strobe, the clock report with 7 of 7 SRAM leads in their windows
(0.850 to 1.115 ns), and idle power 19.4% against 15% (fail, runs/idle_power.rst).

Worst paths on route-9
~~~~~~~~~~~~~~~~~~~~~~

``make worst-paths`` (3 threads) on route-9's final database and its sign-off's slow SPEF gives the list
of route-8 above, path for path and to 10 ps: no endpoint fails at 8.695 ns (worst +0.110 ns on
``u_rm.u_mux.pending_row_q[9]``, against the sign-off's +0.324 ns), and 47 fail at 8.333 ns (worst
-0.240 ns, the multiplexer's row fill, then the parameter unit's state decode). The macro pin repair
touched none of these paths.

Not done
--------

Route-9 signs off. Idle power misses after three attempts (runs/idle_power.rst) and stays on the
pending list. The typical clock slew passes with 1 ps to spare (148.97 against 150 ps, on
``u_input.format_q``'s leaf); it was not worked on. ``make worst-paths`` reads 0.1 to 0.2 ns more
pessimistic than the sign-off. The global-route hold margin of 0.15 ns, which over-repaired on route-5
and route-6, added 4 buffers on route-8 and route-9.

Route-8's open items
--------------------

Route-8 is not signed off: electrical fails on two SRAM pins, which route-9 mends with the ECO stage's
macro pin repair.

Route-6's open items
--------------------

Route-6 is not signed off: the port register skew fails (route-8 passes it). The global-route hold
margin of 0.15 ns was derived before the port reference was fixed; on route-5 it added 1,133 hold
buffers against route-4's 225 and on route-6 1,105, and one of its delay cells on the frame counter's
setup path is what ECO round 2 had to step down.

Route-10 and route-11: the clock tree built for idle power
-----------------------------------------------------------

Both runs carry the RTL of 5b8c4d8, whose output gate opens for each word pair, and the clock tree of the
fourth idle-power attempt (specification, Clock tree; runs/idle_power.rst). Route-10 is the flow of
97338b0 through ``make route gds views`` from idle-6's placement in the main build folder, and its base
was signed off in full with ``--record``. Route-11 is the flow of 23d2523, after the design review of the
tree, from synthesis in a build folder of its own: the estimates take the fitted wire capacitance, the
ungated branch shares its delay and each free region is balanced on its parts. It was judged by the
sign-off's layout and timing checks only (``--only`` without the function checks, DRC, LVS and IR drop),
at first, and then in full by a separate ``signoff run`` with ``--record``. Neither is a ``make signoff``
from a clean checkout.

.. list-table:: At 8.695 ns, slow corner unless named
   :header-rows: 1

   * - Figure
     - route-9 (release 1.0)
     - route-10
     - route-11
   * - Global route, after repair
     - -0.45 ns, TNS -1.12 ns
     - -0.41 ns, TNS -1.05 ns
     - -0.36 ns, TNS -0.59 ns
   * - Flow after fill, setup / hold fast
     - +0.106 / +0.073 ns
     - +0.053 / +0.050 ns
     - +0.056 / +0.060 ns
   * - Sign-off setup
     - +0.324 ns
     - +0.153 ns
     - +0.181 ns
   * - Sign-off hold, slow / typical / fast
     - +0.138 / +0.122 / +0.083 ns
     - +0.153 / +0.121 / +0.072 ns
     - +0.360 / +0.190 / +0.092 ns
   * - Port register skew, slow
     - 0.431 ns
     - 0.422 ns
     - 0.294 ns
   * - Clock slew, typical, worst
     - 148.97 ps
     - 108.09 ps
     - 88.78 ps
   * - Cells after routing, fill aside; utilization
     - 73,126; 58.2%
     - 71,462; 57.4%
     - 72,676; 57.8%
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks

Route-10's sign-off passed every check: slack 39 of 39, clocks 16 of 16, electrical 19 of 19, DRC on every
deck in 1 h 14 min (density not checked), LVS 12 of 12, equivalence, RTL, gate-level 24 of 24,
crossings, antenna, routing with no router marker, IR drop 0.029% (0.35 mV), power 10.24 mW on the
workload, bench 16 of 16, coverage (97.9% lines, 96.5% branches) and mutants (93.3% of 30, 95.0% of 20
in control logic).

.. code-block:: text

   PASS  slack        39 of 39 items passed, 187 s
   PASS  clocks       16 of 16 items passed, 324 s
   PASS  lvs          12 of 12 items passed, 828 s
   PASS  drc          3 of 3 items passed, 4427 s
   SIGNOFF PASS roller_tcmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on route-10's final database pass: floorplan, scan 9 of 9 chains, four-state,
strobe (4 cycles), clock report with all seven SRAM leads in their windows (1.11 to 1.31 ns), idle power
11.6% and the paced spreader 11.9%, each self-test caught. The four-state self-test first stopped with no
register found behind ``enc_rx_ready``, because route-10's hold repair put an ``sg13g2_dlygate4sd3_1``
between the register and the port buffer; the self-test now walks through delay cells too. On route-11
the idle power (12.5%), paced spreader (12.8%), strobe (4 cycles) and clock report (leads 1.15 to
1.54 ns) pass. Scan, four-state and the floorplan check were not run on route-11.

Route-11's sign-off checks that ran:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 31 s
   PASS  electrical   19 of 19 items passed, 88 s
   PASS  slack        39 of 39 items passed, 88 s
   PASS  clocks       16 of 16 items passed, 190 s
   SIGNOFF PARTIAL roller_tcmux (not signed off): 13 passed

Route-11's full sign-off, run afterwards with ``--record`` (its figures are those of ``roller_tcmux`` in
``runs/signoff.csv``), passed every check as well: DRC on every deck in 1 h 9 min (density not checked),
LVS 12 of 12, RTL, gate-level, crossings, IR drop 0.022% (0.27 mV), power 10.26 mW, bench 16 of 16,
coverage (97.9%, 96.5%) and mutants (93.3%, 95.0%).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4153 s
   SIGNOFF PASS roller_tcmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The fitted wire capacitance made the estimates before routing closer to the extraction. Route-11's
typical clock slew fell to 88.78 ps and its port skew to 0.294 ns, and placement's repair left global
routing with a TNS of -0.59 ns against route-10's -1.05 ns. Its setup at sign-off is 0.14 ns below
route-9's, on ``u_bist.func_block_q`` to the TFC macro's ``A_WEN`` (the broadcast that ECO round 1 was
written for), and route-10's is 0.17 ns below. Not run on route-11: scan, four-state and the floorplan
check.

Route-12: release 1.1 from a clean checkout
-------------------------------------------

Route-12 is one ``make signoff`` from a clean checkout of 4ea61f2 (route-11's flow and RTL) with an
empty build folder, at 8 threads on 15 cores. It took 3 h 35 min 55 s, ended with exit 0, and is the
closing run of release 1.1. Memory peaked at 45 GB used of 47 GB (3.2 GB free), while two sign-offs and
a set of own checks ran side by side. The flow is deterministic, and every figure equals route-11's.

The base's sign-off with ``--record`` gave SIGNOFF PASS with 29 checks (``roller_tcmux`` in
``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-12
   * - Setup at 8.695 ns, slow
     - +0.181 ns (flow's extraction +0.056 ns)
   * - Hold, slow / typical / fast
     - +0.360 / +0.190 / +0.092 ns
   * - Port register skew, slow / typical / fast
     - 0.294 / 0.200 / 0.142 ns
   * - Clock slew, typical
     - 88.78 ps
   * - IR drop, VSS / VDD
     - 0.022% / 0.017%
   * - Power on the workload
     - 10.26 mW
   * - DRC, LVS
     - no marker in 4,815 s (density not checked), 12 of 12
   * - Coverage, lines / branches
     - 97.9% / 96.5%
   * - Mutants, all / control logic
     - 93.3% / 95%

The own checks on the final database passed: floorplan, scan 9 of 9 chains, four-state, strobe
(4 cycles), the clock report with all seven SRAM leads in their windows (1.150 to 1.536 ns), idle power
12.5% and the paced spreader 12.8%. ``signoff run --release`` on the same build, with
``signoff/pending`` empty, gave SIGNOFF PASS with 30 checks, the record compared against route-12's
rows. The ECO rounds of the same run are in the record ECO rounds of the 120 MHz revision.
