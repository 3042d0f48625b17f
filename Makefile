# ============================================================================
# Makefile -- build targets of the asw block
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 4
export NUM_CORES
export QT_QPA_PLATFORM ?= offscreen

BUILD     ?= build/asw
export BUILD_DIR := $(BUILD)
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export RTL_FILES

YOSYS    := yosys
OPENROAD := openroad -no_init -exit
SIGNOFF  := signoff run signoff/asw.toml

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

NETLIST   := $(BUILD)/synth/asw_synth.v
FLOORPLAN := $(BUILD)/floorplan/asw_floorplan.odb
POWER     := $(BUILD)/power/asw_power.odb
PLACE     := $(BUILD)/place/asw_place.odb
CTS       := $(BUILD)/cts/asw_cts.odb
GRT       := $(BUILD)/grt/asw_grt.odb
ROUTE     := $(BUILD)/route/asw_route.odb
ECO       := $(BUILD)/eco/asw_eco.odb
REPAIR    := $(BUILD)/repair/asw_repair.odb
FINAL     := $(BUILD)/final/asw_final.odb
GDS       := $(BUILD)/final/asw_final.gds

FLOW_SETUP := flow/config.tcl flow/setup.tcl

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan power place cts grt route eco repair final gds
synth:     $(NETLIST)
floorplan: $(FLOORPLAN)
power:     $(POWER)
place:     $(PLACE)
cts:       $(CTS)
grt:       $(GRT)
route:     $(ROUTE)
eco:       $(ECO)
repair:    $(REPAIR)
final:     $(FINAL)
gds:       $(GDS)

# One stage, with its log and its wall time in $(BUILD)/logs
define run_stage
	@mkdir -p $(BUILD)/$(1) $(BUILD)/logs $(STAMPS)
	@touch $(STAMPS)/$(1).running
	@echo "$(1): $(BUILD)/logs/$(1).log"
	@/usr/bin/time -f "$(1): %e s, %M kB" -o $(BUILD)/logs/$(1).time \
	  $(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD)/logs/$(1).log; exit 1; }
	@rm -f $(STAMPS)/$(1).running
	@cat $(BUILD)/logs/$(1).time
endef

# Each stage depends on a digest of its own sources, whose date moves only
# when their content does, so a fresh checkout reuses a kept build folder
STAMPS := $(BUILD)/stamps

SOURCES_synth     := design.json $(RTL_FILES) flow/synth.tcl flow/config.tcl
SOURCES_floorplan := flow/floorplan.tcl flow/scan.tcl $(FLOW_SETUP)
SOURCES_power     := flow/power.tcl $(FLOW_SETUP)
SOURCES_place     := flow/place.tcl flow/scan.tcl flow/report.tcl constraints/asw_func.sdc $(FLOW_SETUP)
SOURCES_cts       := flow/cts.tcl flow/clock.tcl flow/skew.tcl flow/scan.tcl flow/report.tcl constraints/asw_func.sdc $(FLOW_SETUP)
SOURCES_grt       := flow/route.tcl flow/clock_route.tcl flow/clock.tcl flow/skew.tcl flow/report.tcl constraints/asw_func.sdc $(FLOW_SETUP)
SOURCES_route     := flow/droute.tcl constraints/asw_func.sdc $(FLOW_SETUP)
SOURCES_eco       := flow/eco.tcl flow/eco_flavour.tcl flow/eco_route.tcl flow/eco_wires.tcl flow/skew.tcl flow/report.tcl constraints/asw_func.sdc $(FLOW_SETUP)
SOURCES_repair    := flow/route_repair.tcl flow/slew_split.tcl flow/report.tcl constraints/asw_func.sdc $(FLOW_SETUP)
SOURCES_final     := flow/finish.tcl flow/report.tcl constraints/asw_func.sdc $(FLOW_SETUP)
SOURCES_gds       := scripts/write_gds.sh

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SOURCES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stage whose last run did not end leaves its marker, and is redone even
# where it saved its database midway, as the ECO stage does after each pass.
# A missing state file is dated 1970 so that a kept build folder stands.
$(STAMPS)/%.state: FORCE
	@mkdir -p $(@D)
	@if [ -e $(STAMPS)/$*.running ]; then touch $@; elif [ ! -e $@ ]; then touch -d @0 $@; fi

.PHONY: FORCE
FORCE:

$(NETLIST): $(STAMPS)/synth.sha $(STAMPS)/synth.state
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

$(FLOORPLAN): $(NETLIST) $(STAMPS)/floorplan.sha $(STAMPS)/floorplan.state
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(POWER): $(FLOORPLAN) $(STAMPS)/power.sha $(STAMPS)/power.state
	$(call run_stage,power,$(OPENROAD) flow/power.tcl)

$(PLACE): $(POWER) $(STAMPS)/place.sha $(STAMPS)/place.state
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

$(CTS): $(PLACE) $(STAMPS)/cts.sha $(STAMPS)/cts.state
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

$(GRT): $(CTS) $(STAMPS)/grt.sha $(STAMPS)/grt.state
	$(call run_stage,grt,bash -c "$(OPENROAD) flow/clock_route.tcl && $(OPENROAD) flow/route.tcl")

$(ROUTE): $(GRT) $(STAMPS)/route.sha $(STAMPS)/route.state
	$(call run_stage,route,$(OPENROAD) flow/droute.tcl)

$(ECO): $(ROUTE) $(STAMPS)/eco.sha $(STAMPS)/eco.state
	$(call run_stage,eco,$(OPENROAD) flow/eco.tcl)

$(REPAIR): $(ECO) $(STAMPS)/repair.sha $(STAMPS)/repair.state
	$(call run_stage,repair,$(OPENROAD) flow/route_repair.tcl)

$(FINAL): $(REPAIR) $(STAMPS)/final.sha $(STAMPS)/final.state
	$(call run_stage,final,$(OPENROAD) flow/finish.tcl)

$(GDS): $(FINAL) $(STAMPS)/gds.sha $(STAMPS)/gds.state
	$(call run_stage,gds,bash scripts/write_gds.sh $(BUILD))

# Continues an ECO stage that stopped after the save and extraction of pass
# PASS (read from its log, kept as eco_stopped.log) from that save
.PHONY: resume-eco
resume-eco: $(STAMPS)/eco.sha
	@test -n "$(PASS)" || { echo "resume-eco: give PASS=N, the last pass whose extraction the stopped run's log shows"; exit 1; }
	@test -e $(STAMPS)/eco.running || { echo "resume-eco: the last ECO run ended, so there is nothing to continue"; exit 1; }
	@cp $(BUILD)/logs/eco.log $(BUILD)/logs/eco_stopped.log
	$(call run_stage,eco,env ECO_RESUME_PASS=$(PASS) $(OPENROAD) flow/eco.tcl)

# Placement, repair and routing results move with the thread count, so
# these stages always run on eight, whatever the command line says
$(PLACE) $(CTS) $(GRT) $(ROUTE) $(ECO) $(REPAIR) $(FINAL): override NUM_CORES = 8
redo-place redo-cts redo-grt redo-route redo-eco redo-repair redo-final resume-eco: override NUM_CORES = 8

# Reruns one stage on the database it starts from, whatever the dependencies
.PHONY: redo-synth redo-floorplan redo-power redo-place redo-cts redo-grt redo-route redo-eco redo-repair redo-final
redo-synth:
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)
redo-floorplan:
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)
redo-power:
	$(call run_stage,power,$(OPENROAD) flow/power.tcl)
redo-place:
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)
redo-cts:
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)
redo-grt:
	$(call run_stage,grt,bash -c "$(OPENROAD) flow/clock_route.tcl && $(OPENROAD) flow/route.tcl")
redo-route:
	$(call run_stage,route,$(OPENROAD) flow/droute.tcl)
redo-eco:
	$(call run_stage,eco,$(OPENROAD) flow/eco.tcl)
redo-repair:
	$(call run_stage,repair,$(OPENROAD) flow/route_repair.tcl)
redo-final:
	$(call run_stage,final,$(OPENROAD) flow/finish.tcl)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: check-floorplan check-scan check-final early ci-flow signoff views
check-floorplan: $(PLACE)
	openroad -python scripts/check_floorplan.py $(PLACE)

check-scan: $(PLACE)
	python3 scripts/check_scan_shift.py $(PLACE) --work build/scanshift

# Hand-off views: GDS, LEF abstract, netlist, and at SS and FF the Liberty
# model, the SPEF and the standalone SDC of each mode (one session each)
views: $(GDS)
	@mkdir -p $(BUILD)/views
	VIEW_CORNER=SS VIEW_MODE=func  $(OPENROAD) flow/views.tcl > $(BUILD)/logs/views_SS_func.log 2>&1
	VIEW_CORNER=SS VIEW_MODE=shift $(OPENROAD) flow/views.tcl > $(BUILD)/logs/views_SS_shift.log 2>&1
	VIEW_CORNER=FF VIEW_MODE=func  $(OPENROAD) flow/views.tcl > $(BUILD)/logs/views_FF_func.log 2>&1
	VIEW_CORNER=FF VIEW_MODE=shift $(OPENROAD) flow/views.tcl > $(BUILD)/logs/views_FF_shift.log 2>&1
	cp $(GDS) $(BUILD)/final/asw_final.v $(BUILD)/views/
	ls -l $(BUILD)/views

# Ports, outline and Liberty of the hand-off views against each other
.PHONY: check-views
check-views: views
	python3 scripts/check_views.py --build $(BUILD)
	python3 scripts/check_views.py --build $(BUILD) --self-test

check-final: $(FINAL)
	python3 scripts/check_final.py --build $(BUILD)

# Wires of the ECO stage against the routed database: a clock net that no
# ECO pass touched must keep its wires
.PHONY: check-eco-wires
check-eco-wires: $(ECO)
	openroad -python -no_init scripts/compare_wires.py $(ROUTE) $(ECO) \
	  --touched $(wildcard $(BUILD)/eco/touched_*.txt)

# Routed estimates against extraction, net by net and by layer
.PHONY: rc-correlation
rc-correlation: $(FINAL)
	$(OPENROAD) scripts/rc_correlation.tcl > $(BUILD)/logs/rc_correlation.log 2>&1

# clk sink arrivals by branch, and slew misses by class, at SS and FF
.PHONY: clock-branches slew-classes
clock-branches: $(FINAL)
	for corner in SS FF; do \
	  BRANCH_CORNER=$$corner $(OPENROAD) scripts/clock_branches.tcl > $(BUILD)/logs/clock_branches_$$corner.log 2>&1; \
	done
slew-classes: $(FINAL)
	for corner in SS FF; do \
	  SLEW_CORNER=$$corner $(OPENROAD) scripts/slew_classes.tcl > $(BUILD)/logs/slew_classes_$$corner.log 2>&1; \
	done

# Cycle profile of the field jobs of one bench run, taken outside the bench.
# The run is the full-field one where the bench has it, else the workload.
FIELD_TEST   ?=
PROFILE_ARGS ?=
.PHONY: field-profile
field-profile:
	python3 scripts/field_profile.py $(if $(FIELD_TEST),--test $(FIELD_TEST)) $(PROFILE_ARGS) --out build/field_profile

# Bench on a copy of the design with another SAD_ELEMENTS default, and its
# throughput runs. It builds for about three minutes, so it runs outside CI.
ELEMENTS ?= 20
.PHONY: bench-elements
bench-elements:
	python3 scripts/bench_elements.py --elements $(ELEMENTS) --jobs $(NUM_CORES) --out build/bench_elements_$(ELEMENTS)

# Placed cells by RTL unit, for the specification's size table
.PHONY: unit-cells
unit-cells: $(PLACE)
	openroad -python scripts/unit_cells.py $(PLACE) --out $(BUILD)/place/unit_cells.rpt

# Every stage to the GDS, the whole sign-off run and the own final checks.
# It takes hours and runs outside CI.
signoff:
	bash scripts/signoff.sh

early: $(PLACE)
	$(SIGNOFF) --early $(PLACE) --out $(BUILD)/early

# The flow through placement with its own checks and the early sign-off
ci-flow: check-floorplan early

# Four-state reset simulation in Icarus
.PHONY: check-reset-x
check-reset-x:
	python3 scripts/check_reset_x.py --out $(BUILD)/reset_x

# Sequential equivalence of the RTL with that of commit BASE, both at their
# parameter defaults
BASE ?= b1a839d

.PHONY: check-rtl-equiv
check-rtl-equiv:
	python3 scripts/check_rtl_equiv.py --base $(BASE) --out $(BUILD)/rtl_equiv

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

# Checks of every landing: model, cases, bench, mutants and the flow through placement
.PHONY: test
test:
	bash scripts/test.sh

.PHONY: clean
clean:
	rm -rf $(BUILD)
