# Roller-TCMUX

Roller-TCMUX is the uplink transport-channel multiplexer of a WCDMA Release-99 modem for industrial
telemetry modules. It attaches CRC to the MAC's transport blocks, segments them for the channel encoder,
and then interleaves, rate-matches and multiplexes up to four transport channels onto one or two DPDCHs,
following 3GPP TS 25.212, sections 4.2.1 to 4.2.11. It is one flat block, `roller_tcmux`, in IHP SG13G2
with seven SRAM macros, built for 115 MHz in the base revision and taken to 120 MHz by timing ECO.

![Routed layout of roller_tcmux, run route-11](doc/images/route11.png)

The picture is the routed base revision of run route-11, the flow of this head (standard cells in blue and
grey, macros in dark blue, TopMetal1 straps in gold, pins in red), drawn by `flow/layout_image.py` from
the flow's final outline report. The ECO revision differs from it only in the cells that its rounds
resized, added or moved.

## Status

**Release 1.1 is commit 4ea61f2 (tag v1.1), and it is signed off.** Run route-12 is one `make signoff`
from a clean checkout of 4ea61f2 with an empty build folder, at 8 threads on 15 cores, in 3 h 36 min
(exit 0). It built the base revision and both ECO rounds to GDS and views, gave SIGNOFF PASS with
`--record` on the base (29 checks), on round 1 (`roller_tcmux_eco_round1`, 30 checks) and on round 2,
the ECO revision (`roller_tcmux_eco`, 30 checks), and passed every own check on all three databases,
idle power included. `signoff run --release` then passed on both configurations of the same build,
with `signoff/pending` empty: SIGNOFF PASS with 30 checks on the base and 31 on the ECO revision
(`record` compared against route-12's rows). Route-12's figures equal route-11's, from the same flow.
The commits after 4ea61f2 change only records and documents (this page, `runs/`, the integration notes
and the empty pending list).

| Target | Limit | Release 1.0, route-9 | Release 1.1, route-12 |
| --- | --- | --- | --- |
| Sign-off verdict, base | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks; `--release` PASS, 30 |
| Sign-off verdict, ECO round 1 | SIGNOFF PASS | PASS, 30 (r1-route9, separate run) | PASS, 30 checks |
| Sign-off verdict, ECO revision | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks; `--release` PASS, 31 |
| Idle power, base / round 1 / revision | 15% | 19.4%, fail | 12.5% / 12.5% / 12.5%, pass |
| Idle power, spreader paced at SF 4 | 15% | 32.2%, fail | 12.8% / 12.8% / 12.8%, pass |
| Setup at 8.695 ns (base) | no negative slack | +0.324 ns | +0.181 ns |
| Hold, slow / typical / fast (base) | no negative slack | +0.138 / +0.122 / +0.083 ns | +0.360 / +0.190 / +0.092 ns |
| Port register skew, slow | 0.5 ns | 0.431 ns | 0.294 ns |
| Clock slew, typical | 150 ps | 148.97 ps | 88.78 ps |
| SRAM clock leads | each in its window | 7 of 7 | 7 of 7 (1.150 to 1.536 ns), every database |
| IR drop, base | 3% | 0.035% | 0.022% |
| Power on the workload, base / revision | none | 11.5 / 12.0 mW | 10.26 / 10.70 mW |
| ECO revision: setup at 8.333 ns | no negative slack | +0.183 ns | +0.336 ns (round 1 alone: +0.336 ns) |
| ECO revision: hold, fast | no negative slack | +0.083 ns | +0.092 ns |
| ECO revision: cells changed | 5% of the base's | 125 (0.171%) | 54 (0.074%): 36 resized, 18 moved |
| Scan, four-state, strobe | 9 chains, none unknown, 6 cycles | pass | pass on every database (9 of 9, none, 4 cycles) |

Route-12's DRC took 4,815 s on the base and about 4,800 s on each round, with no marker; LVS 12 of 12;
the `--release` runs' DRC notes that the kit's extra rules are not run on a release of over 10,000 cells.
The flow's own extraction read setup +0.056 ns at 8.695 ns and -0.306 ns at 8.333 ns before the rounds;
round 1 resized 25 weak drivers and the resizer 11 more cells (+0.158 ns), and round 2 changed nothing
(`runs/eco_rounds.rst`). Idle power is 2.5 points inside its limit, and the paced spreader 2.2.

**Release 1.0 is commit c118467** (RTL f9d029d). Run route-9 is one `make signoff` from a clean
checkout of c118467 and an empty build folder, at 8 threads: both revisions built to GDS and views, both
whole sign-offs with `--record` (`runs/signoff.csv`), and the project's own checks on both final
databases. The sign-off command gives the base SIGNOFF PASS with 29 checks passing and the ECO revision
SIGNOFF PASS with 30, and those verdicts stand as recorded; the release is still not signed off, because
idle power fails. `signoff run --release` was not run, since the release option is for a configuration
with nothing open. The records and this page, after c118467, change only documents.

**Base revision, 115 MHz (8.695 ns).** Route-9's sign-off: SIGNOFF PASS, 29 checks pass, among them
slack (setup +0.324 ns; hold +0.138 ns slow, +0.122 ns typical, +0.083 ns fast), electrical 19 of 19,
clocks (port register skew 0.431 ns, typical clock slew 148.97 ps against 150 ps), antenna, DRC on
every deck (density not checked), LVS 12 of 12, equivalence, gate-level 24 of 24, crossings, IR drop and
power. The ECO stage repaired the five macro pins within 10% of their Liberty limits, among them the
two that failed route-8's electrical check. The project's own checks pass on route-9 (floorplan, scan
9 of 9 chains, four-state, strobe, all seven SRAM clock leads in their windows) except idle power. See
`runs/base_closure.rst`.

**ECO revision, 120 MHz (8.333 ns).** The same `make signoff` ran two timing ECO rounds on route-9's
routed database (`eco/round1.tcl`, `eco/round2.tcl`): 51 failing endpoints (-0.256 ns on the flow's
extraction) to none (+0.061 ns). Round 1 upsized the weak drivers on long wires and let the resizer
size and swap to a margin; round 2 stepped one hold delay cell down and let the resizer finish. The
allowance, from the sign-off's `frozen` check on each round: 125 cells added, resized or moved, 0.171% of
the base's 73,126 against 5%, with macros and supply wiring unchanged. The revision's sign-off
(`signoff/roller_tcmux_eco.toml`, `--record`): SIGNOFF PASS, 30 checks pass, among them slack at
8.333 ns (setup +0.183 ns, hold +0.137 ns slow, +0.083 ns fast), frozen (logic, ports, pins, pin order,
outline and clock tree kept), electrical 19 of 19, clocks, DRC on every deck, LVS 12 of 12,
equivalence, gate-level 24 of 24, IR drop 0.036% and power 12.0 mW. Round 1 has a whole sign-off of its own since,
run r1-route9 on route-9's round 1 database (a separate `signoff run` with `--record` under
`roller_tcmux_eco_round1`): SIGNOFF PASS with 30 checks, setup +0.173 ns, DRC clean in 6,431 s, and
idle power 19.4% from the project's own check. See `runs/eco_rounds.rst`.

**Open items and weaknesses.**

- `make signoff` peaked at 45 GB used of 47 GB (3.2 GB free) in route-12, with two sign-offs and a set of own checks side by side; the memory margin is thin.
- An encoder that holds `enc_tx_ready` low after a core reset keeps `u_cg_input`'s 895 registers
  clocked: 72 to 76% of busy power while it lasts (design review, finding 21). `make check-paced-power`
  prints this figure without a limit, since it is a transient after a reset and not the quiet time
  between frames, and it was not fixed.
- Release 1.0's typical clock slew passes with 1 ps to spare (148.97 ps); this head's tree gives
  108.09 ps on route-10 and 88.78 ps on route-11.
- In this head's balance, the unit gates' first timing, which sets the target, is taken before the
  ungated branch moves behind its shared delay, so every group carries about 0.19 ns more delay than it
  needs (specification, Clock tree). It costs latency, not idle power.
- `make signoff` with a whole sign-off for each ECO round is estimated at 5 h 20 min to 5 h 45 min from
  a clean checkout, over the five hours aimed at, because a third sign-off must wait for memory. It has
  only been dry-run with stand-in tools and on round 1 of release 1.0 by hand.
- The lockstep comparison of `make check-gates` cannot judge `u_cg_config`, `u_cg_input`, `u_cg_param`
  and `u_cg_engines`, which wake a cycle after their request by design (`doc/verification.rst`).
- The rounds leave the resizer's buffering and buffer removal out (RSZ-0074 and a crash on routed
  databases), so they only resize, swap and move.
- `make worst-paths` reads 0.1 to 0.2 ns more pessimistic than the sign-off.

DRC density is not a block requirement: the sign-off's DRC notes that density was not checked, and
density and fill are the chip's.

The table below is release 1.0's. Its figures are from route-9 and its sign-off run (base) and from its
round 2 and that round's sign-off run (ECO revision), all of commit c118467, unless the run column says
otherwise. `runs/signoff.csv` now holds route-11's base figures under `roller_tcmux`, route-9's ECO
revision under `roller_tcmux_eco` and r1-route9's under `roller_tcmux_eco_round1`.

| Target | Limit | Base, 8.695 ns | ECO revision, 8.333 ns | Run |
| --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | route-9, its round 2 |
| Setup | no negative slack at sign-off | +0.324 ns | +0.183 ns | route-9, its round 2 |
| Hold | no negative slack at sign-off | +0.138 ns slow, +0.122 ns typical, +0.083 ns fast | +0.137, +0.123, +0.083 ns | route-9, its round 2 |
| ECO allowance | at most 5% of the base's instances | not applicable | 125 of 73,126 (0.171%), macros and supply wiring unchanged | `make check-eco-allowance` in route-9's run |
| Slew, capacitance, fanout, port buffers | Liberty's limits, fanout 8, a buffer at each switching port | pass, 19 of 19 | pass, 19 of 19 | route-9, its round 2 |
| Clock slew at the typical corner | 150 ps | pass, 148.97 ps | pass, 148.97 ps | route-9, its round 2 |
| Port register skew | 0.5 ns from the mean | pass, 0.431 ns | pass, 0.432 ns | route-9, its round 2 |
| SRAM clock lead | each macro within its window (specification, SRAM clock lead) | 7 of 7 (0.850 to 1.115 ns) | 7 of 7, the same to 1 ps | `make clock-report` in route-9's run |
| Cells | 62,000 in the limits | 57,431 after synthesis (specification); 73,126 instances after routing, fill aside | 73,135 | route-9 |
| Utilization | 54% | 58.2% routed, macros included | 58.2% | route-9 |
| Outline | die at most 3,120,000 um2 | die 2,083.68 x 1,496.88 um (3,119,019 um2), core 2,063.52 x 1,474.20 um | the same | route-9 |
| Router markers, antennas | none | 0, 0 | 0, 0 | route-9, its rounds |
| DRC | clean | pass, every deck in 1 h 50 min (density not checked) | pass, every deck in 1 h 53 min (density not checked) | route-9, its round 2 |
| LVS | clean | pass, 12 of 12 | pass, 12 of 12 | route-9, its round 2 |
| Equivalence, RTL against netlist, crossings | pass | pass | pass | route-9, its round 2 |
| Static IR drop | at most 3% per rail | pass, 0.035% (0.42 mV) at 11.5 mW on the workload | pass, 0.036% (0.44 mV) at 12.0 mW | route-9, its round 2 |
| Worst-case 19,200-bit frame drain | at most 2,500 cycles | 2,408 cycles | 2,408 cycles | testbench run `workload` |
| First spreader word after the frame strobe | at most 6 cycles | 4 cycles | 4 cycles | `make check-strobe` in route-9's run |
| Idle power | at most 15% of full-load standard-cell power | 19.4%, fail | 19.4%, fail | `make check-idle-power` in route-9's run |
| Testbench, gate level | every run passes | 16 of 16; 24 of 24 | 16 of 16; 24 of 24 | sign-off runs |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control logic | pass (97.9%, 96.5%; 96.7%, 95.0%) | pass (the same) | sign-off runs |
| Scan chains | every chain shifts | 9 of 9 | 9 of 9 | `make check-scan` in route-9's run |
| Control outputs known after reset | none unknown | none unknown | none unknown | `make check-four-state` in route-9's run |

Route-9 was built and judged by `make signoff` from a clean checkout of c118467 (15:16 to 19:41,
4 h 25 min, on 15 cores); `runs/runs.csv` has a row for each stage and round, and
`runs/base_closure.rst` and `runs/eco_rounds.rst` record both revisions. `make signoff` ends with an
error because idle power, one of the project's own checks, fails on both revisions; both sign-offs
pass.

`.ci/run` (which installs what it uses and runs `make ci`) took 9 min 8 s on the development machine
with an empty `HOME`, on the tree of d97de7f (15 cores, beside a sign-off run); the last CI run of a landed
commit (ecf465b) took 713 s.

## What you need

- `signoff`, the machine's sign-off command, which judges the design (`signoff help`). Only its
  SIGNOFF PASS counts as signed off.
- OpenROAD (with `openroad -python`), Yosys with `read_slang`, Verilator, KLayout and its Python module
  (`$PYTHON_EXE`), Python 3 with pytest and NumPy, and GNU make.
- The IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, with its standard cells and SRAM macros.

## How to run

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests, the rate-matching core's unit regression, the sign-off's function checks (lock, design, bench, coverage, mutants), the flow through global placement with its constraint, supply and floorplan checks, and `signoff --early` on the placed database |
| `make place`, `make cts`, `make grt` | The flow to detailed placement, the clock tree or global routing, with timing at 8.695 ns and 8.333 ns, the clock report and the layout picture in `build/flow/reports/` |
| `make route gds views` | Detailed routing, the timing ECO on the routed database (`make eco` alone), fill, the GDS and the hand-off views (GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF, SDC) in `build/flow/views/` |
| `make signoff` | From an empty build folder, the base to GDS and views, then the ECO rounds one after another on its routed database, with the revision's GDS and views. The base and every round get a whole sign-off with `--record` (the last round as the revision, `roller_tcmux_eco`, and each earlier round n as `roller_tcmux_eco_round<n>`) and the project's own checks (in `build/checks`, `build/checks_round<n>` and `build/checks_eco`). Each starts as soon as its database, and for a sign-off its GDS, is written and enough memory is free, and the ECO allowance runs once every round is built. The logs are in `build/signoff/` |
| `make check-scan`, `make check-four-state`, `make check-idle-power`, `make check-paced-power`, `make check-strobe`, `make clock-report`, `make check-floorplan` | The project's own checks (`CHECK_DB` names the database, the final one by default); `make check-paced-power` measures idle power over a send paced at SF 4 and over a stalled encoder |
| `make check-gates` | Runs the RTL testbench with a checker that holds the spreader and encoder ports to their unit gates' enables, and in lockstep with a copy of the block whose clock gates are open (all but the four that wake a cycle late by design), unpaced and with the spreader paced; three self-tests on broken enables |
| `make unit-test`, `make unit-test-selftest` | The rate-matching core alone at one to four engines against the model's second-interleaver rows, with its build and drain cycles (`tests/rm_core_tb.sv`, cases from `tests/rm_core_cases.py`), and its self-test on perturbed parameter units and bad case files |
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
