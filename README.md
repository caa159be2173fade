# Roller-TCMUX

Roller-TCMUX is the uplink transport-channel multiplexer of a WCDMA Release-99 modem for industrial
telemetry modules. It attaches CRC to the MAC's transport blocks, segments them for the channel encoder,
and then interleaves, rate-matches and multiplexes up to four transport channels onto one or two DPDCHs,
following 3GPP TS 25.212, sections 4.2.1 to 4.2.11. It is one flat block, `roller_tcmux`, in IHP SG13G2
with seven SRAM macros, built for 115 MHz in the base revision and taken to 120 MHz by timing ECO.

![Routed layout of roller_tcmux](doc/images/route16.png)

The picture is the routed base revision of run route-16, release 1.2 (standard cells in blue and grey,
macros in dark blue, TopMetal1 straps in gold, pins in red), drawn by `flow/layout_image.py` from the
flow's final outline report. The ECO revision differs from it only in the cells that its rounds resized
or moved.

## Release 1.3 in progress

The RTL of e0a3bb4 mends four defects of release 1.2: a clearing CTRL write that met a header left the
message open with ENABLE low, a core reset could write another TFC table entry, a strobe while ENABLE was
low set FRAME_MISSED, and a last word pair taken after a cutting strobe or the start of BIST was counted
as cut. `make check-defects` shows each of them on the RTL of 595a3c0 and passes on e0a3bb4. The bench
workload now ends with the frame that gives one engine the most input positions, which drains in 9,865
cycles at two engines against the goal of 2,500; the goal is listed in `signoff/pending`, so the sign-off
reads OPEN for it, and release 1.3 cannot be signed off while it stands. Run route-17, one `make signoff`
of e0a3bb4, lays the block out again; until it ends, the figures below are release 1.2's, and its drain
figure (2,408 cycles) was taken over repeated frames only.

## Release 1.2 against the targets

**Release 1.2 is signed off.** Its figures come from run route-16, one `make signoff` from a clean checkout of
72ac804 with an empty build folder; the commits after 72ac804 change only documents and records. The
limits are the specification's. Release 1.1 (4ea61f2, run route-12) stands beside it; its own table
and release 1.0's are in [Releases](runs/releases.rst).

| Target | Limit | 1.2 base, 8.695 ns | 1.2 ECO revision, 8.333 ns | 1.1 base | 1.1 ECO revision |
| --- | --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks (`--release`: 30) | PASS, 30 checks (`--release`: PASS, 31) | PASS, 29 checks (`--release`: 30) | PASS, 30 checks (`--release`: 31) |
| Cells after routing, fill aside | none | 64,166 | 64,167 | 72,676 | 72,676 |
| Die area | 3,120,000 um2 | 2,945,760 um2 | the same | 3,119,019 um2 | the same |
| Utilization, cells and macros over the core | none | 58.2% | 58.2% | 57.8% | 57.8% |
| Setup | no negative slack | +0.452 ns | +0.340 ns (round 1 +0.313 ns) | +0.181 ns | +0.336 ns |
| Hold, slow / typical / fast | no negative slack | +0.334 / +0.200 / +0.110 ns | +0.333 / +0.200 / +0.110 ns | +0.360 / +0.190 / +0.092 ns | fast +0.092 ns |
| Port register skew, slow / typical / fast | 0.5 ns | 0.352 / 0.231 / 0.155 ns | 0.351 / 0.231 / 0.155 ns | 0.294 / 0.200 / 0.142 ns | 0.294 ns slow |
| Clock slew, typical | 150 ps | 111.96 ps | 111.96 ps | 88.78 ps | 88.85 ps |
| SRAM clock leads | each in its window | 7 of 7 (1.036 to 1.398 ns) | 7 of 7, the same | 7 of 7 (1.150 to 1.536 ns) | 7 of 7, the same |
| Static IR drop | 3% per rail | 0.027% VSS, 0.033% VDD | 0.028% VSS, 0.035% VDD | 0.022% VSS, 0.017% VDD | 0.023% |
| Power on the workload | none | 9.81 mW | 10.22 mW | 10.26 mW | 10.70 mW |
| Idle power, between frames | 15% of full load | 12.3% | 12.3% | 12.5% | 12.5% |
| Idle power, spreader paced at SF 4 | 15% of full load | 12.7% | 12.7% | 12.8% | 12.8% |
| ECO cells added, resized or moved | 5% of the base's | not applicable | 53 of 64,166 (0.083%) | not applicable | 54 of 72,676 (0.074%) |
| DRC, LVS | clean | no marker (5,381 s), 12 of 12 | no marker (5,712 s), 12 of 12 | no marker (4,815 s), 12 of 12 | no marker (4,756 s), pass |
| Worst-case frame drain | 2,500 cycles | 2,408 cycles | 2,408 cycles | 2,408 cycles | 2,408 cycles |
| First spreader word after the strobe | 6 cycles | 4 cycles | 4 cycles | 4 cycles | 4 cycles |
| Scan chains, control outputs after reset | all shift, none unknown | 9 of 9, none | 9 of 9, none | 9 of 9, none | 9 of 9, none |
| Coverage and mutants | the sign-off's bars | lines 98.4%, branches 97.8%; mutants 96.7%, 100% in control logic | lines 98.4%, branches 97.8%; mutants 96.7%, 100% in control logic | lines 97.9%, branches 96.5%; mutants 93.3%, 95% in control logic | pass |

## Status

Release 1.2 is commit 72ac804 (RTL 595a3c0), closed by run route-16; the repository holds no tag for
it. It brings the block from 57,317 to 49,439 cells after synthesis with a parameter unit of one adder
(runs/cell_count.rst) and shrinks the die by 5.6% against release 1.1. Route-16 is one `make signoff`
from a clean checkout of 72ac804 with an empty build folder, at 8 threads on 15 cores: 3 h 53 min, exit
0, memory peaking at 37.6 GB of 47 GB. It gives SIGNOFF PASS with `--record` on the base (29 checks),
on ECO round 1 (30) and on the ECO revision (30), and every own check passes on all three databases:
idle power 12.3%, paced spreader 12.7%, scan 9 of 9 chains, four-state, strobe 4 cycles, drain 2,408
cycles, SRAM leads 7 of 7 in the windows derived from route-14 (`make lead-windows`), and the ECO
allowance (53 cells, 0.083%). `signoff run --release` gives SIGNOFF PASS on the base (30 checks) and
SIGNOFF PASS (31 checks) on the ECO revision, with `signoff/pending` empty. Route-15, the first candidate of
70db208, failed DRC on one Metal2 notch that the detailed router left in a net; 72ac804's ECO stage
routes such nets again. Release 1.1 (commit 4ea61f2, run route-12) is the previous signed-off release.
The run records are in [Releases](runs/releases.rst), section Release 1.2.

## Open items and weaknesses

- The ECO allowance takes its counts from the sign-off's frozen check, which reports the antenna diode
  that round 1's antenna repair added (`ANTENNA_157`) as no cell added; the rounds changed 54 cells
  (0.084%), not 53.
- The TFC table lies across its own data flow (design review, row 56). A BIST read-data net routed
  round its end failed the sign-off's slew limit on route-14 (3.04 ns for 2.5074 ns); the flow's
  post-route ECO stage now buffers every net above 90% of that limit (four nets on route-15 and
  route-16), which mends the symptom and leaves the place as it is.
- The detailed router can leave a 5 nm step between a net's own Metal2 shapes that the kit's deck reads
  as a notch (rule M2.b) and its own check does not (route-15). The ECO stage searches for such steps
  and routes those nets again (`flow/wire_steps.py`; two nets on route-16). The search is the flow's
  own reading of the shapes, not the deck's rule, and it found one more net than the deck flagged.
- Global routing's setup repair strings 22 buffers into an engine loop (design review, row 57); the
  loop closes after detailed routing, and the chain is left in.
- The placer leaves the core's east middle, between the first-interleaver strip and the
  second-interleaver macros, almost free of cells (layout picture), so the outline is larger than the
  logic needs there (design review, row 59).
- The parameter unit is 9,646 cells, about 650 above the aim of about 9,000, because each output bit
  keeps its own hold multiplexer. The unit regression's case `channels_down` catches no fault, because
  no engine reads past the last channel with positions (design review, row 53). The sign-off's mutants
  leave `engines_busy` stuck at 1, which no port shows.
- An encoder that holds `enc_tx_ready` low after a core reset keeps `u_cg_input`'s registers clocked, at
  77.0% of busy power on route-16 while it lasts (design review, finding 21). `make check-paced-power`
  prints this figure without a limit, because it is a transient after a reset and not the quiet time
  between frames. It is not fixed.
- The ECO rounds leave the resizer's buffering and buffer removal out (RSZ-0074 and a crash on routed
  databases), so they only resize, swap pins and move cells. The flow's own post-route ECO stage meets
  the same RSZ-0074 where the routed base misses by over 1 ns (route-13), so that case has no ECO stage.
- `make signoff`'s memory gate waits for 26 GB free before each sign-off; on route-16 the revision's
  sign-off waited 37 minutes for it (route-15: 64), although three sign-offs side by side peaked at
  37.6 GB.
- `make clock-report` gives a port register spread of 1.095 ns, because it counts `u_cg_output`'s gate
  pin; the sign-off's port register skew, which leaves clock gates out, is 0.352 ns.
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
| `make ci` | The CI command: model tests, the rate-matching core's unit regression, the sign-off's function checks, `make check-gates`, `make check-defects`, the flow through global placement with its constraint, supply and floorplan checks, and `signoff --early` on the placed database |
| `make place`, `make cts`, `make grt` | The flow to detailed placement, the clock tree or global routing, with reports in `build/flow/reports/` |
| `make route gds views` | Detailed routing, the post-route ECO stage, fill, GDS and the base's hand-off views in `build/flow/views/` |
| `make eco-gds eco-views` | The ECO rounds `eco/round<n>.tcl` on the base's routed database, the revision's GDS and its views in `build/eco/views/` |
| `make signoff` | Empties the build's flow, ECO, check and sign-off folders, builds both revisions, and runs a whole sign-off with `--record` and the own checks on the base and on every round, and the ECO allowance. Logs are in `build/signoff/` |
| `make check-scan`, `check-four-state`, `check-idle-power`, `check-paced-power`, `check-strobe`, `clock-report` | The own checks on `CHECK_DB` (the base's final database by default) |
| `make lead-windows` | The SRAM clock lead windows from the last ECO round and a sign-off run's slow and fast extraction (`LEAD_SPEF_DIR`), written to `scripts/sram_lead_windows.tcl` for `clock-report` |
| `make frame-timing` | Runs `narrow` and `tti` of the testbench with a probe bound into the block, and prints each frame's cycles from the last coded word to the build, of the parameter phase and to the strobe |
| `make data-flow` | The registers at each macro's and port group's pins and one stage beyond, by unit, with centroids and HPWL, on the global placement, in `build/flow/reports/data_flow.txt` |
| `make check-floorplan`, `make check-eco-allowance` | The placed base against the floorplan targets, and the rounds against the ECO allowance |
| `make worst-paths` | The ten worst setup paths at both periods on the sign-off's slow extraction |
| `make check-defects` | The checks of the four defects mended after release 1.2, at two and four engines (verification, section Defect checks) |
| `make unit-test`, `make unit-test-selftest` | The rate-matching core alone at one to four engines against the model's second-interleaver rows, with its build and drain cycles, and its self-test on perturbed parameter units and bad case files |
| `make vectors`, `make bench` | The testbench vectors from `tests/cases/`, and the testbench on the RTL through the sign-off command |

CI calls `.ci/run`, which installs what it uses and runs `make ci`. It took 12 min 16 s with an empty
HOME on the tree of 7c0f4c8. Each flow stage reruns only when the content of its inputs changes.

To rebuild a release, check out its commit into a folder of its own, make `build` an empty folder (or a
link to one on a disk with room), set `PDK_ROOT`, and run `make signoff`. It runs at 8 threads
(`THREADS` in `flow/config.mk`). Route-12 rebuilt release 1.1 this way from 4ea61f2 in 3 h 36 min,
peaking at 45 GB of memory, and its `signoff run --release` ran with the empty `signoff/pending` of
3c3612d, because 4ea61f2 still lists idle power there. Route-16 rebuilt release 1.2 from 72ac804 in
3 h 53 min, peaking at 37.6 GB, and its `signoff run --release` runs read the records of b39d32d.

The specification, interface, integration notes and verification are in `doc/`, and the run
records in `runs/`.
