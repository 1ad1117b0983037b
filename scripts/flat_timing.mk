# ==========================================================================
# flat_timing.mk  Flat timing of both levels and its bad case
# ==========================================================================
# Included by the Makefile after its own rules, whose LIB_DIR it takes.

FLAT_DIR           ?= build/flat_timing
# Misses listed here are open, not failed (scripts/flat_timing.tcl).
FLAT_PENDING       ?= signoff/pending
FLAT_TOP_OUT       ?= build/signoff/hwd_cluster
FLAT_PARTITION_OUT ?= build/signoff/hwd_regfile
FLAT_MODES         := func shift
FLAT_CORNERS       := SS FF
FLAT_TIME_LIMIT_S  ?= 1800

# The AXI tree is delayed to the core tree's latency at the spine registers,
# for which the specification gives no figure. The limit is the tree skew
# that the inner-edge budgets allow.
FLAT_SKEW_LIMIT_PS ?= 50

# --------------------------------------------------------------------------
# Liberty by corner
# --------------------------------------------------------------------------
# OpenSTA passes no edge through an ASAP7 clock gate whose conditional arc
# sees its enable held at 1, so the shift mode would leave every gated
# register untimed. The sequential libraries are read from copies without
# that condition.
$(FLAT_DIR)/liberty/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@

flat_sensor = views/droop_thermal_sensor_$(if $(filter SS,$(1)),ss,ff).lib
flat_libs   = $(foreach vt,RVT LVT SLVT, \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(FLAT_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
              $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeregfile_128x64.lib $(call flat_sensor,$(1))

# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------
# $(1): mode, $(2): corner, $(3): report, $(4): log. The inputs are taken
# from the FLAT_* variables of the target. The shell exits 1 on a failed
# check and 3 when the session crashed, ran out of time or left no verdict.
flat_unmatched = 349|351|354|361|363|366
run_flat_timing = \
	rm -f $(3); FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call flat_libs,$(2))" \
	FLAT_TOP=$(FLAT_TOP) FLAT_PARTITION=$(FLAT_PARTITION) FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_TOP_DEF=$(FLAT_TOP_DEF) \
	FLAT_TOP_SDC=$(FLAT_TOP_SDC_$(1)) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(2)) FLAT_PARTITION_SDC=$(FLAT_PARTITION_SDC_$(1)) \
	FLAT_REPORT=$(3) FLAT_PATHS=$(basename $(3))_paths.rpt FLAT_PENDING=$(FLAT_PENDING) \
	timeout $(FLAT_TIME_LIMIT_S) sta -no_splash -exit scripts/flat_timing.tcl > $(4) 2>&1; \
	status=$$?; \
	if [ $$status -gt 1 ]; then tail -20 $(4); echo "$(4): the session stopped ($$status)"; exit 3; fi; \
	if grep -E '^Warning ($(flat_unmatched)):' $(4); then echo "$(4): a constraint matches nothing"; exit 3; fi; \
	if ! tail -1 $(3) | grep -Eq '^FLAT TIMING (PASSED|FAILED \([0-9]+\)|OPEN \([0-9]+ pending\))$$'; then \
	    echo "$(3): no verdict"; exit 3; fi; \
	cat $(3); exit $$status

# --------------------------------------------------------------------------
# Both levels
# --------------------------------------------------------------------------
FLAT_TOP                 = hwd_cluster
FLAT_PARTITION           = hwd_regfile
FLAT_TOP_NETLIST         = $(FLAT_TOP_OUT)/layout/final.v
FLAT_TOP_DEF             = $(FLAT_TOP_OUT)/layout/final.def
FLAT_TOP_SPEF_SS         = $(FLAT_TOP_OUT)/parasitics/SS.spef
FLAT_TOP_SPEF_FF         = $(FLAT_TOP_OUT)/parasitics/FF.spef
FLAT_TOP_SDC_func        = sdc/hwd_cluster.func.sdc
FLAT_TOP_SDC_shift       = sdc/hwd_cluster.shift.sdc
FLAT_PARTITION_NETLIST   = $(FLAT_PARTITION_OUT)/layout/final.v
FLAT_PARTITION_SPEF_SS   = $(FLAT_PARTITION_OUT)/parasitics/SS.spef
FLAT_PARTITION_SPEF_FF   = $(FLAT_PARTITION_OUT)/parasitics/FF.spef
FLAT_PARTITION_SDC_func  = sdc/hwd_regfile.func.sdc
FLAT_PARTITION_SDC_shift = sdc/hwd_regfile.shift.sdc

FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).rpt))

# Every session runs, and the target fails after the last one if any failed.
$(FLAT_DIR)/%.rpt: $(foreach corner,$(FLAT_CORNERS),$(call flat_libs,$(corner))) FORCE
	@mkdir -p $(@D)
	@rm -f $@ $(@:.rpt=.failed)
	@($(call run_flat_timing,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$@,$(@:.rpt=.log))) \
	    || touch $(@:.rpt=.failed)

.PHONY: timing-flat timing-flat-bad-case timing-flat-bad-case-pending

timing-flat: $(FLAT_REPORTS)
	@failed=$$(ls $(FLAT_REPORTS:.rpt=.failed) 2>/dev/null | xargs -r -n1 basename | xargs); \
	if [ -n "$$failed" ]; then echo "flat timing failed: $$failed"; exit 1; fi; \
	echo "flat timing passed in every mode and corner"

# --------------------------------------------------------------------------
# Bad case
# --------------------------------------------------------------------------
# Two copies of a two-register partition. The mirrored copy's launch wire
# misses its 500 ps inner-edge budget while its slack is met, the AXI clock
# comes six buffers after the core clock, so a core-to-AXI path misses hold,
# and one wire of that clock has no parasitics. The edge ports of both
# copies lie on their pins. Their inputs take the whole outer-edge budget
# behind the top's port driver, which must pass, and the partitions' own
# wire to ex_valid overruns the outer-edge output budget while the slack is
# met. The second mode budgets the launch input again at 20 ps, which both
# copies miss. Each mode passes only when the check fails on exactly its
# faults.
FLAT_CASE              := tests/cases/flat_timing_bad
FLAT_CASE_FAULTS_func  := annotation hold skew u_regfile0/outer_outputs/setup \
                          u_regfile1/inner_inputs/setup u_regfile1/outer_outputs/setup
FLAT_CASE_FAULTS_shift := annotation hold skew u_regfile0/outer_outputs/setup u_regfile0/shift_inputs/setup \
                          u_regfile1/outer_outputs/setup u_regfile1/shift_inputs/setup

# $(1): mode.
flat_case_session = \
	($(call run_flat_timing,$(1),SS,$(FLAT_DIR)/bad_case/$(1)_SS.rpt,$(FLAT_DIR)/bad_case/$(1)_SS.log)); \
	status=$$?; \
	failed=$$(awk '$$NF == "FAIL" { print $$1 ($$1 ~ /^u_regfile/ ? "/" $$3 "/" $$4 : "") }' \
	          $(FLAT_DIR)/bad_case/$(1)_SS.rpt | sort | xargs); \
	if [ $$status -ne 1 ] || [ "$$failed" != "$(strip $(FLAT_CASE_FAULTS_$(1)))" ] \
	        || ! grep -qx 'FLAT TIMING FAILED ($(words $(FLAT_CASE_FAULTS_$(1))))' $(FLAT_DIR)/bad_case/$(1)_SS.rpt; then \
	    echo "flat timing missed the faults of the bad case in $(1) ($$failed)"; exit 1; fi

timing-flat-bad-case: FLAT_PENDING             = /dev/null
timing-flat-bad-case: FLAT_TOP                 = flat_case_top
timing-flat-bad-case: FLAT_PARTITION           = flat_case_block
timing-flat-bad-case: FLAT_TOP_NETLIST         = $(FLAT_CASE)/top.v
timing-flat-bad-case: FLAT_TOP_DEF             = $(FLAT_CASE)/top.def
timing-flat-bad-case: FLAT_TOP_SPEF_SS         = $(FLAT_CASE)/top.spef
timing-flat-bad-case: FLAT_TOP_SDC_func        = $(FLAT_CASE)/top.sdc
timing-flat-bad-case: FLAT_TOP_SDC_shift       = $(FLAT_CASE)/top.sdc
timing-flat-bad-case: FLAT_PARTITION_NETLIST   = $(FLAT_CASE)/block.v
timing-flat-bad-case: FLAT_PARTITION_SPEF_SS   = $(FLAT_CASE)/block.spef
timing-flat-bad-case: FLAT_PARTITION_SDC_func  = $(FLAT_CASE)/block.sdc
timing-flat-bad-case: FLAT_PARTITION_SDC_shift = $(FLAT_CASE)/block.shift.sdc
timing-flat-bad-case-pending: FLAT_TOP                 = flat_case_top
timing-flat-bad-case-pending: FLAT_PARTITION           = flat_case_block
timing-flat-bad-case-pending: FLAT_TOP_NETLIST         = $(FLAT_CASE)/top.v
timing-flat-bad-case-pending: FLAT_TOP_DEF             = $(FLAT_CASE)/top.def
timing-flat-bad-case-pending: FLAT_TOP_SPEF_SS         = $(FLAT_CASE)/top.spef
timing-flat-bad-case-pending: FLAT_TOP_SDC_func        = $(FLAT_CASE)/top.sdc
timing-flat-bad-case-pending: FLAT_TOP_SDC_shift       = $(FLAT_CASE)/top.sdc
timing-flat-bad-case-pending: FLAT_PARTITION_NETLIST   = $(FLAT_CASE)/block.v
timing-flat-bad-case-pending: FLAT_PARTITION_SPEF_SS   = $(FLAT_CASE)/block.spef
timing-flat-bad-case-pending: FLAT_PARTITION_SDC_func  = $(FLAT_CASE)/block.sdc
timing-flat-bad-case-pending: FLAT_PARTITION_SDC_shift = $(FLAT_CASE)/block.shift.sdc
timing-flat-bad-case: $(call flat_libs,SS)
	@mkdir -p $(FLAT_DIR)/bad_case
	@$(call flat_case_session,func)
	@$(call flat_case_session,shift)
	@$(MAKE) --no-print-directory timing-flat-bad-case-pending
	@echo "flat timing rejects the bad case in every mode"

# The func session again with a pending list: the listed miss reads OPEN
# and the listed item that passes fails.
timing-flat-bad-case-pending: FLAT_PENDING = $(FLAT_CASE)/pending
timing-flat-bad-case-pending: FLAT_CASE_FAULTS_func = annotation setup skew u_regfile0/outer_outputs/setup \
                                                      u_regfile1/inner_inputs/setup u_regfile1/outer_outputs/setup
timing-flat-bad-case-pending:
	@mkdir -p $(FLAT_DIR)/bad_case
	@$(call flat_case_session,func)
	@grep -Eq '^hold .* OPEN$$' $(FLAT_DIR)/bad_case/func_SS.rpt || { echo "a listed miss did not read OPEN"; exit 1; }

# --------------------------------------------------------------------------
# Slew at the macros' inputs (a report; sign-off's electrical is the check)
# --------------------------------------------------------------------------
# The target sets MS_* (see scripts/macro_slew.tcl); $(1) is the report.
run_macro_slew = \
	MS_TOP=$(MS_TOP) MS_LIBS="$(MS_LIBS)" MS_MACRO_LIB=$(LIB_DIR)/$(MS_MACRO).lib MS_MACRO=$(MS_MACRO) \
	MS_NETLIST=$(MS_NETLIST) MS_SPEF=$(MS_SPEF) MS_SDC=$(MS_SDC) MS_REPORT=$(1) \
	    sta -no_splash -exit scripts/macro_slew.tcl > $(1:.rpt=.log) 2>&1 \
	    || { tail -20 $(1:.rpt=.log); exit 1; }

.PHONY: report-macro-slew report-macro-slew-regfile report-macro-slew-cluster
report-macro-slew: report-macro-slew-regfile report-macro-slew-cluster

report-macro-slew-regfile: MS_TOP     = hwd_regfile
report-macro-slew-regfile: MS_MACRO   = fakeram7_64x256
report-macro-slew-regfile: MS_LIBS    = $(call flat_libs,SS)
report-macro-slew-regfile: MS_NETLIST = $(FLAT_PARTITION_NETLIST)
report-macro-slew-regfile: MS_SPEF    = $(FLAT_PARTITION_SPEF_SS)
report-macro-slew-regfile: MS_SDC     = sdc/hwd_regfile.func.sdc
report-macro-slew-regfile: $(call flat_libs,SS)
	@mkdir -p $(FLAT_DIR)
	$(call run_macro_slew,$(FLAT_DIR)/macro_slew.rpt)
	@cat $(FLAT_DIR)/macro_slew.rpt

# The top reads the partition by its slow timing view.
report-macro-slew-cluster: MS_TOP     = hwd_cluster
report-macro-slew-cluster: MS_MACRO   = fakeregfile_128x64
report-macro-slew-cluster: MS_LIBS    = $(call flat_libs,SS) $(REGFILE_VIEWS)/hwd_regfile_SS.lib
report-macro-slew-cluster: MS_NETLIST = $(FLAT_TOP_NETLIST)
report-macro-slew-cluster: MS_SPEF    = $(FLAT_TOP_SPEF_SS)
report-macro-slew-cluster: MS_SDC     = sdc/hwd_cluster.func.sdc
report-macro-slew-cluster: $(call flat_libs,SS)
	@mkdir -p $(FLAT_DIR)
	$(call run_macro_slew,$(FLAT_DIR)/macro_slew_cluster.rpt)
	@cat $(FLAT_DIR)/macro_slew_cluster.rpt
