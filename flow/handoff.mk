# Bergelmir-WP hand-off views of A0, B0 and the 16 Gb/s grade
# Included after eco/b0.mk and flow/g16.mk, whose extractions it uses. A0 is the database that B0
# starts from.

HANDOFF_BUILD ?= build/handoff
HANDOFF_KEYS = $(HANDOFF_BUILD)/keys
HANDOFF_LOGS = $(HANDOFF_BUILD)/logs
HANDOFF_CORNERS = slow typical fast
HANDOFF_REPORT_CORNERS = slow fast
HANDOFF_MODES = func shift

# Run one hand-off session with its log
define handoff_session
	@mkdir -p $(HANDOFF_LOGS) $(dir $@)
	@echo "handoff: $(1)"
	@FLOW_BUILD=$(HANDOFF_BUILD) $(2) $(OPENROAD) $(3) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }
endef

# One revision's views
# Arguments: revision, build folder, extracted SPEF, functional SDC, shift SDC, folder of the
# revision's whole sign-off run.
define handoff_revision
$(1)_HANDOFF = $(HANDOFF_BUILD)/$(1)
$(1)_SETTINGS = HANDOFF_DB=$(2)/final.odb HANDOFF_SPEF=$(3) HANDOFF_OUT=$(HANDOFF_BUILD)/$(1)

$(HANDOFF_KEYS)/$(1).key: $(2)/final.odb $(3) $(4) $(5) constraints/func.sdc constraints/shift.sdc \
		flow/handoff.tcl flow/handoff_views.tcl scripts/handoff_reports.tcl scripts/handoff_interface.tcl \
		$(BACKEND_COMMON) FORCE
	@mkdir -p $(HANDOFF_KEYS)
	$$(call flow_key,$$^,handoff $(1))

$(HANDOFF_BUILD)/$(1)/bergelmir_wp.lef: $(HANDOFF_KEYS)/$(1).key
	$$(call handoff_session,$(1)_lef,$$($(1)_SETTINGS) HANDOFF_VIEW=lef,flow/handoff.tcl)

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_BUILD)/$(1)/bergelmir_wp_$(corner).lib: $(HANDOFF_KEYS)/$(1).key
	$$(call handoff_session,$(1)_$(corner)_lib,$$($(1)_SETTINGS) HANDOFF_VIEW=liberty HANDOFF_CORNER=$(corner) HANDOFF_SDC=$(4),flow/handoff.tcl)

$(HANDOFF_BUILD)/$(1)/bergelmir_wp_$(corner).spef: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
)

$(HANDOFF_BUILD)/$(1)/bergelmir_wp_func.sdc: $(HANDOFF_KEYS)/$(1).key
	$$(call handoff_session,$(1)_func_sdc,$$($(1)_SETTINGS) HANDOFF_VIEW=sdc HANDOFF_CORNER=slow HANDOFF_MODE=func HANDOFF_SDC=$(4),flow/handoff.tcl)

$(HANDOFF_BUILD)/$(1)/bergelmir_wp_shift.sdc: $(HANDOFF_KEYS)/$(1).key
	$$(call handoff_session,$(1)_shift_sdc,$$($(1)_SETTINGS) HANDOFF_VIEW=sdc HANDOFF_CORNER=slow HANDOFF_MODE=shift HANDOFF_SDC=$(5),flow/handoff.tcl)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_REPORT_CORNERS),
$(HANDOFF_BUILD)/$(1)/reports/timing_$(mode)_$(corner).txt: $(HANDOFF_KEYS)/$(1).key
	$$(call handoff_session,$(1)_$(mode)_$(corner)_report,REPORT_DB=$(2)/final.odb REPORT_SPEF=$(3) \
		REPORT_SDC=$(if $(filter func,$(mode)),$(4),$(5)) REPORT_MODE=$(mode) REPORT_CORNER=$(corner) \
		REPORT_OUT=$(HANDOFF_BUILD)/$(1)/reports,scripts/handoff_reports.tcl)
))

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_BUILD)/$(1)/reports/interface_$(corner).txt: $(HANDOFF_KEYS)/$(1).key
	$$(call handoff_session,$(1)_$(corner)_interface,REPORT_DB=$(2)/final.odb REPORT_SPEF=$(3) REPORT_SDC=$(4) \
		REPORT_CORNER=$(corner) REPORT_OUT=$(HANDOFF_BUILD)/$(1)/reports,scripts/handoff_interface.tcl)
)

$(HANDOFF_BUILD)/$(1)/reports/power_ir.txt: $(6)/report.json scripts/handoff_power.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_power.py --report $(6)/report.json --out $$@

$(HANDOFF_BUILD)/$(1)/bergelmir_wp.gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_BUILD)/$(1)/bergelmir_wp.v: $(2)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)_HANDOFF_FILES = $(addprefix $(HANDOFF_BUILD)/$(1)/,bergelmir_wp.gds bergelmir_wp.lef bergelmir_wp.v \
	$(foreach corner,$(HANDOFF_CORNERS),bergelmir_wp_$(corner).lib bergelmir_wp_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),bergelmir_wp_$(mode).sdc \
	$(foreach corner,$(HANDOFF_REPORT_CORNERS),reports/timing_$(mode)_$(corner).txt)) \
	$(foreach corner,$(HANDOFF_CORNERS),reports/interface_$(corner).txt) reports/power_ir.txt)
endef

$(eval $(call handoff_revision,A0,$(B0_START),$(B0_BUILD)/a0.spef,constraints/func.sdc,constraints/shift.sdc,$(SIGNOFF_OUT)/full))
$(eval $(call handoff_revision,B0,$(B0_BUILD),$(B0_BUILD)/final.spef,constraints/b0_func.sdc,constraints/b0_shift.sdc,$(SIGNOFF_OUT)/b0))
$(eval $(call handoff_revision,G16,$(G16_BUILD),$(G16_BUILD)/final.spef,constraints/g16_func.sdc,constraints/g16_shift.sdc,$(SIGNOFF_OUT)/g16))

# The ECO's cell changes
# The list is delivered whatever its share. The touched-instance check judges the share.
$(HANDOFF_BUILD)/B0/changes.tsv: $(B0_START)/final.def $(B0_BUILD)/final.def eco/changes.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@python3 eco/changes.py --before $(B0_START)/final.def --after $(B0_BUILD)/final.def --out $@ \
		> $(HANDOFF_LOGS)/changes.log 2>&1 || true
	@test -s $@ || { cat $(HANDOFF_LOGS)/changes.log; echo "handoff: no change list written"; exit 1; }
	@grep -E "touched:" $(HANDOFF_LOGS)/changes.log

handoff: handoff-a0 handoff-b0 handoff-16g
	@echo "handoff: views of A0 in $(HANDOFF_BUILD)/A0, of B0 in $(HANDOFF_BUILD)/B0 and of the grade in $(HANDOFF_BUILD)/G16"

# One revision's views alone
handoff-a0: $(A0_HANDOFF_FILES)
handoff-b0: $(B0_HANDOFF_FILES) $(HANDOFF_BUILD)/B0/changes.tsv
handoff-16g: $(G16_HANDOFF_FILES)

.PHONY: handoff handoff-a0 handoff-b0 handoff-16g
