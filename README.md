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

The picture is the routed design of run R8: the eight window banks in four
facing pairs along the south edge, the two vector banks at the east edge,
the AXI4 pins on the north edge and the AXI4-Lite pins on the west edge.

**Release 1.2 is not signed off: the mutant draw stays open, and the field projection time misses its 0.22 ms.**

Release 1.2 is the RTL of commit b1a839d laid out by the flow of commit
456c7eb (run R7, record `runs/r7_layout.rst`). The build folder took the
stage databases of run R6 up to detailed routing, whose sources had not
changed; `make gds NUM_CORES=8` ran the ECO, route repair, final and GDS
stages, and `make signoff` with `SIGNOFF_ARGS=--record` and
`SIGNOFF_JOBS=14` ran the sign-off command and the own checks on the
result. The sign-off run gave `SIGNOFF OPEN`: 28 checks pass, among them
setup and hold in both modes at SS, TT and FF (setup +7.3 ps at SS, hold
+5.6 ps at FF), `electrical`, `clocks`, LVS, equivalence, gate-level
simulation of every bench run, IR drop and the faults. Routing and the kit's DRC deck found no violation, and LVS matched every net and shape. Only the mutant draw is open, on the pending list; `frozen`, `antenna`, `rebuilt`, `levels` and `record` had nothing to judge.
`signoff run --release` was not run on this build.

Open items, each in `signoff/pending` with its figures and cause:

- Mutant draw: 24 of 30 caught against 26 (80%, bar 85%), the same six
  survivors since release 1.0 (tried again in R7 and R8 with signoff 1.6d). They
  change no port by analysis of the RTL, and the sign-off command's proofs
  of them stop at fixed CPU limits that its `patience` setting does not
  raise (a `tool:` row). The analysis in the verification plan, section 7,
  stands in for the proofs.
- Field projection time (below).

The core clock skew is met on the measure that the specification, section
2, defines (every `clk` register and SRAM clock pin at the rising edge, at
SS with the sign-off derates, the larger of the early and late spreads):
57.2 ps (52.3 ps early) at SS and 40.8 ps at FF on the final database of R7, against
80 ps (`scripts/check_final.py`). The sign-off command's clock skew figure
of the same run is 93.9 ps. It spreads the latencies that its timing report
lists for the 15,461 `clk` register clock pins, without derates and without
the SRAM clock pins: 487.0 ps at the earliest flip-flop to 581.0 ps at the
scan lockup latch, which it lists by the falling edge that opens it. The
flip-flops alone spread 52.8 ps there. Release 1.1's 95.2 ps is the same
figure of run R5.

Since release 1.1 the RTL has been changed (commits 882e76c, 79bbfd5 and
b1a839d). A job does not start on a configuration that a lite reset
cleared in the same cycle, a strobe in the first cycles after a core reset
starts an armed field job, a stop keeps the motion counters, reads of
`CANDIDATE_COUNT` and `CANDIDATE_SIGNATURE` during a job never see a pending
carry, every frame size ends with well-formed bursts and no read left
behind, and at 20 SAD elements every window burst goes ahead of the current
blocks. The bench checks each of these, and `make bench-elements` runs the
throughput at other element counts.

Since release 1.2 the RTL has been changed twice (commits e04548f and
a3b7b59). Above 16 SAD elements a full phase reads its window rows as they
land, so that 20 elements meet the throughput bound where nothing moves
(runs B1 to B4, record `runs/b1_b4_still_throughput.rst`), and the reads of
a motion job close only once the last block's full window has been
requested, so that an `ARREADY` hold late in the job cannot stop it (runs H1
to H6, record `runs/h1_h6_read_hold.rst`). Parameters switch both off at the
default of 12 elements. The function check of the default build at a3b7b59
(run H4) gave the verdicts, bench figures and mutant draw of R7, and
`make check-rtl-equiv` proved the RTL of a3b7b59 at its defaults
sequentially equivalent to that of b1a839d (22,810 equivalence cells, none
unproven). The layout of release 1.2 is of b1a839d's netlist, however, and
this RTL synthesizes to another one. Laid out from an empty build folder
(run R8, record `runs/r8_layout.rst`), it first stopped at global route,
where legalization after repair found no site for three bank output
registers in a full pin channel. Since c4878bc a 1.5 um strip along each
window bank's pin edge stays empty during global placement. R8 then passed
global route (setup -0.6 ps at SS on routed estimates) and detailed
routing with no violation, and the ECO stage's first pass left 31 misses.
Its second ECO pass was continued from the first pass's save with
`make resume-eco PASS=1` after a stop. Its held route did not end clean in
five attempts, so the pass routed its nets in the stage's own session,
which changed the wires of two clock nets that no pass touched. The route
repair stage then split the loads of one scan-enable net whose routed
wires gave 337.2 ps at FF against 320 ps (since ce4018d). `make signoff`
with `SIGNOFF_ARGS=--record` on that build gave `SIGNOFF OPEN`: 28 checks
pass, setup +7.6 ps at SS and hold +8.0 ps at FF among them, and only the
mutant draw is open, as in R7. Of the own checks, the final, scan shift,
reset and view checks pass, and `make check-eco-wires` fails on the two
clock nets (`clknet_0_u_motion.u_fetch.g_write_port\[5\].port_clk` and
`clknet_leaf_210_clk_regs`), so `make signoff` ends with an error. This
layout was built from a kept build folder over two sessions, not from an
empty folder in one run, and an unbroken ECO stage was not run on it. In
that sign-off run every bench run, the `ARREADY` holds, the byte strobe
checks of every writable register and the write data taken ahead of its
address among them (Orangewood-ASW Verification Plan, sections 3.5, 3.6
and 6.3, runs H1 to H6, W1 and W2), passed on the synthesized and on the
final netlist (`gatesim`, 24 of 24).

The field projection time is listed as well. The vector field of bench run
`field_1080p` takes 0.2873 ms for a whole 1920x1080 field against 0.22 ms
planned (run F1), and a field in which every row spans two beats takes about
50 cycles a block, 0.34 ms for 8,160 blocks. The field profile (run F2) puts
the excess on the write channel, which holds the projector one cycle on
every row of two beats, and on the top window line of each block. The
change that reaches 0.22 ms is planned in the Orangewood-ASW Field Rate Plan
and not yet made.

Release 1.1 (commit c9b3710, sign-off run R5, record
`runs/t3_r5_release.rst`) gave `SIGNOFF OPEN` with the mutant draw open; its
core skew was not measured on the specification's definition. Release 1.0
(commit db786ad, sign-off run R3, record `runs/r3_release.rst`) was not
signed off: 288 pins missed the slew limit at SS, the core clock skew was
105.8 ps at SS against 80 ps, and the mutant draw was open. Run R6 (record
`runs/r6_layout.rst`) laid out the RTL of b1a839d first; its ECO stage did
not end, and the sign-off run on its first ECO pass found the two held-route
defects that R7's flow mends.

The RTL was frozen at 2fc8a2c. Two changes followed, each with its reason
from run R2 (the specification, section 8): the window banks' write ports
are registered beside the bank row, and each bank word of the crossbar has
its own clock gate. The outline is 195.48 x 130.32 um, exactly 3:2, with
25,475.0 um2 against the frozen 25,756.4 um2.

## Targets and results

The targets of the requirements are compared with the measured results in
the following table. Unless a row says otherwise, every figure comes from
sign-off run R8 (`make signoff`, RTL of a3b7b59, flow of ce4018d) and its
own checks.

| Target | Requirement | Result | Run | State |
|---|---|---|---|---|
| Throughput | 160 cycles a block at 16 elements, scaled by the count | 190 at 12 elements, 142.5 scaled to 16 (bench `workload`, no backpressure); at a3b7b59 also 136.7 at 16 and 122.0 at 20 elements, worst of four cases, among them frames in which nothing moves (`make bench-elements`), and at e04548f at most 123.6 at 20 on 38 probe frame pairs | R8, H2, B4 | met |
| Sustained workload under read backpressure | every stall resumes, no lost or repeated candidate, vectors and fields bit-exact | both `backpressure` runs match the model's count, signature, vectors and fields on the RTL and on the final netlist; at a3b7b59 motion jobs with `ARREADY` held low for 100 cycles late in the job end with the unheld job's count, signature and vectors at 12, 16 and 20 elements | R8 (`bench`, `gatesim`), H2 | met |
| Field projection | 0.22 ms for 1920x1080 | 0.2873 ms for the vector field of bench `field_1080p` (341,294 cycles, 41.8 a block, one field job of 8,160 blocks), about 0.34 ms (about 50 cycles a block) when every row spans two beats | F1, bench `field_1080p` | open |
| Setup, 841.75 ps, both modes | no negative slack at SS, TT, FF | +7.6 ps (SS) | R8 | met |
| Hold, both modes | no negative slack at SS, TT, FF | +8.0 ps (FF) | R8 | met |
| Slew, capacitance, fanout | within the Liberty and SDC limits | no pin over a limit at SS, TT or FF in either mode; worst slew 280.4 ps at SS, 275.5 at TT, 282.7 at FF against 320, after the route repair stage's load split of one scan-enable net (337.2 ps at FF before it) | R8 | met |
| Port budgets | AXI4 40%, AXI4-Lite 50%, strobe 35% | met; port registers within 22.6 ps of the mean clock arrival | R8 | met |
| Core clock skew | at most 80 ps at SS with the sign-off derates | 75.1 ps late and 68.7 ps early at SS over 15,479 sinks (57.9 ps at FF), on the specification's measure; the sign-off command's own figure is 122.9 ps, not reconciled on R8 (on R7, 93.9 ps, from the scan lockup latch taken at its falling edge) | R8, `scripts/check_final.py` | met |
| Size | about 50,000 cells (ceiling 100,000), corrected to the measured count | 64,807 placed cells, 75,114 after routing | R8 | met |
| Outline and utilization | 3:2 at 56% starting utilization, fixed at freeze | die 195.48 x 130.32 um (25,475.0 um2), 58.8% placed, 63.5% routed | R8 | met |
| Layers | signals on M1 to M7, power on M8 and M9 | as required (routing check) | R8 | met |
| SLVT share | at most 25% of cells | 0.3% | R8 | met |
| Static IR drop | 2.5% per rail at SS, 3 mW per SRAM | 1.17% (7.4 mV) | R8 | met |
| Power, `workload` run at SS | reported | 109.8 mW, or 50.9 mW with each SRAM at 3 mW as the requirements count (integration notes, section 7) | R8 | -- |
| DRC, LVS | kit deck, no class beyond a stock block | pass | R8 | met |
| RTL against netlist | every register paired | 7 of 7 items, 545 of 50,442 points on random runs | R8 | met |
| Scan | 8 chains over every flip-flop, balanced within 5% | 8 chains, every chain shifts its pattern in the final netlist | R8, `scripts/check_scan_shift.py` | met |
| Reset | no control output unknown after reset | none unknown after reset (Icarus) | R8, `scripts/check_reset_x.py` | met |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.9% of branches | R8 | met |
| Mutants | 26 of 30, and 14 of 20 in control | 24 of 30 (80%), control 80% | R8 | open |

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
on the placed database (`make early`), and then builds the clock tree and
the global route with their repairs and legalizations (`make grt`). It ends with a line of the form
`test: N passed, N failed`.

The flow stages are `make synth`, `make floorplan`, `make power`,
`make place`, `make cts`, `make grt`, `make route`, `make eco`,
`make repair`, `make final` and `make gds`, each saving its database under `build/asw/`. A stage is
rebuilt when the content of its sources changes, and when its last run did
not end, even where that run saved its database midway (the stage's marker
`build/asw/stamps/STAGE.running` is then left behind). The stages from placement
on run on eight threads whatever `NUM_CORES` says, because their results
depend on the thread count. Global placement keeps a 1.5 um strip along each
window bank's pin edge empty, for the tree's hold buffers and later repairs,
and the legalization at global route, like the ECO stage's fallback,
retries with an upright reach of 40 um where a cell finds no site. The ECO stage balances the clock tree by cell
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
routed in the stage's own session. The copied wires are compared with the
scratch session's entry by entry, and the stage stops on any difference.
When a pass leaves only setup misses, cells on the failing paths move to a
faster flavour of the same footprint, which changes no wire, before any
further pass. Up to three passes run and stop when nothing new fails (run
records K1 to K4, T1, T2 and R4, T3 and R5, E1 to E7, R6 and R7). An ECO
run that stopped after the save and extraction of pass N goes on from that
save with `make resume-eco PASS=N` (N read from its log, which is kept as
`build/asw/logs/eco_stopped.log`); the clock flavours and passes up to N
are then not run again. The resumed pass starts from the saved database and
SPEF rather than from the stopped session's memory, so its repair need not
match that of an unbroken run (run R8's second pass repaired 65 setup
endpoints where the stopped run had found 68). The
scratch session's router does not apply corner spacing and end-of-line
rules against the held nets, so the route repair stage (`flow/route_repair.tcl`)
then runs the detailed router on the whole routed design in its own
session, where it keeps every wire as a start and works around the
violations it finds; on run R7 it did not converge (201 violations left).
Before that route, the stage reads the ECO stage's extracted parasitics with
`scan_en` free, and each buffered net with a pin over the slew limit keeps
the half of its loads nearest its driver and gives the other half to a new
buffer of the same cell at their centre, fed from the driver's input
(`flow/slew_split.tcl`); only the new buffers are legalized, and the
changed nets get new global routes. In run R8 this took one scan-enable
net of 58 loads whose routed wires gave 337.2 ps at FF against 320 ps
after both ECO passes. `make check-eco-wires` compares the wires of the ECO database with the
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
committed; `SIGNOFF_JOBS` sets how many sign-off checks run side by side
(8 unless set). It runs outside CI and took about five hours from an empty
build folder in run R5 (265 minutes of flow, 158 of them in the two passes
of the ECO stage, and 68 minutes of sign-off beside the release run). In
run R7 the ECO stage took 79 minutes and the route repair 43. In run R8
the ECO stage's first pass took 95 minutes and its resumed second pass 151,
and the route repair 12. The own
checks beside sign-off are:

| Command | What it checks |
|---|---|
| `make check-floorplan` | die ratio and area, outline, utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the placed design |
| `make check-scan` | a shift simulation of the placed netlist through every chain (`scripts/check_scan_shift.py`, also run on the final database by `make signoff`) |
| `make check-reset-x` | a four-state simulation in Icarus in which no control output may be unknown after reset |
| `make check-rtl-equiv BASE=C` | a sequential equivalence proof in Yosys of the RTL against that of commit C (release 1.2's b1a839d unless set), both at their parameter defaults, with the SRAM macros cut out at their pins (`scripts/check_rtl_equiv.py`) |
| `make check-final` | core clock skew at SS and FF (80 ps, measured as the specification, section 2, defines it, and failing when a clock net has no parasitics), the frozen outline and its 3:2 ratio, utilization and SLVT share (25%) of the final database |
| `make bench-elements ELEMENTS=N` | the throughput run of the bench on four cases at N SAD elements, against the scaled bound, and the twelve bench runs of sign-off at N (verification plan, section 3.4) |
| `make check-views` | ports, directions and widths of the LEF, both Liberty files and the netlist, the LEF's size against the die, each Liberty file read by OpenSTA, and each SDC standing alone |

The floorplan, scan and reset checks, and the SLVT and outline items of the
final check, are each seen to fail on a damaged copy by a `[[fault]]` of the
sign-off configuration (six faults, all caught in run R3). The skew item of
the final check failed on R3's design (105.8 ps at SS, in its earlier form),
and its parasitics check failed on a tree database read without parasitics
(3,443 clock net drivers unannotated).
`make check-views` runs the view check's own self-test, in which five
damaged copies of the views fail. `make check-rtl-equiv` failed on a copy of
e04548f whose half-window check took `reached` for `passed`, with the one
unproven cell at `u_motion.u_fetch.ready_half`.
