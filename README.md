# Roller-TCMUX

Roller-TCMUX is the uplink transport-channel multiplexer of a WCDMA Release-99 modem for industrial
telemetry modules. It attaches CRC to the MAC's transport blocks, segments them for the channel encoder,
and then interleaves, rate-matches and multiplexes up to four transport channels onto one or two DPDCHs,
following 3GPP TS 25.212, sections 4.2.1 to 4.2.11. It is one flat block, `roller_tcmux`, in IHP SG13G2
with seven SRAM macros, built for 115 MHz in the base revision and taken to 120 MHz by timing ECO.

![Routed layout of roller_tcmux](doc/images/route11.png)

The picture is the routed base revision of run route-11 (standard cells in blue and grey, macros in dark
blue, TopMetal1 straps in gold, pins in red), drawn by `flow/layout_image.py` from the flow's final
outline report. Route-12, which built release 1.1, runs the same flow on the same RTL and gives the same
layout. The ECO revision differs from it only in the cells that its rounds resized or moved.

## Release 1.1 against the targets

Release 1.1 is commit 4ea61f2, built and judged by run route-12. The limits are the specification's.

| Target | Limit | Base, 8.695 ns | ECO revision, 8.333 ns |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks (`--release`: 30) | PASS, 30 checks (`--release`: 31) |
| Setup | no negative slack | +0.181 ns | +0.336 ns |
| Hold, slow / typical / fast | no negative slack | +0.360 / +0.190 / +0.092 ns | fast +0.092 ns |
| Port register skew, slow / typical / fast | 0.5 ns | 0.294 / 0.200 / 0.142 ns | 0.294 ns slow |
| Clock slew, typical | 150 ps | 88.78 ps | 88.85 ps |
| SRAM clock leads | each in its window | 7 of 7 (1.150 to 1.536 ns) | 7 of 7, the same |
| Static IR drop | 3% per rail | 0.022% VSS, 0.017% VDD | 0.023% |
| Power on the workload | none | 10.26 mW | 10.70 mW |
| Idle power, between frames | 15% of full load | 12.5% | 12.5% |
| Idle power, spreader paced at SF 4 | 15% of full load | 12.8% | 12.8% |
| ECO cells added, resized or moved | 5% of the base's | not applicable | 54 of 72,676 (0.074%) |
| DRC, LVS | clean | no marker (4,815 s), 12 of 12 | no marker (4,756 s), pass |
| Worst-case frame drain | 2,500 cycles | 2,408 cycles | 2,408 cycles |
| First spreader word after the strobe | 6 cycles | 4 cycles | 4 cycles |
| Scan chains, control outputs after reset | all shift, none unknown | 9 of 9, none | 9 of 9, none |
| Coverage and mutants | the sign-off's bars | lines 97.9%, branches 96.5%; mutants 93.3%, 95% in control logic | pass |
| Die area | 3,120,000 um2 | 3,119,019 um2 | the same |

## Status

**Release 1.1 (commit 4ea61f2) is signed off.** The repository holds no tag for it. Run route-12 is one
`make signoff` from a clean checkout of 4ea61f2 with an empty build folder, at 8 threads on 15 cores.
It took 3 h 35 min 55 s and ended with exit 0. It gave SIGNOFF PASS with `--record` on the base, on
ECO round 1 (`roller_tcmux_eco_round1`, 30 checks) and on the ECO revision, and every own check passed
on all three databases. `signoff run --release` then passed on the base and on the ECO revision of the
same build, with `signoff/pending` empty. Route-12's figures equal route-11's, from the same flow. The
commits after 4ea61f2 bring the records to route-12, add the rate-matching core's unit regression,
extend `make check-gates` and change the clock balance of the flow, toward release 1.2.

The ECO revision is two rounds on the base's routed database. On the flow's extraction they take
8.333 ns from -0.306 ns (46 failing endpoints) to +0.158 ns, round 1 with 36 cells and round 2 with no
change. The sign-off's DRC notes that density was not checked. Density and fill are the chip's, not a
block requirement.

Release 1.0 (commit c118467, run route-9) is not signed off, because idle power failed (19.4%). Its
figures and the comparison with release 1.1 are in [Releases](runs/releases.rst).

## Open items and weaknesses

- Release 1.2 (area recovery in the rate-matching core's parameter unit, and a smaller outline) is in
  work, and this head is not a release. Its parameter unit of one adder, with its operands decoded a
  cycle ahead, brings the block from 57,317 to 49,439 cells after synthesis (runs/cell_count.rst). It
  passes the testbench (16 of 16), the core's unit regression at one to four engines (52 runs) and
  `make check-gates`, and the sign-off's mutants catch 29 of 30 (20 of 20 in control logic) with 98.4% of
  lines and 97.8% of branches covered. The outline shrinks to a die of 2,945,760 um2 (5.6% less), with
  the macros and pins placed from the data flow (`make data-flow`) and reviewed in rows 56 to 66 of the
  design review, which leave the TFC table's place, an engine loop buffered at global routing, and the
  integration notes open. Run route-14 (flow of 595a3c0) routes it clean with +0.181 ns at 8.695 ns and
  hold +0.102 ns, and its ECO rounds close 8.333 ns at +0.048 ns with 57 cells, all on the flow's
  extraction; idle power is 12.3%, paced 12.7% (runs/release_1_2_first_pass.rst). No sign-off has run
  on release 1.2, its SRAM lead windows and Clock tree figures are still release 1.1's, and `make
  signoff` on this head has not been run.
- The parameter unit is 9,646 cells, about 650 above the aim of about 9,000, because each output bit
  keeps its own hold multiplexer. The unit regression's case `channels_down` catches no fault, because
  no engine reads past the last channel with positions (design review, row 53).
- `make signoff` peaked at 45 GB used of 47 GB (3.2 GB free) in route-12, with two sign-offs and a set
  of own checks side by side. Each whole sign-off now runs on 4 cores and waits for 26 GB free, so that
  at most two run side by side. One sign-off on 4 cores (run mem-j4) took 95 minutes and at most about
  16 GB. The peak of a whole `make signoff` with this gate has not been measured, and the run takes
  longer than route-12's 3 h 36 min, because the third sign-off waits for the first to end.
- An encoder that holds `enc_tx_ready` low after a core reset keeps `u_cg_input`'s 895 registers
  clocked, at 73.5% of busy power while it lasts (design review, finding 21). `make check-paced-power`
  prints this figure without a limit, because it is a transient after a reset and not the quiet time
  between frames. It is not fixed.
- Release 1.1's clock balance takes its target from the unit gates' first timing, before the ungated
  branch moves behind its shared delay, so every group carries about 0.19 ns more delay than it needs
  (specification, Clock tree). The flow now takes the target after the shared delay (run cts10 on the
  same placement: 2.857 ns for 3.046 ns), for release 1.2.
- After release 1.1, `make check-gates` also judges the four gates that wake a cycle after their
  request (`u_cg_config`, `u_cg_input`, `u_cg_param`, `u_cg_engines`) with a probe copy and a wake
  check. It found 16 registers under two of them that keep a stale value while the gate is shut and are loaded
  again at the next build (Verification, section Gate check).
- The ECO rounds leave the resizer's buffering and buffer removal out (RSZ-0074 and a crash on routed
  databases), so they only resize, swap pins and move cells. The flow's own post-route ECO stage meets
  the same RSZ-0074 where the routed base misses by over 1 ns (route-13, the first parameter unit of one
  adder), also with buffering and cloning left out, so that run has no ECO stage.
- `make worst-paths` reads 0.1 to 0.2 ns more pessimistic than the sign-off.
- The Liberty views take every corner from one nominal extraction, not the sign-off's corner extractions
  (integration notes, What the views leave out).

## What you need

- `signoff`, the machine's sign-off command, which judges the design (`signoff help`). Only its
  SIGNOFF PASS counts as signed off.
- OpenROAD (with `openroad -python`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
  its Python module (`$PYTHON_EXE`), Python 3 with pytest and NumPy, and GNU make.
- The IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, with its standard cells and SRAM macros.

## How to run

| Command | What it does |
| --- | --- |
| `make ci` | The CI command: model tests, the rate-matching core's unit regression, the sign-off's function checks, `make check-gates`, the flow through global placement with its constraint, supply and floorplan checks, and `signoff --early` on the placed database |
| `make place`, `make cts`, `make grt` | The flow to detailed placement, the clock tree or global routing, with reports in `build/flow/reports/` |
| `make route gds views` | Detailed routing, the post-route ECO stage, fill, GDS and the base's hand-off views in `build/flow/views/` |
| `make eco-gds eco-views` | The ECO rounds `eco/round<n>.tcl` on the base's routed database, the revision's GDS and its views in `build/eco/views/` |
| `make signoff` | Empties the build's flow, ECO, check and sign-off folders, builds both revisions, and runs a whole sign-off with `--record` and the own checks on the base and on every round, and the ECO allowance. Logs are in `build/signoff/` |
| `make check-scan`, `check-four-state`, `check-idle-power`, `check-paced-power`, `check-strobe`, `clock-report` | The own checks on `CHECK_DB` (the base's final database by default) |
| `make frame-timing` | Runs `narrow` and `tti` of the testbench with a probe bound into the block, and prints each frame's cycles from the last coded word to the build, of the parameter phase and to the strobe |
| `make data-flow` | The registers at each macro's and port group's pins and one stage beyond, by unit, with centroids and HPWL, on the global placement, in `build/flow/reports/data_flow.txt` |
| `make check-floorplan`, `make check-eco-allowance` | The placed base against the floorplan targets, and the rounds against the ECO allowance |
| `make worst-paths` | The ten worst setup paths at both periods on the sign-off's slow extraction |
| `make unit-test`, `make unit-test-selftest` | The rate-matching core alone at one to four engines against the model's second-interleaver rows, with its build and drain cycles, and its self-test on perturbed parameter units and bad case files |
| `make vectors`, `make bench` | The testbench vectors from `tests/cases/`, and the testbench on the RTL through the sign-off command |

CI calls `.ci/run`, which installs what it uses and runs `make ci`. It took 12 min 16 s with an empty
HOME on the tree of 7c0f4c8. Each flow stage reruns only when the content of its inputs changes.

To rebuild release 1.1, check out 4ea61f2 into a folder of its own, make `build` an empty folder (or a
link to one on a disk with room), set `PDK_ROOT`, and run `make signoff`. It runs at 8 threads
(`THREADS` in `flow/config.mk`). Route-12 took 3 h 36 min this way and peaked at 45 GB of memory.
Its `signoff run --release` ran with the empty `signoff/pending` of 3c3612d, because 4ea61f2 still lists
idle power there.

The specification, interface, integration notes and verification are in `doc/`, and the run
records in `runs/`.
