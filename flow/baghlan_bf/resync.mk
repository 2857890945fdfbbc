# Release 1.1: the resynchronization ECO on release 1.0's final database, included by the Makefile
# The patches in eco/ go to a copy of rtl/ and tb/ under the ECO's build folder, and release 1.0's
# sources and flow stay as they are, so make final still builds the start database.

ECO := baghlan_bf_resync
E := $(BUILD)/$(ECO)
ECO_RTL_FILES := $(patsubst rtl/%,$(E)/rtl/%,$(filter rtl/%,$(RTL_FILES)))
ECO_PATCHES := eco/resync_rtl.patch eco/resync_bench.patch

.PHONY: eco-sources eco-synth eco-resync eco-final eco-function eco-checks eco-signoff

# $(call eco_run,NAME,COMMAND) logs to the ECO's folder
define eco_run
	@echo "$(ECO): $(1)"
	@SECONDS=0; $(2) > $(E)/$(1).log 2>&1 || { tail -30 $(E)/$(1).log; echo "$(ECO): $(1) failed, see $(E)/$(1).log"; exit 1; }; \
		echo "$(1) $$SECONDS s" >> $(E)/runtimes.log
endef

# Patched copy of the sources
$(E)/sources.key: $(wildcard rtl/*.sv) $(wildcard tb/*) $(ECO_PATCHES) FORCE
	$(stage_key)

$(E)/sources.done: $(E)/sources.key
	rm -rf $(E)/rtl $(E)/tb
	cp -r rtl tb $(E)/
	patch -s -p1 -d $(E) < eco/resync_rtl.patch
	patch -s -p1 -d $(E) < eco/resync_bench.patch
	touch $@

$(ECO_RTL_FILES) $(E)/tb/baghlan_bf_tb.sv: $(E)/sources.done

eco-sources: $(E)/sources.done

# Synthesis of the patched copy with release 1.0's script, for equivalence with the changed RTL
$(E)/1_synth.key: $(ECO_RTL_FILES) $(LIB_DIR)/synth.tcl $(FLOW_DIR)/setup.tcl scripts/cell_count.py FORCE
	$(stage_key)

$(E)/1_synth.v: $(E)/1_synth.key
	$(call eco_run,1_synth,env BUILD_DIR=$(E) RTL_FILES="$(ECO_RTL_FILES)" yosys -c $(LIB_DIR)/synth.tcl)
	python3 scripts/cell_count.py $@ $(addprefix --liberty ,$(SLOW_LIBS)) > $(E)/1_synth.cells.rpt

eco-synth: $(E)/1_synth.v

# Logic edit and dead clock buffers on the start database, then fill and routing of the touched nets
$(E)/7_1_resync_edit.key: $(B)/6_final.odb $(FLOW_DIR)/eco_resync.tcl $(SETUP) FORCE
	$(stage_key)

$(E)/7_1_resync_edit.odb: $(E)/7_1_resync_edit.key
	$(call eco_run,7_1_resync_edit,env BUILD_DIR=$(E) ECO_IN=$(B)/6_final.odb ECO_OUT=$@ \
		$(OPENROAD) $(FLOW_DIR)/eco_resync.tcl)

$(E)/7_2_resync_route.key: $(E)/7_1_resync_edit.odb $(LIB_DIR)/eco_route.tcl $(SETUP) FORCE
	$(stage_key)

$(E)/7_2_resync_route.odb: $(E)/7_2_resync_route.key
	$(call eco_run,7_2_resync_route,env BUILD_DIR=$(E) ROUTE_IN=$(E)/7_1_resync_edit.odb ROUTE_OUT=$@ ROUTE_REPORT=$(E)/7_2_resync_route \
		$(OPENROAD) $(LIB_DIR)/eco_route.tcl)

# Timing on sign-off's parasitics
# signoff extracts the routed ECO at its three corners, and a session for each mode and corner
# reports the slack and mends any hold miss with a delay cell. Fill and routing follow only if a
# session took the fill out.
ECO_TIMING_SESSIONS := func.slow func.typical func.fast shift.slow shift.typical shift.fast
ECO_SPEF_NAMES := slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C
ECO_PARASITICS := $(BUILD)/signoff/$(ECO)_parasitics

$(E)/7_3_resync_timing.key: $(E)/7_2_resync_route.odb $(FLOW_DIR)/eco_resync_timing.tcl $(FLOW_DIR)/eco.tcl \
		$(SDC) constraints/shift.sdc $(SETUP) signoff/$(ECO).toml FORCE
	$(stage_key)

$(E)/7_3_resync_timing.odb: $(E)/7_3_resync_timing.key | $(E)/sources.done
	signoff run signoff/$(ECO).toml --only parasitics -D odb_stage=7_2_resync_route --out $(ECO_PARASITICS) \
		> $(E)/7_3_resync_parasitics.log 2>&1 || { tail -5 $(E)/7_3_resync_parasitics.log; exit 1; }
	cp $(E)/7_2_resync_route.odb $(E)/7_3_resync_timing.in.odb
	@for session in $(ECO_TIMING_SESSIONS); do \
		mode=$${session%.*}; corner=$${session#*.}; \
		spef=$$(for pair in $(ECO_SPEF_NAMES); do test $${pair%%:*} = $$corner && echo $${pair#*:}; done); \
		echo "$(ECO): 7_3_resync_timing $$mode $$corner"; \
		env BUILD_DIR=$(E) MODE=$$mode CORNER=$$corner ECO_IN=$(E)/7_3_resync_timing.in.odb ECO_OUT=$(E)/7_3_resync_timing.out.odb \
			ECO_SPEF=$(ECO_PARASITICS)/parasitics/$$spef.spef $(OPENROAD) $(FLOW_DIR)/eco_resync_timing.tcl \
			> $(E)/7_3_resync_timing.$$session.log 2>&1 || { tail -20 $(E)/7_3_resync_timing.$$session.log; exit 1; }; \
		mv $(E)/7_3_resync_timing.out.odb $(E)/7_3_resync_timing.in.odb; \
	done
	@if grep -q 'fill removed, route again' $(E)/7_3_resync_timing.*.log; then \
		echo "$(ECO): 7_3_resync_timing route"; \
		env BUILD_DIR=$(E) ROUTE_IN=$(E)/7_3_resync_timing.in.odb ROUTE_OUT=$@ ROUTE_REPORT=$(E)/7_3_resync_timing \
			$(OPENROAD) $(LIB_DIR)/eco_route.tcl > $(E)/7_3_resync_route.log 2>&1 || { tail -20 $(E)/7_3_resync_route.log; exit 1; }; \
	else \
		cp $(E)/7_2_resync_route.odb $@; \
	fi
	rm -f $(E)/7_3_resync_timing.in.odb

# Final database, netlist, DEF, parasitics and GDS of release 1.1
$(E)/6_final.key: $(E)/7_3_resync_timing.odb $(LIB_DIR)/final.tcl $(SDC) $(SETUP) FORCE
	$(stage_key)

$(E)/6_final.odb: $(E)/6_final.key
	$(call eco_run,6_final,env BUILD_DIR=$(E) FINAL_IN=$(E)/7_3_resync_timing.odb $(OPENROAD) $(LIB_DIR)/final.tcl)

$(E)/6_final.v $(E)/6_final.spef $(E)/6_final.def: $(E)/6_final.odb

$(E)/6_final.gds: $(E)/6_final.odb
	$(call stream_gds,$(E))

eco-final: $(E)/6_final.odb $(E)/6_final.gds $(E)/netlist_diff.txt

# Bench of the patched sources: every run of the ECO's design file through signoff
eco-function: $(E)/sources.done
	signoff run signoff/$(ECO).toml --only lock,design,bench --out $(BUILD)/signoff/$(ECO)_function

# Sign-off of release 1.1 and the project's checks on its database
eco-signoff: $(E)/sources.done $(E)/1_synth.v $(E)/6_final.odb $(E)/6_final.gds $(E)/netlist_diff.txt
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(ECO).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(ECO); echo $$? > $(BUILD)/signoff/$(ECO).status

eco-checks: $(E)/6_final.odb $(E)/6_final.gds $(E)/netlist_diff.txt
	$(MAKE) -k -j3 project-checks LAYOUT_DIR=$(E) LAYOUT_OUT=$(BUILD)/checks_resync NETLIST=$(E)/6_final.v \
		NETLIST_CHECKS=$(BUILD)/checks_resync DIVIDER_ODB=$(E)/6_final.odb DIVIDER_SPEF=$(E)/6_final.spef \
		DIVIDER_CASES=all

# Netlist difference of the ECO, for its run record
$(E)/netlist_diff.txt: $(B)/6_final.v $(E)/6_final.v scripts/netlist_diff.py
	python3 scripts/netlist_diff.py $(B)/6_final.v $(E)/6_final.v > $@
