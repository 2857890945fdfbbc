# Netlist simulation checks, included by the top Makefile

NETLIST ?= $(BUILD)/baghlan_bf/6_final.v
NETLIST_CHECKS := $(BUILD)/checks
SELFTEST_CASES := four-state four-state-missing divider-phase scan-trace scan-shift

.PHONY: check-netlist check-four-state check-divider-phase check-scan-shift check-netlist-selftest \
	$(addprefix check-netlist-selftest-,$(SELFTEST_CASES))
.PHONY: check-divider-phase-zero check-divider-phase-slow check-divider-phase-fast check-divider-phase-selftest

check-netlist: check-four-state check-divider-phase check-scan-shift

check-four-state:
	python3 checks/netlist/four_state.py --netlist $(NETLIST) --out $(NETLIST_CHECKS)/four_state \
		--report $(NETLIST_CHECKS)/four_state.txt

# Divider phase at zero delay, and with the SDF of the final database at the slow and the fast corner.
# DIVIDER_CASES=single or double runs one group of cases after the start-up pulse.
DIVIDER_ODB ?= $(BUILD)/baghlan_bf/6_final.odb
DIVIDER_SPEF ?= $(BUILD)/baghlan_bf/6_final.spef
DIVIDER_THREADS = $(if $(THREADS),$(THREADS),4)
DIVIDER_CASES ?= all

check-divider-phase: check-divider-phase-zero check-divider-phase-slow check-divider-phase-fast

check-divider-phase-zero:
	python3 checks/netlist/divider_phase.py --netlist $(NETLIST) --cases $(DIVIDER_CASES) \
		--out $(NETLIST_CHECKS)/divider_phase --report $(NETLIST_CHECKS)/divider_phase.txt

check-divider-phase-slow check-divider-phase-fast: check-divider-phase-%:
	python3 checks/netlist/divider_phase.py --netlist $(NETLIST) --corner $* --odb $(DIVIDER_ODB) \
		--spef $(DIVIDER_SPEF) --threads $(DIVIDER_THREADS) --cases $(DIVIDER_CASES) --out $(NETLIST_CHECKS)/divider_phase_$* \
		--report $(NETLIST_CHECKS)/divider_phase_$*.txt

check-scan-shift:
	python3 checks/netlist/scan_shift.py --netlist $(NETLIST) --out $(NETLIST_CHECKS)/scan_shift \
		--report $(NETLIST_CHECKS)/scan_shift.txt

# Each case damages a copy of the netlist and passes only if its check fails for the expected reason.
check-netlist-selftest: $(addprefix check-netlist-selftest-,$(SELFTEST_CASES)) check-divider-phase-selftest

$(addprefix check-netlist-selftest-,$(SELFTEST_CASES)): check-netlist-selftest-%:
	python3 checks/netlist/selftest.py --case $* --netlist $(NETLIST) --out $(NETLIST_CHECKS)/selftest \
		--report $(NETLIST_CHECKS)/selftest/$*.txt

# The timed run on damaged SDFs (clock buffers without delay, the core probe's wire made longer or
# taken out) and on a netlist without div_sync
check-divider-phase-selftest:
	python3 checks/netlist/divider_phase_selftest.py --netlist $(NETLIST) --odb $(DIVIDER_ODB) --spef $(DIVIDER_SPEF) \
		--threads $(DIVIDER_THREADS) --out $(NETLIST_CHECKS)/selftest/divider-phase-sdf \
		--report $(NETLIST_CHECKS)/selftest/divider-phase-sdf.txt
