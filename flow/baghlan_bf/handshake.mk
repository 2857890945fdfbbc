# Release 1.3: the register handshake ECO on release 1.2's final database, included by the Makefile
# The patches in eco/ go to a copy of rtl/ and tb/ under the ECO's build folder, on top of release
# 1.1's, and releases 1.0 to 1.2 keep their sources, flow and databases.

HANDSHAKE := baghlan_bf_handshake
H := $(BUILD)/$(HANDSHAKE)
HANDSHAKE_RTL_FILES := $(patsubst rtl/%,$(H)/rtl/%,$(filter rtl/%,$(RTL_FILES)))
HANDSHAKE_RTL_PATCHES := eco/resync_rtl.patch eco/handshake_rtl.patch
HANDSHAKE_BENCH_PATCHES := eco/resync_bench.patch eco/handshake_bench.patch
HANDSHAKE_SESSIONS := func.slow func.typical func.fast shift.slow shift.typical shift.fast
HANDSHAKE_SPEF_NAMES := slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C
HANDSHAKE_PARASITICS := $(BUILD)/signoff/$(HANDSHAKE)_parasitics

.PHONY: handshake-sources handshake-synth handshake-final handshake-function handshake-probes handshake-checks handshake-signoff

# $(call handshake_run,NAME,COMMAND) logs to the ECO's folder
define handshake_run
	@echo "$(HANDSHAKE): $(1)"
	@SECONDS=0; $(2) > $(H)/$(1).log 2>&1 || { tail -30 $(H)/$(1).log; echo "$(HANDSHAKE): $(1) failed, see $(H)/$(1).log"; exit 1; }; \
		echo "$(1) $$SECONDS s" >> $(H)/runtimes.log
endef

# Patched copy of the sources
$(H)/sources.key: $(wildcard rtl/*.sv) $(wildcard tb/*) $(HANDSHAKE_RTL_PATCHES) $(HANDSHAKE_BENCH_PATCHES) FORCE
	$(stage_key)

$(H)/sources.done: $(H)/sources.key
	rm -rf $(H)/rtl $(H)/tb
	cp -r rtl tb $(H)/
	for patch in $(HANDSHAKE_RTL_PATCHES) $(HANDSHAKE_BENCH_PATCHES); do patch -s -p1 -d $(H) < $$patch || exit 1; done
	touch $@

$(HANDSHAKE_RTL_FILES) $(H)/tb/baghlan_bf_tb.sv: $(H)/sources.done

handshake-sources: $(H)/sources.done

# Synthesis of the patched copy with release 1.0's script, for equivalence with the changed RTL
$(H)/1_synth.key: $(HANDSHAKE_RTL_FILES) $(LIB_DIR)/synth.tcl $(FLOW_DIR)/setup.tcl scripts/cell_count.py FORCE
	$(stage_key)

$(H)/1_synth.v: $(H)/1_synth.key
	$(call handshake_run,1_synth,env BUILD_DIR=$(H) RTL_FILES="$(HANDSHAKE_RTL_FILES)" yosys -c $(LIB_DIR)/synth.tcl)
	python3 scripts/cell_count.py $@ $(addprefix --liberty ,$(SLOW_LIBS)) > $(H)/1_synth.cells.rpt

handshake-synth: $(H)/1_synth.v

# Bench of the patched sources: every run of the ECO's design file through signoff
handshake-function: $(H)/sources.done
	signoff run signoff/$(HANDSHAKE).toml --only lock,design,bench --out $(BUILD)/signoff/$(HANDSHAKE)_function

# Bench with probes
# The design file's runs again, with the probes whose assertions on the held access and the read
# data sign-off's bench leaves out. tb/run_bench.sh reads the design.json above its own folder, so
# its patched copy runs on one written there that names the copied sources.
$(H)/design.json: designs/$(HANDSHAKE).json $(H)/sources.done
	sed 's#"build/$(HANDSHAKE)/#"#' $< > $@
	ln -sfn $(CURDIR)/tests $(H)/tests

handshake-probes: $(H)/design.json
	$(H)/tb/run_bench.sh $(H)/probes

# Logic edit on the start database, then fill and routing of the touched nets
$(H)/9_1_handshake_edit.key: $(W)/6_final.odb $(FLOW_DIR)/eco_handshake.tcl $(SETUP) FORCE
	$(stage_key)

$(H)/9_1_handshake_edit.odb: $(H)/9_1_handshake_edit.key
	$(call handshake_run,9_1_handshake_edit,env BUILD_DIR=$(H) ECO_IN=$(W)/6_final.odb ECO_OUT=$@ \
		$(OPENROAD) $(FLOW_DIR)/eco_handshake.tcl)

$(H)/9_2_handshake_route.key: $(H)/9_1_handshake_edit.odb $(LIB_DIR)/eco_route.tcl $(SETUP) FORCE
	$(stage_key)

$(H)/9_2_handshake_route.odb: $(H)/9_2_handshake_route.key
	$(call handshake_run,9_2_handshake_route,env BUILD_DIR=$(H) ROUTE_IN=$(H)/9_1_handshake_edit.odb ROUTE_OUT=$@ \
		ROUTE_REPORT=$(H)/9_2_handshake_route $(OPENROAD) $(LIB_DIR)/eco_route.tcl)

# Timing on sign-off's parasitics
# signoff extracts the routed ECO at its three corners, and a session for each mode and corner
# reports the slack and mends any hold below the floor with a delay cell. Fill and routing follow
# only if a session took the fill out.
$(H)/9_3_handshake_timing.key: $(H)/9_2_handshake_route.odb $(FLOW_DIR)/eco_handshake_timing.tcl $(FLOW_DIR)/eco.tcl \
		$(LIB_DIR)/eco_route.tcl $(SDC) constraints/shift.sdc $(SETUP) signoff/$(HANDSHAKE).toml FORCE
	$(stage_key)

$(H)/9_3_handshake_timing.odb: $(H)/9_3_handshake_timing.key | $(H)/sources.done
	signoff run signoff/$(HANDSHAKE).toml --only parasitics -D odb_stage=9_2_handshake_route --out $(HANDSHAKE_PARASITICS) \
		> $(H)/9_3_handshake_parasitics.log 2>&1 || { tail -5 $(H)/9_3_handshake_parasitics.log; exit 1; }
	cp $(H)/9_2_handshake_route.odb $(H)/9_3_handshake_timing.in.odb
	@for session in $(HANDSHAKE_SESSIONS); do \
		mode=$${session%.*}; corner=$${session#*.}; \
		spef=$$(for pair in $(HANDSHAKE_SPEF_NAMES); do test $${pair%%:*} = $$corner && echo $${pair#*:}; done); \
		echo "$(HANDSHAKE): 9_3_handshake_timing $$mode $$corner"; \
		env BUILD_DIR=$(H) MODE=$$mode CORNER=$$corner ECO_IN=$(H)/9_3_handshake_timing.in.odb ECO_OUT=$(H)/9_3_handshake_timing.out.odb \
			ECO_SPEF=$(HANDSHAKE_PARASITICS)/parasitics/$$spef.spef $(OPENROAD) $(FLOW_DIR)/eco_handshake_timing.tcl \
			> $(H)/9_3_handshake_timing.$$session.log 2>&1 || { tail -20 $(H)/9_3_handshake_timing.$$session.log; exit 1; }; \
		mv $(H)/9_3_handshake_timing.out.odb $(H)/9_3_handshake_timing.in.odb; \
	done
	@if grep -q 'fill removed, route again' $(H)/9_3_handshake_timing.*.log; then \
		echo "$(HANDSHAKE): 9_3_handshake_timing route"; \
		env BUILD_DIR=$(H) ROUTE_IN=$(H)/9_3_handshake_timing.in.odb ROUTE_OUT=$@ ROUTE_REPORT=$(H)/9_3_handshake_timing \
			$(OPENROAD) $(LIB_DIR)/eco_route.tcl > $(H)/9_3_handshake_route.log 2>&1 || { tail -20 $(H)/9_3_handshake_route.log; exit 1; }; \
	else \
		cp $(H)/9_2_handshake_route.odb $@; \
	fi
	rm -f $(H)/9_3_handshake_timing.in.odb

# Final database, netlist, DEF, parasitics and GDS of release 1.3
$(H)/6_final.key: $(H)/9_3_handshake_timing.odb $(LIB_DIR)/final.tcl $(SDC) $(SETUP) FORCE
	$(stage_key)

$(H)/6_final.odb: $(H)/6_final.key
	$(call handshake_run,6_final,env BUILD_DIR=$(H) FINAL_IN=$(H)/9_3_handshake_timing.odb $(OPENROAD) $(LIB_DIR)/final.tcl)

$(H)/6_final.v $(H)/6_final.spef $(H)/6_final.def: $(H)/6_final.odb

$(H)/6_final.gds: $(H)/6_final.odb
	$(call stream_gds,$(H))

handshake-final: $(H)/6_final.odb $(H)/6_final.gds $(H)/netlist_diff.txt

# Sign-off of release 1.3 and the project's checks on its database
handshake-signoff: $(H)/sources.done $(H)/1_synth.v $(H)/6_final.odb $(H)/6_final.gds $(H)/netlist_diff.txt
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(HANDSHAKE).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(HANDSHAKE); echo $$? > $(BUILD)/signoff/$(HANDSHAKE).status

handshake-checks: $(H)/6_final.odb $(H)/6_final.gds $(H)/netlist_diff.txt
	$(MAKE) -k -j3 project-checks LAYOUT_DIR=$(H) LAYOUT_OUT=$(BUILD)/checks_handshake NETLIST=$(H)/6_final.v \
		NETLIST_CHECKS=$(BUILD)/checks_handshake DIVIDER_ODB=$(H)/6_final.odb DIVIDER_SPEF=$(H)/6_final.spef \
		DIVIDER_CASES=all

# Netlist difference of the ECO, for its run record
$(H)/netlist_diff.txt: $(W)/6_final.v $(H)/6_final.v scripts/netlist_diff.py
	python3 scripts/netlist_diff.py $(W)/6_final.v $(H)/6_final.v > $@
