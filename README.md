# Orangewood-ASW

`asw` is the asynchronous spacewarp field extrapolator of a field-sequential
AR projector controller, one per eye. When the renderer misses a frame, it
estimates the motion of every 16x16 block between the two latest luma frames
with a three-level search, scales the vectors to the display time of each
red, green or blue field, and forward-projects that channel of the latest
frame along them. It is written in SystemVerilog and implemented flat on the
ASAP7 kit at 1.188 GHz, with ten SRAM macros, two AXI4 masters and an
AXI4-Lite slave.

![Routed layout of asw](runs/asw_final.png)

The picture is the routed design of sign-off run R2: the eight window banks
in four facing pairs along the south edge, the two vector banks at the east
edge, the AXI4 pins on the north edge and the AXI4-Lite pins on the west
edge.

**Status: not signed off.** The RTL is frozen at commit 2fc8a2c, with an
outline of 195.48 x 131.76 um (25,756.4 um2) at 56% starting utilization.
`make signoff` ran from a clean checkout of e651034 to the GDS and gave
`SIGNOFF OPEN` (run R2): 24 checks pass, among them DRC, LVS, IR drop, power,
equivalence of the final netlist with the synthesized one, gate-level
simulation of every bench run, crossings, constraints and coverage. Setup,
hold, slew, port register skew, the RTL-to-netlist comparison and the mutant
draw stay open, as does the project's own clock skew check. Each open item
is listed with its figure in `signoff/pending`.

## Targets and results

The targets of the requirements are compared with the measured results in
the following table. Each figure names the run that made it: the sign-off
run R2 (`make signoff`, commit e651034, RTL 2fc8a2c), a bench run in CI, or
a flow run listed in the Orangewood-ASW Flow Runs table in `runs/`.

| Target | Requirement | Result | Run, commit | State |
|---|---|---|---|---|
| Throughput | 160 cycles a block at 16 elements, scaled by the count | 190 at 12 elements, 142.5 scaled to 16 | R2, bench `workload` | met |
| Sustained workload under read backpressure | bit-exact vectors and fields, no lost or repeated candidate | 12 of 12 bench runs pass on the RTL, the synthesized and the final netlist | R2 | met |
| Setup at SS, `func`, 841.75 ps | no negative slack | -28.8 ps, 43 endpoints (bank writes, crossbar lanes) | R2 | open |
| Hold at SS and FF, both modes | no negative slack | -7.3 ps at FF, 30 endpoints; met at SS | R2 | open |
| Shift mode, 100 MHz | no negative slack | setup met; hold as `func` at FF | R2 | open |
| Core clock skew | at most 80 ps | 160.2 ps at SS, 97.8 ps at FF over the `clk` sinks (the crossbar's `bank_word` registers arrive late) | R2, `scripts/check_final.py` | open |
| Port budgets | AXI4 40%, AXI4-Lite 50%, strobe 35% | set as required; two scan-chain end registers 78.0 ps from the mean clock arrival against 42.1 ps | R2 | open |
| Size | about 50,000 cells (ceiling 100,000) | 71,799 placed cells after routing, 63,417 at placement | R2 | over plan |
| Outline and utilization | 3:2 at 56% starting utilization, fixed at freeze | 195.48 x 131.76 um, 55.9% at floorplan, 57.7% placed, 61.7% routed | R2 | met |
| Layers | signals on M1 to M7, power on M8 and M9 | as required (routing check) | R2 | met |
| SLVT share | at most 25% of cells | 1.1% | R2 | met |
| Static IR drop | 2.5% per rail at SS, 3 mW per SRAM | 1.27% | R2 | met |
| Power, `workload` run at SS | reported | 109.6 mW | R2 | -- |
| DRC, LVS | kit deck, no class beyond a stock block | pass | R2 | met |
| Scan | 8 chains over every flip-flop, balanced within 5% | 8 chains of 1,908 or 1,909, one lockup latch, every chain shifts its pattern in the final netlist | R2, `scripts/check_scan_shift.py` | met |
| Reset | no control output unknown after reset | none unknown in 256 cycles after reset (Icarus) | R2, `scripts/check_reset_x.py` | met |
| Coverage | 90% of lines and branches | 98.9% of lines, 97.5% of branches | R2 | met |
| Mutants | 26 of 30, and 14 of 20 in control | 24 of 30 (80%), control 85%; the six survivors change no port by analysis | R2 | open |

`SAD_ELEMENTS` is 12, the count that comes nearest 50,000 placed cells
(runs P5 and P6). The design is 27% over the planned size at placement,
mostly in the fetch unit and the projector (run record P5 and P6), and the
clock tree and hold buffers add about 8,400 cells.

The SRAM timing views are typical only, so paths through the SRAMs carry a
10% derate and their figures are estimates, as are the SRAM power and the
IR drop, which take each SRAM at 3 mW.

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
| `flow/` | Tcl flow: synthesis, scan, floorplan, power grid, placement, clock tree, routing, final views |
| `scripts/` | The project's own checks and the landing test |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, unit interfaces, integration notes, design review, verification plan |
| `runs/` | Table and records of the flow runs, recorded sign-off figures, layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off of the
project), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and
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
`signoff run signoff/asw.toml` (every check, both modes, all
corners) and then the project's own final checks. It takes about two hours
from a clean build folder (run R2: 36 minutes for the sign-off run after
about an hour of flow) and runs outside CI. After a change that moves the
main figures, record them again with `signoff run signoff/asw.toml --record`
and commit `runs/signoff.csv`. The own checks beside sign-off are:

| Command | What it checks |
|---|---|
| `make check-floorplan` | outline, utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the placed design |
| `make check-scan` | a shift simulation of the placed netlist through every chain (`scripts/check_scan_shift.py`, also run on the final database by `make signoff`) |
| `make check-reset-x` | a four-state simulation in Icarus in which no control output may be unknown after reset |
| `make check-final` | core clock skew at SS and FF (80 ps), the frozen outline, utilization and SLVT share (25%) of the final database |

The floorplan, scan and reset checks, and the SLVT, outline and utilization
items of the final check, are each seen to fail on a damaged copy by a
`[[fault]]` of the sign-off configuration. The skew item of the final check
fails on the routed designs of runs R1 and R2 (126.1 and 160.2 ps at SS).

The post-route repair (ECO) stage is not part of the flow yet: OpenROAD's
repair on the routed database stopped with RSZ-0074 on this design (run
records R1 and R2).
