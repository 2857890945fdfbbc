# Hand-off views for chip integration, each read back once, and their self-test

# The views follow the latest release, 1.4, whose database the SRAM ECO writes.
# VIEWS_BUILD=build/baghlan_bf_handshake gives release 1.3's, build/baghlan_bf_power release 1.2's,
# build/baghlan_bf_resync release 1.1's and build/baghlan_bf release 1.0's. The derivative's make
# d124-views sets VIEWS_BUILD and FLOW_DIR to its own.
VIEWS_BUILD ?= $(S)
VIEWS_FINAL ?= make sram-final
VIEWS_DIR = $(VIEWS_BUILD)/views
VIEWS_ODB ?= $(VIEWS_BUILD)/6_final.odb
VIEWS_GDS ?= $(VIEWS_BUILD)/6_final.gds
VIEWS_THREADS = $(if $(THREADS),$(THREADS),4)
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift
VIEWS_SUPPLIES := VDD VSS
VIEWS_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
VIEWS_SETUP := $(FLOW_DIR)/setup.tcl flow/lib/open.tcl
VIEWS_CONSTRAINTS := constraints/func.sdc constraints/func_scan.sdc constraints/shift.sdc /opt/signoff/sdc.tcl
# With constraints/views_divided.sdc the Liberty models carry arcs for the antenna and beam ports,
# each compared with flat timing at its corner. Release 1.2's views are built without it.
VIEWS_DIVIDED_SDC ?=

VIEWS_LEF = $(VIEWS_DIR)/baghlan_bf.lef
VIEWS_NETLIST = $(VIEWS_DIR)/baghlan_bf.v
VIEWS_SPEF = $(VIEWS_DIR)/baghlan_bf.nominal.spef
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/baghlan_bf_$(corner).lib)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/baghlan_bf.$(mode).sdc)
VIEWS_FILES = $(VIEWS_DIR)/baghlan_bf.gds $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_LIBERTY) $(VIEWS_SDC)
VIEWS_READBACK = $(VIEWS_DIR)/readback
VIEWS_READBACKS = $(VIEWS_READBACK)/gds.txt $(VIEWS_READBACK)/lef.txt $(VIEWS_READBACK)/spef.txt \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_READBACK)/liberty_$(corner).txt) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_READBACK)/sdc_$(mode).txt) \
	$(if $(VIEWS_DIVIDED_SDC),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_READBACK)/arcs_$(corner).txt))

views_openroad = env VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SPEF=$(VIEWS_SPEF) \
	openroad -no_splash -exit -threads $(VIEWS_THREADS)
views_sta = env BUILD_DIR=$(B) NETLIST=$(VIEWS_NETLIST) sta -no_splash -exit
views_read_lef = openroad -python -no_splash -threads 1 scripts/views/read_lef.py
VIEWS_PYTHON = $(PYTHON_EXE)

# Each session logs to views/logs and adds its time to views/runtimes.log.
define views_run
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(1)"
	@SECONDS=0; $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(1).log; \
		echo "views: $(1) failed, see $(VIEWS_DIR)/logs/$(1).log"; exit 1; }; \
		echo "$(1) $$SECONDS s" >> $(VIEWS_DIR)/runtimes.log
endef

# A read-back's output stays in its .log. The .txt keeps the findings and is written only when the
# read-back passes, so a failed one runs again on the next make.
define views_readback
	@mkdir -p $(@D)
	@echo "$(1): $(notdir $(basename $@))"
	@$(2) > $(basename $@).log 2>&1 || { grep -E '^FAIL|: FAIL' $(basename $@).log || \
		{ tail -5 $(basename $@).log; echo "$(1): FAIL, stopped without a verdict"; }; exit 1; }
	@grep -E '^(pass|note|FAIL)  |^$(1): ' $(basename $@).log > $@
	@tail -1 $@
endef

.PHONY: views views-selftest

views: $(VIEWS_FILES) $(VIEWS_READBACKS)
	@echo "views: $(words $(VIEWS_FILES)) views in $(VIEWS_DIR), each read back"

# Source keys
# The views take whatever final database and GDS the build holds and never start the flow, so
# run make final (make d124-final for the derivative) first. Each key follows its file's contents,
# so the views are rebuilt when a new database lands and not when an old one is touched.
$(VIEWS_DIR)/odb.key $(VIEWS_DIR)/gds.key: $(VIEWS_DIR)/%.key: FORCE
	@mkdir -p $(@D)
	@file=$(if $(filter odb,$*),$(VIEWS_ODB),$(VIEWS_GDS)); test -f $$file || \
		{ echo "views: FAIL, $$file is missing; $(VIEWS_FINAL) builds it"; exit 1; }; \
		sha256sum $$file | cut -d ' ' -f 1 > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# GDS
$(VIEWS_DIR)/baghlan_bf.gds: $(VIEWS_DIR)/gds.key
	cp $(VIEWS_GDS) $@

# Abstract, netlist and parasitics
$(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_SPEF) &: $(VIEWS_DIR)/odb.key flow/lib/views.tcl $(VIEWS_SETUP)
	$(call views_run,abstract,$(views_openroad) flow/lib/views.tcl)

# Timing models, one corner a session
$(VIEWS_DIR)/baghlan_bf_%.lib: $(VIEWS_DIR)/odb.key $(VIEWS_SPEF) flow/lib/views_timing.tcl $(VIEWS_CONSTRAINTS) \
		$(VIEWS_DIVIDED_SDC) $(VIEWS_SETUP)
	$(call views_run,timing_$*,env CORNER=$* $(if $(VIEWS_DIVIDED_SDC),DIVIDED_SDC=$(VIEWS_DIVIDED_SDC) )$(views_openroad) flow/lib/views_timing.tcl)

# Mode constraints
$(VIEWS_DIR)/baghlan_bf.%.sdc: $(VIEWS_DIR)/odb.key $(VIEWS_SPEF) flow/lib/views_sdc.tcl $(VIEWS_CONSTRAINTS) $(VIEWS_SETUP)
	$(call views_run,sdc_$*,env MODE=$* $(views_openroad) flow/lib/views_sdc.tcl)

# Read-backs
# The netlist is read by the Liberty, SDC and SPEF read-backs.
$(VIEWS_READBACK)/gds.txt: $(VIEWS_DIR)/baghlan_bf.gds $(VIEWS_LEF) scripts/views/read_gds.py
	@test -n "$(VIEWS_PYTHON)" || { echo "read_gds: FAIL, PYTHON_EXE names no Python with KLayout"; exit 1; }
	$(call views_readback,read_gds,$(VIEWS_PYTHON) scripts/views/read_gds.py $< $(VIEWS_LEF))

$(VIEWS_READBACK)/lef.txt: $(VIEWS_LEF) $(VIEWS_DIR)/odb.key scripts/views/read_lef.py
	$(call views_readback,read_lef,$(views_read_lef) $< $(VIEWS_TECH_LEF) $(VIEWS_ODB))

$(VIEWS_READBACK)/liberty_%.txt: $(VIEWS_DIR)/baghlan_bf_%.lib $(VIEWS_NETLIST) scripts/views/read_liberty.tcl scripts/views/session.tcl
	$(call views_readback,read_liberty,env LIBERTY=$< CORNER=$* SUPPLIES="$(VIEWS_SUPPLIES)" $(views_sta) scripts/views/read_liberty.tcl)

$(VIEWS_READBACK)/sdc_%.txt: $(VIEWS_DIR)/baghlan_bf.%.sdc $(VIEWS_NETLIST) scripts/views/read_sdc.tcl scripts/views/session.tcl
	$(call views_readback,read_sdc,env SDC=$< $(views_sta) scripts/views/read_sdc.tcl)

# The divided-clock arcs against flat timing with the functional constraints, port by port in the log
$(VIEWS_READBACK)/arcs_%.txt: $(VIEWS_DIR)/baghlan_bf_%.lib $(VIEWS_NETLIST) $(VIEWS_SPEF) scripts/views/compare_arcs.tcl \
		scripts/views/session.tcl constraints/func.sdc constraints/func_scan.sdc
	$(call views_readback,compare_arcs,env LIBERTY=$< CORNER=$* SPEF=$(VIEWS_SPEF) $(views_sta) scripts/views/compare_arcs.tcl)

$(VIEWS_READBACK)/spef.txt: $(VIEWS_SPEF) $(VIEWS_NETLIST) scripts/views/read_spef.tcl scripts/views/session.tcl
	$(call views_readback,read_spef,env SPEF=$< $(views_sta) scripts/views/read_spef.tcl)

# Self-test
# Each read-back, which has just passed on the views, runs again on a copy with one fault planted
# and must fail on it: a shape outside the outline in the GDS, a pin moved in the LEF, a pin dropped
# from each Liberty model, a port renamed in each SDC and a net dropped from the SPEF. With the
# divided-clock arcs, ant_valid's setup arc in the slow model is eased by 0.1 ns as well.
VIEWS_SELFTEST = $(VIEWS_DIR)/selftest
VIEWS_EXPECT = checks/layout/expect.sh
VIEWS_DAMAGE = python3 scripts/views/damage.py

views-selftest: views scripts/views/damage.py $(VIEWS_EXPECT)
	@mkdir -p $(VIEWS_SELFTEST)
	@test -n "$(VIEWS_PYTHON)" || { echo "selftest: FAIL, PYTHON_EXE names no Python with KLayout"; exit 1; }
	@$(VIEWS_PYTHON) scripts/views/damage.py gds $(VIEWS_DIR)/baghlan_bf.gds $(VIEWS_SELFTEST)/outside.gds 8/0
	@$(VIEWS_EXPECT) fail $(VIEWS_SELFTEST)/gds.log '^FAIL  extent -1\.0 -1\.0 .*, LEF outline 0 0 ' '^read_gds: FAIL' -- \
		$(VIEWS_PYTHON) scripts/views/read_gds.py $(VIEWS_SELFTEST)/outside.gds $(VIEWS_LEF)
	@rm -f $(VIEWS_SELFTEST)/outside.gds
	@$(VIEWS_DAMAGE) lef $(VIEWS_LEF) $(VIEWS_SELFTEST)/moved_pin.lef div_sync
	@$(VIEWS_EXPECT) fail $(VIEWS_SELFTEST)/lef.log '^FAIL  pin div_sync: .* in the LEF' '^read_lef: FAIL' -- \
		$(views_read_lef) $(VIEWS_SELFTEST)/moved_pin.lef $(VIEWS_TECH_LEF) $(VIEWS_ODB)
	@for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_DAMAGE) liberty $(VIEWS_DIR)/baghlan_bf_$$corner.lib $(VIEWS_SELFTEST)/no_reg_ack_$$corner.lib reg_ack && \
		$(VIEWS_EXPECT) fail $(VIEWS_SELFTEST)/liberty_$$corner.log \
			'^FAIL  every port of the netlist has a pin \(1 missing\) reg_ack$$' '^read_liberty: FAIL' -- \
			env LIBERTY=$(VIEWS_SELFTEST)/no_reg_ack_$$corner.lib CORNER=$$corner SUPPLIES="$(VIEWS_SUPPLIES)" \
			$(views_sta) scripts/views/read_liberty.tcl || exit 1; \
	done
	@for mode in $(VIEWS_MODES); do \
		$(VIEWS_DAMAGE) sdc $(VIEWS_DIR)/baghlan_bf.$$mode.sdc $(VIEWS_SELFTEST)/renamed_port.$$mode.sdc div_sync && \
		$(VIEWS_EXPECT) fail $(VIEWS_SELFTEST)/sdc_$$mode.log \
			"^FAIL  no object not found .*port 'div_sync_renamed' not found" \
			'^FAIL  .* object queries, each matches \(1 match nothing\)' '^read_sdc: FAIL' -- \
			env SDC=$(VIEWS_SELFTEST)/renamed_port.$$mode.sdc $(views_sta) scripts/views/read_sdc.tcl || exit 1; \
	done
	@$(VIEWS_DAMAGE) spef $(VIEWS_SPEF) $(VIEWS_SELFTEST)/no_div_sync.spef div_sync
	@$(VIEWS_EXPECT) fail $(VIEWS_SELFTEST)/spef.log '^FAIL  every driver with a load has parasitics \(1 without\) div_sync$$' \
		'^read_spef: FAIL' -- env SPEF=$(VIEWS_SELFTEST)/no_div_sync.spef $(views_sta) scripts/views/read_spef.tcl
	@rm -f $(VIEWS_SELFTEST)/no_div_sync.spef
	$(if $(VIEWS_DIVIDED_SDC),@$(VIEWS_DAMAGE) setup $(VIEWS_DIR)/baghlan_bf_slow.lib $(VIEWS_SELFTEST)/eased_setup_slow.lib ant_valid && \
		$(VIEWS_EXPECT) fail $(VIEWS_SELFTEST)/arcs_slow.log '^FAIL  setup and hold within .* \{ant_valid setup -0\.1' \
			'^compare_arcs: FAIL' -- env LIBERTY=$(VIEWS_SELFTEST)/eased_setup_slow.lib CORNER=slow SPEF=$(VIEWS_SPEF) \
			$(views_sta) scripts/views/compare_arcs.tcl)
	@echo "views-selftest: every read-back failed where it must"
