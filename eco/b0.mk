# Bergelmir-WP B0: the ECO on A0's routed database
# Included after flow/flow.mk, flow/backend.mk and scripts/checks.mk, whose keys, stage settings and
# check macros it uses.

B0_START ?= $(FLOW_BUILD)
B0_BUILD ?= build/b0
B0_KEYS = $(B0_BUILD)/keys
B0_LOGS = $(B0_BUILD)/logs
B0_CHECKS_BUILD ?= build/checks_b0
B0_SIGNOFF_OUT ?= $(SIGNOFF_OUT)/b0
B0_SIGNOFF_CONFIG = signoff/bergelmir_wp_b0.toml
DATA_SLEW_LIMIT ?= 100
DATA_SLEW_SPEF ?=

# Run one OpenROAD step of B0 with its log
define b0_step
	@mkdir -p $(B0_LOGS) $(B0_BUILD)/reports
	@echo "b0: $(1)"
	@FLOW_BUILD=$(B0_BUILD) $(2) $(OPENROAD) $(3) > $(B0_LOGS)/$(1).log 2>&1 \
		|| { tail -40 $(B0_LOGS)/$(1).log; echo "b0: $(1) failed, see $(B0_LOGS)/$(1).log"; exit 1; }
endef

# A0's extracted wires
$(B0_KEYS)/a0_spef.key: $(B0_START)/final.odb eco/extract.tcl flow/platform.tcl FORCE
	@mkdir -p $(B0_KEYS)
	$(call flow_key,$^,a0_spef)

$(B0_BUILD)/a0.spef: $(B0_KEYS)/a0_spef.key
	$(call b0_step,a0_spef,EXTRACT_DB=$(B0_START)/final.odb EXTRACT_SPEF=$@,eco/extract.tcl)

# ECO on the routed database, up to its legalized changes and their global routes
$(B0_KEYS)/eco.key: $(B0_START)/final.odb $(B0_BUILD)/a0.spef eco/b0.tcl eco/b0_common.tcl flow/eco_common.tcl \
		flow/touchup_common.tcl $(BACKEND_COMMON) constraints/b0_func.sdc FORCE
	@mkdir -p $(B0_KEYS)
	$(call flow_key,$^,eco)

$(B0_BUILD)/eco_placed.odb: $(B0_KEYS)/eco.key
	$(call b0_step,eco,B0_START_DB=$(B0_START)/final.odb B0_START_SPEF=$(B0_BUILD)/a0.spef,eco/b0.tcl)
	@grep "^b0:" $(B0_LOGS)/eco.log

# Detailed route of the changes among A0's kept wires
# Only the changed nets are routed; every other net keeps A0's wire, the clock tree's among them,
# since B0 changes no cell on a clock net. Every M1 pin guide that no M2 guide overlaps is joined to
# M2 before the router starts, which clears the DRT-0218 stop of run F05 (net _02701_). Run F05's
# second try, which kept the wires too, stopped 45 minutes in with DRT-1231 on a register's data
# pin. With the registers and clock gates held at their sizes, B0 on run F07's database routed clean
# at the first try. A stop on a pin without access point still takes that cell's nets off and
# starts again (kept_route in flow/backend.mk).
$(B0_KEYS)/eco_route.key: $(B0_BUILD)/eco_placed.odb flow/kept_route.tcl flow/eco_common.tcl flow/platform.tcl FORCE
	$(call flow_key,$^,eco_route $(ECO_ROUTE_PASSES))

$(B0_BUILD)/eco.odb: $(B0_KEYS)/eco_route.key
	@echo "b0: eco_route, among A0's kept wires"
	@$(call kept_route,$(B0_BUILD),$(B0_LOGS),eco_placed,eco,ROUTE_JOIN_PIN_GUIDES=1)
	@grep "^kept_route:" $(B0_LOGS)/eco_route.log

# Extracted wires of B0's route
$(B0_KEYS)/eco_spef.key: $(B0_BUILD)/eco.odb eco/extract.tcl flow/finish.tcl flow/platform.tcl FORCE
	$(call flow_key,$^,eco_spef)

$(B0_BUILD)/eco.spef: $(B0_KEYS)/eco_spef.key
	$(call b0_step,eco_spef,EXTRACT_DB=$(B0_BUILD)/eco.odb EXTRACT_SPEF=$@,eco/extract.tcl)

# Routed touch-ups: larger drivers and cluster buffers on the data nets that the route left over
# 85 ps at SS, judged on its extracted wires (eco/b0_touchup.tcl), each routed among the kept wires
# The first round runs on B0's route and judges its own cluster buffers' input nets on estimates;
# routed, a few of them came out over 100 ps (3 pins at up to 105.3 ps on run F07's database). The
# second runs on the first one's route and mends them on their routed wires.
# $(1) input database and extraction, $(2) the round's name
define b0_touchup_round
$$(B0_KEYS)/$(2).key: $$(B0_BUILD)/$(1).odb $$(B0_BUILD)/$(1).spef eco/b0_touchup.tcl eco/b0_common.tcl \
		flow/eco_common.tcl flow/touchup_common.tcl $$(BACKEND_COMMON) constraints/b0_func.sdc FORCE
	$$(call flow_key,$$^,$(2))

$$(B0_BUILD)/$(2)_placed.odb: $$(B0_KEYS)/$(2).key
	$$(call b0_step,$(2),TOUCHUP_INPUT=$(1) TOUCHUP_OUTPUT=$(2),eco/b0_touchup.tcl)
	@grep "^b0_touchup:" $$(B0_LOGS)/$(2).log | tail -16

$$(B0_KEYS)/$(2)_route.key: $$(B0_BUILD)/$(2)_placed.odb flow/kept_route.tcl flow/eco_common.tcl \
		flow/platform.tcl FORCE
	$$(call flow_key,$$^,$(2)_route $$(ECO_ROUTE_PASSES))

$$(B0_BUILD)/$(2).odb: $$(B0_KEYS)/$(2)_route.key
	@echo "b0: $(2)_route, among the kept wires"
	@$$(call kept_route,$$(B0_BUILD),$$(B0_LOGS),$(2)_placed,$(2))
	@grep "^kept_route:" $$(B0_LOGS)/$(2)_route.log

$$(B0_KEYS)/$(2)_spef.key: $$(B0_BUILD)/$(2).odb eco/extract.tcl flow/finish.tcl flow/platform.tcl FORCE
	$$(call flow_key,$$^,$(2)_spef)

$$(B0_BUILD)/$(2).spef: $$(B0_KEYS)/$(2)_spef.key
	$$(call b0_step,$(2)_spef,EXTRACT_DB=$$(B0_BUILD)/$(2).odb EXTRACT_SPEF=$$@,eco/extract.tcl)
endef

$(eval $(call b0_touchup_round,eco,touchup))
$(eval $(call b0_touchup_round,touchup,touchup2))

# Hold touch-up by threshold swaps on the routed database, on its own extraction
$(B0_KEYS)/hold_vt.key: $(B0_BUILD)/touchup2.odb $(B0_BUILD)/touchup2.spef eco/b0_hold_vt.tcl flow/eco_common.tcl \
		flow/touchup_common.tcl $(BACKEND_COMMON) constraints/b0_func.sdc FORCE
	$(call flow_key,$^,hold_vt)

$(B0_BUILD)/eco_vt.odb: $(B0_KEYS)/hold_vt.key
	$(call b0_step,hold_vt,,eco/b0_hold_vt.tcl)
	@grep "^hold_vt:" $(B0_LOGS)/hold_vt.log

# Fill and final views, by the flow's fill stage
$(B0_KEYS)/fill.key: $(B0_BUILD)/eco_vt.odb flow/fill.tcl flow/finish.tcl flow/platform.tcl FORCE
	$(call flow_key,$^,fill)

$(B0_BUILD)/final.odb $(B0_BUILD)/final.def $(B0_BUILD)/final.v &: $(B0_KEYS)/fill.key
	$(call b0_step,fill,FILL_INPUT=eco_vt,flow/fill.tcl)

# B0's extracted wires
$(B0_KEYS)/final_spef.key: $(B0_BUILD)/final.odb eco/extract.tcl flow/platform.tcl FORCE
	@mkdir -p $(B0_KEYS)
	$(call flow_key,$^,final_spef)

$(B0_BUILD)/final.spef: $(B0_KEYS)/final_spef.key
	$(call b0_step,final_spef,EXTRACT_DB=$(B0_BUILD)/final.odb EXTRACT_SPEF=$@,eco/extract.tcl)

# Stream out
# The layer file is written into B0's folder, because its LEF paths count from the DEF's folder.
$(B0_KEYS)/gds.key: $(B0_BUILD)/final.def $(KLAYOUT_LEFS) $(KLAYOUT_GDS) FORCE
	@mkdir -p $(B0_KEYS)
	$(call flow_key,$^,gds)

$(B0_BUILD)/final.gds: $(B0_KEYS)/gds.key
	@mkdir -p $(B0_LOGS)
	@echo "b0: gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(B0_BUILD)/klayout.lyt \
		--lef-files $(KLAYOUT_LEFS) --reference-dir $(B0_BUILD) > $(B0_LOGS)/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=bergelmir_wp -rd in_def=$(B0_BUILD)/final.def \
		-rd in_files="$(KLAYOUT_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$(B0_BUILD)/final.part.gds \
		-rd tech_file=$(B0_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py >> $(B0_LOGS)/gds.log 2>&1 \
		|| { tail -20 $(B0_LOGS)/gds.log; echo "b0: gds failed, see $(B0_LOGS)/gds.log"; exit 1; }
	@mv $(B0_BUILD)/final.part.gds $@

# Data-net transitions at SS
check-data-slew:
	$(call run_check,check-data-slew,CHECK_DB=$(CHECK_DB) CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(DATA_SLEW_SPEF) \
		DATA_SLEW_LIMIT=$(DATA_SLEW_LIMIT) CHECK_OUT=$(CHECKS_BUILD)/data_slew $(CHECK_OPENROAD) scripts/check_data_slew.tcl)

# Instances that the ECO touched, and the change list
check-touched:
	$(call run_check,check-touched,python3 eco/changes.py --before $(B0_START)/final.def --after $(B0_BUILD)/final.def \
		--out $(B0_BUILD)/changes.tsv)

# Data-net check on drivers swapped for the weakest buffer
check-data-slew-bad:
	@mkdir -p $(CASES_BUILD) $(CHECK_LOGS)
	@BASE_DB=$(CHECK_DB) BAD_DB=$(CASES_BUILD)/weak_drivers.odb $(CHECK_OPENROAD) tests/cases/weak_drivers.tcl \
		> $(CHECK_LOGS)/weak_drivers.log 2>&1 || { tail -5 $(CHECK_LOGS)/weak_drivers.log; exit 1; }
	$(call expect_failure,check-data-slew-bad,CHECK_DB=$(CASES_BUILD)/weak_drivers.odb CHECK_SDC=$(CHECK_SDC) \
		DATA_SLEW_LIMIT=$(DATA_SLEW_LIMIT) CHECK_OUT=$(CASES_BUILD)/data_slew $(CHECK_OPENROAD) scripts/check_data_slew.tcl,^FAIL  data_slew: [1-9],twenty buffers of the widest data nets swapped for the weakest buffer)

# Touched-instance check on a layout with a twentieth of the cells moved
check-touched-bad:
	@mkdir -p $(CASES_BUILD) $(CHECK_LOGS)
	@python3 tests/cases/moved_cells.py --def $(B0_BUILD)/final.def --out $(CASES_BUILD)/moved_cells.def
	$(call expect_failure,check-touched-bad,python3 eco/changes.py --before $(B0_START)/final.def \
		--after $(CASES_BUILD)/moved_cells.def --out $(CASES_BUILD)/moved_cells.tsv,^FAIL  touched: ,a twentieth of the cells moved by one site)

# Project checks on B0
# The checks of A0 run on B0's database and netlist, with B0's constraints, and so do the two that
# only B0 has. The chains and the synthesized netlist are A0's, which the ECO does not change.
B0_CHECK_SETTINGS = CHECKS_BUILD=$(B0_CHECKS_BUILD) CHECK_DB=$(B0_BUILD)/final.odb CHECK_NETLIST=$(B0_BUILD)/final.v \
	CHECK_SYNTH=$(B0_START)/synth.v CHECK_SDC=constraints/b0_func.sdc SCAN_CHAIN_FILE=$(B0_START)/scan_chains.txt \
	CLOCK_SPEF=$(B0_BUILD)/final.spef DATA_SLEW_SPEF=$(B0_BUILD)/final.spef B0_START=$(B0_START) B0_BUILD=$(B0_BUILD)
B0_CHECKS = $(CHECKS) check-data-slew check-touched

# One check on B0, as b0-check-vt for check-vt
b0-check-%: $(B0_BUILD)/final.odb $(B0_BUILD)/final.spef
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$* $(B0_CHECK_SETTINGS)

b0-checks: $(B0_BUILD)/final.odb $(B0_BUILD)/final.spef
	@failed=""; \
	for check in $(B0_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) b0-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "b0-checks: FAIL ($${failed# })"; exit 1; fi; \
	echo "b0-checks: PASS"

# The new checks seen to fail on their bad inputs
b0-checks-bad: $(B0_BUILD)/final.odb
	@failed=""; \
	for check in check-data-slew-bad check-touched-bad; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check $(B0_CHECK_SETTINGS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "b0-checks-bad: FAIL ($${failed# })"; exit 1; fi; \
	echo "b0-checks-bad: PASS, every check failed on its bad input"

# Sign-off of B0
# The configuration's folders follow B0_START and B0_BUILD. SIGNOFF_RECORD=1 renews B0's rows of the
# run record.
b0-signoff: $(B0_BUILD)/final.odb $(B0_BUILD)/final.gds
	signoff run $(B0_SIGNOFF_CONFIG) -D a0=$(B0_START) -D b0=$(B0_BUILD) -j 8 --out $(B0_SIGNOFF_OUT) \
		$(if $(filter 1,$(SIGNOFF_RECORD)),--record)

# Stage targets
b0: $(B0_BUILD)/final.odb
b0-gds: $(B0_BUILD)/final.gds

.PHONY: b0 b0-gds b0-checks b0-checks-bad b0-signoff check-data-slew check-touched check-data-slew-bad check-touched-bad
