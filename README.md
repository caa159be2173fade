# Roller-TCMUX

Roller-TCMUX is the uplink transport-channel multiplexer of a WCDMA Release-99 modem for industrial
telemetry modules. It attaches CRC to the MAC's transport blocks, segments them for the channel encoder,
and then interleaves, rate-matches and multiplexes up to four transport channels onto one or two DPDCHs,
following 3GPP TS 25.212, sections 4.2.1 to 4.2.11. It is one flat block, `roller_tcmux`, in IHP SG13G2
with seven SRAM macros, signed off at 115 MHz in the base revision and taken to 120 MHz by timing ECO.

![Routed layout of roller_tcmux, run route-4](doc/images/route4.png)

The picture is the routed design of run route-4 (standard cells in blue and grey, macros in dark blue,
TopMetal1 straps in gold, pins in red), drawn by `flow/layout_image.py`.

## Status

The block is **not signed off**. The second full pass (runs cts-6, grt-7 and route-4, RTL of feb7ecf,
flow of 93ffe24) went to GDS and the hand-off views, and the whole sign-off ran on it in both modes at
every corner, recorded in `runs/signoff.csv`. Its verdict is SIGNOFF OPEN: 25 checks pass, DRC and LVS
among them, and slack, clocks, electrical and antenna fail, each with a row in `signoff/pending`. Setup
now passes with +0.234 ns at 8.695 ns. What is left is one hold path of 12 ps, six clock pins over the
slew limit, 60 slew, 14 capacitance and 2 fanout misses, 184 ports without a buffer, and 11 antenna
nets. See `runs/second_full_pass.rst`.

A timing ECO stage on the routed database (`make eco`) now exists, but it is not yet in the default
path. It buffers the ports, splits far-reaching clock leaves, repairs on route-4's extraction and routes
only the nets that it changed, so that every other net keeps its wires. Its last run, eco-6 (commit
b128468), routed with no marker, kept the wires of 68,549 of the 69,568 nets whose pins did not change,
and passes the sign-off's setup (+0.061 ns), hold (+0.052 ns), clock and antenna checks, with 50 slew
and 6 capacitance pins left. It has had only those checks, so `make route` and `make signoff` still
fill route-4's detailed route (`FILL_FROM = eco` takes the ECO's database). The ECO revision at
120 MHz has not started. See `runs/eco_stage.rst`.

**RTL freeze.** The RTL is frozen at 4b36bfb, the commit that adds the marker block after a core
reset. One change followed, for a reason from a report: local clock gates on the port data registers
(feb7ecf), because idle power missed its target by more than half (`runs/idle_power.rst`). Placement of
the frozen RTL (place-7) gave 972,616 um2 of standard cells beside 669,574 um2 of macros. The outline
for 54% at 1.4:1 is a core of 2,063.52 x 1,474.20 um in a die of 2,083.68 x 1,496.88 um, which the flow
uses from 1ce3049 (place-8: 54.0%). At 8.333 ns the frozen RTL had -0.466 ns of setup slack and 491
failing endpoints after global routing (grt-6), 0.69% of 70,857 instances against the ECO allowance of
5%. See `runs/rtl_freeze.rst`.

Figures are from route-4 and its sign-off run unless the run column says otherwise.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at 115 MHz (8.695 ns) | no negative slack at sign-off | +0.234 ns, slow corner; recovery passes | route-4 |
| Hold | no negative slack at sign-off | -0.012 ns, 1 endpoint (a BIST mask register), slow corner | route-4 |
| Setup at 120 MHz (8.333 ns) | within the ECO allowance of 5% of instances | +0.139 ns with the flow's own extraction, no failing endpoint | route-4 |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | 60, 14 and 2 pins over at the slow corner | route-4 |
| Port buffers | a buffer at each port that switches | 184 ports without one | route-4 |
| Clock slew at the typical corner | 150 ps | 254 ps, 6 of 7,537 pins over | route-4 |
| Port register spread | 0.5 ns | 0.397 ns at the slow corner | route-4 |
| SRAM clock lead | 0.5 to 1 ns ahead of the register leaves | 0.17 to 0.79 ns, two of seven macros inside | route-4, flow clock report |
| Cells | about 31,000 planned, 62,000 ceiling | 57,433 after synthesis (frozen RTL) | place-7 |
| Utilization | 54% | 54.0% placed; 57.0% routed | place-8, route-4 |
| Outline | about 1.4:1 | core 2,063.52 x 1,474.20 um (1.40:1), die 2,083.68 x 1,496.88 um | place-8 |
| Global-route overflow | none | 0 | grt-7 |
| Router markers | none | 0 | route-4 |
| Antennas | none | 11 nets after two repair rounds | route-4 |
| DRC | clean | pass, every deck (density not checked) | route-4 |
| LVS | clean | pass, 12 of 12 | route-4 |
| Equivalence | RTL equals netlist | pass | route-4 |
| Static IR drop | at most 3% per rail | pass, fed at 272 points a rail where the chip's TopMetal2 straps cross TopMetal1 | route-4 |
| Worst-case 19,200-bit frame drain | at most 2,500 cycles | 2,408 cycles | testbench run `workload` |
| First spreader word after the frame strobe | at most 6 cycles | 4 cycles on the final netlist | `make check-strobe` on route-4 |
| Idle power | at most 15% of full-load standard-cell power | 22.5% on the final netlist, extracted; 21.2% after the tree (cts-6), 22.1% with a delay chain (idle-4), 17.9% with fewer ungated registers (idle-5, not routed) | `make check-idle-power` on route-4 |
| Testbench | every run passes | 12 of 12 entries (16 tests); 24 of 24 gate-level items | route-4 sign-off (testbench of fd7f263) |
| Coverage | 90% of lines and branches | 97.9% lines, 96.3% branches | route-4 sign-off |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | route-4 sign-off |
| Scan chains | every chain shifts | 9 of 9 on the final netlist | `make check-scan` on route-4 |
| Control outputs known after reset | none unknown | none unknown on the final netlist | `make check-four-state` on route-4 |
| Insertion delay and port register spread | report | clk leaves 3.12 to 4.10 ns (mean 3.52 ns) at the slow corner; port registers and local gates' clock pins spread 1.03 ns, the gates the earliest (the sign-off's port skew, registers only, is 0.397 ns) | `make clock-report` on route-4 |

Open items, each in `signoff/pending`: the hold, electrical, clock slew and antenna misses of route-4
above, idle power (the ungated clock branch and its latency padding, three attempts so far), the SRAM
clock lead after routing, and the cell count (1.85 times the plan, see `runs/cell_count.rst`).

`make ci` took 13 min 51 s on the development machine (15 cores, with a flow run beside it) once the
testbench no longer built into one C++ function of 9 MB (e01f577). The last CI run before that change
took 65 minutes against the aim of 20.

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
| `make signoff` | From an empty build folder to GDS and views, then the full sign-off run, which writes its figures to `runs/signoff.csv`, and the project's own checks on the final database |
| `make check-scan`, `make check-four-state`, `make check-idle-power`, `make check-strobe`, `make clock-report`, `make check-floorplan` | The project's own checks (`CHECK_DB` names the database, the final one by default) |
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
