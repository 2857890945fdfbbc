# Derivative at 124 beam slots, baghlan_bf124, included by the Makefile
# Its sources are a copy of rtl/ and tb/ with release 1.1's patches and the derivative's own. Its
# flow is the Makefile's own, run again with DESIGN=baghlan_bf124, so it reads the block files in
# flow/baghlan_bf124 and builds in build/baghlan_bf124. The 1.x block files and their stage keys
# stay as they are.

D124 := baghlan_bf124
V := $(BUILD)/$(D124)
D124_FLOW := flow/$(D124)
D124_RTL_FILES := $(patsubst rtl/%,$(V)/rtl/%,$(patsubst $(V)/rtl/%,rtl/%,$(RTL_FILES)))
D124_RTL_PATCHES := eco/resync_rtl.patch eco/beams124_rtl.patch
D124_BENCH_PATCHES := eco/resync_bench.patch eco/beams124_bench.patch
D124_CHECKS := $(BUILD)/checks_124
D124_MAKE = $(MAKE) --no-print-directory DESIGN=$(D124) FLOW_DIR=$(D124_FLOW) RTL_FILES="$(D124_RTL_FILES)" \
	CTS_LEAF_SCRIPT=$(D124_FLOW)/cts_leaves.tcl

.PHONY: d124-sources d124-power-sources d124-picture d124-bench d124-synth d124-place d124-final d124-function d124-early d124-ci-flow d124-checks signoff-124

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

# Static drop feed points from the derivative's floorplan, committed as signoff/baghlan_bf124.sources.toml
d124-power-sources: $(V)/rtl.done
	$(D124_MAKE) power-sources

# Layout picture of a stage, STAGE=6_final for the routed one
d124-picture: $(V)/rtl.done
	$(D124_MAKE) picture

# Bench of the derivative's sources, and with coverage and mutants
d124-bench: d124-sources
	signoff run signoff/$(D124).toml --only lock,design,bench --out $(BUILD)/signoff/$(D124)_bench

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

# Build from an empty folder, then sign-off and the project's checks side by side. The checks run
# whatever the verdict, and make fails if either failed.
signoff-124: d124-sources
	$(D124_MAKE) final
	@mkdir -p $(BUILD)/signoff
	{ signoff run signoff/$(D124).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(D124); echo $$? > $(BUILD)/signoff/$(D124).status; } & \
	{ $(MAKE) -k d124-checks > $(BUILD)/signoff/$(D124)-checks.log 2>&1; echo $$? > $(BUILD)/signoff/$(D124)-checks.status; } & \
	wait
	cat $(BUILD)/signoff/$(D124)-checks.log
	@for run in $(D124) $(D124)-checks; do echo "$$run: exit $$(cat $(BUILD)/signoff/$$run.status)"; done
	@exit $$(cat $(BUILD)/signoff/$(D124).status $(BUILD)/signoff/$(D124)-checks.status | sort -n | tail -1)
