# Roller-TCMUX

Roller-TCMUX is the uplink transport-channel multiplexer of a WCDMA Release-99 modem for industrial
telemetry modules. It attaches CRC to the MAC's transport blocks, segments them for the channel encoder,
and then interleaves, rate-matches and multiplexes up to four transport channels onto one or two DPDCHs,
following 3GPP TS 25.212, sections 4.2.1 to 4.2.11. It is one flat block, `roller_tcmux`, in IHP SG13G2
with seven SRAM macros, built for 115 MHz in the base revision and taken to 120 MHz by timing ECO.

![Routed layout of roller_tcmux](doc/images/route22.png)

The picture is the routed base revision of run route-22, release 1.3 (standard cells in blue and grey,
macros in dark blue, TopMetal1 straps in gold, pins in red), drawn by `flow/layout_image.py` from the
flow's final outline report. The ECO revision differs from it only in the cells that its rounds resized
or moved.

## Release 1.3 against the targets

**Release 1.3 is not signed off.** It is commit adc0f42 (RTL 95508cf), and its figures come from run
route-22, one `make signoff` from a clean checkout of adc0f42 with an empty build folder. The sign-off
gives SIGNOFF OPEN on the base, on ECO round 1 and on the ECO revision: every check passes but one
goal, the worst-case frame drain, which `signoff/pending` lists (9,865 cycles against 2,500). SIGNOFF
OPEN is not SIGNOFF PASS, and `signoff run --release`, which allows nothing open, was not run. The
limits are the specification's. Release 1.2 (72ac804, run route-16) is the last signed-off release; its
drain figure was taken over repeated frames only, and its RTL (595a3c0) gives the same 9,865 cycles on
the present workload. The other releases' tables are in [Releases](runs/releases.rst).

| Target | Limit | 1.3 base, 8.695 ns | 1.3 ECO revision, 8.333 ns | 1.2 base | 1.2 ECO revision |
| --- | --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | OPEN: 28 checks pass, drain goal open | OPEN: 29 checks pass, drain goal open (round 1: SIGNOFF OPEN, 29 pass) | PASS, 29 checks (`--release`: 30) | PASS, 30 checks (`--release`: PASS, 31) |
| Worst-case frame drain, two engines | 2,500 cycles | **9,865 cycles** (repeated frames 2,409) | 9,865 cycles | 2,408 cycles, repeated frames only | 2,408 cycles, repeated frames only |
| Cells after routing, fill aside | none | 64,124 | 64,124 | 64,166 | 64,167 |
| Die area | 3,120,000 um2 | 2,945,760 um2 | the same | 2,945,760 um2 | the same |
| Utilization, cells and macros over the core | none | 58.0% | 58.0% | 58.2% | 58.2% |
| Setup | no negative slack | +0.233 ns | +0.282 ns (round 1 +0.282 ns) | +0.452 ns | +0.340 ns (round 1 +0.313 ns) |
| Hold, slow / typical / fast | no negative slack | +0.280 / +0.200 / +0.126 ns | +0.284 / +0.202 / +0.125 ns | +0.334 / +0.200 / +0.110 ns | +0.333 / +0.200 / +0.110 ns |
| Loads, slews and fanouts | the cells' limits | none over | none over | none over | none over |
| Port register skew, slow / typical / fast | 0.5 ns | 0.351 / 0.190 / 0.099 ns | 0.350 / 0.189 / 0.099 ns | 0.352 / 0.231 / 0.155 ns | 0.351 / 0.231 / 0.155 ns |
| Clock slew, typical | 150 ps | 123.82 ps | 123.83 ps | 111.96 ps | 111.96 ps |
| SRAM clock leads | each in its window | 7 of 7 (1.108 to 1.336 ns) | 7 of 7 (1.108 to 1.336 ns) | 7 of 7 (1.036 to 1.398 ns) | 7 of 7, the same |
| Static IR drop | 3% per rail | 0.036% VSS, 0.032% VDD | 0.037% VSS, 0.033% VDD | 0.027% VSS, 0.033% VDD | 0.028% VSS, 0.035% VDD |
| Power on the workload | none | 11.93 mW | 12.44 mW | 9.81 mW | 10.22 mW |
| Idle power, between frames | 15% of full load | 12.6% | 12.6% | 12.3% | 12.3% |
| Idle power, spreader paced at SF 4 | 15% of full load | 13.0% | 13.0% | 12.7% | 12.7% |
| ECO cells added, resized or moved | 5% of the base's | not applicable | 36 of 64,124 (0.056%) | not applicable | 53 of 64,166 (0.083%) |
| DRC, LVS | clean | no marker (5,694 s), 12 of 12 | no marker (5,810 s), 12 of 12 | no marker (5,381 s), 12 of 12 | no marker (5,712 s), 12 of 12 |
| First spreader word after the strobe | 6 cycles | 4 cycles | 4 cycles | 4 cycles | 4 cycles |
| Scan chains, control outputs after reset | all shift, none unknown | 9 of 9, none | 9 of 9, none | 9 of 9, none | 9 of 9, none |
| Coverage and mutants | the sign-off's bars | lines 98.2%, branches 97.7%; mutants 93.3%, 100% in control logic | the same | lines 98.4%, branches 97.8%; mutants 96.7%, 100% in control logic | the same |

The SRAM leads are judged against windows derived from route-22's own ECO revision (run lead22, after
the run; in the run, against route-17's, which they also meet).

## Status

Release 1.3 is the RTL of 95508cf with the flow of ddcf0df, laid out by run route-22. Against release
1.2 its RTL changes the following, each with a check in `make check-defects` that fails on the RTL that
had the defect (verification, section Defect checks):

- a clearing CTRL write that met a header no longer leaves the message open with ENABLE low;
- a core reset no longer writes a TFC table entry other than that of a TFC_HIGH write in flight: the
  registers at the TFC macro's pins, and every register within three levels of the table's write
  registers, are cleared by a hold that follows the core reset on clock edges, not by the asynchronous
  reset;
- a strobe while ENABLE is low no longer sets FRAME_MISSED;
- a last word pair taken after a cutting strobe or the start of BIST is counted as sent, not cut;
- after a core reset released with `bist_en` high, `enc_rx_ready` stays low, and the encoder's marker
  is not taken back during BIST;
- the ring node's request synchronizer, which keeps no reset for the hold, is a `tcmux_sync` built
  without reset (`u_req_sync`), so every first synchronizer stage lies in a synchronizer wrapper.

The bench workload ends with the frame that gives one engine the most input positions that the bank
allows, so the drain figure is the true worst case at two engines.

Route-22 ran at 8 threads on 15 cores from 21:23 UTC, memory peaking at 35.6 GB of 47 GB, and `make
signoff` ended after 3 h 44 min 38 s with exit 0. Its sign-offs with `--record` give SIGNOFF OPEN on the
base (28 checks pass), on round 1 (29) and on the revision (29), with the drain goal the only open
item. The post-route ECO stage gave four flops on long BIST and TFC wires a larger size, so no pin
exceeds its load limit. Every own check passed on all three databases: scan 9 of 9, four-state, strobe
4 cycles, idle power 12.6%, paced spreader 13.0%, floorplan, the ECO allowance (36 cells) and `make
clock-report` (7 of 7 leads). The run records are in [Releases](runs/releases.rst), section Release
1.3, and [ECO rounds](runs/eco_rounds.rst). The integration notes and the specification's clock tree
and lead figures come from route-22.

The ECO rounds `eco/round1.tcl` and `eco/round2.tcl` are generic and ran on this base; no script, patch
or metal change of an older layout is left in the tree unused.

## Open items and weaknesses

- **The worst-case frame drain misses its goal**: 9,865 cycles at two engines against 2,500 (8,670 at
  four engines). When an engine punctures, it decides four input positions a cycle, and the engines
  share a frame by output bit, so one engine can take the whole input of a punctured channel: up to
  39,424 positions at two engines. Repeated frames drain in 2,409 cycles. Meeting the goal needs an
  engine that skips more punctured positions a cycle and a split of the frame by positions; even an even
  split of the worst frame's 49,024 positions takes 6,128 cycles at two engines. The interface's
  completion bound (11,896 cycles from the last coded word at two engines) includes this drain.
- The SRAM clock lead windows are derived from the slacks of route-22, the layout that they check, so
  a change that moves those slacks needs them derived again (specification, SRAM clock lead). The TFC
  table's window is 1.15 to 1.49 ns, since its `A_MEN` keeps only 0.231 ns of setup at 8.333 ns.
- Nothing within three register levels of the TFC table's write registers is cleared asynchronously by
  the core reset, so a core reset completes at most a TFC_HIGH write whose request had reached the ring
  node, with its own index and data. The three-level bound comes from the hold's timing, the cone check
  leaves out the hold's flops and the table's read data register by name, and no simulation asserts a
  reset inside the macro's window (verification, Defect checks).
- The defect checks cover an idle block for the clearing CTRL write, the RTL (not the netlist) for the
  reset cone and the synchronizer wrappers, plain loads only for the wrappers (a first stage behind
  logic or with an enable is not seen), a last pair held back for at most three cycles, and the encoder
  ports only while `bist_en` is high after a reset (verification, Defect checks).
- The sign-off's mutants leave two survivors that no port shows: `engines_busy` stuck at 1, and the
  multiplexer's `drain_cycles` without a reset, whose equivalence proof does not finish in its time
  beside the other checks (verification, Mutants).
- The TFC table lies across its own data flow (design review, row 56). The flow's post-route ECO stage
  buffers or upsizes every net above 90% of the slew limit or of its driver's load limit (seven on
  route-22: three by slew, four flops by load), which mends the symptom.
- The detailed router can leave a 5 nm step between a net's own Metal2 shapes that the kit's deck reads
  as a notch (rule M2.b). The ECO stage searches for such steps and routes those nets again
  (`flow/wire_steps.py`; on route-22 six nets of the base). The search is the flow's own
  reading of the shapes, not the deck's rule.
- Global routing's setup repair strings 22 buffers into an engine loop (design review, row 57); the
  loop closes after detailed routing, and the chain is left in.
- The placer leaves the core's east middle almost free of cells (layout picture), so the outline is
  larger than the logic needs there (design review, row 59).
- The parameter unit is 9,593 cells after synthesis on route-22, about 600 over its aim of about 9,000
  (design review, row 53). The unit regression's case `channels_down` catches no fault.
- An encoder that holds `enc_tx_ready` low after a core reset keeps `u_cg_input`'s registers clocked, at
  78.3% of busy power on route-22 while it lasts (design review, finding 21). It is printed without a
  limit and not fixed.
- The ECO rounds only resize, swap pins and move cells (RSZ-0074 and a crash on routed databases keep
  buffering out).
- `make signoff`'s memory gate waits for 26 GB free before each sign-off; on route-22 round 1's
  sign-off waited 55 minutes.
- `make clock-report` gives a port register spread of 1.087 ns on route-22, because it counts
  `u_cg_output`'s gate pin; the sign-off's port register skew, which leaves clock gates out, is 0.351 ns.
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
| `make integration-figures` | Prints the figures that the integration notes quote (hand-off SDC, Liberty views, clock report, sign-off report and scan chains) for the base of a `make signoff`, or for the ECO revision with `FIGURES_VIEWS`, `FIGURES_CLOCKS` and `FIGURES_REPORT` |
| `make frame-timing` | Runs `narrow` and `tti` of the testbench with a probe bound into the block, and prints each frame's cycles from the last coded word to the build, of the parameter phase and to the strobe |
| `make data-flow` | The registers at each macro's and port group's pins and one stage beyond, by unit, with centroids and HPWL, on the global placement, in `build/flow/reports/data_flow.txt` |
| `make check-floorplan`, `make check-eco-allowance` | The placed base against the floorplan targets, and the rounds against the ECO allowance |
| `make worst-paths` | The ten worst setup paths at both periods on the sign-off's slow extraction |
| `make check-defects` | The checks of the six defects mended after release 1.2, at two and four engines, and of the synchronizer wrappers (verification, section Defect checks) |
| `make unit-test`, `make unit-test-selftest` | The rate-matching core alone at one to four engines against the model's second-interleaver rows, with its build and drain cycles, and its self-test on perturbed parameter units and bad case files |
| `make vectors`, `make bench` | The testbench vectors from `tests/cases/`, and the testbench on the RTL through the sign-off command |

CI calls `.ci/run`, which installs what it uses and runs `make ci`. It took 19 min 36 s with an empty
HOME on the tree of f186e01. Each flow stage reruns only when the content of its inputs changes.

To rebuild a release, check out its commit into a folder of its own, make `build` an empty folder (or a
link to one on a disk with room), set `PDK_ROOT`, and run `make signoff`. It runs at 8 threads
(`THREADS` in `flow/config.mk`). Route-12 rebuilt release 1.1 this way from 4ea61f2 in 3 h 36 min,
peaking at 45 GB of memory, and its `signoff run --release` ran with the empty `signoff/pending` of
3c3612d, because 4ea61f2 still lists idle power there. Route-16 rebuilt release 1.2 from 72ac804 in
3 h 53 min, peaking at 37.6 GB, and its `signoff run --release` runs read the records of b39d32d.
Route-17 built the first release 1.3 candidate from e0a3bb4 in 3 h 27 min 39 s, route-18 the second from
391d7d5 in 3 h 25 min 35 s, route-21 the third from a144a9f in 3 h 15 min 0 s, and route-22 release 1.3
from adc0f42 in 3 h 44 min 38 s.

The specification, interface, integration notes and verification are in `doc/`, and the run
records in `runs/`.
