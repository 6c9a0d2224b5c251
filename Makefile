# Caddisfly-DMVR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

BLOCK ?= dmvr
REV ?= a
FLOW_HOME ?= /opt/orfs/flow
SDC ?= constraints/func.sdc
RTL_FILES ?= rtl/dmvr_pkg.sv $(filter-out rtl/dmvr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

FLOW_BUILD := build/flow/$(BLOCK)_$(REV)
SYNTH_BUILD := build/flow/$(BLOCK)_a
BLOCK_FLOW := flow/$(BLOCK)
OPENROAD := openroad -no_init -exit
TOOL_VERSIONS := $(shell yosys -V; openroad -version)

export FLOW_HOME REV BLOCK SDC RTL_FILES
export FLOW_DIR := flow
export STAGE_DIR := $(FLOW_BUILD)
export SYNTH_DIR := $(SYNTH_BUILD)

.PHONY: all FORCE

all: place

# ----------------------------------------------------------------------------
# Stage recipes

# Hash a stage's inputs, tool versions and settings into its stamp, which is
# rewritten only when that hash changes, so that dates alone decide nothing.
# The temporary file carries the shell's process id, since two revisions'
# builds may check revision A's early stamps at the same time.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) $(2)"; sha256sum $(1); } | sha256sum > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "[make] $(notdir $@): inputs changed"; fi
endef

# Run a stage with its log in logs/ beside the target, its progress lines
# on the console and its run time in logs/times.txt
define run
	@mkdir -p $(@D)/logs
	@echo "[make] $(1) of $(BLOCK) revision $(REV)"
	@start=$$(date +%s); \
	  $(2) 2>&1 | tee $(@D)/logs/$(1).log | { grep --line-buffered -E '^\[flow|ERROR|^Error' || true; }; \
	  seconds=$$(( $$(date +%s) - start )); \
	  sed -i '/^$(1) /d' $(@D)/logs/times.txt 2>/dev/null || true; \
	  echo "$(1) $$seconds" >> $(@D)/logs/times.txt; \
	  echo "[make] $(1) done in $$seconds s"
endef

# Each stamp lists the common settings and only the stage settings that
# the stage reads, so that a clock tree setting reruns the flow from the
# clock tree on, and a change of the wire estimate from placement on
SETUP := flow/lib.tcl $(BLOCK_FLOW)/setup.tcl
SETTINGS := $(BLOCK_FLOW)/settings
PARASITICS := $(BLOCK_FLOW)/parasitics.tcl

# ----------------------------------------------------------------------------
# 1 Synthesis (revision B takes revision A's netlist)

.PHONY: synth
synth: $(SYNTH_BUILD)/1_synth.v

$(SYNTH_BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl $(SETUP) $(SETTINGS)/synthesis.tcl,$(RTL_FILES))

$(SYNTH_BUILD)/1_synth.v: $(SYNTH_BUILD)/1_synth.stamp
	$(call run,1_synth,env STAGE_DIR=$(SYNTH_BUILD) yosys -c flow/synth.tcl)

# ----------------------------------------------------------------------------
# 2 Floorplan: scan flops, outline, macros, pins, taps and power grid
# (revision B reads revision A's netlist after scan stitching, and its outline)

.PHONY: floorplan
floorplan: $(FLOW_BUILD)/2_floorplan.odb

ifeq ($(REV),a)
FLOORPLAN_INPUTS := $(SYNTH_BUILD)/1_synth.v
else
FLOORPLAN_INPUTS := $(SYNTH_BUILD)/3_scan.v $(SYNTH_BUILD)/outline.txt $(SYNTH_BUILD)/scan_chains.txt

$(SYNTH_BUILD)/3_scan.v: FORCE
	$(MAKE) REV=a global-place
endif

FLOORPLAN_INPUTS += $(SYNTH_BUILD)/sync_first_stages.txt $(SYNTH_BUILD)/scan_exclude.txt

$(FLOW_BUILD)/2_floorplan.stamp: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS) $(SETUP) flow/scan.tcl $(SETTINGS)/floorplan.tcl \
	  $(BLOCK_FLOW)/floorplan.tcl $(BLOCK_FLOW)/pins.tcl $(BLOCK_FLOW)/pdn.tcl,$(REV))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.stamp
	$(call run,2_floorplan,$(OPENROAD) $(BLOCK_FLOW)/floorplan.tcl)

# ----------------------------------------------------------------------------
# 3 Placement: global placement and scan stitching, then repair and legalization

.PHONY: global-place place
global-place: $(FLOW_BUILD)/3_1_global_place.odb
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/3_1_global_place.stamp: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(SDC) $(SETUP) flow/scan.tcl $(SETTINGS)/placement.tcl $(PARASITICS) $(BLOCK_FLOW)/global_place.tcl,$(SDC))

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/3_1_global_place.stamp
	$(call run,3_1_global_place,$(OPENROAD) $(BLOCK_FLOW)/global_place.tcl)

$(FLOW_BUILD)/3_place.stamp: $(FLOW_BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$< $(SDC) $(SETUP) $(SETTINGS)/placement.tcl $(PARASITICS) $(BLOCK_FLOW)/place.tcl flow/picture.tcl,$(SDC))

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.stamp
	$(call run,3_place,$(OPENROAD) $(BLOCK_FLOW)/place.tcl)
	$(call run,3_place_picture,env QT_QPA_PLATFORM=offscreen PICTURE_DB=$@ \
	  PICTURE_FILE=$(FLOW_BUILD)/reports/3_place.png timeout 300 openroad -no_init -no_splash -gui flow/picture.tcl)

# ----------------------------------------------------------------------------
# 4 Clock tree, with setup and hold repair at both corners

.PHONY: cts
cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_cts.stamp: $(FLOW_BUILD)/3_place.odb FORCE
	$(call stamp,$< $(SDC) $(SETUP) flow/scan.tcl $(SETTINGS)/clock_tree.tcl $(PARASITICS) $(BLOCK_FLOW)/cts.tcl,$(SDC))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.stamp
	$(call run,4_cts,$(OPENROAD) $(BLOCK_FLOW)/cts.tcl)

# ----------------------------------------------------------------------------
# 5 Routing: global routing with repair, then detailed routing

.PHONY: global-route route
global-route: $(FLOW_BUILD)/5_1_global_route.odb
route: $(FLOW_BUILD)/5_2_route.odb

$(FLOW_BUILD)/5_1_global_route.stamp: $(FLOW_BUILD)/4_cts.odb FORCE
	$(call stamp,$< $(SDC) $(SETUP) $(PARASITICS) $(BLOCK_FLOW)/global_route.tcl,$(SDC))

$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/5_1_global_route.stamp
	$(call run,5_1_global_route,$(OPENROAD) $(BLOCK_FLOW)/global_route.tcl)

$(FLOW_BUILD)/5_2_route.stamp: $(FLOW_BUILD)/5_1_global_route.odb FORCE
	$(call stamp,$< $(SDC) $(SETUP) $(BLOCK_FLOW)/detail_route.tcl,$(SDC))

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_2_route.stamp
	$(call run,5_2_route,$(OPENROAD) $(BLOCK_FLOW)/detail_route.tcl)

# ----------------------------------------------------------------------------
# 5.3 ECO: repair on the extracted parasitics, then reroute the changed nets

.PHONY: eco
eco: $(FLOW_BUILD)/5_3_eco_hold.odb

$(FLOW_BUILD)/5_3_eco.stamp: $(FLOW_BUILD)/5_2_route.odb FORCE
	$(call stamp,$< $(SDC) $(SETUP) $(PARASITICS) $(BLOCK_FLOW)/extraction.tcl $(BLOCK_FLOW)/eco.tcl $(BLOCK_FLOW)/eco_route.tcl,$(SDC))

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_3_eco.stamp
	$(call run,5_3_eco,env ECO_FROM=5_2_route ECO_TO=5_3_eco $(OPENROAD) $(BLOCK_FLOW)/eco.tcl)

# A second round repairs the hold endpoints that the first round's rerouted
# nets left below the margin, and reroutes only their nets
$(FLOW_BUILD)/5_3_eco_hold.stamp: $(FLOW_BUILD)/5_3_eco.odb FORCE
	$(call stamp,$< $(FLOW_BUILD)/5_3_eco.spef $(SDC) $(SETUP) $(PARASITICS) $(BLOCK_FLOW)/extraction.tcl $(BLOCK_FLOW)/eco_hold.tcl $(BLOCK_FLOW)/eco_route.tcl,$(SDC))

$(FLOW_BUILD)/5_3_eco_hold.odb: $(FLOW_BUILD)/5_3_eco_hold.stamp
	$(call run,5_3_eco_hold,env ECO_FROM=5_3_eco ECO_TO=5_3_eco_hold $(OPENROAD) $(BLOCK_FLOW)/eco_hold.tcl)

# 5.4 Slew and setup repair on the routed database by Vt swaps, which keep
# every wire

.PHONY: vt-swap
vt-swap: $(FLOW_BUILD)/5_4_vt_swap.odb

$(FLOW_BUILD)/5_4_vt_swap.stamp: $(FLOW_BUILD)/5_3_eco_hold.odb FORCE
	$(call stamp,$< $(SDC) $(SETUP) $(BLOCK_FLOW)/vt_swap.tcl,$(SDC))

$(FLOW_BUILD)/5_4_vt_swap.odb: $(FLOW_BUILD)/5_4_vt_swap.stamp
	$(call run,5_4_vt_swap,$(OPENROAD) $(BLOCK_FLOW)/vt_swap.tcl)

# ----------------------------------------------------------------------------
# 6 Final database, netlist, DEF, parasitics and GDS

.PHONY: final
final: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/6_final.stamp: $(FLOW_BUILD)/5_4_vt_swap.odb FORCE
	$(call stamp,$< $(SDC) $(SETUP) $(BLOCK_FLOW)/extraction.tcl $(BLOCK_FLOW)/final.tcl flow/picture.tcl,$(SDC))

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.stamp
	$(call run,6_final,$(OPENROAD) $(BLOCK_FLOW)/final.tcl)
	$(call run,6_final_picture,env QT_QPA_PLATFORM=offscreen PICTURE_DB=$@ \
	  PICTURE_FILE=$(FLOW_BUILD)/reports/6_final.png timeout 300 openroad -no_init -no_splash -gui flow/picture.tcl)

# Stream the DEF with the kit's cell layouts. The technology file lists its
# LEFs relative to the DEF's folder, so it is written there. The SRAMs have
# no layout in the kit and stay empty cells.
ASAP7 := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram7_64x256.lef $(ASAP7)/lef/fakeram7_128x64.lef
GDS_CELLS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW_BUILD)
	$(call run,6_gds,env GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=$(BLOCK) \
	  -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$(FLOW_BUILD)/6_final.tmp.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)
	mv $(FLOW_BUILD)/6_final.tmp.gds $@

# ----------------------------------------------------------------------------
# Hand-off views: GDS, abstract, a timing model per corner (each in its own
# session), netlist, parasitics, constraints by mode and the pin map

HANDOFF := build/handoff/$(BLOCK)_$(REV)
.PHONY: handoff
handoff: $(FLOW_BUILD)/6_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for view in lef slow typical fast; do \
	  VIEW=$$view VIEW_DIR=$(HANDOFF) $(OPENROAD) $(BLOCK_FLOW)/views.tcl > $(HANDOFF)/$$view.log 2>&1 || \
	    { tail -20 $(HANDOFF)/$$view.log; exit 1; }; \
	  grep '^\[flow' $(HANDOFF)/$$view.log; \
	done
	cp $(FLOW_BUILD)/6_final.gds $(HANDOFF)/$(BLOCK).gds
	cp $(FLOW_BUILD)/6_final.v $(HANDOFF)/$(BLOCK).v
	for corner in SS TT FF; do cp $(FLOW_BUILD)/6_final.spef $(HANDOFF)/$(BLOCK)_$$corner.spef; done
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/
	cp $(FLOW_BUILD)/pins.txt $(HANDOFF)/$(BLOCK)_pins.txt
	rm -f $(HANDOFF)/*.log
	python3 scripts/handoff_note.py --report build/signoff/full_$(REV)/report.json --odb $(FLOW_BUILD)/6_final.odb \
	  --revision $(REV) --commit $$(git rev-parse --short HEAD) --clock-figures $(FLOW_BUILD)/reports/6_final_clock.txt \
	  --output $(HANDOFF)/README.txt
	echo "The kit's extraction rules hold one process corner, so the three SPEF files are one extraction." >> $(HANDOFF)/README.txt
	echo "The SRAM macros have a typical view only, so their arcs in every model are typical timing with the constraints' 10% derate, and rest on an estimate." >> $(HANDOFF)/README.txt
	@echo "[make] hand-off views of revision $(REV) in $(HANDOFF)"

# Each view against its source: the abstract's pins against the pin map and
# the database, each corner's model against its corner, the netlist against
# the database, and the GDS's top cell and pins
PYTHON_EXE ?= /opt/eda/bin/python3
.PHONY: check-handoff
check-handoff:
	$(PYTHON_EXE) scripts/check_views.py --views $(HANDOFF) --odb $(FLOW_BUILD)/6_final.odb \
	  --kit-liberty $(ASAP7)/lib/NLDM

# ----------------------------------------------------------------------------
# Checks

.PHONY: check-floorplan ci-place
check-floorplan: $(FLOW_BUILD)/3_1_global_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | { grep -v -E '^(\[INFO|OpenROAD|Features|This program|Components)' || true; }

# Insertion delay and skew of the built tree, corner by corner, on the
# extracted parasitics where the stage has them
CLOCK_STAGE ?= 4_cts
CLOCK_SPEF = $(if $(wildcard $(FLOW_BUILD)/$(CLOCK_STAGE).spef),$(FLOW_BUILD)/$(CLOCK_STAGE).spef)
.PHONY: check-clock
check-clock: $(FLOW_BUILD)/$(CLOCK_STAGE).odb
	CHECK_DB=$< CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_FIGURES=$(FLOW_BUILD)/reports/$(CLOCK_STAGE)_clock.txt \
	  $(OPENROAD) scripts/clock_tree.tcl 2>&1 | \
	  { grep -v -E '^(\[INFO|OpenROAD|Features|This program|Components)' || true; }

# Global-route estimate against extraction on the same netlist: the routed
# database before the ECO stage, with the parasitics that the ECO stage
# extracted from it
.PHONY: correlation
correlation: $(FLOW_BUILD)/5_3_eco.odb
	EST_DB=$(FLOW_BUILD)/5_1_global_route.odb EXT_DB=$(FLOW_BUILD)/5_2_route.odb \
	  EXT_SPEF=$(FLOW_BUILD)/5_2_route.spef CORRELATION_DIR=build/correlation/$(BLOCK)_$(REV) \
	  $(OPENROAD) scripts/estimate_correlation.tcl

# Synthesis through global placement of revision A, with the placement checks
ci-place:
	$(MAKE) REV=a check-floorplan

# Sign-off steps, each into its own folder. A step passes only on a zero exit
# and a verdict line that is not FAIL or ERROR, so a crash or a missing
# verdict fails.
SIGNOFF := signoff run signoff/dmvr.toml -j 8 -D rev=$(REV)
CI_CHECKS := lock,design,bench,mutants,coverage
BENCH_CHECKS := lock,design,bench
MUTANT_CHECKS := lock,design,mutants
define signoff_step
	@mkdir -p build/signoff
	@echo "[ci] $(1): $(SIGNOFF) $(2) --out build/signoff/$(1)"
	@start=$$(date +%s); \
	  status=0; $(SIGNOFF) $(2) --out build/signoff/$(1) > build/signoff/$(1).log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+' build/signoff/$(1).log | tail -1 || true); \
	  grep -E '^ *(FAIL|ERROR)' build/signoff/$(1).log | head -20 || true; \
	  echo "[ci] $(1): $${verdict:-no verdict}, exit $$status, $$(( $$(date +%s) - start )) s (log build/signoff/$(1).log)"; \
	  [ $$status -eq 0 ] && echo "$$verdict" | grep -q -E '^SIGNOFF (PASS|OPEN|PARTIAL)'
endef

.PHONY: ci ci-signoff bench mutants early
ci-signoff:
	$(call signoff_step,ci,--only $(CI_CHECKS))

bench:
	$(call signoff_step,bench,--only $(BENCH_CHECKS))

mutants:
	$(call signoff_step,mutants,--only $(MUTANT_CHECKS))

early: $(FLOW_BUILD)/3_1_global_place.odb
	$(call signoff_step,early$(if $(filter-out a,$(REV)),_$(REV)),--early $<)

# The test command: the model's vector sets, sign-off of the RTL and bench, the flow through global
# placement, the constraints and taps on that database, then the floorplan
# and scan check
ci:
	@start=$$(date +%s); \
	  step() { echo "[ci] step $$1"; s=$$(date +%s); shift; \
	    if "$$@"; then echo "[ci] step passed in $$(( $$(date +%s) - s )) s"; \
	    else echo "[ci] step FAILED after $$(( $$(date +%s) - s )) s"; exit 1; fi; }; \
	  step "1/5 reference model and vector sets" $(MAKE) --no-print-directory model-cases; \
	  step "2/5 sign-off of the RTL, bench, mutants and coverage" $(MAKE) --no-print-directory ci-signoff; \
	  step "3/5 flow through global placement" $(MAKE) --no-print-directory REV=a global-place; \
	  step "4/5 early sign-off of the placed database" $(MAKE) --no-print-directory REV=a early; \
	  step "5/5 floorplan and scan check" $(MAKE) --no-print-directory REV=a check-floorplan; \
	  echo "[ci] passed in $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Reference model and its vector sets

# Check the model's hand-worked cases, then regenerate every vector set into
# the build folder and fail if it differs from the committed one
.PHONY: model-test model-cases
model-test:
	python3 model/test_model.py

model-cases: model-test
	rm -rf build/model/cases
	python3 model/gen_cases.py --out build/model/cases
	diff -r build/model/cases tests/cases
	@echo "[model] committed vector sets are up to date"

# ----------------------------------------------------------------------------
# The project's own checks beside sign-off (CHECK_STAGE picks the database)

CHECK_STAGE ?= 6_final
CHECK_DB ?= $(FLOW_BUILD)/$(CHECK_STAGE).odb
CHECK_OUT := build/checks/$(BLOCK)_$(REV)
UTILIZATION_TARGET ?= $(if $(filter b,$(REV)),48,44)
CLOCK_FIGURES = build/flow/$(BLOCK)_$(1)/reports/$(CHECK_STAGE)_clock.txt

.PHONY: check-scan check-reset-x check-utilization check-slvt check-pins signoff-scripts
check-scan:
	python3 scripts/scan_shift.py --odb $(CHECK_DB) --chains $(FLOW_BUILD)/scan_chains.txt --build $(CHECK_OUT)/scan

check-reset-x: $(SYNTH_BUILD)/1_synth.v
	python3 scripts/reset_x.py --netlist $< --build build/checks/$(BLOCK)_reset_x

check-utilization:
	CHECK_DB=$(CHECK_DB) UTILIZATION_TARGET=$(UTILIZATION_TARGET) $(OPENROAD) scripts/utilization.tcl

check-slvt:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/slvt_share.tcl

check-pins:
	PINS_DB_A=build/flow/$(BLOCK)_a/$(CHECK_STAGE).odb PINS_DB_B=build/flow/$(BLOCK)_b/$(CHECK_STAGE).odb \
	  CLOCK_FIGURES_A=$(call CLOCK_FIGURES,a) CLOCK_FIGURES_B=$(call CLOCK_FIGURES,b) \
	  $(OPENROAD) scripts/kept_pins.tcl

# Every own check on both revisions; runs all, then fails if any failed
signoff-scripts:
	status=0; \
	for rev in a b; do \
	  $(MAKE) --no-print-directory -k REV=$$rev CLOCK_STAGE=$(CHECK_STAGE) check-scan check-utilization check-slvt check-clock || status=1; \
	done; \
	$(MAKE) --no-print-directory -k check-reset-x check-pins || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off: every revision from the committed files to GDS, the command on
# each, then the own checks. Only SIGNOFF PASS and passing checks pass.
# Revision B's stages before detailed routing run beside revision A's;
# the detailed routings and ECO stages run one at a time, since only one
# fits in memory.

.PHONY: signoff signoff-run
signoff:
	status=0; \
	$(MAKE) --no-print-directory REV=a global-place || status=1; \
	if [ $$status -eq 0 ]; then \
	  mkdir -p build/signoff; \
	  echo "[make] revision B to global routing beside revision A, log build/signoff/pre_route_b.log"; \
	  $(MAKE) --no-print-directory REV=b global-route > build/signoff/pre_route_b.log 2>&1 & pid=$$!; \
	  $(MAKE) --no-print-directory REV=a global-route || status=1; \
	  wait $$pid || { status=1; tail -20 build/signoff/pre_route_b.log; }; \
	fi; \
	for rev in a b; do \
	  $(MAKE) --no-print-directory REV=$$rev final || status=1; \
	  $(MAKE) --no-print-directory REV=$$rev signoff-run || status=1; \
	done; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

# RECORD=1 writes the run's figures to runs/signoff.csv, to be committed
signoff-run:
	@mkdir -p build/signoff
	status=0; $(SIGNOFF) $(if $(RECORD),--record) --out build/signoff/full_$(REV) 2>&1 | tee build/signoff/full_$(REV).log || status=$$?; \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+' build/signoff/full_$(REV).log | tail -1 || true); \
	  echo "[signoff] revision $(REV): $${verdict:-no verdict}, exit $$status"; \
	  echo "$$verdict" | grep -q -E '^SIGNOFF PASS'

# ----------------------------------------------------------------------------
# Cleaning

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)
