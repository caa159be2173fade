# Roller-TCMUX

Roller-TCMUX is the uplink transport-channel multiplexer of a WCDMA Release-99 modem for industrial
telemetry modules. It attaches CRC to the MAC's transport blocks, segments them for the channel encoder,
and then interleaves, rate-matches and multiplexes up to four transport channels onto one or two DPDCHs,
following 3GPP TS 25.212, sections 4.2.1 to 4.2.11. It is one flat block, `roller_tcmux`, in IHP SG13G2
with seven SRAM macros, built for 115 MHz in the base revision and taken to 120 MHz by timing ECO.

![Routed layout of roller_tcmux](doc/images/route17.png)

The picture is the routed base revision of run route-17, the release 1.3 candidate (standard cells in blue and grey,
macros in dark blue, TopMetal1 straps in gold, pins in red), drawn by `flow/layout_image.py` from the
flow's final outline report. The ECO revision differs from it only in the cells that its rounds resized
or moved.

## Release 1.3 candidate against the targets

**Release 1.3 is not signed off.** Its figures come from run route-17, one `make signoff` from a clean
checkout of e0a3bb4 with an empty build folder. Every check of the sign-off passes on the base, on ECO
round 1 and on the ECO revision except one goal, the worst-case frame drain, which is listed in
`signoff/pending`, so the verdict is SIGNOFF OPEN. The limits are the specification's. Release 1.2
(72ac804, run route-16), the last signed-off release, stands beside it; its drain figure was taken over
repeated frames only; its RTL (595a3c0) gives the same 9,865 cycles on the present workload (locked
bench, run here on 595a3c0's RTL). The other
releases' tables are in [Releases](runs/releases.rst).

| Target | Limit | 1.3 base, 8.695 ns | 1.3 ECO revision, 8.333 ns | 1.2 base | 1.2 ECO revision |
| --- | --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | OPEN: 28 checks pass, drain goal open | OPEN: 29 checks pass, drain goal open (round 1: 29 pass) | PASS, 29 checks (`--release`: 30) | PASS, 30 checks (`--release`: PASS, 31) |
| Worst-case frame drain, two engines | 2,500 cycles | **9,865 cycles** (repeated frames 2,409) | 9,865 cycles | 2,408 cycles, repeated frames only | 2,408 cycles, repeated frames only |
| Cells after routing, fill aside | none | 64,400 | 64,400 | 64,166 | 64,167 |
| Die area | 3,120,000 um2 | 2,945,760 um2 | the same | 2,945,760 um2 | the same |
| Utilization, cells and macros over the core | none | 58.2% | 58.2% | 58.2% | 58.2% |
| Setup | no negative slack | +0.543 ns | +0.242 ns (round 1 +0.244 ns) | +0.452 ns | +0.340 ns (round 1 +0.313 ns) |
| Hold, slow / typical / fast | no negative slack | +0.331 / +0.203 / +0.100 ns | +0.331 / +0.203 / +0.100 ns | +0.334 / +0.200 / +0.110 ns | +0.333 / +0.200 / +0.110 ns |
| Port register skew, slow / typical / fast | 0.5 ns | 0.174 / 0.112 / 0.083 ns | 0.173 / 0.112 / 0.083 ns | 0.352 / 0.231 / 0.155 ns | 0.351 / 0.231 / 0.155 ns |
| Clock slew, typical | 150 ps | 127.44 ps | 127.44 ps | 111.96 ps | 111.96 ps |
| SRAM clock leads | each in its window | 7 of 7 (1.167 to 1.252 ns), windows of route-17 | 7 of 7, the same | 7 of 7 (1.036 to 1.398 ns) | 7 of 7, the same |
| Static IR drop | 3% per rail | 0.029% VSS, 0.025% VDD | 0.030% VSS, 0.026% VDD | 0.027% VSS, 0.033% VDD | 0.028% VSS, 0.035% VDD |
| Power on the workload | none | 12.02 mW | 12.53 mW | 9.81 mW | 10.22 mW |
| Idle power, between frames | 15% of full load | 13.2% | 13.2% | 12.3% | 12.3% |
| Idle power, spreader paced at SF 4 | 15% of full load | 13.6% | 13.6% | 12.7% | 12.7% |
| ECO cells added, resized or moved | 5% of the base's | not applicable | 18 of 64,400 (0.028%) | not applicable | 53 of 64,166 (0.083%) |
| DRC, LVS | clean | no marker (4,184 s), 12 of 12 | no marker (4,870 s), 12 of 12 | no marker (5,381 s), 12 of 12 | no marker (5,712 s), 12 of 12 |
| First spreader word after the strobe | 6 cycles | 4 cycles | 4 cycles | 4 cycles | 4 cycles |
| Scan chains, control outputs after reset | all shift, none unknown | 9 of 9, none | 9 of 9, none | 9 of 9, none | 9 of 9, none |
| Coverage and mutants | the sign-off's bars | lines 98.2%, branches 97.7%; mutants 93.3%, 100% in control logic | the same | lines 98.4%, branches 97.8%; mutants 96.7%, 100% in control logic | the same |

## Status

The release 1.3 candidate is the RTL and flow of e0a3bb4, laid out by run route-17, with the SRAM lead
windows of 1efff40; the commits after e0a3bb4 change only those windows, documents and records. Its RTL
mends four defects
of release 1.2: a clearing CTRL write that met a header left the message open with ENABLE low; a core
reset could write another TFC table entry, because the registers at the TFC macro's pins were cleared
asynchronously (they are now cleared by a hold that follows the core reset on clock edges); a strobe
while ENABLE was low set FRAME_MISSED; and a last word pair taken after a cutting strobe or the start of
BIST was counted as cut. `make check-defects` fails on each of them on the RTL of 595a3c0 and passes on
e0a3bb4. The bench workload now ends with the frame that gives one engine the most input positions that
the bank allows, so the drain figure is the true worst case at two engines.

Route-17 ran at 8 threads on 15 cores from 00:57 UTC for 3 h 27 min 39 s, memory peaking at 32.4 GB of
47 GB. Its
sign-offs with `--record` give SIGNOFF OPEN on the base (28 checks pass), on round 1 (29) and on the
revision (29), each with the drain goal as the only open item. `make signoff` itself exited
non-zero, because `make clock-report` failed on all three databases: the TFC table's SRAM clock lead,
1.189 ns, lay below the window of 1.27 ns that route-14's slacks had given. The windows were derived
again from route-17's revision and the sign-off's extraction (run lead17, 1efff40), and `make
clock-report` then passes 7 of 7 on all three databases. Every other own check passed in the run: scan
9 of 9, four-state, strobe 4 cycles, idle power 13.2%, paced spreader 13.6%, floorplan and the ECO
allowance (18 cells). `signoff run --release` was not run, because it allows nothing open. The run
records are in [Releases](runs/releases.rst), section Release 1.3 candidate.

## Open items and weaknesses

- **The worst-case frame drain misses its goal**: 9,865 cycles at two engines against 2,500 (8,669 at
  four engines). When an engine punctures, it decides four input positions a cycle, and the engines
  share a frame by output bit, so one engine can take the whole input of a punctured channel: up to
  39,424 positions at two engines. Repeated frames drain in 2,409 cycles. Meeting the goal needs an
  engine that skips more punctured positions a cycle and a split of the frame by positions; even an even
  split of the worst frame's 49,024 positions takes 6,128 cycles at two engines. The interface's
  completion bound (11,896 cycles from the last coded word at two engines) includes this drain.
- The SRAM clock lead windows are derived from the slacks of the layout that they then check (route-17),
  so `make clock-report` restates the sign-off's macro input and read slacks at each lead; a new layout
  needs `make lead-windows` again before its clock report means anything.
- The TFC table's access registers are cleared by the reset hold on clock edges, but they still load
  from logic that the core reset clears at once, so in the two or three cycles before the hold asserts
  they can load the request in flight again. By the structure, this can repeat only that request, so a
  core reset writes at most the entry of a TFC_HIGH write in flight, with its own data. This is argued
  from the structure; no simulation shows a reset inside the macro's window.
- The defect checks cover an idle block for the clearing CTRL write, the RTL (not the netlist) for the
  reset cone, and a last pair held back for at most three cycles (verification, Defect checks).
- The sign-off's mutants leave two survivors that no port shows: `engines_busy` stuck at 1, and the
  multiplexer's `drain_cycles` without a reset (DRAIN reads the configuration unit's register, which is
  reset and loads the multiplexer's figure only after a build has written it).
- The TFC table lies across its own data flow (design review, row 56). The flow's post-route ECO stage
  buffers every net above 90% of the slew limit (one net on route-17), which mends the symptom.
- The detailed router can leave a 5 nm step between a net's own Metal2 shapes that the kit's deck reads
  as a notch (rule M2.b). The ECO stage searches for such steps and routes those nets again
  (`flow/wire_steps.py`; on route-17 one clock trunk net in round 1). The search is the flow's own
  reading of the shapes, not the deck's rule.
- Global routing's setup repair strings 22 buffers into an engine loop (design review, row 57); the
  loop closes after detailed routing, and the chain is left in.
- The placer leaves the core's east middle almost free of cells (layout picture), so the outline is
  larger than the logic needs there (design review, row 59).
- The parameter unit is 9,668 cells after synthesis on route-17, about 670 over its aim of about 9,000
  (design review, row 53). The unit
  regression's case `channels_down` catches no fault.
- An encoder that holds `enc_tx_ready` low after a core reset keeps `u_cg_input`'s registers clocked, at
  78.7% of busy power on route-17 while it lasts (design review, finding 21). It is printed without a
  limit and not fixed.
- The ECO rounds only resize, swap pins and move cells (RSZ-0074 and a crash on routed databases keep
  buffering out).
- `make signoff`'s memory gate waits for 26 GB free before each sign-off; on route-17 the revision's
  sign-off waited 32 minutes, although the run peaked at 32.4 GB.
- `make clock-report` gives a port register spread of 0.99 ns, because it counts `u_cg_output`'s gate
  pin; the sign-off's port register skew, which leaves clock gates out, is 0.174 ns.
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

CI calls `.ci/run`, which installs what it uses and runs `make ci`. It took 13 min 35 s with an empty
HOME on the tree of 1edd001. Each flow stage reruns only when the content of its inputs changes.

To rebuild a release, check out its commit into a folder of its own, make `build` an empty folder (or a
link to one on a disk with room), set `PDK_ROOT`, and run `make signoff`. It runs at 8 threads
(`THREADS` in `flow/config.mk`). Route-12 rebuilt release 1.1 this way from 4ea61f2 in 3 h 36 min,
peaking at 45 GB of memory, and its `signoff run --release` ran with the empty `signoff/pending` of
3c3612d, because 4ea61f2 still lists idle power there. Route-16 rebuilt release 1.2 from 72ac804 in
3 h 53 min, peaking at 37.6 GB, and its `signoff run --release` runs read the records of b39d32d.
Route-17 built the release 1.3 candidate from e0a3bb4 in 3 h 27 min 39 s.

The specification, interface, integration notes and verification are in `doc/`, and the run
records in `runs/`.
