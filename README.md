# Roller-TCMUX

Roller-TCMUX is the uplink transport-channel multiplexer of a WCDMA Release-99 modem for industrial
telemetry modules. It attaches CRC to the MAC's transport blocks, segments them for the channel encoder,
and then interleaves, rate-matches and multiplexes up to four transport channels onto one or two DPDCHs,
following 3GPP TS 25.212, sections 4.2.1 to 4.2.11. It is one flat block, `roller_tcmux`, in IHP SG13G2
with seven SRAM macros, built for 115 MHz in the base revision and taken to 120 MHz by timing ECO.

![Routed layout of roller_tcmux](doc/images/route18.png)

The picture is the routed base revision of run route-18, the second release 1.3 candidate (standard
cells in blue and grey, macros in dark blue, TopMetal1 straps in gold, pins in red), drawn by
`flow/layout_image.py` from the flow's final outline report. The ECO revision differs from it only in
the cells that its rounds resized or moved.

## Release 1.3 candidate against the targets

**Release 1.3 is not signed off.** Its figures come from run route-18, one `make signoff` from a clean
checkout of 391d7d5 with an empty build folder. The sign-off fails one check on the base, on ECO round 1
and on the ECO revision: `crossings`, because scan chain 0 ends on the first stage of a synchronizer.
The scan stitcher is mended at 2707bfc, which route-18 predates. The worst-case frame drain goal is open
as well (listed in `signoff/pending`). The first layout of 2707bfc (run route-19) stopped in the flow's
post-route ECO stage, so no layout of 2707bfc has a sign-off yet. The limits are the specification's. Release 1.2
(72ac804, run route-16), the last signed-off release, stands beside it; its drain figure was taken over
repeated frames only, and its RTL (595a3c0) gives the same 9,865 cycles on the present workload. The
other releases' tables are in [Releases](runs/releases.rst).

| Target | Limit | 1.3 base, 8.695 ns | 1.3 ECO revision, 8.333 ns | 1.2 base | 1.2 ECO revision |
| --- | --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | FAIL on `crossings`: 27 checks pass, drain goal open | FAIL on `crossings`: 28 checks pass, drain goal open (round 1: FAIL on `crossings`, 28 pass) | PASS, 29 checks (`--release`: 30) | PASS, 30 checks (`--release`: PASS, 31) |
| Worst-case frame drain, two engines | 2,500 cycles | **9,865 cycles** (repeated frames 2,409) | 9,865 cycles | 2,408 cycles, repeated frames only | 2,408 cycles, repeated frames only |
| Cells after routing, fill aside | none | 64,158 | 64,159 | 64,166 | 64,167 |
| Die area | 3,120,000 um2 | 2,945,760 um2 | the same | 2,945,760 um2 | the same |
| Utilization, cells and macros over the core | none | 58.2% | 58.2% | 58.2% | 58.2% |
| Setup | no negative slack | +0.518 ns | +0.203 ns (round 1 +0.225 ns) | +0.452 ns | +0.340 ns (round 1 +0.313 ns) |
| Hold, slow / typical / fast | no negative slack | +0.301 / +0.186 / +0.114 ns | +0.300 / +0.186 / +0.113 ns | +0.334 / +0.200 / +0.110 ns | +0.333 / +0.200 / +0.110 ns |
| Port register skew, slow / typical / fast | 0.5 ns | 0.281 / 0.181 / 0.129 ns | 0.281 / 0.181 / 0.129 ns | 0.352 / 0.231 / 0.155 ns | 0.351 / 0.231 / 0.155 ns |
| Clock slew, typical | 150 ps | 127.96 ps | 120.48 ps | 111.96 ps | 111.96 ps |
| SRAM clock leads | each in its window | 7 of 7 (1.150 to 1.291 ns), windows of route-17 | 7 of 7 (1.149 to 1.291 ns) | 7 of 7 (1.036 to 1.398 ns) | 7 of 7, the same |
| Static IR drop | 3% per rail | 0.033% VSS, 0.025% VDD | 0.034% VSS, 0.026% VDD | 0.027% VSS, 0.033% VDD | 0.028% VSS, 0.035% VDD |
| Power on the workload | none | 11.95 mW | 12.46 mW | 9.81 mW | 10.22 mW |
| Idle power, between frames | 15% of full load | 12.7% | 12.7% | 12.3% | 12.3% |
| Idle power, spreader paced at SF 4 | 15% of full load | 13.1% | 13.1% | 12.7% | 12.7% |
| ECO cells added, resized or moved | 5% of the base's | not applicable | 18 of 64,158 (0.028%) | not applicable | 53 of 64,166 (0.083%) |
| DRC, LVS | clean | no marker (3,977 s), 12 of 12 | no marker (3,670 s), 12 of 12 | no marker (5,381 s), 12 of 12 | no marker (5,712 s), 12 of 12 |
| First spreader word after the strobe | 6 cycles | 4 cycles | 4 cycles | 4 cycles | 4 cycles |
| Scan chains, control outputs after reset | all shift, none unknown | 9 of 9, none | 9 of 9, none | 9 of 9, none | 9 of 9, none |
| Coverage and mutants | the sign-off's bars | lines 98.2%, branches 97.7%; mutants 96.7%, 100% in control logic | the same | lines 98.4%, branches 97.8%; mutants 96.7%, 100% in control logic | the same |

## Status

The second release 1.3 candidate is the RTL of 391d7d5, laid out by run route-18 with the flow of the
same commit. Against release 1.2 its RTL mends six defects, each with a check in `make check-defects`
that fails on the RTL that had it:

- a clearing CTRL write that met a header left the message open with ENABLE low (595a3c0);
- a core reset could write another TFC table entry, because the registers at the TFC macro's pins were
  cleared asynchronously (595a3c0), and after that mend, because the registers that decide whether they
  start an access still were (e0a3bb4). The macro's registers and the core half of the ring crossing are
  now cleared by a hold that follows the core reset on clock edges;
- a strobe while ENABLE was low set FRAME_MISSED (595a3c0);
- a last word pair taken after a cutting strobe or the start of BIST was counted as cut (595a3c0);
- after a core reset released with `bist_en` high, `enc_rx_ready` rose for three cycles and the
  encoder's marker was taken back during BIST (e0a3bb4).

The bench workload ends with the frame that gives one engine the most input positions that the bank
allows, so the drain figure is the true worst case at two engines.

Route-18 ran at 8 threads on 15 cores from 05:44 UTC, memory peaking at 31.3 GB of 47 GB, and `make signoff`
ended after 3 h 25 min 35 s with exit 2.
Its sign-offs with `--record` give SIGNOFF FAIL on the base (27 checks pass), on round 1 (28) and on
the revision (28), each failing `crossings` alone, with the drain goal open. 391d7d5 wrote the ring
node's request synchronizer without `tcmux_sync`, so that its flops keep no reset, and the scan stitcher,
which knew a first stage only by the name `meta_q`, ended chain 0 on it. 2707bfc makes the stitcher
recognize a first stage by its data source as well. Every own check passed on all three databases: scan
9 of 9, four-state, strobe 4 cycles, idle power 12.7%, paced spreader 13.1%, floorplan, the ECO
allowance (18 cells) and `make clock-report` (7 of 7 leads within the windows derived from route-17).
`signoff run --release` was not run. The run records are in [Releases](runs/releases.rst), section
Release 1.3, second candidate.

Route-19, `make route gds` from a clean checkout of 2707bfc at 08:48 UTC, stopped after 45 min 34 s in
the post-route ECO stage. That stage buffered one net near the cells' slew limit, and then
`repair_timing` found 2 setup endpoints at -0.171 ns (8.695 ns) and stopped on GRT-0703 (no segment in the routing
that connects to the pin position) in the incremental global route. On route-18 the same repair ran with
no net to buffer. 269d350 moves that buffering after the setup and hold
repairs. Run on route-19's own routed database, the reordered stage finished in 12 min 50 s with the net
buffered, its detailed route clean and no wire step left (run eco-fix19). No sign-off of it has run.

The integration notes and the specification's clock tree and lead figures still come from route-17, the
first candidate, and name it.

## Open items and weaknesses

- **The worst-case frame drain misses its goal**: 9,865 cycles at two engines against 2,500 (8,670 at
  four engines). When an engine punctures, it decides four input positions a cycle, and the engines
  share a frame by output bit, so one engine can take the whole input of a punctured channel: up to
  39,424 positions at two engines. Repeated frames drain in 2,409 cycles. Meeting the goal needs an
  engine that skips more punctured positions a cycle and a split of the frame by positions; even an even
  split of the worst frame's 49,024 positions takes 6,128 cycles at two engines. The interface's
  completion bound (11,896 cycles from the last coded word at two engines) includes this drain.
- **Route-18 fails `crossings`** on all three databases: scan chain 0 ends on the request
  synchronizer's first stage (`u_ring.req_meta_q`). The stitcher is mended at 2707bfc. No layout of
  2707bfc has a whole sign-off of the base, both rounds and the revision yet, because route-19 stopped
  in the post-route ECO stage on GRT-0703 (Status), mended at 269d350. A `make signoff` from a clean
  checkout of 269d350 or later has not run, so the stitcher's and the ECO stage's mends are checked
  only as far as the stitched chains and the one ECO stage run.
- The SRAM clock lead windows are derived from the slacks of route-17, the first candidate. Route-18's
  leads (1.149 to 1.291 ns) lie within them, but the windows were not derived again from route-18.
- Nothing within three register levels of the TFC table's write registers is cleared asynchronously by
  the core reset, so a core reset completes at most a TFC_HIGH write whose request had reached the ring
  node, with its own index and data. The three-level bound comes from the hold's timing, the cone check
  leaves out the hold's flops and the table's read data register by name, and no simulation asserts a
  reset inside the macro's window (verification, Defect checks).
- The defect checks cover an idle block for the clearing CTRL write, the RTL (not the netlist) for the
  reset cone, a last pair held back for at most three cycles, and the encoder ports only while
  `bist_en` is high after a reset (verification, Defect checks).
- The sign-off's mutants leave one survivor that no port shows: `engines_busy` stuck at 1. The draw of
  route-17 also left the multiplexer's `drain_cycles` without a reset, which route-18's draw counts as
  equivalent.
- The TFC table lies across its own data flow (design review, row 56). The flow's post-route ECO stage
  buffers every net above 90% of the slew limit (none on route-18, one on route-17), which mends the
  symptom.
- The detailed router can leave a 5 nm step between a net's own Metal2 shapes that the kit's deck reads
  as a notch (rule M2.b). The ECO stage searches for such steps and routes those nets again
  (`flow/wire_steps.py`; on route-18 seven nets of the base). The search is the flow's own
  reading of the shapes, not the deck's rule.
- Global routing's setup repair strings 22 buffers into an engine loop (design review, row 57); the
  loop closes after detailed routing, and the chain is left in.
- The placer leaves the core's east middle almost free of cells (layout picture), so the outline is
  larger than the logic needs there (design review, row 59).
- The parameter unit is 9,550 cells after synthesis on route-18, about 550 over its aim of about 9,000
  (design review, row 53). The unit
  regression's case `channels_down` catches no fault.
- An encoder that holds `enc_tx_ready` low after a core reset keeps `u_cg_input`'s registers clocked, at
  78.8% of busy power on route-18 while it lasts (design review, finding 21). It is printed without a
  limit and not fixed.
- The ECO rounds only resize, swap pins and move cells (RSZ-0074 and a crash on routed databases keep
  buffering out).
- `make signoff`'s memory gate waits for 26 GB free before each sign-off; on route-18 round 1's
  sign-off waited 45 minutes, although the run peaked at 31.3 GB.
- `make clock-report` gives a port register spread of 0.99 ns, because it counts `u_cg_output`'s gate
  pin; the sign-off's port register skew, which leaves clock gates out, is 0.281 ns on route-18.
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
| `make check-defects` | The checks of the six defects mended after release 1.2, at two and four engines (verification, section Defect checks) |
| `make unit-test`, `make unit-test-selftest` | The rate-matching core alone at one to four engines against the model's second-interleaver rows, with its build and drain cycles, and its self-test on perturbed parameter units and bad case files |
| `make vectors`, `make bench` | The testbench vectors from `tests/cases/`, and the testbench on the RTL through the sign-off command |

CI calls `.ci/run`, which installs what it uses and runs `make ci`. It took 14 min 22 s with an empty
HOME on the tree of a2bf634. Each flow stage reruns only when the content of its inputs changes.

To rebuild a release, check out its commit into a folder of its own, make `build` an empty folder (or a
link to one on a disk with room), set `PDK_ROOT`, and run `make signoff`. It runs at 8 threads
(`THREADS` in `flow/config.mk`). Route-12 rebuilt release 1.1 this way from 4ea61f2 in 3 h 36 min,
peaking at 45 GB of memory, and its `signoff run --release` ran with the empty `signoff/pending` of
3c3612d, because 4ea61f2 still lists idle power there. Route-16 rebuilt release 1.2 from 72ac804 in
3 h 53 min, peaking at 37.6 GB, and its `signoff run --release` runs read the records of b39d32d.
Route-17 built the first release 1.3 candidate from e0a3bb4 in 3 h 27 min 39 s, and route-18 the second from 391d7d5 in 3 h 25 min 35 s.

The specification, interface, integration notes and verification are in `doc/`, and the run
records in `runs/`.
