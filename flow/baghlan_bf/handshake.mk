# Release 1.3: the register handshake ECO on release 1.2's final database, included by the Makefile
# The patches in eco/ go to a copy of rtl/ and tb/ under the ECO's build folder, on top of release
# 1.1's, and releases 1.0 to 1.2 keep their sources, flow and databases.

HANDSHAKE := baghlan_bf_handshake
H := $(BUILD)/$(HANDSHAKE)
HANDSHAKE_RTL_FILES := $(patsubst rtl/%,$(H)/rtl/%,$(filter rtl/%,$(RTL_FILES)))
HANDSHAKE_RTL_PATCHES := eco/resync_rtl.patch eco/handshake_rtl.patch
HANDSHAKE_BENCH_PATCHES := eco/resync_bench.patch $(wildcard eco/handshake_bench.patch)
HANDSHAKE_SESSIONS := func.slow func.typical func.fast shift.slow shift.typical shift.fast
HANDSHAKE_SPEF_NAMES := slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C
HANDSHAKE_PARASITICS := $(BUILD)/signoff/$(HANDSHAKE)_parasitics

.PHONY: handshake-sources handshake-synth handshake-final handshake-function handshake-checks handshake-signoff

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
