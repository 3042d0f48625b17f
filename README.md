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

The picture is the routed design of sign-off run R5: the eight window banks
in four facing pairs along the south edge, the two vector banks at the east
edge, the AXI4 pins on the north edge and the AXI4-Lite pins on the west
edge.

**Release 1.1 is not signed off: the mutant draw and the core clock skew
stay open. The RTL has changed since, and its new layout has not finished.**

Release 1.1 is the design of commit c9b3710 (RTL as in release 1.0), built
by `make signoff` with `SIGNOFF_ARGS=--record` in a fresh clone with an
empty build folder (sign-off run R5, record `runs/t3_r5_release.rst`). The
sign-off run gave `SIGNOFF OPEN`: 27 checks pass, among them setup and hold
in both modes at SS, TT and FF, `electrical` (slew, capacitance and fanout
at every corner), `clocks`, port register skew, the RTL-to-netlist
comparison, equivalence, gate-level simulation of every bench run, DRC, LVS,
IR drop and the faults; `lock` was not applicable in the clone, whose
parent holds no lock folder, and passes in this checkout
(`signoff lock`). `signoff run signoff/asw.toml --release` on the same
build folder gave `SIGNOFF FAIL` with 28 checks passed (the record check
among them, 19 of 19 figures against `runs/signoff.csv`) and only the
mutant draw failed, since the release bars leave nothing open. Every scan
chain of R5 shifted its pattern through the final netlist, no control
output was unknown after reset, and the hand-off views passed their check
and its self-test.

Two items stay open, in `signoff/pending` with their figures and causes:

- Mutant draw: 24 of 30 caught against 26 (80%, bar 85%), the same six
  survivors as in release 1.0. They change no port by analysis of the RTL,
  and the sign-off command's proofs of them stop at fixed CPU limits that
  its `patience` setting does not raise (a `tool:` row). The analysis in
  the verification plan, section 7, stands in for the proofs.
- Core clock skew: the measure is defined in the specification, section 2
  (every `clk` register and SRAM clock pin at the rising edge, at SS with
  the sign-off derates, the larger of the early and late spreads), and the
  final check takes it. It has not been taken on a final database. On the
  routed database of run R6 it is 58.2 ps at SS (51.6 early) and 43.5 ps at
  FF, within 80 ps. The hand-off report of R5 spread 98 ps over the
  registers because it listed the scan lockup latch by the falling edge
  that opens it. R5's sign-off clock skew figure (95.2 ps) is not
  reconciled, because the sign-off command does not document which pins
  and edges it counts (record `runs/r6_layout.rst`).

Since release 1.1 the RTL has been changed (commits 882e76c, 79bbfd5 and
b1a839d). A job no longer starts on a configuration that a lite reset
cleared in the same cycle, a strobe in the first cycles after a core reset
starts an armed field job, a stop keeps the motion counters, reads of
`CANDIDATE_COUNT` and `CANDIDATE_SIGNATURE` during a job never see a pending
carry, every frame size ends with well-formed bursts and no read left
behind, and at 20 SAD elements every window burst goes ahead of the current
blocks. The bench checks each of these, and `make bench-elements` runs the
throughput at other element counts. The layout of this RTL (run R6, from
b1a839d with the flow of release 1.1 and the reworked ECO stage) was in the
second pass of its ECO stage when this was written: the first pass left
setup at -7.4 ps at SS on six endpoints, hold +5.6 ps at FF and no slew
miss. Its final database and sign-off run have not been made, so no figure
below comes from it except the skew on its routed database (record
`runs/r6_layout.rst`).

The field projection time is listed as well. The vector field of bench run
`field_1080p` takes 0.2873 ms for a whole 1920x1080 field against 0.22 ms
planned (run F1), and a field in which every row spans two beats takes about
50 cycles a block, 0.34 ms for 8,160 blocks. The field profile (run F2) puts
the excess on the write channel, which holds the projector one cycle on
every row of two beats, and on the top window line of each block. The
change that reaches 0.22 ms is planned in the Orangewood-ASW Field Rate Plan
and not yet made.

The flow has a reworked ECO stage since release 1.1. It routes the nets
that its pass touched in a scratch session where every other routed net is
held as a special net, so that no clock net that the pass did not touch
changes. On R5's rebuilt routed database it ended clean in one pass and
`make check-eco-wires` passed (run E7, record `runs/e7_eco_held_route.rst`).

Release 1.0 (commit db786ad, sign-off run R3, record
`runs/r3_release.rst`) was not signed off: 288 pins missed the slew limit at
SS, the core clock skew was 105.8 ps at SS against 80 ps, and the mutant
draw was open. Release 1.1 closes the slew misses with the same RTL. Its flow
balances the clock tree by the Vt flavour of each clock buffer and gate,
repairs slew at global route with the larger scan flops freed, and repairs
slew, capacitance, setup and hold in an ECO stage on the extracted routed
design, whose passes keep the global routes and the wires of the clock nets
that they do not touch (runs T1 to T3, R4 and R5, records
`runs/t1_r4_release.rst` and `runs/t3_r5_release.rst`).

The RTL was frozen at 2fc8a2c. Two changes followed, each with its reason
from run R2 (the specification, section 8): the window banks' write ports
are registered beside the bank row, and each bank word of the crossbar has
its own clock gate. The outline is 195.48 x 130.32 um, exactly 3:2, with
25,475.0 um2 against the frozen 25,756.4 um2.

## Targets and results

The targets of the requirements are compared with the measured results in
the following table. Unless a row says otherwise, every figure comes from
sign-off run R5 (`make signoff`, commit c9b3710) and its own checks.

| Target | Requirement | Result | Run | State |
|---|---|---|---|---|
| Throughput | 160 cycles a block at 16 elements, scaled by the count | 190 at 12 elements, 142.5 scaled to 16 (bench `workload`, no backpressure); at b1a839d also 134.3 at 16 and 125.9 at 20 elements, worst of three cases (`make bench-elements`) | R5, bench-elements | met |
| Sustained workload under read backpressure | every stall resumes, no lost or repeated candidate, vectors and fields bit-exact | both `backpressure` runs (seeds 1 and 2, 189 and 184 stalls) match the model's count, signature, vectors and fields on the RTL and on the final netlist | R5 (`bench`, `gatesim`) | met |
| Field projection | 0.22 ms for 1920x1080 | 0.2873 ms for the vector field of bench `field_1080p` (341,294 cycles, 41.8 a block, one field job of 8,160 blocks), about 0.34 ms (about 50 cycles a block) when every row spans two beats | F1, bench `field_1080p` | open |
| Setup, 841.75 ps, both modes | no negative slack at SS, TT, FF | +13.9 ps (SS) | R5 | met |
| Hold, both modes | no negative slack at SS, TT, FF | +6.6 ps (FF) | R5 | met |
| Slew, capacitance, fanout | within the Liberty and SDC limits | no pin over a limit at SS, TT or FF in either mode; worst slew 297.2 ps at SS, 244.4 at TT, 255.1 at FF against 320 | R5 | met |
| Port budgets | AXI4 40%, AXI4-Lite 50%, strobe 35% | met; port registers within 20.9 ps of the mean clock arrival | R5 | met |
| Core clock skew | at most 80 ps at SS with the sign-off derates | 58.2 ps late and 51.6 ps early at SS over 15,479 sinks on the routed database of R6, not yet on a final one; R5 not measured on this definition (sign-off figure 95.2 ps) | R6 (routed) | open |
| Size | about 50,000 cells (ceiling 100,000), corrected to the measured count | 64,439 placed cells, 74,417 after routing | R5 (placement as in R3) | met |
| Outline and utilization | 3:2 at 56% starting utilization, fixed at freeze | die 195.48 x 130.32 um (25,475.0 um2), 58.6% placed, 63.2% routed | R5 | met |
| Layers | signals on M1 to M7, power on M8 and M9 | as required (routing check) | R5 | met |
| SLVT share | at most 25% of cells | 0.2% | R5 | met |
| Static IR drop | 2.5% per rail at SS, 3 mW per SRAM | 1.08% (6.8 mV) | R5 | met |
| Power, `workload` run at SS | reported | 109.1 mW, or 50.2 mW with each SRAM at 3 mW as the requirements count (integration notes, section 7) | R5 | -- |
| DRC, LVS | kit deck, no class beyond a stock block | pass | R5 | met |
| RTL against netlist | every register paired | 7 of 7 items, 547 of 50,190 points on random runs | R5 | met |
| Scan | 8 chains over every flip-flop, balanced within 5% | 8 chains, every chain shifts its pattern in the final netlist | R5, `scripts/check_scan_shift.py` | met |
| Reset | no control output unknown after reset | none unknown after reset (Icarus) | R5, `scripts/check_reset_x.py` | met |
| Coverage | 90% of lines and branches | 98.9% of lines, 97.5% of branches | R5 | met |
| Mutants | 26 of 30, and 14 of 20 in control | 24 of 30 (80%), control 85% | R5 | open |

The SRAM timing views are typical only, so paths through the SRAMs carry a
10% derate and their figures are estimates, as are the SRAM power and the
IR drop, which take each SRAM at 3 mW. Flat timing across a hierarchy does
not apply, because `asw` is one level.

## Hand-off views

`make views` builds the views from the final database into
`build/asw/views/`, and `make check-views` checks them against each other.
`make signoff` runs both. None of the files is committed.

| File | Contents |
|---|---|
| `asw_final.gds` | The layout as signed off, fill included |
| `asw.lef` | LEF abstract: the die's size, pins on M4 (west edge) and M5 (north and south edges), obstructions on M1 to M9, supply pins on M9 |
| `asw_SS.lib`, `asw_FF.lib` | Timing models at SS and FF from each corner's extraction, each written in a session of its own |
| `asw_final.v` | The scan-inserted final netlist |
| `asw_SS.spef`, `asw_FF.spef` | Parasitics of the routed design |
| `asw_func_SS.sdc`, `asw_func_FF.sdc`, `asw_shift_SS.sdc`, `asw_shift_FF.sdc` | The constraints of each mode, with the mean clock arrival written as numbers |
| `asw_clocks_SS.rpt`, `asw_clocks_FF.rpt` | Clock insertion delay of both trees |

The integration notes (`doc/integration.rst`) give placement, clocks, power,
scan and what rests on estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file, with the SRAM and clock gate wrappers |
| `macros/` | Behavioural models of the two SRAM macros, with the LEF's pins |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact reference model and the case generator |
| `tests/cases/` | Generated test cases |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Tcl flow: synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO, final views |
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
`make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`
and `make gds`, each saving its database under `build/asw/`. A stage is
rebuilt when the content of its sources changes. The stages from placement
on run on eight threads whatever `NUM_CORES` says, because their results
depend on the thread count. The ECO stage balances the clock tree by cell
flavour on the extracted parasitics of the routed design and repairs slew,
capacitance, setup and hold. Its legalization holds every clock tree cell
and, where the new cells find sites, every unchanged cell. New, reshaped or moved cells whose
pins lie under a clock net's M1 or M2 wires move to the nearest free site
where none do. Only the nets that the pass touched lose their wires; they
are routed in a scratch session (`flow/eco_route.tcl`) where every other
routed net is held as a special net, together with the held signal nets
whose wires lie on the new cells' pins, and their wires are copied back
(`flow/eco_wires.tcl`). An attempt that ends with violations frees the held
signal nets in and near them for the next one, five attempts at most;
clock nets are never freed, and only if every attempt fails are the nets
routed in the stage's own session. Up to three passes run and stop when
nothing new fails (run records K1 to K4, T1, T2 and R4, T3 and R5, E1 to
E7). `make check-eco-wires` compares the wires of the ECO database with the
routed one and fails when a clock net that no pass touched has changed; it
failed on runs E1 and E2 and passed on run E7. `make unit-cells` counts
the placed cells by RTL unit, `make rc-correlation` compares the routed
estimates with extraction net by net, and `make clock-branches` and
`make slew-classes` report the `clk` sink arrivals by branch and the slew
misses by driver class of the final database at SS and FF.
`make field-profile` runs the testbench's `field_1080p` run inside a wrapper
that counts every cycle of the field job by cause, outside the testbench,
and fails unless the causes add up to `FIELD_CYCLES`.

`make signoff` builds every stage to the GDS, runs
`signoff run signoff/asw.toml` (every check, both modes, all corners), the
project's own final checks and the hand-off views. With
`SIGNOFF_ARGS=--record` it also renews `runs/signoff.csv`, which must then be
committed. It runs outside CI and took about five hours from an empty
build folder in run R5 (265 minutes of flow, 158 of them in the two passes
of the ECO stage, and 68 minutes of sign-off beside the release run). The own
checks beside sign-off are:

| Command | What it checks |
|---|---|
| `make check-floorplan` | die ratio and area, outline, utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the placed design |
| `make check-scan` | a shift simulation of the placed netlist through every chain (`scripts/check_scan_shift.py`, also run on the final database by `make signoff`) |
| `make check-reset-x` | a four-state simulation in Icarus in which no control output may be unknown after reset |
| `make check-final` | core clock skew at SS and FF (80 ps, measured as the specification, section 2, defines it, and failing when a clock net has no parasitics), the frozen outline and its 3:2 ratio, utilization and SLVT share (25%) of the final database |
| `make bench-elements ELEMENTS=N` | the throughput run of the bench on three cases at N SAD elements, against the scaled bound (verification plan, section 3.4) |
| `make check-views` | ports, directions and widths of the LEF, both Liberty files and the netlist, the LEF's size against the die, each Liberty file read by OpenSTA, and each SDC standing alone |

The floorplan, scan and reset checks, and the SLVT and outline items of the
final check, are each seen to fail on a damaged copy by a `[[fault]]` of the
sign-off configuration (six faults, all caught in run R3). The skew item of
the final check failed on R3's design (105.8 ps at SS, in its earlier form),
and its parasitics check failed on a tree database read without parasitics
(3,443 clock net drivers unannotated).
`make check-views` runs the view check's own self-test, in which five
damaged copies of the views fail.
