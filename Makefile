# baghlan_bf build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

DESIGN := baghlan_bf
TOP := baghlan_bf
BUILD ?= build
THREADS ?= 4
BUILD_DIR := $(BUILD)/$(DESIGN)
FLOW_DIR := flow/$(DESIGN)
LIB_DIR := flow/lib
B := $(BUILD_DIR)

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*.sv)
endif

SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,2P_256x32 1P_256x32 1P_256x64,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

export BUILD_DIR FLOW_DIR THREADS RTL_FILES

OPENROAD := openroad -no_splash -exit
OPENROAD_PYTHON := openroad -python -no_splash
SETUP := $(FLOW_DIR)/setup.tcl $(LIB_DIR)/open.tcl
SDC := constraints/func.sdc constraints/func_scan.sdc

STAGE ?= 3_3_place_detail

.PHONY: all synth floorplan place cts route_global route eco final signoff project-checks check-selftest power-sources timing ci-flow ci-check early picture clean model-test cases bench function ci FORCE
all: place

synth: $(B)/1_synth.v
floorplan: $(B)/2_2_floorplan.odb
place: $(B)/3_3_place_detail.odb
cts: $(B)/4_1_cts.odb
route_global: $(B)/5_1_route_global.odb
route: $(B)/5_2_route_detail.odb
eco: $(B)/5_4_eco.odb
final: $(B)/6_final.odb $(B)/6_final.gds

# Stage keys
# A stage reruns only when the content of what it reads has changed. Each key is a hash of its
# inputs' contents, not their paths, so a build folder can be copied, and is rewritten only when that
# hash differs, so a touched but unchanged file, or a stage
# that wrote the same result again, stops the rebuild there. Each make writes its own temporary
# file, so the checks' makes can rehash the same keys side by side.
define stage_key
	@mkdir -p $(@D)
	@next=$@.next.$$$$; sha256sum $(filter-out FORCE,$^) | cut -d ' ' -f 1 | sha256sum > $$next; \
		if cmp -s $$next $@; then rm $$next; else mv $$next $@; fi
endef

# Each tool run logs to its own file and adds its time to runtimes.log.
define run
	@echo "$(DESIGN): $(1)"
	@SECONDS=0; $(2) > $(B)/$(1).log 2>&1 || { tail -30 $(B)/$(1).log; echo "$(DESIGN): $(1) failed, see $(B)/$(1).log"; exit 1; }; \
		echo "$(1) $$SECONDS s" >> $(B)/runtimes.log
endef

# Synthesis
$(B)/1_synth.key: $(RTL_FILES) $(LIB_DIR)/synth.tcl $(FLOW_DIR)/setup.tcl scripts/cell_count.py FORCE
	$(stage_key)

$(B)/1_synth.v: $(B)/1_synth.key
	$(call run,1_synth,yosys -c $(LIB_DIR)/synth.tcl)
	python3 scripts/cell_count.py $@ $(addprefix --liberty ,$(SLOW_LIBS)) | tee $(B)/1_synth.cells.rpt

# Scan flops, floorplan, pins and grid
$(B)/2_1_scan.key: $(B)/1_synth.v $(LIB_DIR)/scan.tcl $(SETUP) FORCE
	$(stage_key)

$(B)/2_1_scan.odb: $(B)/2_1_scan.key
	$(call run,2_1_scan,$(OPENROAD) $(LIB_DIR)/scan.tcl)

$(B)/2_2_floorplan.key: $(B)/2_1_scan.odb $(LIB_DIR)/floorplan.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pin_order.txt \
		$(SETUP) FORCE
	$(stage_key)

$(B)/2_2_floorplan.odb: $(B)/2_2_floorplan.key
	$(call run,2_2_floorplan,$(OPENROAD) $(LIB_DIR)/floorplan.tcl)

# Placement
$(B)/3_1_place_global.key: $(B)/2_2_floorplan.odb $(LIB_DIR)/place_global.tcl $(SDC) $(SETUP) FORCE
	$(stage_key)

$(B)/3_1_place_global.odb: $(B)/3_1_place_global.key
	$(call run,3_1_place_global,$(OPENROAD) $(LIB_DIR)/place_global.tcl)

$(B)/3_2_place_repair.key: $(B)/3_1_place_global.odb $(LIB_DIR)/place_repair.tcl $(LIB_DIR)/scan_chain.tcl $(SDC) $(SETUP) FORCE
	$(stage_key)

$(B)/3_2_place_repair.odb: $(B)/3_2_place_repair.key
	$(call run,3_2_place_repair,$(OPENROAD) $(LIB_DIR)/place_repair.tcl)

$(B)/3_3_place_detail.key: $(B)/3_2_place_repair.odb $(LIB_DIR)/place_detail.tcl $(SETUP) FORCE
	$(stage_key)

$(B)/3_3_place_detail.odb: $(B)/3_3_place_detail.key
	$(call run,3_3_place_detail,$(OPENROAD) $(LIB_DIR)/place_detail.tcl)

# Clock trees and repair
$(B)/4_1_cts_tree.key: $(B)/3_3_place_detail.odb $(LIB_DIR)/cts_tree.tcl $(LIB_DIR)/cts_shift.tcl $(FLOW_DIR)/clock.tcl \
		$(CTS_LEAF_SCRIPT) $(SDC) constraints/shift.sdc $(SETUP) FORCE
	$(stage_key)

# The trees are built and balanced in the functional mode, then balanced again in shift mode. A
# block that sets CTS_LEAF_SCRIPT sizes its leaf buffers for their loads in between.
$(B)/4_1_cts_tree.odb: $(B)/4_1_cts_tree.key
	$(call run,4_1_cts_tree,$(OPENROAD) $(LIB_DIR)/cts_tree.tcl)
	$(if $(CTS_LEAF_SCRIPT),$(call run,4_1_cts_leaves,$(OPENROAD) $(CTS_LEAF_SCRIPT)))
	$(call run,4_1_cts_shift,$(OPENROAD) $(LIB_DIR)/cts_shift.tcl)

# A block that sets CTS_REPAIR_SCRIPT repairs with its own script.
CTS_REPAIR_SCRIPT ?= $(LIB_DIR)/cts.tcl
$(B)/4_1_cts.key: $(B)/4_1_cts_tree.odb $(CTS_REPAIR_SCRIPT) $(FLOW_DIR)/clock.tcl $(SDC) $(SETUP) FORCE
	$(stage_key)

$(B)/4_1_cts.odb: $(B)/4_1_cts.key
	$(call run,4_1_cts,$(OPENROAD) $(CTS_REPAIR_SCRIPT))

# Global routing
$(B)/5_1_route_global.key: $(B)/4_1_cts.odb $(LIB_DIR)/route_global.tcl $(LIB_DIR)/hold_repair.tcl \
		$(FLOW_DIR)/clock.tcl $(SDC) constraints/shift.sdc $(SETUP) FORCE
	$(stage_key)

# Hold is repaired again at the fast corner in both modes and at the slow corner in shift, a session each
$(B)/5_1_route_global.odb: $(B)/5_1_route_global.key
	$(call run,5_1_route_global,$(OPENROAD) $(LIB_DIR)/route_global.tcl)
	$(call run,5_1_hold_func_fast,env MODE=func CORNER=fast $(OPENROAD) $(LIB_DIR)/hold_repair.tcl)
	$(call run,5_1_hold_shift_fast,env MODE=shift CORNER=fast $(OPENROAD) $(LIB_DIR)/hold_repair.tcl)
	$(call run,5_1_hold_shift_slow,env MODE=shift CORNER=slow $(OPENROAD) $(LIB_DIR)/hold_repair.tcl)

# Fill, detailed routing and antenna repair
$(B)/5_2_route_detail.key: $(B)/5_1_route_global.odb $(LIB_DIR)/route_detail.tcl $(SETUP) FORCE
	$(stage_key)

$(B)/5_2_route_detail.odb: $(B)/5_2_route_detail.key
	$(call run,5_2_route_detail,$(OPENROAD) $(LIB_DIR)/route_detail.tcl)

# Hold, setup and electrical ECO on the routed database
# A round extracts the routed database, repairs shift-mode hold at each corner alone, then in the
# functional mode setup at the slow corner alone and hold with the slow and the fast corner
# loaded, slew and capacitance after each. With two corners a divided clock's latency mixes them,
# so the hold paths between clk_core and the divided clocks are left to a last session with the
# fast corner alone. Fill and routing of the touched nets follow. Nets that a session adds have no
# parasitics until the next extraction, so a second round works on the routed first one.
eco_session = env MODE=$(1) CORNERS="$(2)" ELECTRICAL=$(3) ECO_CROSSINGS=$(6) ECO_SETUP=$(7) \
	ECO_SPEF=$(B)/$(8).spef ECO_IN=$(B)/$(4).odb ECO_OUT=$(B)/$(5).odb ECO_REPORT=$(B)/$(5).paths.rpt \
	$(OPENROAD) $(LIB_DIR)/eco_hold.tcl

# $(call eco_round,ROUND,INPUT) takes $(B)/INPUT.odb to $(B)/ROUND.odb
define eco_round
	$(call run,$(1)_extract,env EXTRACT_IN=$(B)/$(2).odb EXTRACT_OUT=$(B)/$(1).spef $(OPENROAD) $(LIB_DIR)/extract.tcl)
	$(call run,$(1)_shift_slow,$(call eco_session,shift,slow,0,$(2),$(1)_shift_slow,1,0,$(1)))
	$(call run,$(1)_shift_typical,$(call eco_session,shift,typical,0,$(1)_shift_slow,$(1)_shift_typical,1,0,$(1)))
	$(call run,$(1)_shift_fast,$(call eco_session,shift,fast,0,$(1)_shift_typical,$(1)_shift_fast,1,0,$(1)))
	$(call run,$(1)_setup,$(call eco_session,func,slow,1,$(1)_shift_fast,$(1)_setup,1,1,$(1)))
	$(call run,$(1)_func,$(call eco_session,func,slow fast,1,$(1)_setup,$(1)_func,0,0,$(1)))
	$(call run,$(1)_fast,$(call eco_session,func,fast,0,$(1)_func,$(1)_fast,1,0,$(1)))
	$(call run,$(1)_route,env ROUTE_IN=$(B)/$(1)_fast.odb ROUTE_OUT=$(B)/$(1).odb ROUTE_REPORT=$(B)/$(1) \
		$(OPENROAD) $(LIB_DIR)/eco_route.tcl)
endef

ECO_INPUTS := $(LIB_DIR)/extract.tcl $(LIB_DIR)/eco_hold.tcl $(LIB_DIR)/eco_route.tcl \
	$(FLOW_DIR)/clock.tcl $(FLOW_DIR)/eco.tcl $(SDC) constraints/shift.sdc $(SETUP)

$(B)/5_3_eco.key: $(B)/5_2_route_detail.odb $(ECO_INPUTS) FORCE
	$(stage_key)

$(B)/5_3_eco.odb: $(B)/5_3_eco.key
	$(call eco_round,5_3_eco,5_2_route_detail)

$(B)/5_4_eco.key: $(B)/5_3_eco.odb $(ECO_INPUTS) FORCE
	$(stage_key)

$(B)/5_4_eco.odb: $(B)/5_4_eco.key
	$(call eco_round,5_4_eco,5_3_eco)

# Final database, netlist and parasitics
# A block with a closing stage after the ECO rounds names it in FINAL_FROM.
FINAL_FROM ?= 5_4_eco
$(B)/6_final.key: $(B)/$(FINAL_FROM).odb $(LIB_DIR)/final.tcl $(SDC) $(SETUP) FORCE
	$(stage_key)

$(B)/6_final.odb: $(B)/6_final.key
	$(call run,6_final,env FINAL_IN=$(B)/$(FINAL_FROM).odb $(OPENROAD) $(LIB_DIR)/final.tcl)

# GDS
# KLayout reads the DEF with a run-time copy of the platform's technology file that names every
# LEF by its absolute path, so the vias are found wherever the DEF lies.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_NAMES := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
GDS_INPUTS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACRO_NAMES),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)
LEF_INPUTS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACRO_NAMES),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)

# $(call stream_gds,FOLDER) streams FOLDER/6_final.def to FOLDER/6_final.gds
define stream_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(1)/klayout.lyt --lef-files $(LEF_INPUTS) --reference-dir $(1) \
		--map-files $(PLATFORM_DIR)/sg13g2.map > $(1)/6_final.gds.log 2>&1
	@echo "$(DESIGN): 6_final.stream in $(1)"
	@SECONDS=0; env GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
		klayout -zz -rd design_name=$(TOP) -rd in_def=$(1)/6_final.def -rd "in_files=$(GDS_INPUTS)" \
		-rd seal_file= -rd layer_map= -rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/klayout.lyt \
		-rm $(FLOW_HOME)/util/def2stream.py > $(1)/6_final.stream.log 2>&1 || \
		{ tail -30 $(1)/6_final.stream.log; echo "$(DESIGN): 6_final.stream failed, see $(1)/6_final.stream.log"; exit 1; }; \
		echo "6_final.stream $$SECONDS s" >> $(1)/runtimes.log
endef

$(B)/6_final.gds: $(B)/6_final.odb
	$(call stream_gds,$(B))

# Timing of a placed stage at the slow corner, in both modes
$(B)/%.timing.key: $(B)/%.odb $(LIB_DIR)/report.tcl $(SDC) constraints/shift.sdc $(SETUP) FORCE
	$(stage_key)

$(B)/%.func.setup.rpt: $(B)/%.timing.key
	$(call run,$*.func.report,env STAGE=$* MODE=func $(OPENROAD) $(LIB_DIR)/report.tcl)
	$(call run,$*.shift.report,env STAGE=$* MODE=shift $(OPENROAD) $(LIB_DIR)/report.tcl)

timing: $(B)/$(STAGE).func.setup.rpt
	python3 scripts/check_timing.py $(B)/$(STAGE).func \
		--log $(B)/$(STAGE).func.report.log --log $(B)/3_1_place_global.log | tee $(B)/$(STAGE).func.timing.txt
	python3 scripts/check_timing.py $(B)/$(STAGE).shift \
		--log $(B)/$(STAGE).shift.report.log | tee $(B)/$(STAGE).shift.timing.txt

# Checks run by CI
# CI takes the flow through legalization, which costs about a minute more than global placement
# and lets the halo check judge legal cell positions.
ci-check: $(B)/$(STAGE).odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $< --flow $(FLOW_DIR) --target 52 --band 3 --ceiling 70 \
		| tee $(B)/$(STAGE).floorplan.txt

ci-flow: timing ci-check

EARLY_OUT ?= $(BUILD)/signoff/early
early: $(B)/$(STAGE).odb
	signoff run signoff/$(DESIGN).toml --early $< --out $(EARLY_OUT)

# Static drop feed points, generated from the floorplan and committed
power-sources: $(B)/2_2_floorplan.odb
	$(OPENROAD_PYTHON) scripts/power_sources.py $< --pitch 200 --out signoff/$(DESIGN).sources.toml

# The project's own checks
# Layout, clock and crossing checks read the final database, SPEF and GDS; the netlist simulations
# read 6_final.v. Each has a self-test that feeds it a damaged input.
include flow/baghlan_bf/resync.mk
include flow/baghlan_bf/power.mk
include flow/baghlan_bf/handshake.mk
include flow/baghlan_bf/sram.mk
include flow/baghlan_bf124/derivative.mk
include flow/baghlan_bf124/sram.mk
include checks/layout.mk
include checks/pins.mk
include checks/netlist.mk
include checks/views.mk

$(B)/6_final.v: $(B)/6_final.odb

project-checks: check-layout check-netlist

check-selftest: check-layout-selftest check-pins-selftest check-netlist-selftest

# Whole sign-off, then the project's own checks
# Release 1.0's database is built first. Its sign-off then runs while the release 1.1 ECO is built
# on it, release 1.1's sign-off while the release 1.2 power ECO is built on release 1.1, and so on
# to release 1.4's SRAM ECO. The project's checks then run on all five databases side by side,
# whatever the verdicts. Release 1.0 fails the divider-phase pairs of pulses, the fault that
# release 1.1 mends, so its database runs the single pulses only. make fails if any of them failed.
# SIGNOFF_FLAGS=--record records the figures in runs/signoff.csv.
SIGNOFF_RUNS := $(DESIGN) $(ECO) $(POWER) $(HANDSHAKE) $(SRAM) project-checks eco-checks power-checks handshake-checks \
	sram-checks

signoff: $(B)/6_final.odb $(B)/6_final.gds
	$(MAKE) -j5 signoff-release-1.0 eco-signoff power-signoff handshake-signoff sram-signoff
	{ $(MAKE) -k -j3 project-checks DIVIDER_CASES=single > $(BUILD)/signoff/project-checks.log 2>&1; \
		echo $$? > $(BUILD)/signoff/project-checks.status; } & \
	{ $(MAKE) -k eco-checks > $(BUILD)/signoff/eco-checks.log 2>&1; echo $$? > $(BUILD)/signoff/eco-checks.status; } & \
	{ $(MAKE) -k power-checks > $(BUILD)/signoff/power-checks.log 2>&1; echo $$? > $(BUILD)/signoff/power-checks.status; } & \
	{ $(MAKE) -k handshake-checks > $(BUILD)/signoff/handshake-checks.log 2>&1; echo $$? > $(BUILD)/signoff/handshake-checks.status; } & \
	{ $(MAKE) -k sram-checks > $(BUILD)/signoff/sram-checks.log 2>&1; echo $$? > $(BUILD)/signoff/sram-checks.status; } & \
	wait; cat $(BUILD)/signoff/project-checks.log $(BUILD)/signoff/eco-checks.log $(BUILD)/signoff/power-checks.log \
		$(BUILD)/signoff/handshake-checks.log $(BUILD)/signoff/sram-checks.log
	@for run in $(SIGNOFF_RUNS); do echo "$$run: exit $$(cat $(BUILD)/signoff/$$run.status)"; done
	@exit $$(cat $(foreach run,$(SIGNOFF_RUNS),$(BUILD)/signoff/$(run).status) | sort -n | tail -1)

.PHONY: signoff-release-1.0
signoff-release-1.0: $(B)/6_final.odb $(B)/6_final.gds
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN); echo $$? > $(BUILD)/signoff/$(DESIGN).status

# Reference model, vectors and bench
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

cases:
	python3 model/generate_cases.py

bench:
	tb/run_bench.sh $(BUILD)/bench

# Sign-off of the sources: lock, design.json, every bench run, coverage and the mutants
function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Everything a landing must pass
# The release 1.1 sources get their bench through signoff beside release 1.0's bench, mutants and
# coverage. The derivative's bench, flow through detailed placement and early sign-off run beside
# the 1.x part, with their own log, and either part failing fails the target.
.PHONY: ci-release ci-derivative
ci:
	@mkdir -p $(BUILD)
	@{ $(MAKE) ci-derivative > $(BUILD)/ci-derivative.log 2>&1; echo $$? > $(BUILD)/ci-derivative.status; } & \
		$(MAKE) ci-release; status=$$?; wait; \
		cat $(BUILD)/ci-derivative.log; echo "ci-release: exit $$status"; echo "ci-derivative: exit $$(cat $(BUILD)/ci-derivative.status)"; \
		test $$status -eq 0 && test "$$(cat $(BUILD)/ci-derivative.status)" = 0

ci-release: model-test function eco-function handshake-function handshake-probes bench ci-flow early check-layout-selftest check-pins-selftest

ci-derivative: d124-bench d124-handshake-probes d124-ci-flow d124-early

# Placement picture
picture: $(B)/$(STAGE).png

$(B)/%.png: $(B)/%.odb $(LIB_DIR)/picture.tcl
	$(call run,$*.picture,env STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) $(LIB_DIR)/picture.tcl)

clean:
	rm -rf $(B)
