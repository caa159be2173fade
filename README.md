# Roller-TCMUX

Roller-TCMUX is the uplink transport-channel multiplexer of a WCDMA Release-99 modem for industrial
telemetry modules. It attaches CRC to the MAC's transport blocks, segments them for the channel encoder,
and then interleaves, rate-matches and multiplexes up to four transport channels onto one or two DPDCHs,
following 3GPP TS 25.212, sections 4.2.1 to 4.2.11. It is one flat block, `roller_tcmux`, in IHP SG13G2
with seven SRAM macros, built for 115 MHz in the base revision and taken to 120 MHz by timing ECO.

![Routed layout of roller_tcmux, run route-6](doc/images/route6.png)

The picture is the routed base revision of run route-6 (standard cells in blue and grey, macros in dark
blue, TopMetal1 straps in gold, pins in red), drawn by `flow/layout_image.py`. The ECO revision differs
from it only in 146 resized, added or moved cells.

## Status

Neither revision is signed off, and release 1.0 is not marked. Both fail one item of the sign-off's
clock check, which a flow change after the run addresses; no run has used that change yet.

**Base revision, 115 MHz (8.695 ns).** Route-6 was built by `make signoff` from a clean checkout of
1bb7ac7 (RTL f9d029d, the third idle-power attempt's) and an empty build folder, and the whole sign-off
ran on it with `--record` (`runs/signoff.csv`). SIGNOFF FAIL: 28 checks pass, among them
slack (setup +0.339 ns, hold +0.146 ns slow, +0.090 ns fast), electrical, antenna, LVS 12 of 12,
equivalence, gate-level 24 of 24, crossings, IR drop and power, and DRC on every deck (density not checked). The clock check fails on one
item: the port register skew is 0.568 ns against 0.5 ns, on five scan chain ends that the stitch by
location put among an SRAM wrapper's registers, whose gate's leaves arrive about 0.55 ns after the
mean. The stitch now keeps both ends of every chain off the SRAM gates (6d77f3a); on route-6's
placement the new ends arrive within 0.4 ns of the mean. See `runs/base_closure.rst`.

**ECO revision, 120 MHz (8.333 ns).** Two timing ECO rounds on route-6's routed database
(`eco/round1.tcl`, `eco/round2.tcl`, run with the scripts of 12b8b62) took it from 60 failing endpoints
(-0.240 ns) to none: round 1 upsized the weak drivers on long wires, round 2 stepped down a hold delay
cell that sat on a setup path. 146 cells changed, 0.200% of the base's 73,166, against the allowance of
5% (`scripts/eco_allowance.py` on each round's `frozen` figures, the commands of `make check-eco-allowance`). Its whole sign-off (`signoff/roller_tcmux_eco.toml`, `--record`):
SIGNOFF FAIL, 29 checks pass, among them slack at 8.333 ns (setup +0.296 ns, hold +0.147 ns
slow, +0.086 ns fast), frozen (logic, ports, pins, pin order, outline and clock tree kept), DRC on every deck (density not checked), LVS 12 of 12, equivalence, gate-level 24 of 24, IR drop 0.035% and power 12.0 mW; the
clock check fails on the same five chain ends, since the tree is the base's. The same two rounds, with
the resizer's buffer removal now left out (it crashed there, 11c3cc8), also took route-7 to +0.062 ns
on the flow's extraction, with no sign-off. See `runs/eco_rounds.rst`.

**Open items.** Idle power misses on both revisions (19.4% on each against 15%), after three attempts,
limited by the ungated branch's clock power, 1.72 of the 2.21 mW left while idle (`runs/idle_power.rst`). The
SRAM clock lead: route-6 has 6 of 7 macros in their windows, `u_il1.u_ram3` 2 ps short; the second
attempt, chains of one buffer per 800 um (6813317), put all seven leads in their windows (0.850 to
1.115 ns) on route-7, a routed run of 12b8b62 seeded with route-6's early stages that had no sign-off
(`runs/sram_clock_lead.rst`); there the latest port register is 0.285 ns from the mean by the
project's clock report. Both stay in `signoff/pending` as the
project's own targets. The next step is one `make signoff` from a clean checkout with the stitch and
chain changes, which builds and signs off both revisions in one run, for release 1.0.

DRC density is not a block requirement: the sign-off's DRC notes that density was not checked, and
density and fill are the chip's.

Figures are from route-6 and its sign-off run (base) and from round 2 and its sign-off run (ECO
revision), unless the run column says otherwise.

| Target | Limit | Base, 8.695 ns | ECO revision, 8.333 ns | Run |
| --- | --- | --- | --- | --- |
| Setup | no negative slack at sign-off | +0.339 ns | +0.296 ns | route-6, eco round 2 |
| Hold | no negative slack at sign-off | +0.146 ns slow, +0.121 ns typical, +0.090 ns fast | +0.147, +0.120, +0.086 ns | route-6, eco round 2 |
| ECO allowance | at most 5% of the base's instances | not applicable | 146 of 73,166 (0.200%), macros and supply wiring unchanged | `scripts/eco_allowance.py` |
| Slew, capacitance, fanout, port buffers | Liberty's limits, fanout 8, a buffer at each switching port | pass | pass | route-6, eco round 2 |
| Clock slew at the typical corner | 150 ps | pass, 140 ps | pass, 140 ps | route-6, eco round 2 |
| Port register skew | 0.5 ns from the mean | 0.568 ns, 5 of 553 port registers (scan chain ends), fail | 0.569 ns, the same registers, fail | route-6, eco round 2 |
| SRAM clock lead | each macro within its window (specification, SRAM clock lead) | 6 of 7; `u_il1.u_ram3` 0.658 ns against 0.66 ns | unchanged by construction | `make clock-report` on route-6 |
| Cells | 62,000 in the limits | 57,431 after synthesis; 73,166 instances after routing, fill aside | 73,167 | route-6 |
| Utilization | 54% | 58.3% routed, macros included | 58.3% | route-6 |
| Outline | die at most 3,120,000 um2 | die 2,083.68 x 1,496.88 um (3,119,019 um2), core 2,063.52 x 1,474.20 um | the same | route-6 |
| Router markers, antennas | none | 0, 0 (39 antenna nets, then 0 after one repair round) | 0, 0 | route-6, eco rounds |
| DRC | clean | pass, every deck in 2 h 20 min (density not checked) | pass, every deck in 2 h 30 min (density not checked) | route-6, eco round 2 |
| LVS | clean | pass, 12 of 12 | pass, 12 of 12 | route-6, eco round 2 |
| Equivalence, RTL against netlist, crossings | pass | pass | pass | route-6, eco round 2 |
| Static IR drop | at most 3% per rail | pass, 0.034% (0.40 mV) at 11.5 mW on the workload | pass, 0.035% (0.42 mV) at 12.0 mW | route-6, eco round 2 |
| Worst-case 19,200-bit frame drain | at most 2,500 cycles | 2,408 cycles | 2,408 cycles | testbench run `workload` |
| First spreader word after the frame strobe | at most 6 cycles | 4 cycles | 4 cycles | `make check-strobe` |
| Idle power | at most 15% of full-load standard-cell power | 19.4%, fail | 19.4%, fail | `make check-idle-power` |
| Testbench, gate level | every run passes | 16 of 16; 24 of 24 | 16 of 16; 24 of 24 | sign-off runs |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control logic | pass | pass | sign-off runs |
| Scan chains | every chain shifts | 9 of 9 | 9 of 9 | `make check-scan` |
| Control outputs known after reset | none unknown | none unknown | none unknown | `make check-four-state` |

The base's figures come from commit 1bb7ac7 (run route-6), the ECO revision's from the round scripts
of 12b8b62 on route-6's database; `runs/base_closure.rst` and `runs/eco_rounds.rst` record both, and
`runs/runs.csv` has a row for each. The ECO revision was built by the commands of `eco/eco.mk` run one
by one, not by `make signoff`, because the base's scripts had changed after route-6 was started.

`make ci` took 20 min 45 s on the development machine (15 cores, at nice 10 beside a sign-off run and a
detailed route, mutants at 4 jobs), on the tree of f5e2787; the last CI run of a landed commit
took 1,063 s.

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
| `make signoff` | From an empty build folder, the base to GDS and views, then its full sign-off in the background while the ECO rounds run on its routed database and build the revision's GDS and views, then the ECO revision's full sign-off beside it; both write their figures to `runs/signoff.csv`. The project's own checks on both final databases and the ECO allowance run meanwhile |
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
