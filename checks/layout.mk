# Layout and timing checks of the project's own, and their self-test

BUILD ?= build
LAYOUT_DIR = $(BUILD)/baghlan_bf
LAYOUT_OUT = $(BUILD)/checks
LAYOUT_FLOW = flow/baghlan_bf
LAYOUT_THREADS = $(if $(THREADS),$(THREADS),4)
LAYOUT_PYTHON = $(PYTHON_EXE)

# The final database by default. For work on the trees, LAYOUT_ODB=$(LAYOUT_DIR)/5_1_route_global.odb
# with LAYOUT_PARASITICS=global_route reads the estimate from global routing instead of the SPEF.
LAYOUT_ODB ?= $(LAYOUT_DIR)/6_final.odb
LAYOUT_PARASITICS ?= $(LAYOUT_DIR)/6_final.spef
LAYOUT_GDS ?= $(LAYOUT_DIR)/6_final.gds
LAYOUT_STAGE = $(basename $(notdir $(LAYOUT_ODB)))
# An optional clock slew limit in ns, on top of the Liberty max_transition
CLOCK_MAX_SLEW ?=

LAYOUT_SESSIONS := $(foreach corner,slow typical fast,$(foreach mode,func shift,$(corner).$(mode)))
LAYOUT_SESSION_INPUTS = $(LAYOUT_ODB) $(filter-out global_route placement,$(LAYOUT_PARASITICS)) \
	checks/layout/clock_session.tcl constraints/func.sdc constraints/shift.sdc \
	$(LAYOUT_FLOW)/setup.tcl $(LAYOUT_FLOW)/clock.tcl flow/lib/open.tcl

# $(call layout_openroad,corner.mode,odb,parasitics,settings) starts a clock session
layout_openroad = env BUILD_DIR=$(LAYOUT_DIR) FLOW_DIR=$(LAYOUT_FLOW) ODB=$(2) PARASITICS=$(3) \
	CORNER=$(word 1,$(subst ., ,$(1))) MODE=$(word 2,$(subst ., ,$(1))) $(4) \
	openroad -no_splash -exit -threads $(LAYOUT_THREADS)

# A check's full output stays in its .log. The .txt, without the tool's messages, is written only
# when the check passes, so a failed check runs again on the next make.
define layout_report
	@mkdir -p $(@D)
	@echo "$(1): $(notdir $(basename $@))"
	@$(2) > $(basename $@).log 2>&1 || { grep -E '^FAIL|: FAIL' $(basename $@).log || \
		{ tail -5 $(basename $@).log; echo "$(1): FAIL, stopped without a verdict"; }; exit 1; }
	@grep -v -E '^\[(INFO|WARNING) ' $(basename $@).log > $@
	@tail -1 $@
endef

.PHONY: check-layout check-clocks check-crossings crossing-report check-tm2 check-floorplan-final
.PHONY: check-macro-edges check-antenna-strict
.PHONY: check-layout-selftest selftest-clocks selftest-crossings selftest-tm2 selftest-floorplan
.PHONY: selftest-macro-edges selftest-antenna-strict

# With make -k every corner and mode runs even after one has failed.
check-layout: check-clocks check-crossings check-tm2 check-floorplan-final check-macro-edges check-antenna-strict

check-clocks: $(foreach session,$(LAYOUT_SESSIONS),$(LAYOUT_OUT)/$(LAYOUT_STAGE).clocks.$(session).txt)

check-crossings: crossing-report

check-tm2: $(LAYOUT_OUT)/$(notdir $(basename $(LAYOUT_GDS))).tm2.txt

check-floorplan-final: $(LAYOUT_OUT)/$(LAYOUT_STAGE).floorplan.txt

check-macro-edges: $(LAYOUT_OUT)/$(notdir $(basename $(LAYOUT_GDS))).macro_edges.txt

check-antenna-strict: $(LAYOUT_OUT)/$(notdir $(basename $(LAYOUT_GDS))).antenna_strict.txt

# The final stage writes its SPEF beside the database.
$(LAYOUT_DIR)/6_final.spef: $(LAYOUT_DIR)/6_final.odb
	@test -f $@ || { echo "check_clocks: FAIL, $@ is missing"; exit 1; }

$(LAYOUT_OUT)/$(LAYOUT_STAGE).clocks.%.txt: scripts/check_clocks.tcl $(LAYOUT_SESSION_INPUTS)
	$(call layout_report,check_clocks,$(call layout_openroad,$*,$(LAYOUT_ODB),$(LAYOUT_PARASITICS),MAX_SLEW=$(CLOCK_MAX_SLEW)) $<)

# Crossing report
# A session for each corner and mode, then one report beside the database. The sessions read
# whatever the build folder holds and name no flow stage as a prerequisite, so the report never
# starts a rebuild. Each session keeps its exit status, so all six run before the verdict.
CROSSING_REPORT = $(LAYOUT_DIR)/crossing_report.txt
CROSSING_OUT = $(LAYOUT_OUT)/crossing

crossing-report: $(foreach session,$(LAYOUT_SESSIONS),$(CROSSING_OUT)/$(session).status)
	@checks/layout/crossing_report.sh $(CROSSING_REPORT) $(CROSSING_OUT) $(LAYOUT_SESSIONS)

$(CROSSING_OUT)/%.status: FORCE
	@mkdir -p $(@D)
	@echo "crossing_report: $*"
	@SECONDS=0; $(call layout_openroad,$*,$(LAYOUT_ODB),$(LAYOUT_PARASITICS)) scripts/crossing_report.tcl \
		> $(CROSSING_OUT)/$*.log 2>&1; echo "$$? $$SECONDS" > $@

$(LAYOUT_OUT)/%.tm2.txt: $(LAYOUT_GDS) scripts/check_tm2.py
	@test -n "$(LAYOUT_PYTHON)" || { echo "check_tm2: FAIL, PYTHON_EXE names no Python with KLayout"; exit 1; }
	$(call layout_report,check_tm2,$(LAYOUT_PYTHON) scripts/check_tm2.py --top baghlan_bf $<)

# signoff's drc takes the kit's SRAMs as black boxes, so what lies inside two of them where they
# come close is not checked. This check cuts each such seam out of the GDS with both macros' own
# shapes and runs the kit's main and maximal decks on it.
$(LAYOUT_OUT)/%.macro_edges.txt: $(LAYOUT_GDS) scripts/check_macro_edges.py
	@test -n "$(LAYOUT_PYTHON)" || { echo "check_macro_edges: FAIL, PYTHON_EXE names no Python with KLayout"; exit 1; }
	$(call layout_report,check_macro_edges,$(LAYOUT_PYTHON) scripts/check_macro_edges.py --top baghlan_bf \
		--out $(LAYOUT_OUT)/macro_edges --threads $(LAYOUT_THREADS) $<)

# Neither check_antennas nor the kit's antenna deck sees an SRAM's own wire and gates with a driver
# that joins the net only on a higher layer. The stricter copy of the deck does, on the whole GDS.
# A metal ratio up to 220 against the rule's 200 stands in that copy, as signoff's closing notes
# say, and is printed.
$(LAYOUT_OUT)/%.antenna_strict.txt: $(LAYOUT_GDS) scripts/check_antenna_strict.py
	@test -n "$(LAYOUT_PYTHON)" || { echo "check_antenna_strict: FAIL, PYTHON_EXE names no Python with KLayout"; exit 1; }
	$(call layout_report,check_antenna_strict,$(LAYOUT_PYTHON) scripts/check_antenna_strict.py --top baghlan_bf \
		--out $(LAYOUT_OUT)/antenna_strict --threads $(LAYOUT_THREADS) $<)

$(LAYOUT_OUT)/$(LAYOUT_STAGE).floorplan.txt: $(LAYOUT_ODB) scripts/check_floorplan.py $(LAYOUT_FLOW)/floorplan.tcl $(LAYOUT_FLOW)/setup.tcl
	$(call layout_report,check_floorplan,openroad -python -no_splash scripts/check_floorplan.py $< \
		--flow $(LAYOUT_FLOW) --target 52 --band 3 --ceiling 70)

# Self-test
# Every check runs once on an input it must refuse, and must name the fault planted there. The
# clock checks read the placed database with tightened limits and a constraint file of faults.
LAYOUT_SELFTEST_ODB ?= $(LAYOUT_DIR)/3_3_place_detail.odb
LAYOUT_SELFTEST = $(LAYOUT_OUT)/selftest
LAYOUT_EXPECT = checks/layout/expect.sh
LAYOUT_TIGHT_LIMITS = INSERTION_LIMIT=0.5 SKEW_LIMIT=0.001 CROSSING_SKEW_LIMIT=0.001 MAX_SLEW=0.01

check-layout-selftest: selftest-clocks selftest-crossings selftest-tm2 selftest-floorplan selftest-macro-edges \
		selftest-antenna-strict
	@echo "check-layout-selftest: every check failed where it must"

selftest-clocks: $(LAYOUT_SELFTEST_ODB) scripts/check_clocks.tcl checks/layout/clock_session.tcl
	@$(LAYOUT_EXPECT) fail $(LAYOUT_SELFTEST)/clocks.log 'FAIL  insertion clk_half' 'FAIL  skew clk_reg' \
		'FAIL  crossing skew clk_core to clk_half' 'FAIL  no pin of the clock trees over the clock slew limit' -- \
		$(call layout_openroad,slow.func,$<,placement,$(LAYOUT_TIGHT_LIMITS)) scripts/check_clocks.tcl

# The placed database has no clock trees, so the crossing self-test times it with ideal clocks. It
# must pass there first, so that each failure afterwards comes from a fault of bad_crossing.sdc.
selftest-crossings: $(LAYOUT_SELFTEST_ODB) scripts/crossing_report.tcl checks/layout/bad_crossing.sdc
	@$(LAYOUT_EXPECT) pass $(LAYOUT_SELFTEST)/crossings_clean.log '^pass  setup clk_core -> clk_half' \
		'^pass  setup clk_quarter -> clk_core timed at a single cycle' -- \
		$(call layout_openroad,slow.func,$<,placement,CLOCKS=ideal) scripts/crossing_report.tcl
	@$(LAYOUT_EXPECT) fail $(LAYOUT_SELFTEST)/crossings.log 'FAIL  multicycle path at checks/layout/bad_crossing.sdc' \
		'FAIL  setup clk_core -> clk_half' 'FAIL  setup clk_quarter -> clk_core timed at a single cycle' -- \
		$(call layout_openroad,slow.func,$<,placement,CLOCKS=ideal EXTRA_SDC=checks/layout/bad_crossing.sdc) \
		scripts/crossing_report.tcl

selftest-tm2: scripts/check_tm2.py checks/layout/tm2_cases.py
	@test -n "$(LAYOUT_PYTHON)" || { echo "selftest: FAIL, PYTHON_EXE names no Python with KLayout"; exit 1; }
	@mkdir -p $(LAYOUT_SELFTEST)/tm2
	@$(LAYOUT_PYTHON) checks/layout/tm2_cases.py $(LAYOUT_SELFTEST)/tm2
	@$(LAYOUT_EXPECT) fail $(LAYOUT_SELFTEST)/tm2_close.log 'FAIL  3.000 um over 60.000 um' '1 violations of TM2.bR' -- \
		$(LAYOUT_PYTHON) scripts/check_tm2.py $(LAYOUT_SELFTEST)/tm2/tm2_close.gds
	@$(LAYOUT_EXPECT) pass $(LAYOUT_SELFTEST)/tm2_clear.log '^0 violations of TM2.bR' -- \
		$(LAYOUT_PYTHON) scripts/check_tm2.py $(LAYOUT_SELFTEST)/tm2/tm2_clear.gds
	@$(LAYOUT_EXPECT) fail $(LAYOUT_SELFTEST)/tm2_map.log 'TopMetal2 is not in the layer map' -- \
		$(LAYOUT_PYTHON) scripts/check_tm2.py --map $(LAYOUT_SELFTEST)/tm2/no_topmetal2.map $(LAYOUT_SELFTEST)/tm2/tm2_clear.gds

selftest-floorplan: $(LAYOUT_SELFTEST_ODB) scripts/check_floorplan.py checks/layout/damage_database.py
	@mkdir -p $(LAYOUT_SELFTEST)
	@openroad -python -no_splash checks/layout/damage_database.py $< $(LAYOUT_SELFTEST)/damaged.odb \
		> $(LAYOUT_SELFTEST)/damage.log 2>&1 || { cat $(LAYOUT_SELFTEST)/damage.log; exit 1; }
	@$(LAYOUT_EXPECT) fail $(LAYOUT_SELFTEST)/floorplan.log 'FAIL  u_cal_table: orientation' \
		'FAIL  chain 1: .*drives no scan input' 'FAIL  chain 2: .*synchronizer first stage' \
		'FAIL  chain 7: .*changes tree' 'FAIL  .* flops in exactly one chain' -- \
		openroad -python -no_splash scripts/check_floorplan.py $(LAYOUT_SELFTEST)/damaged.odb \
		--flow flow/baghlan_bf --target 52 --band 3 --ceiling 70
	@rm -f $(LAYOUT_SELFTEST)/damaged.odb

# Two of the kit's SRAMs back to back, as rows 2 and 3 stood until release 1.4, and 0.68 um apart.
# The self-test runs the main deck alone, where NW.b and M2.b lie, to keep CI short.
selftest-macro-edges: scripts/check_macro_edges.py checks/layout/macro_edge_cases.py
	@test -n "$(LAYOUT_PYTHON)" || { echo "selftest: FAIL, PYTHON_EXE names no Python with KLayout"; exit 1; }
	@$(LAYOUT_PYTHON) checks/layout/macro_edge_cases.py $(LAYOUT_SELFTEST)/macro_edges --gap 0 --gap 0.68
	@$(LAYOUT_EXPECT) fail $(LAYOUT_SELFTEST)/macro_edges_abutted.log 'FAIL  seam 0 main NW.b' 'FAIL  seam 0 main M2.b' -- \
		$(LAYOUT_PYTHON) scripts/check_macro_edges.py --decks main --threads $(LAYOUT_THREADS) \
		--out $(LAYOUT_SELFTEST)/macro_edges/abutted $(LAYOUT_SELFTEST)/macro_edges/macros_0.00.gds
	@$(LAYOUT_EXPECT) pass $(LAYOUT_SELFTEST)/macro_edges_apart.log '^seam 0 main: 0 markers in the band' -- \
		$(LAYOUT_PYTHON) scripts/check_macro_edges.py --decks main --threads $(LAYOUT_THREADS) \
		--out $(LAYOUT_SELFTEST)/macro_edges/apart $(LAYOUT_SELFTEST)/macro_edges/macros_0.68.gds

selftest-antenna-strict: scripts/check_antenna_strict.py checks/layout/antenna_cases.py
	@test -n "$(LAYOUT_PYTHON)" || { echo "selftest: FAIL, PYTHON_EXE names no Python with KLayout"; exit 1; }
	@$(LAYOUT_PYTHON) checks/layout/antenna_cases.py $(LAYOUT_SELFTEST)/antenna
	@$(LAYOUT_EXPECT) fail $(LAYOUT_SELFTEST)/antenna_plate.log 'FAIL  Ant.b_Metal1: 1 markers' 'ratio 1430.8' -- \
		$(LAYOUT_PYTHON) scripts/check_antenna_strict.py --out $(LAYOUT_SELFTEST)/antenna/plate \
		$(LAYOUT_SELFTEST)/antenna/antenna_plate.gds
	@$(LAYOUT_EXPECT) pass $(LAYOUT_SELFTEST)/antenna_diode.log '^0 antenna markers' -- \
		$(LAYOUT_PYTHON) scripts/check_antenna_strict.py --out $(LAYOUT_SELFTEST)/antenna/diode \
		$(LAYOUT_SELFTEST)/antenna/antenna_diode.gds
	@$(LAYOUT_EXPECT) pass $(LAYOUT_SELFTEST)/antenna_margin.log '^Ant.b_Metal1: 1 markers at ratios up to 220, which stand' \
		'ratio 210.0' '^0 antenna markers' -- \
		$(LAYOUT_PYTHON) scripts/check_antenna_strict.py --out $(LAYOUT_SELFTEST)/antenna/margin \
		$(LAYOUT_SELFTEST)/antenna/antenna_margin.gds
