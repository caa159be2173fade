# Roller-TCMUX

Roller-TCMUX is the uplink transport-channel multiplexer of a WCDMA Release-99 modem for industrial
telemetry modules. It attaches CRC to the MAC's transport blocks, segments them for the channel encoder,
and then interleaves, rate-matches and multiplexes up to four transport channels onto one or two DPDCHs,
following 3GPP TS 25.212, sections 4.2.1 to 4.2.11. It is one flat block, `roller_tcmux`, in IHP SG13G2
with seven SRAM macros, signed off at 115 MHz in the base revision and taken to 120 MHz by timing ECO.

![Routed layout of roller_tcmux, run route-5](doc/images/route5.png)

The picture is the routed design of run route-5 (standard cells in blue and grey, macros in dark blue,
TopMetal1 straps in gold, pins in red), drawn by `flow/layout_image.py`.

## Status

The block is **not signed off**. The closing pass of the 115 MHz base, route-5 (RTL feb7ecf, flow of
commit 5e2c540), went to GDS and the hand-off views, and the whole sign-off ran on it in both modes at
every corner with `--record` (`runs/signoff.csv`). Its verdict is SIGNOFF FAIL: 25 checks pass, DRC
(every deck, density not checked), LVS, equivalence, gate-level (24 of 24), crossings, IR drop and power
among them, slack is open, and clocks, electrical and antenna fail. Hold now passes at every corner, and
the clock slew, port skew, electrical and antenna items all pass, so those rows have left
`signoff/pending`. The clocks, electrical and antenna checks still print FAIL in that run, only because
their pending rows were in place when it started and nothing failed under them. One setup path misses,
the ring read crossing into the configuration unit at -0.090 ns, whose wire-loaded nets the flow's
nominal extraction had read 0.6 ns too well. See `runs/base_closure.rst`.

The flow now buffers every port at placement, buffers nets longer than 900 um, bounds the clock leaves
and places each local clock gate at its registers, reads its parasitics before its constraints, and
scales its extraction as the sign-off's corners do. Each setting is derived in `runs/base_closure.rst`.

The timing ECO stage on the routed database (`make eco`) routes only the nets that it changed, so that
every other net keeps its wires (`runs/eco_stage.rst`). On route-5 (eco-7, flow of 7102dd0) it resized
one cell on the ring crossing and added four hold buffers, and the sign-off's timing, antenna, routing
and placement checks then pass: setup +0.253 ns and hold +0.085 ns at 8.695 ns. The flow now fills the
ECO's database by default (`FILL_FROM = eco`), but eco-7 has had no DRC, LVS, equivalence, gate-level,
power or IR check, so the block is not signed off on it.

The third idle-power attempt changed the RTL after the freeze (f9d029d, merged in fb624d5): only 89
registers and 19 gates stay on the ungated clock. After the tree it measured 17.9% against 21.2% (idle-5),
still over the 15% limit, and the tree builder's latency padding on the ungated branch is what limits it.
A fresh review found no functional fault (design review rows 20 to 22). Route-5 was built from the
frozen RTL before that change, so its figures below are the frozen RTL's, and the next full pass takes the
new RTL. The 120 MHz ECO revision has its constraints, configuration, allowance script and integration
notes (`signoff/roller_tcmux_eco.toml`, `constraints/eco_func.sdc`, `scripts/eco_allowance.py`,
`doc/integration.rst`), and no round has run yet.

Figures are from route-5 and its sign-off run (commit 5e2c540, RTL feb7ecf) unless the run column says
otherwise.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at 115 MHz (8.695 ns) | no negative slack at sign-off | -0.090 ns on 1 of 16,331 endpoints, the ring read crossing, slow corner; every other setup, recovery and removal item passes | route-5 |
| Setup and hold after the ECO stage | no negative slack at sign-off | +0.253 ns and +0.085 ns at 8.695 ns; only the timing, antenna, routing and placement checks ran | eco-7 |
| Hold | no negative slack at sign-off | +0.098 ns slow, +0.021 ns fast, +0.061 ns typical | route-5 |
| Setup at 120 MHz (8.333 ns) | within the ECO allowance of 5% of instances | 29 failing endpoints on the sign-off's slow extraction, worst -0.55 ns on the ring crossing (`make worst-paths`) | route-5 |
| Slew, capacitance, fanout, port buffers | Liberty's limits, fanout 8, a buffer at each switching port | pass | route-5 |
| Clock slew at the typical corner, port register skew | 150 ps, 0.5 ns | pass | route-5 |
| SRAM clock lead | each macro within its window (specification, SRAM clock lead) | 6 of 7; the TFC table's macro 0.799 ns against 0.81 ns | `make clock-report` on route-5 |
| Cells | 57,344 planned (synthesis at two engines), 62,000 in the limits | 57,344 after synthesis; 72,668 instances after routing, fill aside | route-5 |
| Utilization | 54% | 54% placed; 58% routed | place-9, route-5 |
| Outline | die at most 3,120,000 um2 | die 2,083.68 x 1,496.88 um (3,119,019 um2), core 2,063.52 x 1,474.20 um | route-5 |
| Global-route overflow | none | 0 | grt-8 |
| Router markers | none | 0 | route-5 |
| Antennas | none | pass (38 nets, then 2, then 0 after two repair rounds) | route-5 |
| DRC | clean | pass, every deck (density not checked) | route-5 |
| LVS | clean | pass, 12 of 12 | route-5 |
| Equivalence, RTL against netlist, crossings | pass | pass | route-5 |
| Static IR drop | at most 3% per rail | pass | route-5 |
| Worst-case 19,200-bit frame drain | at most 2,500 cycles | 2,408 cycles | testbench run `workload` |
| First spreader word after the frame strobe | at most 6 cycles | 4 cycles on the final netlist | `make check-strobe` on route-5 |
| Idle power | at most 15% of full-load standard-cell power | 22.7% on route-5's final netlist (frozen RTL); 17.9% after the tree with the third attempt's RTL (idle-5, not routed) | `make check-idle-power` |
| Testbench | every run passes | 16 of 16; gate-level 24 of 24 | route-5 sign-off |
| Coverage | 90% of lines and branches | pass | route-5 sign-off |
| Mutants | 85% of 30, 70% of 20 in control logic | pass | route-5 sign-off |
| Scan chains | every chain shifts | 9 of 9 on the final netlist | `make check-scan` on route-5 |
| Control outputs known after reset | none unknown | none unknown on the final netlist | `make check-four-state` on route-5 |

The whole sign-off ran on route-5 (commit 5e2c540) and the partial one on eco-7 (flow of 7102dd0), both
recorded in `runs/base_closure.rst` and `runs/eco_stage.rst`. Open items, each in `signoff/pending`: idle power (three attempts, best 17.9% after the tree with the
new RTL, limited by the tree's padding on the ungated branch) and the TFC table's SRAM clock lead (11 ps
short of its window). Eco-7, which the flow now fills by default, has had only the sign-off's timing,
antenna, routing and placement checks. DRC density is not a block requirement: the sign-off's DRC notes
that density was not checked, and density and fill are the chip's.

`make ci` took 19 min 49 s on the development machine (15 cores, with a detailed route and a sign-off
run beside it, mutants at 4 jobs), on the tree of ae07400; the last CI run of a landed commit took
590 s.

## What you need

- `signoff`, the machine's sign-off command, which judges the design (`signoff help`). Only its
  SIGNOFF PASS counts as signed off.
- OpenROAD (with `openroad -python`), Yosys with `read_slang`, Verilator, KLayout and its Python module
  (`$PYTHON_EXE`), Python 3 with pytest and NumPy, and GNU make.
- The IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, with its standard cells and SRAM macros.

## How to run

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests, the sign-off's function checks (lock, design, bench, coverage, mutants), the flow through global placement with its constraint, supply and floorplan checks, and `signoff --early` on the placed database |
| `make place`, `make cts`, `make grt` | The flow to detailed placement, the clock tree or global routing, with timing at 8.695 ns and 8.333 ns, the clock report and the layout picture in `build/flow/reports/` |
| `make route gds views` | Detailed routing, the timing ECO on the routed database (`make eco` alone), fill, the GDS and the hand-off views (GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF, SDC) in `build/flow/views/` |
| `make signoff` | From an empty build folder, both revisions to GDS and views (the base, then the ECO rounds on its routed database), then both full sign-off runs side by side, which write their figures to `runs/signoff.csv`, the project's own checks on both final databases and the ECO allowance |
| `make check-scan`, `make check-four-state`, `make check-idle-power`, `make check-strobe`, `make clock-report`, `make check-floorplan` | The project's own checks (`CHECK_DB` names the database, the final one by default) |
| `make check-gates` | Runs the RTL testbench with a checker that holds the spreader and encoder ports to their unit gates' enables, and a self-test on a broken enable |
| `make worst-paths` | The ten worst setup paths at 8.695 and 8.333 ns on the sign-off's slow extraction, grouped for the ECO rounds |
| `make eco-rounds`, `make eco-gds`, `make eco-views` | The 120 MHz revision: each round `eco/round<n>.tcl` on the database of the round before it (the base's for round 1), with its extraction and timing report in `build/eco/round<n>/`, then the revision's GDS and hand-off views in `build/eco/views/` (`eco/eco.mk`) |
| `make check-eco-allowance` | The ECO allowance: the sign-off's `frozen` figures of each round against the round before it, summed and held to 5% of the base's instances, with the macros and supply wiring compared to the base |
| `make power-sources` | Writes the chip's feed points for the IR drop analysis from the power grid |
| `make vectors` | Regenerates the testbench vectors from each `tests/cases/*/case.json` with the reference model |
| `make bench` | The testbench on the RTL through the sign-off command |

`build/` holds everything that the flow makes. Each stage reruns only when the content of its inputs
changes. CI calls `.ci/run`, which installs what it uses and runs `make ci`.

## Where things are

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/`, `tests/cases/` | Self-checking testbench and its cases with generated vectors |
| `model/`, `tests/test_model.py` | Python reference model, vector generator and model tests |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `scripts/` | Yosys and OpenROAD stages, OpenDB scripts and the project's own checks |
| `signoff/` | Sign-off configuration, the specification's limits, the feed points and the pending list |
| `doc/` | Specification, interface, unit design notes, verification and the design review |
| `runs/` | Table of runs and the record of each run that decided something |
