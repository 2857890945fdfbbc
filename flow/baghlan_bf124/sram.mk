# Release 2.2: the SRAM spacing and antenna ECO on release 2.1's final database, included by the
# Makefile. The RTL and synthesis are release 2.1's, so the ECO reads the derivative's patched copy.

D124_SRAM := baghlan_bf124_sram
R := $(BUILD)/$(D124_SRAM)
D124_SRAM_PARASITICS := $(BUILD)/signoff/$(D124_SRAM)_parasitics
D124_SRAM_SETUP := $(D124_FLOW)/setup.tcl $(LIB_DIR)/open.tcl
D124_SRAM_ROUNDS := 1 2 3

.PHONY: d124-sram-final d124-sram-database d124-sram-checks d124-sram-signoff signoff-124

# $(call d124_sram_run,NAME,COMMAND) logs to the ECO's folder
define d124_sram_run
	@echo "$(D124_SRAM): $(1)"
	@SECONDS=0; env BUILD_DIR=$(R) FLOW_DIR=$(D124_FLOW) $(2) > $(R)/$(1).log 2>&1 || \
		{ tail -30 $(R)/$(1).log; echo "$(D124_SRAM): $(1) failed, see $(R)/$(1).log"; exit 1; }; \
		echo "$(1) $$SECONDS s" >> $(R)/runtimes.log
endef

# Macro move and diodes on release 2.1's database, then fill and routing of the touched nets
$(R)/9_1_sram_edit.key: $(V)/6_final.odb $(D124_FLOW)/eco_sram.tcl flow/baghlan_bf/eco_sram_nets.py \
		$(D124_SRAM_SETUP) FORCE
	$(stage_key)

$(R)/9_1_sram_edit.odb: $(R)/9_1_sram_edit.key
	$(call d124_sram_run,9_1_sram_edit,env ECO_IN=$(V)/6_final.odb ECO_OUT=$@ $(OPENROAD) $(D124_FLOW)/eco_sram.tcl)

$(R)/9_2_sram_route.key: $(R)/9_1_sram_edit.odb $(LIB_DIR)/eco_route.tcl $(D124_SRAM_SETUP) FORCE
	$(stage_key)

$(R)/9_2_sram_route.odb: $(R)/9_2_sram_route.key
	$(call d124_sram_run,9_2_sram_route,env ROUTE_IN=$(R)/9_1_sram_edit.odb ROUTE_OUT=$@ \
		ROUTE_REPORT=$(R)/9_2_sram_route $(OPENROAD) $(LIB_DIR)/eco_route.tcl)

# SRAM pin slew on sign-off's slow-corner parasitics
$(R)/9_3_sram_electrical.key: $(R)/9_2_sram_route.odb $(D124_FLOW)/eco_sram_electrical.tcl $(D124_FLOW)/eco.tcl \
		$(LIB_DIR)/eco_route.tcl $(SDC) $(D124_SRAM_SETUP) signoff/$(D124_SRAM).toml FORCE
	$(stage_key)

$(R)/9_3_sram_electrical.odb: $(R)/9_3_sram_electrical.key | $(V)/rtl.done
	@echo "$(D124_SRAM): 9_3_sram_electrical, parasitics of 9_2_sram_route"
	signoff run signoff/$(D124_SRAM).toml --only parasitics -D odb_stage=9_2_sram_route --out $(D124_SRAM_PARASITICS)_0 \
		> $(R)/9_3_sram_electrical_parasitics.log 2>&1 || { tail -5 $(R)/9_3_sram_electrical_parasitics.log; exit 1; }
	$(call d124_sram_run,9_3_sram_electrical.edit,env ECO_IN=$(R)/9_2_sram_route.odb ECO_OUT=$(R)/9_3_sram_electrical.edit.odb \
		ECO_SPEF=$(D124_SRAM_PARASITICS)_0/parasitics/slow_1p08V_125C.spef $(OPENROAD) $(D124_FLOW)/eco_sram_electrical.tcl)
	@grep -h 'buffered at\|SRAM nets buffered' $(R)/9_3_sram_electrical.edit.log
	@if grep -q 'fill removed, route again' $(R)/9_3_sram_electrical.edit.log; then \
		echo "$(D124_SRAM): 9_3_sram_electrical, route"; \
		env BUILD_DIR=$(R) FLOW_DIR=$(D124_FLOW) ROUTE_IN=$(R)/9_3_sram_electrical.edit.odb ROUTE_OUT=$@ \
			ROUTE_REPORT=$(R)/9_3_sram_electrical $(OPENROAD) $(LIB_DIR)/eco_route.tcl \
			> $(R)/9_3_sram_electrical_route.log 2>&1 || { tail -20 $(R)/9_3_sram_electrical_route.log; exit 1; }; \
	else \
		cp $(R)/9_2_sram_route.odb $@; \
	fi
	rm -f $(R)/9_3_sram_electrical.edit.odb

# Hold on sign-off's parasitics, in rounds as release 2.1's closing stage takes them
# Each round extracts its input as sign-off does, reads every mode and corner in a session of its
# own, side by side, and gives each endpoint below the floor one delay cell for its worst miss over
# all sessions, with fill and routing after it. The rounds stop at the first one that finds nothing
# below the floor. A last round that still mends is left unchecked to sign-off.
$(R)/9_4_sram_timing.key: $(R)/9_3_sram_electrical.odb $(D124_FLOW)/eco_timing.tcl $(D124_FLOW)/eco.tcl \
		$(LIB_DIR)/eco_route.tcl $(SDC) constraints/shift.sdc $(D124_SRAM_SETUP) signoff/$(D124_SRAM).toml FORCE
	$(stage_key)

$(R)/9_4_sram_timing.odb: $(R)/9_4_sram_timing.key | $(V)/rtl.done
	@rm -f $(R)/9_4_sram_timing_*.misses
	@input=9_3_sram_electrical; for round in $(D124_SRAM_ROUNDS); do \
		echo "$(D124_SRAM): 9_4_sram_timing round $$round, parasitics of $$input"; \
		signoff run signoff/$(D124_SRAM).toml --only parasitics -D odb_stage=$$input --out $(D124_SRAM_PARASITICS)_$$round \
			> $(R)/9_4_sram_timing_$${round}_parasitics.log 2>&1 || { tail -5 $(R)/9_4_sram_timing_$${round}_parasitics.log; exit 1; }; \
		for session in $(D124_SESSIONS); do \
			mode=$${session%.*}; corner=$${session#*.}; \
			spef=$$(for pair in $(D124_SPEF_NAMES); do test $${pair%%:*} = $$corner && echo $${pair#*:}; done); \
			env BUILD_DIR=$(R) FLOW_DIR=$(D124_FLOW) MODE=$$mode CORNER=$$corner THREADS=2 ECO_IN=$(R)/$$input.odb \
				ECO_MISSES_OUT=$(R)/9_4_sram_timing_$$round.$$session.misses \
				ECO_SPEF=$(D124_SRAM_PARASITICS)_$$round/parasitics/$$spef.spef $(OPENROAD) $(D124_FLOW)/eco_timing.tcl \
				> $(R)/9_4_sram_timing_$$round.$$session.log 2>&1 & \
		done; wait; \
		misses=; for session in $(D124_SESSIONS); do \
			test -f $(R)/9_4_sram_timing_$$round.$$session.misses || { tail -20 $(R)/9_4_sram_timing_$$round.$$session.log; \
				echo "$(D124_SRAM): 9_4_sram_timing round $$round $$session failed"; exit 1; }; \
			misses="$$misses $(R)/9_4_sram_timing_$$round.$$session.misses"; \
		done; \
		echo "$(D124_SRAM): 9_4_sram_timing round $$round, delay cells"; \
		env BUILD_DIR=$(R) FLOW_DIR=$(D124_FLOW) ECO_ROUND=sram$$round ECO_IN=$(R)/$$input.odb \
			ECO_OUT=$(R)/9_4_sram_timing_$$round.mended.odb ECO_MISSES_IN="$$misses" \
			$(OPENROAD) $(D124_FLOW)/eco_timing.tcl > $(R)/9_4_sram_timing_$$round.mend.log 2>&1 || \
			{ tail -20 $(R)/9_4_sram_timing_$$round.mend.log; exit 1; }; \
		grep -h 'delay cells added' $(R)/9_4_sram_timing_$$round.mend.log; \
		if ! grep -q 'fill removed, route again' $(R)/9_4_sram_timing_$$round.mend.log; then \
			rm -f $(R)/9_4_sram_timing_$$round.mended.odb; cp $(R)/$$input.odb $@; exit 0; \
		fi; \
		echo "$(D124_SRAM): 9_4_sram_timing round $$round, route"; \
		env BUILD_DIR=$(R) FLOW_DIR=$(D124_FLOW) ROUTE_IN=$(R)/9_4_sram_timing_$$round.mended.odb \
			ROUTE_OUT=$(R)/9_4_sram_timing_$$round.odb ROUTE_REPORT=$(R)/9_4_sram_timing_$$round \
			$(OPENROAD) $(LIB_DIR)/eco_route.tcl > $(R)/9_4_sram_timing_$${round}_route.log 2>&1 || \
			{ tail -20 $(R)/9_4_sram_timing_$${round}_route.log; exit 1; }; \
		rm -f $(R)/9_4_sram_timing_$$round.mended.odb; \
		input=9_4_sram_timing_$$round; \
	done; \
	echo "$(D124_SRAM): 9_4_sram_timing, round $(lastword $(D124_SRAM_ROUNDS)) still mended and is left unchecked to sign-off"; \
	cp $(R)/$$input.odb $@

# Final database, netlist, DEF, parasitics and GDS of release 2.2
$(R)/6_final.key: $(R)/9_4_sram_timing.odb $(LIB_DIR)/final.tcl $(SDC) $(D124_SRAM_SETUP) FORCE
	$(stage_key)

$(R)/6_final.odb: $(R)/6_final.key
	$(call d124_sram_run,6_final,env FINAL_IN=$(R)/9_4_sram_timing.odb $(OPENROAD) $(LIB_DIR)/final.tcl)

$(R)/6_final.v $(R)/6_final.spef $(R)/6_final.def: $(R)/6_final.odb

$(R)/6_final.gds: $(R)/6_final.odb
	$(call stream_gds,$(R))

# Netlist difference of the ECO, for its run record
$(R)/netlist_diff.txt: $(V)/6_final.v $(R)/6_final.v scripts/netlist_diff.py
	python3 scripts/netlist_diff.py $(V)/6_final.v $(R)/6_final.v > $@

# Release 2.1's final database comes from the derivative's own make, so the ECO's stages run in a
# make of their own once it stands.
d124-sram-database: $(R)/6_final.odb $(R)/6_final.gds $(R)/netlist_diff.txt

d124-sram-final: $(V)/rtl.done $(V)/tb.done
	$(D124_MAKE) final
	$(MAKE) --no-print-directory d124-sram-database

# Project checks on release 2.2's final database
d124-sram-checks:
	$(MAKE) -k -j3 project-checks LAYOUT_DIR=$(R) LAYOUT_OUT=$(BUILD)/checks_124_sram LAYOUT_FLOW=$(D124_FLOW) \
		NETLIST=$(R)/6_final.v NETLIST_CHECKS=$(BUILD)/checks_124_sram DIVIDER_ODB=$(R)/6_final.odb \
		DIVIDER_SPEF=$(R)/6_final.spef DIVIDER_CASES=all

# Sign-off of release 2.2 alone, on a database that stands
d124-sram-signoff:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(D124_SRAM).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(D124_SRAM)

# Release 2.2 from an empty build folder, then its sign-off and the project's checks on its database
# side by side. The checks run whatever the verdict, and make fails if either failed.
signoff-124: d124-sources
	$(D124_MAKE) final
	$(MAKE) --no-print-directory d124-sram-database
	@mkdir -p $(BUILD)/signoff
	{ signoff run signoff/$(D124_SRAM).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(D124_SRAM); \
		echo $$? > $(BUILD)/signoff/$(D124_SRAM).status; } & \
	{ $(MAKE) -k d124-sram-checks > $(BUILD)/signoff/$(D124_SRAM)-checks.log 2>&1; \
		echo $$? > $(BUILD)/signoff/$(D124_SRAM)-checks.status; } & \
	wait
	cat $(BUILD)/signoff/$(D124_SRAM)-checks.log
	@for run in $(D124_SRAM) $(D124_SRAM)-checks; do echo "$$run: exit $$(cat $(BUILD)/signoff/$$run.status)"; done
	@exit $$(cat $(BUILD)/signoff/$(D124_SRAM).status $(BUILD)/signoff/$(D124_SRAM)-checks.status | sort -n | tail -1)
