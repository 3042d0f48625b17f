# Orangewood-ASW

`asw` is the asynchronous spacewarp field extrapolator of a field-sequential
AR projector controller, one per eye. When the renderer misses a frame, it
estimates the motion of every 16x16 block between the two latest luma frames
with a three-level search, scales the vectors to the display time of each
red, green or blue field, and forward-projects that channel of the latest
frame along them. It is written in SystemVerilog and implemented flat on the
ASAP7 kit at 1.188 GHz, with ten SRAM macros, two AXI4 masters and an
AXI4-Lite slave.

![Placed layout of asw](runs/asw_place.png)

The picture is the placed design of run P6: the eight window banks in four
facing pairs along the south edge, the two vector banks at the east edge,
the AXI4 pins on the north edge and the AXI4-Lite pins on the west edge.

**Status: not signed off.** The design is placed and meets setup timing at
placement. The clock tree and global routing run (no overflow), but hold is
not met. Detailed routing, the GDS and the full sign-off run are still to
come, so every sign-off check other than those below is open.

## Targets and results

The targets of the requirements are compared with the measured results in
the following table. Each figure names the run that made it: a bench run of
`signoff run signoff/asw.toml --only lock,design,bench,coverage,mutants`, or a flow
run listed in the Orangewood-ASW Flow Runs table in `runs/`.

| Target | Requirement | Result | Run, commit | State |
|---|---|---|---|---|
| Throughput | 160 cycles a block at 16 elements, scaled by the count | 190 at 12 elements, 142.5 scaled to 16 | bench `workload`, 7fa2924 | met |
| Sustained workload under read backpressure | bit-exact vectors and fields, no lost or repeated candidate | 12 of 12 bench runs pass | bench, 7fa2924 | met |
| Setup at SS, `func`, 841.75 ps | no negative slack at sign-off | no failing endpoint after placement (worst +9.7 ps), ideal clocks | P6, 7fa2924 | placement only |
| Hold at FF | no negative slack | -164 ps after global route, 12,472 hold buffers added | G3 | open |
| Size | about 50,000 cells (ceiling 100,000) | 63,490 placed, taps aside | P6, 7fa2924 | over plan |
| Starting utilization | 56% in a 3:2 outline | 56.0% at floorplan, 57.7% placed; die 195.48 x 131.76 um | P6, 7fa2924 | met |
| SLVT share | at most 25% of cells | 0.0% | P6, 7fa2924 | met |
| Core clock skew | at most 80 ps | 87 ps at SS with placement estimates, SRAM pins included (63 ps over flip-flops alone) | C4 | open |
| Static IR drop | 2.5% per rail at SS | not run | | open |
| DRC, LVS | kit deck | not run | | open |
| Mutants | 85% of 30, 70% of 20 in control | 24 of 30 (80%) and the control draw passed; the six survivors change no port by analysis | CI, 7fa2924 | pending |
| Scan | 8 chains over every flip-flop, balanced within 5% | 8 chains of 1,908 or 1,909 scan flip-flops, one lockup latch, every chain shifts its pattern | `make check-scan` on P6 | met |
| Reset | no control output unknown after reset | none unknown in 256 cycles after reset (Icarus) | `make check-reset-x`, 7fa2924 RTL | met |
| Coverage | 90% of lines and branches | 98.9% of lines, 97.5% of branches | coverage over the 12 bench runs, 7fa2924 RTL | met |

`SAD_ELEMENTS` is 12, the count that comes nearest 50,000 placed cells
(runs P5 and P6). The design is 27% over the planned size, mostly in the
fetch unit and the projector (run record P5 and P6).

Flat timing across a hierarchy does not apply, because `asw` is one level.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file, with the SRAM and clock gate wrappers |
| `macros/` | Behavioural models of the two SRAM macros, with the LEF's pins |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact reference model and the case generator |
| `tests/cases/` | Generated test cases |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Tcl flow: synthesis, scan, floorplan, power grid, placement |
| `scripts/` | The project's own checks and the landing test |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, unit interfaces, integration notes, design review, verification plan |
| `runs/` | Table and records of the flow runs, layout picture |

## Tools

The project needs the machine's `signoff` command (the sign-off of the
project), Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3 and
GNU make, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
Only `SIGNOFF PASS` of `signoff run signoff/asw.toml` is signed off.

## Building and testing

The test command is:

    make test

It checks the generated cases against the model, runs the model's own
checks, runs `signoff run signoff/asw.toml --only lock,design,bench,coverage,mutants`
while the flow builds the design through placement (`make place`), then runs
the floorplan and scan check (`make check-floorplan`) and the early sign-off
on the placed database (`make early`). It ends with a line of the form
`test: N passed, N failed`.

The flow stages are `make synth`, `make floorplan`, `make power`,
`make place`, `make cts`, `make grt`, `make route`, `make final` and
`make gds`, each saving its database under `build/asw/`. A stage is rebuilt
when the content of its sources changes. The stages from placement on run on
eight threads whatever `NUM_CORES` says, because their results depend on the
thread count. `make views` writes the hand-off views (GDS, LEF abstract,
Liberty at SS and FF, netlist, SPEF and both SDC files) to
`build/asw/views/`.

`make signoff` builds every stage to the GDS, runs
`signoff run signoff/asw.toml --record` (every check, both modes, all
corners) and then the project's own final checks. It takes about an hour
and a half from a clean build folder and runs outside CI. The own checks
beside sign-off are:

| Command | What it checks |
|---|---|
| `make check-floorplan` | outline, utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the placed design |
| `make check-scan` | a shift simulation of the placed netlist through every chain (`scripts/check_scan_shift.py`, also run on the final database by `make signoff`) |
| `make check-reset-x` | a four-state simulation in Icarus in which no control output may be unknown after reset |
| `make check-final` | core clock skew at SS and FF (80 ps), the frozen outline, utilization and SLVT share (25%) of the final database |

The floorplan, scan and reset checks, and the SLVT, outline and utilization
items of the final check, are each seen to fail on a damaged copy by a
`[[fault]]` of the sign-off configuration. The skew item of the final check
fails on the routed design of run R1 (126.1 ps at SS).
