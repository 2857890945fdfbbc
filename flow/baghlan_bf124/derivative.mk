# Derivative at 124 beam slots, baghlan_bf124, included by the Makefile
# Its sources are a copy of rtl/ and tb/ with release 1.1's and 1.3's patches and the derivative's own. Its
# flow is the Makefile's own, run again with DESIGN=baghlan_bf124, so it reads the block files in
# flow/baghlan_bf124 and builds in build/baghlan_bf124. The 1.x block files and their stage keys
# stay as they are.

D124 := baghlan_bf124
V := $(BUILD)/$(D124)
D124_FLOW := flow/$(D124)
D124_RTL_FILES := $(patsubst rtl/%,$(V)/rtl/%,$(patsubst $(V)/rtl/%,rtl/%,$(RTL_FILES)))
D124_RTL_PATCHES := eco/resync_rtl.patch eco/beams124_rtl.patch eco/handshake_rtl.patch
D124_BENCH_PATCHES := eco/resync_bench.patch eco/beams124_bench.patch eco/handshake_bench.patch
D124_CHECKS := $(BUILD)/checks_124
D124_MAKE = $(MAKE) --no-print-directory DESIGN=$(D124) FLOW_DIR=$(D124_FLOW) RTL_FILES="$(D124_RTL_FILES)" \
	CTS_LEAF_SCRIPT=$(D124_FLOW)/cts_leaves.tcl CTS_REPAIR_SCRIPT=$(D124_FLOW)/cts.tcl \
	FINAL_FROM=5_6_clock_sinks

.PHONY: d124-sources d124-power-sources d124-picture d124-bench d124-handshake-probes d124-synth d124-place d124-final d124-function d124-early d124-ci-flow d124-checks signoff-release-2.1

# Patched copies of the sources
$(V)/rtl.key: $(wildcard rtl/*.sv) $(D124_RTL_PATCHES) FORCE
	$(stage_key)

$(V)/rtl.done: $(V)/rtl.key
	rm -rf $(V)/rtl
	cp -r rtl $(V)/
	for patch in $(D124_RTL_PATCHES); do patch -s -p1 -d $(V) < $$patch || exit 1; done
	touch $@

$(V)/tb.key: $(wildcard tb/*) $(D124_BENCH_PATCHES) FORCE
	$(stage_key)

$(V)/tb.done: $(V)/tb.key
	rm -rf $(V)/tb
	cp -r tb $(V)/
	for patch in $(D124_BENCH_PATCHES); do patch -s -p1 -d $(V) < $$patch || exit 1; done
	touch $@

$(D124_RTL_FILES): $(V)/rtl.done

d124-sources: $(V)/rtl.done $(V)/tb.done

# Flow stages
d124-synth: $(V)/rtl.done
	$(D124_MAKE) synth

d124-place: $(V)/rtl.done
	$(D124_MAKE) place

d124-final: $(V)/rtl.done
	$(D124_MAKE) final

# Timing on sign-off's parasitics
# The ECO rounds repair on the nominal extraction, but sign-off's slow corner takes maximum RC.
# Run J met setup by +0.088 ns and slew there, and missed both at sign-off: u_gridder add_written
# by -0.235 ns and the 380 um net that u_column_pass/_197_ (nand4_1) drives by 0.132 ns of slew.
# So the stage first mends setup and slew in the functional mode on sign-off's own slow-corner
# extraction (eco_setup.tcl), and routes what that touched.
# Hold then follows in rounds. A round extracts its input as sign-off does, reads every mode and
# corner in a session of its own, side by side, and then gives each endpoint below the floor one
# delay cell for its worst miss over all sessions, with fill and routing after it. Routing can
# move untouched nets too: in a trial on run H2's database it shortened the wire ahead of
# u_transpose0 A_DIN[14], which lost 0.065 ns of hold. So rounds go on, each on a new extraction,
# until one finds nothing below the floor, and a pin gets a second cell only if it still misses
# with the first one routed. A fourth round that still mends is left to sign-off.
D124_SESSIONS := func.slow func.typical func.fast shift.slow shift.typical shift.fast
D124_SPEF_NAMES := slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C
D124_PARASITICS := $(BUILD)/signoff/$(D124)_parasitics
D124_ROUNDS := 1 2 3 4

$(V)/5_5_timing.key: $(V)/5_4_eco.odb $(D124_FLOW)/eco_timing.tcl $(D124_FLOW)/eco.tcl $(LIB_DIR)/eco_route.tcl \
		$(D124_FLOW)/eco_setup.tcl \
		$(SDC) constraints/shift.sdc $(SETUP) signoff/$(D124).toml FORCE
	$(stage_key)

$(V)/5_5_timing.odb: $(V)/5_5_timing.key
	@rm -f $(V)/5_5_timing_*.misses
	@echo "$(D124): 5_5_timing setup, parasitics of 5_4_eco"
	signoff run signoff/$(D124).toml --only parasitics -D odb_stage=5_4_eco --out $(D124_PARASITICS)_0 \
		> $(V)/5_5_timing_0_parasitics.log 2>&1 || { tail -5 $(V)/5_5_timing_0_parasitics.log; exit 1; }
	@echo "$(D124): 5_5_timing setup and slew at the slow corner"
	env ECO_IN=$(V)/5_4_eco.odb ECO_OUT=$(V)/5_5_timing_0.repaired.odb \
		ECO_SPEF=$(D124_PARASITICS)_0/parasitics/slow_1p08V_125C.spef $(OPENROAD) $(D124_FLOW)/eco_setup.tcl \
		> $(V)/5_5_timing_0.log 2>&1 || { tail -20 $(V)/5_5_timing_0.log; exit 1; }
	@grep -h '^setup: ' $(V)/5_5_timing_0.log
	@if grep -q '^setup: 0 delay cells removed, 0 slew nets' $(V)/5_5_timing_0.log; then \
		cp $(V)/5_4_eco.odb $(V)/5_5_timing_0.odb; \
	else \
		echo "$(D124): 5_5_timing setup, route"; \
		env ROUTE_IN=$(V)/5_5_timing_0.repaired.odb ROUTE_OUT=$(V)/5_5_timing_0.odb ROUTE_REPORT=$(V)/5_5_timing_0 \
			$(OPENROAD) $(LIB_DIR)/eco_route.tcl > $(V)/5_5_timing_0_route.log 2>&1 || \
			{ tail -20 $(V)/5_5_timing_0_route.log; exit 1; }; \
	fi
	rm -f $(V)/5_5_timing_0.repaired.odb
	@input=5_5_timing_0; for round in $(D124_ROUNDS); do \
		echo "$(D124): 5_5_timing round $$round, parasitics of $$input"; \
		signoff run signoff/$(D124).toml --only parasitics -D odb_stage=$$input --out $(D124_PARASITICS)_$$round \
			> $(V)/5_5_timing_$${round}_parasitics.log 2>&1 || { tail -5 $(V)/5_5_timing_$${round}_parasitics.log; exit 1; }; \
		for session in $(D124_SESSIONS); do \
			mode=$${session%.*}; corner=$${session#*.}; \
			spef=$$(for pair in $(D124_SPEF_NAMES); do test $${pair%%:*} = $$corner && echo $${pair#*:}; done); \
			env MODE=$$mode CORNER=$$corner THREADS=2 ECO_IN=$(V)/$$input.odb \
				ECO_MISSES_OUT=$(V)/5_5_timing_$$round.$$session.misses \
				ECO_SPEF=$(D124_PARASITICS)_$$round/parasitics/$$spef.spef $(OPENROAD) $(D124_FLOW)/eco_timing.tcl \
				> $(V)/5_5_timing_$$round.$$session.log 2>&1 & \
		done; wait; \
		misses=; for session in $(D124_SESSIONS); do \
			test -f $(V)/5_5_timing_$$round.$$session.misses || { tail -20 $(V)/5_5_timing_$$round.$$session.log; \
				echo "$(D124): 5_5_timing round $$round $$session failed"; exit 1; }; \
			misses="$$misses $(V)/5_5_timing_$$round.$$session.misses"; \
		done; \
		echo "$(D124): 5_5_timing round $$round, delay cells"; \
		env ECO_ROUND=$$round ECO_IN=$(V)/$$input.odb ECO_OUT=$(V)/5_5_timing_$$round.mended.odb ECO_MISSES_IN="$$misses" \
			$(OPENROAD) $(D124_FLOW)/eco_timing.tcl > $(V)/5_5_timing_$$round.mend.log 2>&1 || \
			{ tail -20 $(V)/5_5_timing_$$round.mend.log; exit 1; }; \
		grep -h 'delay cells added' $(V)/5_5_timing_$$round.mend.log; \
		if ! grep -q 'fill removed, route again' $(V)/5_5_timing_$$round.mend.log; then \
			rm -f $(V)/5_5_timing_$$round.mended.odb; cp $(V)/$$input.odb $@; exit 0; \
		fi; \
		echo "$(D124): 5_5_timing round $$round, route"; \
		env ROUTE_IN=$(V)/5_5_timing_$$round.mended.odb ROUTE_OUT=$(V)/5_5_timing_$$round.odb \
			ROUTE_REPORT=$(V)/5_5_timing_$$round $(OPENROAD) $(LIB_DIR)/eco_route.tcl \
			> $(V)/5_5_timing_$${round}_route.log 2>&1 || { tail -20 $(V)/5_5_timing_$${round}_route.log; exit 1; }; \
		rm -f $(V)/5_5_timing_$$round.mended.odb; \
		input=5_5_timing_$$round; \
	done; \
	echo "$(D124): 5_5_timing, round $(lastword $(D124_ROUNDS)) still mended and is left unchecked to sign-off"; \
	cp $(V)/$$input.odb $@

# Clock pin slew
# A register clock pin over the margined limit on sign-off's typical extraction of the closing
# stage's database gets a buffer beside it, with routing after it. Such a sink sits far from the
# buffer that drives it, so its paths keep large margins (on release 2.1's first final database
# at least +0.68 ns of setup and +0.14 ns of hold through both sinks), and the stage has no timing
# round of its own. Sign-off's slack check judges the result.
$(V)/5_6_clock_sinks.key: $(V)/5_5_timing.odb $(D124_FLOW)/clock_sinks.tcl $(LIB_DIR)/eco_route.tcl \
		$(SDC) $(SETUP) signoff/$(D124).toml FORCE
	$(stage_key)

$(V)/5_6_clock_sinks.odb: $(V)/5_6_clock_sinks.key
	@echo "$(D124): 5_6_clock_sinks, parasitics of 5_5_timing"
	signoff run signoff/$(D124).toml --only parasitics -D odb_stage=5_5_timing --out $(D124_PARASITICS)_sinks \
		> $(V)/5_6_clock_sinks_parasitics.log 2>&1 || { tail -5 $(V)/5_6_clock_sinks_parasitics.log; exit 1; }
	env ECO_IN=$(V)/5_5_timing.odb ECO_OUT=$(V)/5_6_clock_sinks.edit.odb \
		ECO_SPEF=$(D124_PARASITICS)_sinks/parasitics/typ_1p20V_25C.spef $(OPENROAD) $(D124_FLOW)/clock_sinks.tcl \
		> $(V)/5_6_clock_sinks.log 2>&1 || { tail -20 $(V)/5_6_clock_sinks.log; exit 1; }
	@grep -h '^clock sinks over\|slew .* buffer' $(V)/5_6_clock_sinks.log
	@if grep -q '^clock sinks over .*: 0$$' $(V)/5_6_clock_sinks.log; then \
		cp $(V)/5_5_timing.odb $@; \
	else \
		echo "$(D124): 5_6_clock_sinks, route"; \
		env ROUTE_IN=$(V)/5_6_clock_sinks.edit.odb ROUTE_OUT=$@ ROUTE_REPORT=$(V)/5_6_clock_sinks \
			$(OPENROAD) $(LIB_DIR)/eco_route.tcl > $(V)/5_6_clock_sinks_route.log 2>&1 || \
			{ tail -20 $(V)/5_6_clock_sinks_route.log; exit 1; }; \
	fi
	rm -f $(V)/5_6_clock_sinks.edit.odb

# Static drop feed points from the derivative's floorplan, committed as signoff/baghlan_bf124.sources.toml
d124-power-sources: $(V)/rtl.done
	$(D124_MAKE) power-sources

# Layout picture of a stage, STAGE=6_final for the routed one
d124-picture: $(V)/rtl.done
	$(D124_MAKE) picture

# Bench of the derivative's sources, and with coverage and mutants
d124-bench: d124-sources
	signoff run signoff/$(D124).toml --only lock,design,bench --out $(BUILD)/signoff/$(D124)_bench

# Bench with probes, as handshake-probes builds it for release 1.3
$(V)/design.json: designs/$(D124).json $(V)/rtl.done $(V)/tb.done
	sed 's#"build/$(D124)/#"#' $< > $@
	ln -sfn $(CURDIR)/tests $(V)/tests

d124-handshake-probes: $(V)/design.json
	$(V)/tb/run_bench.sh $(V)/probes

# Bench, coverage and mutants of the derivative's sources
d124-function: d124-sources
	signoff run signoff/$(D124).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(D124)_function

# CI: the flow through detailed placement with its timing, floorplan and early sign-off
d124-ci-flow: $(V)/rtl.done
	$(D124_MAKE) ci-flow

d124-early: $(V)/rtl.done
	$(D124_MAKE) early EARLY_OUT=$(BUILD)/signoff/$(D124)_early

# Project checks on the derivative's final database
d124-checks:
	$(MAKE) -k -j3 project-checks LAYOUT_DIR=$(V) LAYOUT_OUT=$(D124_CHECKS) LAYOUT_FLOW=$(D124_FLOW) \
		NETLIST=$(V)/6_final.v NETLIST_CHECKS=$(D124_CHECKS) DIVIDER_ODB=$(V)/6_final.odb \
		DIVIDER_SPEF=$(V)/6_final.spef DIVIDER_CASES=all

# Release 2.1 from an empty folder, then its sign-off and the project's checks side by side. The
# checks run whatever the verdict, and make fails if either failed. signoff-124 signs off release 2.2.
signoff-release-2.1: d124-sources
	$(D124_MAKE) final
	@mkdir -p $(BUILD)/signoff
	{ signoff run signoff/$(D124).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(D124); echo $$? > $(BUILD)/signoff/$(D124).status; } & \
	{ $(MAKE) -k d124-checks > $(BUILD)/signoff/$(D124)-checks.log 2>&1; echo $$? > $(BUILD)/signoff/$(D124)-checks.status; } & \
	wait
	cat $(BUILD)/signoff/$(D124)-checks.log
	@for run in $(D124) $(D124)-checks; do echo "$$run: exit $$(cat $(BUILD)/signoff/$$run.status)"; done
	@exit $$(cat $(BUILD)/signoff/$(D124).status $(BUILD)/signoff/$(D124)-checks.status | sort -n | tail -1)

# Hand-off views of release 2.2's final database, read back and self-tested as release 1.2's are.
# They never start the flow, so d124-sram-final or signoff-124 must have built 6_final first. The
# Liberty models carry the antenna and beam ports' arcs from clk_core, each compared with flat timing.
D124_VIEWS = $(D124_MAKE) VIEWS_BUILD=$(R) VIEWS_FINAL="make d124-sram-final" VIEWS_DIVIDED_SDC=constraints/views_divided.sdc

.PHONY: d124-views d124-views-selftest

d124-views:
	$(D124_VIEWS) views

d124-views-selftest:
	$(D124_VIEWS) views-selftest
