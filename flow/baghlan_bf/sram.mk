# Release 1.4: the SRAM spacing and antenna ECO on release 1.3's final database, included by the
# Makefile. The RTL is release 1.3's, so the ECO reads that release's patched copy and synthesis.

SRAM := baghlan_bf_sram
S := $(BUILD)/$(SRAM)
SRAM_SESSIONS := func.slow func.typical func.fast shift.slow shift.typical shift.fast
SRAM_PARASITICS := $(BUILD)/signoff/$(SRAM)_parasitics

.PHONY: sram-final sram-checks sram-signoff

# $(call sram_run,NAME,COMMAND) logs to the ECO's folder
define sram_run
	@echo "$(SRAM): $(1)"
	@SECONDS=0; $(2) > $(S)/$(1).log 2>&1 || { tail -30 $(S)/$(1).log; echo "$(SRAM): $(1) failed, see $(S)/$(1).log"; exit 1; }; \
		echo "$(1) $$SECONDS s" >> $(S)/runtimes.log
endef

# Macro move and diodes on the start database, then fill and routing of the touched nets
$(S)/9_1_sram_edit.key: $(H)/6_final.odb $(FLOW_DIR)/eco_sram.tcl $(FLOW_DIR)/eco_sram_nets.py $(SETUP) FORCE
	$(stage_key)

$(S)/9_1_sram_edit.odb: $(S)/9_1_sram_edit.key
	$(call sram_run,9_1_sram_edit,env BUILD_DIR=$(S) ECO_IN=$(H)/6_final.odb ECO_OUT=$@ \
		$(OPENROAD) $(FLOW_DIR)/eco_sram.tcl)

$(S)/9_2_sram_route.key: $(S)/9_1_sram_edit.odb $(LIB_DIR)/eco_route.tcl $(SETUP) FORCE
	$(stage_key)

$(S)/9_2_sram_route.odb: $(S)/9_2_sram_route.key
	$(call sram_run,9_2_sram_route,env BUILD_DIR=$(S) ROUTE_IN=$(S)/9_1_sram_edit.odb ROUTE_OUT=$@ \
		ROUTE_REPORT=$(S)/9_2_sram_route $(OPENROAD) $(LIB_DIR)/eco_route.tcl)

# Timing on sign-off's parasitics, in two rounds
# signoff extracts a round's input at its three corners, and a session for each mode and corner
# reads it. The first round buffers the SRAM pins that the diodes' wires pushed over their margined
# slew or capacitance, in the functional mode at the slow corner. The second round reads the first
# one's routed result in every mode and corner and mends any hold below the floor with a delay cell.
# Fill and routing follow a round only if one of its sessions took the fill out.
# $(call sram_round,ROUND,INPUT,SESSIONS,ELECTRICAL,HOLD) takes $(S)/INPUT.odb to $(S)/ROUND.odb
define sram_round
	signoff run signoff/$(SRAM).toml --only parasitics -D odb_stage=$(2) --out $(SRAM_PARASITICS)_$(1) \
		> $(S)/$(1)_parasitics.log 2>&1 || { tail -5 $(S)/$(1)_parasitics.log; exit 1; }
	cp $(S)/$(2).odb $(S)/$(1).in.odb
	@for session in $(3); do \
		mode=$${session%.*}; corner=$${session#*.}; \
		spef=$$(for pair in $(HANDSHAKE_SPEF_NAMES); do test $${pair%%:*} = $$corner && echo $${pair#*:}; done); \
		echo "$(SRAM): $(1) $$mode $$corner"; \
		env BUILD_DIR=$(S) MODE=$$mode CORNER=$$corner ELECTRICAL=$(4) HOLD=$(5) ECO_IN=$(S)/$(1).in.odb \
			ECO_OUT=$(S)/$(1).out.odb ECO_SPEF=$(SRAM_PARASITICS)_$(1)/parasitics/$$spef.spef \
			$(OPENROAD) $(FLOW_DIR)/eco_sram_timing.tcl > $(S)/$(1).$$session.log 2>&1 || \
			{ tail -20 $(S)/$(1).$$session.log; exit 1; }; \
		mv $(S)/$(1).out.odb $(S)/$(1).in.odb; \
	done
	@if grep -q 'fill removed, route again' $(foreach session,$(3),$(S)/$(1).$(session).log); then \
		echo "$(SRAM): $(1) route"; \
		env BUILD_DIR=$(S) ROUTE_IN=$(S)/$(1).in.odb ROUTE_OUT=$(S)/$(1).odb ROUTE_REPORT=$(S)/$(1) \
			$(OPENROAD) $(LIB_DIR)/eco_route.tcl > $(S)/$(1)_route.log 2>&1 || { tail -20 $(S)/$(1)_route.log; exit 1; }; \
	else \
		cp $(S)/$(2).odb $(S)/$(1).odb; \
	fi
	rm -f $(S)/$(1).in.odb
endef

SRAM_TIMING_INPUTS := $(FLOW_DIR)/eco_sram_timing.tcl $(FLOW_DIR)/eco.tcl $(LIB_DIR)/eco_route.tcl $(SDC) \
	constraints/shift.sdc $(SETUP) signoff/$(SRAM).toml

$(S)/9_3_sram_electrical.key: $(S)/9_2_sram_route.odb $(SRAM_TIMING_INPUTS) FORCE
	$(stage_key)

$(S)/9_3_sram_electrical.odb: $(S)/9_3_sram_electrical.key | $(H)/sources.done
	$(call sram_round,9_3_sram_electrical,9_2_sram_route,func.slow,1,0)

$(S)/9_4_sram_timing.key: $(S)/9_3_sram_electrical.odb $(SRAM_TIMING_INPUTS) FORCE
	$(stage_key)

$(S)/9_4_sram_timing.odb: $(S)/9_4_sram_timing.key | $(H)/sources.done
	$(call sram_round,9_4_sram_timing,9_3_sram_electrical,$(SRAM_SESSIONS),0,1)

# Final database, netlist, DEF, parasitics and GDS of release 1.4
$(S)/6_final.key: $(S)/9_4_sram_timing.odb $(LIB_DIR)/final.tcl $(SDC) $(SETUP) FORCE
	$(stage_key)

$(S)/6_final.odb: $(S)/6_final.key
	$(call sram_run,6_final,env BUILD_DIR=$(S) FINAL_IN=$(S)/9_4_sram_timing.odb $(OPENROAD) $(LIB_DIR)/final.tcl)

$(S)/6_final.v $(S)/6_final.spef $(S)/6_final.def: $(S)/6_final.odb

$(S)/6_final.gds: $(S)/6_final.odb
	$(call stream_gds,$(S))

sram-final: $(S)/6_final.odb $(S)/6_final.gds $(S)/netlist_diff.txt

# Sign-off of release 1.4 and the project's checks on its database
sram-signoff: $(H)/sources.done $(H)/1_synth.v $(S)/6_final.odb $(S)/6_final.gds $(S)/netlist_diff.txt
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(SRAM).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SRAM); echo $$? > $(BUILD)/signoff/$(SRAM).status

sram-checks: $(S)/6_final.odb $(S)/6_final.gds $(S)/netlist_diff.txt
	$(MAKE) -k -j3 project-checks LAYOUT_DIR=$(S) LAYOUT_OUT=$(BUILD)/checks_sram NETLIST=$(S)/6_final.v \
		NETLIST_CHECKS=$(BUILD)/checks_sram DIVIDER_ODB=$(S)/6_final.odb DIVIDER_SPEF=$(S)/6_final.spef \
		DIVIDER_CASES=all

# Netlist difference of the ECO, for its run record
$(S)/netlist_diff.txt: $(H)/6_final.v $(S)/6_final.v scripts/netlist_diff.py
	python3 scripts/netlist_diff.py $(H)/6_final.v $(S)/6_final.v > $@
