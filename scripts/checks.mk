# Project checks beside the signoff command

CHECKS_BUILD ?= build/checks
CHECK_DB ?= build/flow/final.odb
CHECK_NETLIST ?= build/flow/final.v
CHECK_SYNTH ?= build/flow/synth.v
CHECK_SDC ?= constraints/func.sdc
DESIGN ?= design.json
SCAN_CHAIN_FILE ?= build/flow/scan_chains.txt
CLOCK_SPEF ?=
MACRO_MODELS = macros/fakeram_256x128.sv macros/fakeregfile_128x64.sv macros/fakeram7_64x256.sv

# Good inputs that the bad cases are made from
# The placed database serves the layout cases, and it has no clock tree by construction.
BAD_BASE_DB ?= build/flow/placed.odb
BAD_BASE_NETLIST ?= $(CHECK_NETLIST)
BAD_BASE_SYNTH ?= $(CHECK_SYNTH)
BAD_CLOCK_DB ?= $(CHECK_DB)
TREELESS_DB ?= build/flow/placed.odb

CHECKS = check-scan check-xprop check-clock check-vt check-hold check-outline
CHECK_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
CHECK_LOGS = $(CHECKS_BUILD)/logs
CASES_BUILD = $(CHECKS_BUILD)/cases

# Run one check with its log
# A check that stops before printing its verdict fails here, whatever its exit status.
define run_check
	@mkdir -p $(CHECK_LOGS)
	@{ $(2) 2>&1; echo $$? > $(CHECK_LOGS)/$(1).status; } | tee $(CHECK_LOGS)/$(1).log
	@status=$$(cat $(CHECK_LOGS)/$(1).status); \
	if ! grep -qE '^$(1): (PASS|FAIL)' $(CHECK_LOGS)/$(1).log; then \
		echo "$(1): FAIL (stopped before its verdict, see $(CHECK_LOGS)/$(1).log)"; exit 1; \
	fi; \
	exit $$status
endef

# Run a check on a bad input and require it to fail on the given item
define expect_failure
	@mkdir -p $(CHECK_LOGS)
	@echo "$(1): $(4)"
	@{ $(2) 2>&1; echo $$? > $(CHECK_LOGS)/$(1).status; } > $(CHECK_LOGS)/$(1).log
	@if [ "$$(cat $(CHECK_LOGS)/$(1).status)" = 0 ]; then \
		echo "$(1): the check passed a bad input, see $(CHECK_LOGS)/$(1).log"; exit 1; \
	fi
	@if ! grep -E '$(3)' $(CHECK_LOGS)/$(1).log; then \
		tail -5 $(CHECK_LOGS)/$(1).log; echo "$(1): the check failed, but not on '$(3)'"; exit 1; \
	fi
	@echo "$(1): failed as it must"
endef

# Scan shift through every chain
check-scan:
	$(call run_check,check-scan,python3 scripts/check_scan_shift.py --netlist $(CHECK_NETLIST) \
		--chains $(SCAN_CHAIN_FILE) --build $(CHECKS_BUILD)/scan --macros $(MACRO_MODELS))

# Known control outputs after reset
check-xprop:
	$(call run_check,check-xprop,python3 scripts/check_xprop.py --netlist $(CHECK_SYNTH) --design $(DESIGN) \
		--build $(CHECKS_BUILD)/xprop --macros $(MACRO_MODELS))

# Clock insertion and skew after extraction
check-clock:
	$(call run_check,check-clock,CHECK_DB=$(CHECK_DB) CHECK_SDC=$(CHECK_SDC) CLOCK_SPEF=$(CLOCK_SPEF) \
		CHECK_OUT=$(CHECKS_BUILD)/clock $(CHECK_OPENROAD) scripts/check_clock_tree.tcl)

# SLVT share
check-vt:
	$(call run_check,check-vt,CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_vt_mix.tcl)

# Hold-buffer area
check-hold:
	$(call run_check,check-hold,CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_hold_buffers.tcl)

# Outline and utilization
check-outline:
	$(call run_check,check-outline,CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_outline.tcl)

# Every check, each run to its end
checks:
	@failed=""; \
	for check in $(CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL ($${failed# })"; exit 1; fi; \
	echo "checks: PASS"

# Scan check on a cut chain, on a flop that never shifts and on a clock gate shut in shift
check-scan-bad:
	@mkdir -p $(CASES_BUILD)
	@python3 tests/cases/scan_defect.py --netlist $(BAD_BASE_NETLIST) --out $(CASES_BUILD)/scan_cut.v --defect cut
	$(call expect_failure,check-scan-cut,python3 scripts/check_scan_shift.py --netlist $(CASES_BUILD)/scan_cut.v \
		--build $(CASES_BUILD)/scan_cut --macros $(MACRO_MODELS),^FAIL  scan_chains: chain [0-9]+ stops,one scan input tied low)
	@python3 tests/cases/scan_defect.py --netlist $(BAD_BASE_NETLIST) --out $(CASES_BUILD)/scan_enable.v --defect enable
	$(call expect_failure,check-scan-enable,python3 scripts/check_scan_shift.py --netlist $(CASES_BUILD)/scan_enable.v \
		--build $(CASES_BUILD)/scan_enable --macros $(MACRO_MODELS),^FAIL  scan_chains: chain [0-9]+: .* [1-9][0-9]* wrong,one scan enable tied low)
	@python3 tests/cases/scan_gate_defect.py --netlist $(BAD_BASE_NETLIST) --out $(CASES_BUILD)/scan_gate.v
	$(call expect_failure,check-scan-gate,python3 scripts/check_scan_shift.py --netlist $(CASES_BUILD)/scan_gate.v \
		--build $(CASES_BUILD)/scan_gate --macros $(MACRO_MODELS),^FAIL  scan_chains: chain [0-9]+ with every clock-gate enable held at 0: .* [1-9][0-9]* wrong,one clock gate with SE tied low and ENA tied high)

# Four-state check on a control register without reset
check-xprop-bad:
	@mkdir -p $(CASES_BUILD)
	@python3 tests/cases/xprop_defect.py --netlist $(BAD_BASE_SYNTH) --out $(CASES_BUILD)/xprop_hresp.v
	$(call expect_failure,check-xprop-bad,python3 scripts/check_xprop.py --netlist $(CASES_BUILD)/xprop_hresp.v \
		--build $(CASES_BUILD)/xprop --macros $(MACRO_MODELS),^FAIL  xprop_outputs: netlist: [1-9][0-9]* unknown,ahb_hresp never reset)

# Clock check on a design without a tree and on one late macro clock
check-clock-bad:
	$(call expect_failure,check-clock-treeless,CHECK_DB=$(TREELESS_DB) CHECK_SDC=$(CHECK_SDC) CHECK_OUT=$(CASES_BUILD)/clock_treeless \
		$(CHECK_OPENROAD) scripts/check_clock_tree.tcl,^FAIL  clock_skew: clock tree built: [1-9],placed database without a clock tree)
	@mkdir -p $(CASES_BUILD)
	@BASE_DB=$(BAD_CLOCK_DB) BAD_DB=$(CASES_BUILD)/late_macro_clock.odb $(CHECK_OPENROAD) tests/cases/late_macro_clock.tcl \
		> $(CHECK_LOGS)/late_macro_clock.log 2>&1 || { tail -5 $(CHECK_LOGS)/late_macro_clock.log; exit 1; }
	$(call expect_failure,check-clock-late,CHECK_DB=$(CASES_BUILD)/late_macro_clock.odb CHECK_SDC=$(CHECK_SDC) \
		CHECK_OUT=$(CASES_BUILD)/clock_late $(CHECK_OPENROAD) scripts/check_clock_tree.tcl,^FAIL  clock_skew: l2_clk skew,eight buffers before one macro clock pin)

# Vt check on a third of the cells in SLVT
check-vt-bad:
	@mkdir -p $(CASES_BUILD) $(CHECK_LOGS)
	@BASE_DB=$(BAD_BASE_DB) BAD_DB=$(CASES_BUILD)/slvt_swap.odb $(CHECK_OPENROAD) tests/cases/slvt_swap.tcl \
		> $(CHECK_LOGS)/slvt_swap.log 2>&1 || { tail -5 $(CHECK_LOGS)/slvt_swap.log; exit 1; }
	$(call expect_failure,check-vt-bad,CHECK_DB=$(CASES_BUILD)/slvt_swap.odb $(CHECK_OPENROAD) scripts/check_vt_mix.tcl,^FAIL  slvt_share: SLVT,every third logic cell swapped to SLVT)

# Hold check on a tenth of the area in hold buffers
check-hold-bad:
	@mkdir -p $(CASES_BUILD) $(CHECK_LOGS)
	@BASE_DB=$(BAD_BASE_DB) BAD_DB=$(CASES_BUILD)/hold_buffers.odb $(CHECK_OPENROAD) tests/cases/hold_buffers.tcl \
		> $(CHECK_LOGS)/hold_buffers.log 2>&1 || { tail -5 $(CHECK_LOGS)/hold_buffers.log; exit 1; }
	$(call expect_failure,check-hold-bad,CHECK_DB=$(CASES_BUILD)/hold_buffers.odb $(CHECK_OPENROAD) scripts/check_hold_buffers.tcl,^FAIL  hold_buffer_area: hold buffers take,hold buffers added to a tenth of the cell area)

# Outline check on a core cut short
check-outline-bad:
	@mkdir -p $(CASES_BUILD) $(CHECK_LOGS)
	@BASE_DB=$(BAD_BASE_DB) BAD_DB=$(CASES_BUILD)/short_core.odb $(CHECK_OPENROAD) tests/cases/short_core.tcl \
		> $(CHECK_LOGS)/short_core.log 2>&1 || { tail -5 $(CHECK_LOGS)/short_core.log; exit 1; }
	$(call expect_failure,check-outline-bad,CHECK_DB=$(CASES_BUILD)/short_core.odb $(CHECK_OPENROAD) scripts/check_outline.tcl,^FAIL  outline: core aspect,core cut by a quarter of its height)

# Every check seen to fail on its bad input
checks-bad:
	@failed=""; \
	for check in check-scan-bad check-xprop-bad check-clock-bad check-vt-bad check-hold-bad check-outline-bad; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-bad: FAIL ($${failed# })"; exit 1; fi; \
	echo "checks-bad: PASS, every check failed on its bad input"

.PHONY: checks checks-bad $(CHECKS) check-scan-bad check-xprop-bad check-clock-bad check-vt-bad check-hold-bad check-outline-bad
