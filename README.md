# Roller-TCMUX

Roller-TCMUX is the uplink transport-channel multiplexer of a WCDMA Release-99 modem for industrial
telemetry modules. It attaches CRC to the MAC's transport blocks, segments them for the channel encoder,
and then interleaves, rate-matches and multiplexes up to four transport channels onto one or two DPDCHs,
following 3GPP TS 25.212, sections 4.2.1 to 4.2.11. It is one flat block, `roller_tcmux`, in IHP SG13G2
with seven SRAM macros, built for 115 MHz in the base revision and taken to 120 MHz by timing ECO.

![Routed layout of roller_tcmux](doc/images/route21.png)

The picture is the routed base revision of run route-21, the third release 1.3 candidate (standard
cells in blue and grey, macros in dark blue, TopMetal1 straps in gold, pins in red), drawn by
`flow/layout_image.py` from the flow's final outline report. The ECO revision differs from it only in
the cells that its rounds resized or moved.

## Release 1.3 candidate against the targets

**Release 1.3 is not signed off.** Its figures come from run route-21, one `make signoff` from a clean
checkout of a144a9f with an empty build folder. The sign-off fails one check on the base, on ECO round 1
and on the ECO revision: `electrical`, because two BIST flops drive routed wires to the macros beyond
the cells' capacitance limit of 0.3 pF (352.6 and 306.9 fF at the slow corner). The flow's post-route
ECO stage is mended at ddcf0df, which route-21 predates; that mend has run only on route-21's own routed
database (run eco-fix21), so no layout of ddcf0df has a sign-off. The worst-case frame drain goal is open
as well (listed in `signoff/pending`). The limits are the specification's. Release 1.2 (72ac804, run
route-16), the last signed-off release, stands beside it; its drain figure was taken over repeated
frames only, and its RTL (595a3c0) gives the same 9,865 cycles on the present workload. The other
releases' tables are in [Releases](runs/releases.rst).

| Target | Limit | 1.3 base, 8.695 ns | 1.3 ECO revision, 8.333 ns | 1.2 base | 1.2 ECO revision |
| --- | --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | FAIL on `electrical`: 27 checks pass, drain goal open | FAIL on `electrical`: 28 checks pass, drain goal open (round 1: FAIL on `electrical`, 28 pass) | PASS, 29 checks (`--release`: 30) | PASS, 30 checks (`--release`: PASS, 31) |
| Worst-case frame drain, two engines | 2,500 cycles | **9,865 cycles** (repeated frames 2,409) | 9,865 cycles | 2,408 cycles, repeated frames only | 2,408 cycles, repeated frames only |
| Standard-cell loads within the cells' limits | 0.3 pF on most flops | **2 pins over: 352.6 and 306.9 fF** (eco-fix21 on the same database: none over) | the same 2 pins over | none over | none over |
| Cells after routing, fill aside | none | 64,119 | 64,119 | 64,166 | 64,167 |
| Die area | 3,120,000 um2 | 2,945,760 um2 | the same | 2,945,760 um2 | the same |
| Utilization, cells and macros over the core | none | 58.0% | 58.0% | 58.2% | 58.2% |
| Setup | no negative slack | +0.387 ns | +0.297 ns (round 1 +0.288 ns) | +0.452 ns | +0.340 ns (round 1 +0.313 ns) |
| Hold, slow / typical / fast | no negative slack | +0.300 / +0.211 / +0.127 ns | +0.304 / +0.212 / +0.127 ns | +0.334 / +0.200 / +0.110 ns | +0.333 / +0.200 / +0.110 ns |
| Port register skew, slow / typical / fast | 0.5 ns | 0.338 / 0.183 / 0.098 ns | 0.336 / 0.182 / 0.099 ns | 0.352 / 0.231 / 0.155 ns | 0.351 / 0.231 / 0.155 ns |
| Clock slew, typical | 150 ps | 124.80 ps | 124.81 ps | 111.96 ps | 111.96 ps |
| SRAM clock leads | each in its window | 7 of 7 (1.108 to 1.335 ns), windows of route-17 | 7 of 7 (1.108 to 1.335 ns) | 7 of 7 (1.036 to 1.398 ns) | 7 of 7, the same |
| Static IR drop | 3% per rail | 0.036% VSS, 0.032% VDD | 0.037% VSS, 0.033% VDD | 0.027% VSS, 0.033% VDD | 0.028% VSS, 0.035% VDD |
| Power on the workload | none | 11.93 mW | 12.44 mW | 9.81 mW | 10.22 mW |
| Idle power, between frames | 15% of full load | 12.6% | 12.6% | 12.3% | 12.3% |
| Idle power, spreader paced at SF 4 | 15% of full load | 12.9% | 12.9% | 12.7% | 12.7% |
| ECO cells added, resized or moved | 5% of the base's | not applicable | 34 of 64,119 (0.053%) | not applicable | 53 of 64,166 (0.083%) |
| DRC, LVS | clean | no marker (4,208 s), 12 of 12 | no marker (3,947 s), 12 of 12 | no marker (5,381 s), 12 of 12 | no marker (5,712 s), 12 of 12 |
| First spreader word after the strobe | 6 cycles | 4 cycles | 4 cycles | 4 cycles | 4 cycles |
| Scan chains, control outputs after reset | all shift, none unknown | 9 of 9, none | 9 of 9, none | 9 of 9, none | 9 of 9, none |
| Coverage and mutants | the sign-off's bars | lines 98.2%, branches 97.7%; mutants 93.3%, 100% in control logic | the same | lines 98.4%, branches 97.8%; mutants 96.7%, 100% in control logic | the same |

## Status

The third release 1.3 candidate is the RTL of 95508cf, laid out by run route-21 with the flow of
a144a9f. Against release 1.2 its RTL mends six defects, each with a check in `make check-defects` that
fails on the RTL that had it:

- a clearing CTRL write that met a header left the message open with ENABLE low (595a3c0);
- a core reset could write another TFC table entry, because the registers at the TFC macro's pins were
  cleared asynchronously (595a3c0), and after that mend, because the registers that decide whether they
  start an access still were (e0a3bb4). The macro's registers and the core half of the ring crossing are
  now cleared by a hold that follows the core reset on clock edges;
- a strobe while ENABLE was low set FRAME_MISSED (595a3c0);
- a last word pair taken after a cutting strobe or the start of BIST was counted as cut (595a3c0);
- after a core reset released with `bist_en` high, `enc_rx_ready` rose for three cycles and the
  encoder's marker was taken back during BIST (e0a3bb4).

Its request synchronizer in the ring node, which keeps no reset for the hold, is a `tcmux_sync` built
without reset (`u_req_sync`), so every first synchronizer stage lies in a synchronizer wrapper; the
seventh item of `make check-defects` checks that structure and fails on 391d7d5, the second candidate,
which had written the two flops into the ring node itself. The bench workload ends with the frame that
gives one engine the most input positions that the bank allows, so the drain figure is the true worst
case at two engines.

Route-21 ran at 8 threads on 15 cores from 16:07 UTC, memory peaking at 36.6 GB of 47 GB (with run eco-fix21 beside it), and
`make signoff` ended after 3 h 15 min 0 s with exit 2. Its sign-offs with `--record` give SIGNOFF FAIL on the
base (27 checks pass), on round 1 (28) and on the revision (28), each failing `electrical` alone,
with the drain goal open; `crossings` passes on all three. The flow's post-route ECO stage repaired
transition but not load, and two BIST flop outputs, whose wires run to the macros, carry 352.6 and 306.9
fF against 300. ddcf0df makes that stage give every standard-cell driver whose load passes 90% of its
limit a size up or a buffer. On route-21's routed database it resized four flops, and the filled result
passes the sign-off's electrical and slack checks (run eco-fix21); no whole sign-off of a layout of
ddcf0df has run. Every own check passed on all three databases: scan 9 of 9, four-state, strobe 4
cycles, idle power 12.6%, paced spreader 12.9%, floorplan, the ECO allowance (34 cells) and `make
clock-report` (7 of 7 leads within the windows derived from route-17). `signoff run --release` was not
run. The run records are in [Releases](runs/releases.rst), section Release 1.3, third candidate.

Route-20, the first `make signoff` of the RTL (from 95508cf), stopped after 50 min 36 s in the
post-route ECO stage, which read an escaped net name from its wire-step report as a Tcl list and lost
its backslashes; a144a9f reads that report by pattern.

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
- **Route-21 fails `electrical`** on all three databases: two BIST flop outputs over the 0.3 pF load
  limit. The post-route ECO stage is mended at ddcf0df and checked only on route-21's routed database
  with `signoff run --only electrical,slack` (Status). A `make signoff` from a clean checkout of ddcf0df
  or later has not run, so no layout of the third candidate's RTL has a whole sign-off of the base, both
  rounds and the revision yet.
- The SRAM clock lead windows are derived from the slacks of route-17, the first candidate. Route-21's
  leads (1.108 to 1.335 ns) lie within them, but the windows were not derived again from a later run.
- Nothing within three register levels of the TFC table's write registers is cleared asynchronously by
  the core reset, so a core reset completes at most a TFC_HIGH write whose request had reached the ring
  node, with its own index and data. The three-level bound comes from the hold's timing, the cone check
  leaves out the hold's flops and the table's read data register by name, and no simulation asserts a
  reset inside the macro's window (verification, Defect checks).
- The defect checks cover an idle block for the clearing CTRL write, the RTL (not the netlist) for the
  reset cone and the synchronizer wrappers, plain loads only for the wrappers (a first stage behind
  logic or with an enable is not seen), a last pair held back for at most three cycles, and the encoder
  ports only while `bist_en` is high after a reset (verification, Defect checks).
- The sign-off's mutants leave survivors that no port shows: `engines_busy` stuck at 1, and on route-21
  also the multiplexer's `drain_cycles` without a reset, whose equivalence proof did not finish in its
  time beside the other checks (route-18's draw counted it as equivalent).
- The TFC table lies across its own data flow (design review, row 56). The flow's post-route ECO stage
  buffers or upsizes every net above 90% of the slew limit (three on route-21), which mends the symptom.
- The detailed router can leave a 5 nm step between a net's own Metal2 shapes that the kit's deck reads
  as a notch (rule M2.b). The ECO stage searches for such steps and routes those nets again
  (`flow/wire_steps.py`; on route-21 six nets of the base). The search is the flow's own
  reading of the shapes, not the deck's rule.
- Global routing's setup repair strings 22 buffers into an engine loop (design review, row 57); the
  loop closes after detailed routing, and the chain is left in.
- The placer leaves the core's east middle almost free of cells (layout picture), so the outline is
  larger than the logic needs there (design review, row 59).
- The parameter unit is 9,593 cells after synthesis on route-21, about 600 over its aim of about 9,000
  (design review, row 53). The unit
  regression's case `channels_down` catches no fault.
- An encoder that holds `enc_tx_ready` low after a core reset keeps `u_cg_input`'s registers clocked, at
  78.2% of busy power on route-21 while it lasts (design review, finding 21). It is printed without a
  limit and not fixed.
- The ECO rounds only resize, swap pins and move cells (RSZ-0074 and a crash on routed databases keep
  buffering out).
- `make signoff`'s memory gate waits for 26 GB free before each sign-off; on route-21 the revision's
  sign-off waited 41 minutes.
- `make clock-report` gives a port register spread of 1.07 ns on route-21, because it counts
  `u_cg_output`'s gate pin; the sign-off's port register skew, which leaves clock gates out, is 0.338 ns.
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
| `make check-defects` | The checks of the six defects mended after release 1.2, at two and four engines, and of the synchronizer wrappers (verification, section Defect checks) |
| `make unit-test`, `make unit-test-selftest` | The rate-matching core alone at one to four engines against the model's second-interleaver rows, with its build and drain cycles, and its self-test on perturbed parameter units and bad case files |
| `make vectors`, `make bench` | The testbench vectors from `tests/cases/`, and the testbench on the RTL through the sign-off command |

CI calls `.ci/run`, which installs what it uses and runs `make ci`. It took 11 min 17 s with an empty
HOME on the tree of 95508cf. Each flow stage reruns only when the content of its inputs changes.

To rebuild a release, check out its commit into a folder of its own, make `build` an empty folder (or a
link to one on a disk with room), set `PDK_ROOT`, and run `make signoff`. It runs at 8 threads
(`THREADS` in `flow/config.mk`). Route-12 rebuilt release 1.1 this way from 4ea61f2 in 3 h 36 min,
peaking at 45 GB of memory, and its `signoff run --release` ran with the empty `signoff/pending` of
3c3612d, because 4ea61f2 still lists idle power there. Route-16 rebuilt release 1.2 from 72ac804 in
3 h 53 min, peaking at 37.6 GB, and its `signoff run --release` runs read the records of b39d32d.
Route-17 built the first release 1.3 candidate from e0a3bb4 in 3 h 27 min 39 s, route-18 the second from
391d7d5 in 3 h 25 min 35 s, and route-21 the third from a144a9f in 3 h 15 min 0 s.

The specification, interface, integration notes and verification are in `doc/`, and the run
records in `runs/`.
