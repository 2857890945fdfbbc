# Release 1.2: the power ECO on release 1.1's final database, included by the Makefile
# Release 1.1's sources stand unchanged, so the ECO needs no patch and no synthesis of its own.

POWER := baghlan_bf_power
W := $(BUILD)/$(POWER)
POWER_SESSIONS := func.slow func.typical func.fast shift.slow shift.typical shift.fast
POWER_SPEF_NAMES := slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C
POWER_START_PARASITICS := $(BUILD)/signoff/$(POWER)_start_parasitics
POWER_PARASITICS := $(BUILD)/signoff/$(POWER)_parasitics
POWER_THREADS := $(if $(filter 1 2,$(THREADS)),1,2)

.PHONY: power-final power-signoff power-checks power-breakdown

# $(call power_run,NAME,COMMAND) logs to the ECO's folder
define power_run
	@echo "$(POWER): $(1)"
	@SECONDS=0; $(2) > $(W)/$(1).log 2>&1 || { tail -30 $(W)/$(1).log; echo "$(POWER): $(1) failed, see $(W)/$(1).log"; exit 1; }; \
		echo "$(1) $$SECONDS s" >> $(W)/runtimes.log
endef

# $(call power_sessions,SCRIPT,IN,SESSIONS,SPEF,NAME) runs SCRIPT side by side for each MODE.CORNER of
# SESSIONS on IN, with the parasitics SPEF, in which % stands for the kit's name of the corner. Each
# session writes $(W)/NAME.MODE.CORNER.* beside its log.
define power_sessions
	@for session in $(3); do \
		mode=$${session%.*}; corner=$${session#*.}; \
		spef=$$(for pair in $(POWER_SPEF_NAMES); do test $${pair%%:*} = $$corner && echo $${pair#*:}; done); \
		env BUILD_DIR=$(W) THREADS=$(POWER_THREADS) MODE=$$mode CORNER=$$corner ECO_IN=$(2) \
			ECO_SPEF=$(subst %,$$spef,$(4)) PROBE_OUT=$(W)/$(5).$$session.tsv \
			$(OPENROAD) $(1) > $(W)/$(5).$$session.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then grep -l -E '^Error|^\[ERROR' $(W)/$(5).*.log; echo "$(POWER): $(5) failed"; exit 1; fi
endef

# Start: release 1.1's final database and sign-off's parasitics of it
$(W)/8_0_start.key: $(E)/6_final.odb signoff/$(POWER).toml FORCE
	$(stage_key)

$(W)/8_0_start.odb: $(W)/8_0_start.key
	cp $(E)/6_final.odb $@
	signoff run signoff/$(POWER).toml --only parasitics -D odb_stage=8_0_start --out $(POWER_START_PARASITICS) \
		> $(W)/8_0_start_parasitics.log 2>&1 || { tail -5 $(W)/8_0_start_parasitics.log; rm -f $@; exit 1; }

# Leaf sizes
# Every mode and corner is probed side by side, and the selection reads all six tables.
$(W)/8_1_power_leaves.key: $(W)/8_0_start.odb $(E)/6_final.spef $(FLOW_DIR)/eco_power_probe.tcl $(FLOW_DIR)/eco_power_select.py \
		$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/power.tcl $(FLOW_DIR)/power.mk $(SDC) constraints/shift.sdc $(SETUP) FORCE
	$(stage_key)

$(W)/8_1_power_leaves.txt: $(W)/8_1_power_leaves.key
	@echo "$(POWER): 8_1_power_probe"
	$(call power_sessions,$(FLOW_DIR)/eco_power_probe.tcl,$(W)/8_0_start.odb,$(POWER_SESSIONS),$(POWER_START_PARASITICS)/parasitics/%.spef,8_1_power_probe)
	$(call power_sessions,$(FLOW_DIR)/eco_power_probe.tcl,$(W)/8_0_start.odb,func.slow shift.slow,$(E)/6_final.spef,8_1_power_probe_nominal)
	python3 $(FLOW_DIR)/eco_power_select.py $(foreach session,$(POWER_SESSIONS),$(W)/8_1_power_probe.$(session).tsv) \
		$(W)/8_1_power_probe_nominal.func.slow.tsv $(W)/8_1_power_probe_nominal.shift.slow.tsv \
		--sizes $(POWER_LEAF_SIZES) --setup-floor $(POWER_SETUP_FLOOR) --hold-floor $(POWER_HOLD_FLOOR) \
		--skew-margin $(POWER_SKEW_MARGIN) --min-margin $(POWER_MIN_MARGIN) --out $@ | tee $(W)/8_1_power_leaves.rpt

# Selection floors
# Release 1.1 signed off at +0.317 ns of setup and +0.009 ns of hold. A sink's own slack must stay
# 30 ps and 20 ps above those after its leaf shrinks, which leaves room for the routed wires and
# for the earlier clock of the siblings on an unloaded parent net (7 ps at most in the probe). The
# project's clock check reads the flow's nominal extraction, where the first attempt's tree came out
# 8 ps later at its latest sink and 6 ps earlier at its earliest, so the slow corner is probed on
# both extractions. No sink may end within 25 ps of the tree's latest, and a net that drives a sink
# within 25 ps of the tree's earliest keeps its leaves' size.
POWER_LEAF_SIZES := sg13g2_buf_2 sg13g2_buf_4
POWER_SETUP_FLOOR := 0.347
POWER_HOLD_FLOOR := 0.029
POWER_SKEW_MARGIN := 0.025
POWER_MIN_MARGIN := 0.025

# Resize, then fill and route the touched nets
$(W)/8_2_power_edit.key: $(W)/8_1_power_leaves.txt $(W)/8_0_start.odb $(FLOW_DIR)/eco_power.tcl $(FLOW_DIR)/power.tcl \
		$(SETUP) FORCE
	$(stage_key)

$(W)/8_2_power_edit.odb: $(W)/8_2_power_edit.key
	$(call power_run,8_2_power_edit,env BUILD_DIR=$(W) FLOW_DIR=$(FLOW_DIR) ECO_IN=$(W)/8_0_start.odb ECO_LIST=$(W)/8_1_power_leaves.txt \
		ECO_OUT=$@ $(OPENROAD) $(FLOW_DIR)/eco_power.tcl)

$(W)/8_3_power_route.key: $(W)/8_2_power_edit.odb $(FLOW_DIR)/eco_power_route.tcl $(SETUP) FORCE
	$(stage_key)

$(W)/8_3_power_route.odb: $(W)/8_3_power_route.key
	$(call power_run,8_3_power_route,env BUILD_DIR=$(W) ROUTE_IN=$(W)/8_2_power_edit.odb ROUTE_OUT=$@ \
		ROUTE_REPORT=$(W)/8_3_power_route $(OPENROAD) $(FLOW_DIR)/eco_power_route.tcl)

# Timing on sign-off's parasitics, a session for each mode and corner, each on the last one's
# database. Fill and routing follow only if a session took the fill out.
$(W)/8_4_power_timing.key: $(W)/8_3_power_route.odb $(FLOW_DIR)/eco_power_timing.tcl $(FLOW_DIR)/eco_power_route.tcl \
		$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/power.tcl \
		$(SDC) constraints/shift.sdc $(SETUP) signoff/$(POWER).toml FORCE
	$(stage_key)

$(W)/8_4_power_timing.odb: $(W)/8_4_power_timing.key
	signoff run signoff/$(POWER).toml --only parasitics -D odb_stage=8_3_power_route --out $(POWER_PARASITICS) \
		> $(W)/8_4_power_parasitics.log 2>&1 || { tail -5 $(W)/8_4_power_parasitics.log; exit 1; }
	cp $(W)/8_3_power_route.odb $(W)/8_4_power_timing.in.odb
	@for session in $(POWER_SESSIONS); do \
		mode=$${session%.*}; corner=$${session#*.}; \
		spef=$$(for pair in $(POWER_SPEF_NAMES); do test $${pair%%:*} = $$corner && echo $${pair#*:}; done); \
		echo "$(POWER): 8_4_power_timing $$mode $$corner"; \
		env BUILD_DIR=$(W) MODE=$$mode CORNER=$$corner ECO_IN=$(W)/8_4_power_timing.in.odb ECO_OUT=$(W)/8_4_power_timing.out.odb \
			ECO_SPEF=$(POWER_PARASITICS)/parasitics/$$spef.spef $(OPENROAD) $(FLOW_DIR)/eco_power_timing.tcl \
			> $(W)/8_4_power_timing.$$session.log 2>&1 || { tail -20 $(W)/8_4_power_timing.$$session.log; exit 1; }; \
		mv $(W)/8_4_power_timing.out.odb $(W)/8_4_power_timing.in.odb; \
	done
	@if grep -q 'fill removed, route again' $(W)/8_4_power_timing.*.log; then \
		echo "$(POWER): 8_4_power_timing route"; \
		env BUILD_DIR=$(W) ROUTE_IN=$(W)/8_4_power_timing.in.odb ROUTE_OUT=$@ ROUTE_REPORT=$(W)/8_4_power_timing \
			$(OPENROAD) $(FLOW_DIR)/eco_power_route.tcl > $(W)/8_4_power_route.log 2>&1 || { tail -20 $(W)/8_4_power_route.log; exit 1; }; \
	else \
		cp $(W)/8_3_power_route.odb $@; \
	fi
	rm -f $(W)/8_4_power_timing.in.odb

# Final database, netlist, DEF, parasitics and GDS of release 1.2
$(W)/6_final.key: $(W)/8_4_power_timing.odb $(LIB_DIR)/final.tcl $(SDC) $(SETUP) FORCE
	$(stage_key)

$(W)/6_final.odb: $(W)/6_final.key
	$(call power_run,6_final,env BUILD_DIR=$(W) FINAL_IN=$(W)/8_4_power_timing.odb $(OPENROAD) $(LIB_DIR)/final.tcl)

$(W)/6_final.v $(W)/6_final.spef $(W)/6_final.def: $(W)/6_final.odb

$(W)/6_final.gds: $(W)/6_final.odb
	$(call stream_gds,$(W))

# Netlist difference against release 1.1, for the run record
$(W)/netlist_diff.txt: $(E)/6_final.v $(W)/6_final.v scripts/netlist_diff.py
	python3 scripts/netlist_diff.py $(E)/6_final.v $(W)/6_final.v > $@

power-final: $(W)/6_final.odb $(W)/6_final.gds $(W)/netlist_diff.txt

# Sign-off of release 1.2 and the project's checks on its database
power-signoff: $(E)/sources.done $(E)/1_synth.v $(W)/6_final.odb $(W)/6_final.gds $(W)/netlist_diff.txt
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(POWER).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(POWER); echo $$? > $(BUILD)/signoff/$(POWER).status

power-checks: $(W)/6_final.odb $(W)/6_final.gds $(W)/netlist_diff.txt
	$(MAKE) -k -j3 project-checks LAYOUT_DIR=$(W) LAYOUT_OUT=$(BUILD)/checks_power NETLIST=$(W)/6_final.v \
		NETLIST_CHECKS=$(BUILD)/checks_power DIVIDER_ODB=$(W)/6_final.odb DIVIDER_SPEF=$(W)/6_final.spef \
		DIVIDER_CASES=all

# Power breakdown of a signed-off database, with its sign-off run's workload activity and
# parasitics: BREAKDOWN_OF=baghlan_bf_resync (the default) for release 1.1, baghlan_bf_power for 1.2
BREAKDOWN_OF ?= $(ECO)
BREAKDOWN_DIR = $(BUILD)/$(BREAKDOWN_OF)/breakdown
BREAKDOWN_SIGNOFF = $(BUILD)/signoff/$(BREAKDOWN_OF)
breakdown_session = env BUILD_DIR=$(BUILD)/$(BREAKDOWN_OF) THREADS=$(POWER_THREADS) SESSION=$(1) MODE=$(2) \
	ODB=$(BUILD)/$(BREAKDOWN_OF)/6_final.odb SPEF=$(BREAKDOWN_SIGNOFF)/parasitics/$(3).spef \
	ACTIVITY=$(BREAKDOWN_SIGNOFF)/activity/activity.tcl OUT=$(BREAKDOWN_DIR)/$(2).tsv \
	$(OPENROAD) scripts/power_breakdown.tcl > $(BREAKDOWN_DIR)/$(2).log 2>&1

power-breakdown: scripts/power_breakdown.tcl scripts/power_breakdown.py
	@test -f $(BREAKDOWN_SIGNOFF)/activity/activity.tcl || { echo "power-breakdown: no sign-off activity in $(BREAKDOWN_SIGNOFF)"; exit 1; }
	@mkdir -p $(BREAKDOWN_DIR)
	$(call breakdown_session,power,power,typ_1p20V_25C) & \
	$(call breakdown_session,slack,func,slow_1p08V_125C) & \
	$(call breakdown_session,slack,shift,slow_1p08V_125C) & \
	status=0; for job in 1 2 3; do wait -n || status=1; done; exit $$status
	python3 scripts/power_breakdown.py --power $(BREAKDOWN_DIR)/power.tsv \
		--slack func=$(BREAKDOWN_DIR)/func.tsv shift=$(BREAKDOWN_DIR)/shift.tsv \
		--liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib > $(BREAKDOWN_DIR)/breakdown.txt
	@grep -A8 '^Group' $(BREAKDOWN_DIR)/power.log
	@head -16 $(BREAKDOWN_DIR)/breakdown.txt
