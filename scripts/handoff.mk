# ==========================================================================
# handoff.mk  Hand-off views of both levels and the pin tables
# ==========================================================================
# Included by the Makefile after the cluster's rules and the checks. It
# reads REGFILE, CLUSTER, their views and corners, flat_libs of
# flat_timing.mk, expect_failures of layout_checks.mk, and run_layout and
# unmatched_codes of tools.mk.

HANDOFF              := build/handoff
HANDOFF_CHECKS       := $(HANDOFF)/checks
HANDOFF_MODES        := func shift
HANDOFF_TIME_LIMIT_S ?= 1800
REGFILE_HANDOFF      := $(HANDOFF)/hwd_regfile
CLUSTER_HANDOFF      := $(HANDOFF)/hwd_cluster
SENSOR_HANDOFF       := $(HANDOFF)/droop_thermal_sensor
CLUSTER_OWN_VIEWS    := $(CLUSTER)/views
LEF_DIR              := $(PLATFORM_DIR)/lef

# Obstruction and supply-pin layers of each level, as the specification's
# floorplan gives them
REGFILE_OBSTRUCTIONS := M1-M6
REGFILE_SUPPLY_PINS  := M6
CLUSTER_OBSTRUCTIONS := M1-M7
CLUSTER_SUPPLY_PINS  := M8,M9

# Views, stamps and written constraints made by pattern rules are kept, or
# make would remove them as intermediate files and write them again.
.SECONDARY: $(foreach corner,SS TT FF,$(CLUSTER_OWN_VIEWS)/hwd_cluster_$(corner).lib $(CLUSTER_OWN_VIEWS)/hwd_cluster_$(corner).spef) \
            $(foreach mode,$(HANDOFF_MODES),$(REGFILE)/stamps/handoff_sdc_$(mode).sha $(CLUSTER)/stamps/handoff_sdc_$(mode).sha \
                $(REGFILE_VIEWS)/hwd_regfile.$(mode).written.sdc $(CLUSTER_OWN_VIEWS)/hwd_cluster.$(mode).written.sdc)

# Copies keep their date while the content is the same, so that nothing
# behind them reruns.
define copy_view
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@
endef

# ==========================================================================
# Register-file partition
# ==========================================================================
# Netlist and SPEF come with the views of their corner's session.
$(REGFILE_VIEWS)/hwd_regfile_%.spef: $(REGFILE_VIEWS)/hwd_regfile_%.lib ;
$(REGFILE_VIEWS)/hwd_regfile.v: $(REGFILE_VIEWS)/hwd_regfile_SS.lib ;

REGFILE_HANDOFF_COPIES := $(addprefix $(REGFILE_HANDOFF)/hwd_regfile,_SS.lib _TT.lib _FF.lib _SS.spef _FF.spef .v)

$(REGFILE_HANDOFF_COPIES): $(REGFILE_HANDOFF)/%: $(REGFILE_VIEWS)/%
	$(copy_view)

$(REGFILE_HANDOFF)/hwd_regfile.gds: $(REGFILE)/results/final.gds
	$(copy_view)

$(REGFILE_HANDOFF)/hwd_regfile.lef: $(REGFILE_VIEWS)/hwd_regfile.lef $(REGFILE)/results/final.def scripts/abstract_lef.py
	@mkdir -p $(@D) $(HANDOFF_CHECKS)
	python3 scripts/abstract_lef.py $< $(REGFILE)/results/final.def $@ \
	    --obstructions $(REGFILE_OBSTRUCTIONS) --power $(REGFILE_SUPPLY_PINS) > $(HANDOFF_CHECKS)/hwd_regfile_lef.log; \
	status=$$?; cat $(HANDOFF_CHECKS)/hwd_regfile_lef.log; exit $$status

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# The flow's constraints of each mode, read in a layout session on the
# extracted layout and written back with every value resolved.
$(REGFILE)/stamps/handoff_sdc_%.sha: $(REGFILE)/results/final.odb sdc/hwd_regfile.%.sdc sdc/hwd_regfile.common.sdc \
                                     sdc/hwd_clock_reference.tcl $(REGFILE)/results/clock_reference.tcl \
                                     $(REGFILE_VIEWS)/hwd_regfile_SS.spef $(REGFILE_VIEWS)/hwd_regfile_FF.spef \
                                     $(REGFILE_CORNERS) flow/regfile/handoff_sdc.tcl FORCE
	$(call write_stamp)

$(REGFILE_VIEWS)/hwd_regfile.%.written.sdc: $(REGFILE)/stamps/handoff_sdc_%.sha
	SDC_FILE=sdc/hwd_regfile.$*.sdc SPEF_SS=$(REGFILE_VIEWS)/hwd_regfile_SS.spef SPEF_FF=$(REGFILE_VIEWS)/hwd_regfile_FF.spef \
	    WRITTEN_SDC=$@ $(call run_layout,flow/regfile/handoff_sdc.tcl,$(REGFILE)/logs/handoff_sdc_$*.log)

$(REGFILE_HANDOFF)/hwd_regfile.%.sdc: $(REGFILE_VIEWS)/hwd_regfile.%.written.sdc scripts/handoff_sdc.py
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc.py clean $< $@

# ==========================================================================
# Cluster top level
# ==========================================================================
# Views of the routed top, one layout session a corner, from constraints
# without the input driver, as the partition's are.
$(CLUSTER_OWN_VIEWS)/sdc/%.sdc: sdc/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(CLUSTER)/stamps/abstract.sha: $(CLUSTER)/results/final.odb $(CLUSTER_OWN_VIEWS)/sdc/hwd_cluster.func.sdc \
                                $(CLUSTER_OWN_VIEWS)/sdc/hwd_cluster.common.sdc $(CLUSTER_CORNERS) \
                                sdc/hwd_clock_reference.tcl $(CLUSTER)/results/clock_reference.tcl \
                                $(CLUSTER_VIEWS)/hwd_regfile_tt.lib views/droop_thermal_sensor_tt.lib \
                                flow/cluster/abstract.tcl FORCE
	$(call write_stamp)

$(CLUSTER_OWN_VIEWS)/hwd_cluster_%.lib: export SDC_FILE  = $(CLUSTER_OWN_VIEWS)/sdc/hwd_cluster.func.sdc
$(CLUSTER_OWN_VIEWS)/hwd_cluster_%.lib: export VIEWS_DIR = $(CLUSTER_OWN_VIEWS)
$(CLUSTER_OWN_VIEWS)/hwd_cluster_%.lib: $(CLUSTER)/stamps/abstract.sha
	@mkdir -p $(CLUSTER)/logs
	VIEW_CORNER=$* $(call run_layout,flow/cluster/abstract.tcl,$(CLUSTER)/logs/abstract_$*.log)

$(CLUSTER_OWN_VIEWS)/hwd_cluster_%.spef: $(CLUSTER_OWN_VIEWS)/hwd_cluster_%.lib ;
$(CLUSTER_OWN_VIEWS)/hwd_cluster.layout.lef $(CLUSTER_OWN_VIEWS)/hwd_cluster.v: $(CLUSTER_OWN_VIEWS)/hwd_cluster_SS.lib ;

CLUSTER_HANDOFF_COPIES := $(addprefix $(CLUSTER_HANDOFF)/hwd_cluster,_SS.lib _TT.lib _FF.lib _SS.spef _FF.spef)

$(CLUSTER_HANDOFF_COPIES): $(CLUSTER_HANDOFF)/%: $(CLUSTER_OWN_VIEWS)/%
	$(copy_view)

# The merge has already checked each partition copy's place and mirroring.
$(CLUSTER_HANDOFF)/hwd_cluster.gds: $(CLUSTER)/results/final.gds
	$(copy_view)

# The supply pins are the M8 and M9 straps of the layout, which then carry
# no obstruction, so that the level above can join them.
$(CLUSTER_HANDOFF)/hwd_cluster.lef: $(CLUSTER_OWN_VIEWS)/hwd_cluster.layout.lef $(CLUSTER)/results/final.def \
                                    scripts/abstract_lef.py
	@mkdir -p $(@D) $(HANDOFF_CHECKS)
	python3 scripts/abstract_lef.py $< $(CLUSTER)/results/final.def $@ --power-from-layout \
	    --obstructions $(CLUSTER_OBSTRUCTIONS) --power $(CLUSTER_SUPPLY_PINS) > $(HANDOFF_CHECKS)/hwd_cluster_lef.log; \
	status=$$?; cat $(HANDOFF_CHECKS)/hwd_cluster_lef.log; exit $$status

# The top's netlist, the partition's and the sensor's stub, one file each,
# listed in hwd_cluster.f.
CLUSTER_HANDOFF_NETLISTS := $(addprefix $(CLUSTER_HANDOFF)/,hwd_cluster.v hwd_regfile.v droop_thermal_sensor.v)

$(CLUSTER_HANDOFF)/hwd_cluster.f: $(CLUSTER_OWN_VIEWS)/hwd_cluster.v $(REGFILE_HANDOFF)/hwd_regfile.v \
                                  views/droop_thermal_sensor_ss.lib scripts/handoff_netlist.py
	python3 scripts/handoff_netlist.py $(wordlist 1,3,$^) $(@D)

$(CLUSTER_HANDOFF_NETLISTS): $(CLUSTER_HANDOFF)/hwd_cluster.f ;

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
$(CLUSTER)/stamps/handoff_sdc_%.sha: $(CLUSTER)/results/final.odb sdc/hwd_cluster.%.sdc sdc/hwd_cluster.common.sdc \
                                     sdc/hwd_clock_reference.tcl $(CLUSTER)/results/clock_reference.tcl \
                                     $(CLUSTER_OWN_VIEWS)/hwd_cluster_SS.spef $(CLUSTER_OWN_VIEWS)/hwd_cluster_FF.spef \
                                     $(CLUSTER_CORNERS) flow/cluster/handoff_sdc.tcl FORCE
	$(call write_stamp)

$(CLUSTER_OWN_VIEWS)/hwd_cluster.%.written.sdc: $(CLUSTER)/stamps/handoff_sdc_%.sha
	SDC_FILE=sdc/hwd_cluster.$*.sdc SPEF_SS=$(CLUSTER_OWN_VIEWS)/hwd_cluster_SS.spef \
	    SPEF_FF=$(CLUSTER_OWN_VIEWS)/hwd_cluster_FF.spef WRITTEN_SDC=$@ \
	    $(call run_layout,flow/cluster/handoff_sdc.tcl,$(CLUSTER)/logs/handoff_sdc_$*.log)

$(CLUSTER_HANDOFF)/hwd_cluster.%.sdc: $(CLUSTER_OWN_VIEWS)/hwd_cluster.%.written.sdc scripts/handoff_sdc.py
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc.py clean $< $@

# ==========================================================================
# Sensor
# ==========================================================================
SENSOR_HANDOFF_VIEWS := $(addprefix $(SENSOR_HANDOFF)/droop_thermal_sensor,.lef _ss.lib _tt.lib _ff.lib)

$(SENSOR_HANDOFF_VIEWS): $(SENSOR_HANDOFF)/%: views/%
	$(copy_view)

# The model takes its stimulus settings from a package of its own.
$(SENSOR_HANDOFF)/droop_thermal_sensor.sv: models/droop_thermal_sensor.sv
	$(copy_view)

$(SENSOR_HANDOFF)/hwd_sensor_stim_pkg.sv: models/hwd_sensor_stim_pkg.sv
	$(copy_view)

# ==========================================================================
# Constraint check
# ==========================================================================
# Each level's netlist and SPEF are timed in an open-timer session under
# the flow's SDC and under the hand-off SDC, and the worst setup (SS) and
# hold (FF) slack of each must agree within 1 ps. The top is timed with
# the partition and the sensor by their timing views.
handoff_lefs = $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

REGFILE_TIMING_LEFS := $(handoff_lefs) $(LEF_DIR)/fakeram7_64x256.lef
CLUSTER_TIMING_LEFS := $(handoff_lefs) $(LEF_DIR)/fakeregfile_128x64.lef views/droop_thermal_sensor.lef \
                       $(REGFILE_HANDOFF)/hwd_regfile.lef

# $(1): top, $(2): netlist, $(3): SDC, $(4) and $(5): SS and FF SPEF,
# $(6): LEFs, $(7): partition Liberty up to its corner, $(8): report. The
# shell exits 3 when the session crashed, ran out of time, left no closing
# line or met a constraint that matches nothing.
run_handoff_timing = \
	rm -f $(8); TIMING_TOP=$(1) TIMING_NETLIST=$(2) TIMING_SDC=$(3) TIMING_SPEF_SS=$(4) TIMING_SPEF_FF=$(5) \
	TIMING_LEFS="$(6)" TIMING_BLOCKS="$(if $(7),hwd_regfile droop_thermal_sensor)" TIMING_REPORT=$(8) \
	TIMING_LIBS_SS="$(call flat_libs,SS) $(if $(7),$(7)SS.lib)" TIMING_LIBS_FF="$(call flat_libs,FF) $(if $(7),$(7)FF.lib)" \
	timeout $(HANDOFF_TIME_LIMIT_S) openroad -threads $(NUM_CORES) -no_init -no_splash -exit scripts/handoff_timing.tcl \
	    > $(8:.rpt=.log) 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ]; then tail -20 $(8:.rpt=.log); echo "$(8:.rpt=.log): the session stopped ($$status)"; rm -f $(8); exit 3; fi; \
	if grep -E '\[WARNING ($(unmatched_codes))\]' $(8:.rpt=.log); then \
	    echo "$(8:.rpt=.log): a constraint matches nothing"; rm -f $(8); exit 3; fi; \
	if ! tail -1 $(8) | grep -qx 'TIMING FIGURES DONE'; then echo "$(8): no closing line"; rm -f $(8); exit 3; fi

REGFILE_TIMING_INPUTS := $(REGFILE_HANDOFF)/hwd_regfile.v $(REGFILE_HANDOFF)/hwd_regfile_SS.spef \
                         $(REGFILE_HANDOFF)/hwd_regfile_FF.spef $(REGFILE_TIMING_LEFS) scripts/handoff_timing.tcl \
                         $(call flat_libs,SS) $(call flat_libs,FF)
CLUSTER_TIMING_INPUTS := $(CLUSTER_HANDOFF_NETLISTS) $(CLUSTER_HANDOFF)/hwd_cluster_SS.spef \
                         $(CLUSTER_HANDOFF)/hwd_cluster_FF.spef $(CLUSTER_TIMING_LEFS) scripts/handoff_timing.tcl \
                         $(REGFILE_HANDOFF)/hwd_regfile_SS.lib $(REGFILE_HANDOFF)/hwd_regfile_FF.lib \
                         $(call flat_libs,SS) $(call flat_libs,FF)

REGFILE_FLOW_TIMING     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/hwd_regfile.$(mode).flow.rpt)
REGFILE_HANDOFF_TIMING  := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/hwd_regfile.$(mode).handoff.rpt)
CLUSTER_FLOW_TIMING     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/hwd_cluster.$(mode).flow.rpt)
CLUSTER_HANDOFF_TIMING  := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/hwd_cluster.$(mode).handoff.rpt)

# The flow's SDC reads the level's reference register from the generated
# reference file, so its timing is redone whenever that file is written.
$(REGFILE_FLOW_TIMING): $(HANDOFF_CHECKS)/hwd_regfile.%.flow.rpt: sdc/hwd_regfile.%.sdc sdc/hwd_regfile.common.sdc \
                                                                  $(REGFILE)/results/clock_reference.tcl \
                                                                  $(REGFILE_TIMING_INPUTS)
	@mkdir -p $(@D)
	@$(call run_handoff_timing,hwd_regfile,$(REGFILE_HANDOFF)/hwd_regfile.v,$<,$(REGFILE_HANDOFF)/hwd_regfile_SS.spef,$(REGFILE_HANDOFF)/hwd_regfile_FF.spef,$(REGFILE_TIMING_LEFS),,$@)

$(REGFILE_HANDOFF_TIMING): $(HANDOFF_CHECKS)/hwd_regfile.%.handoff.rpt: $(REGFILE_HANDOFF)/hwd_regfile.%.sdc \
                                                                        $(REGFILE_TIMING_INPUTS)
	@mkdir -p $(@D)
	@$(call run_handoff_timing,hwd_regfile,$(REGFILE_HANDOFF)/hwd_regfile.v,$<,$(REGFILE_HANDOFF)/hwd_regfile_SS.spef,$(REGFILE_HANDOFF)/hwd_regfile_FF.spef,$(REGFILE_TIMING_LEFS),,$@)

$(CLUSTER_FLOW_TIMING): $(HANDOFF_CHECKS)/hwd_cluster.%.flow.rpt: sdc/hwd_cluster.%.sdc sdc/hwd_cluster.common.sdc \
                                                                  $(CLUSTER)/results/clock_reference.tcl \
                                                                  $(CLUSTER_TIMING_INPUTS)
	@mkdir -p $(@D)
	@$(call run_handoff_timing,hwd_cluster,$(CLUSTER_HANDOFF)/hwd_cluster.v,$<,$(CLUSTER_HANDOFF)/hwd_cluster_SS.spef,$(CLUSTER_HANDOFF)/hwd_cluster_FF.spef,$(CLUSTER_TIMING_LEFS),$(REGFILE_HANDOFF)/hwd_regfile_,$@)

$(CLUSTER_HANDOFF_TIMING): $(HANDOFF_CHECKS)/hwd_cluster.%.handoff.rpt: $(CLUSTER_HANDOFF)/hwd_cluster.%.sdc \
                                                                        $(CLUSTER_TIMING_INPUTS)
	@mkdir -p $(@D)
	@$(call run_handoff_timing,hwd_cluster,$(CLUSTER_HANDOFF)/hwd_cluster.v,$<,$(CLUSTER_HANDOFF)/hwd_cluster_SS.spef,$(CLUSTER_HANDOFF)/hwd_cluster_FF.spef,$(CLUSTER_TIMING_LEFS),$(REGFILE_HANDOFF)/hwd_regfile_,$@)

# The verdict of each level and mode. A failed comparison keeps its report,
# which the handoff target then rejects; an unreadable input leaves none.
HANDOFF_VERDICTS := $(foreach level,hwd_regfile hwd_cluster,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/$(level).$(mode).check))

$(HANDOFF_VERDICTS): $(HANDOFF_CHECKS)/%.check: $(HANDOFF_CHECKS)/%.flow.rpt $(HANDOFF_CHECKS)/%.handoff.rpt scripts/handoff_sdc.py
	@python3 scripts/handoff_sdc.py compare $* $(wordlist 1,2,$^) $(HANDOFF)/$(basename $*)/$*.sdc > $@.new; \
	status=$$?; cat $@.new; if [ $$status -gt 1 ]; then rm -f $@.new; exit 1; fi; mv $@.new $@

# ==========================================================================
# Targets
# ==========================================================================
HANDOFF_FILES := $(REGFILE_HANDOFF_COPIES) $(REGFILE_HANDOFF)/hwd_regfile.gds $(REGFILE_HANDOFF)/hwd_regfile.lef \
                 $(foreach mode,$(HANDOFF_MODES),$(REGFILE_HANDOFF)/hwd_regfile.$(mode).sdc) \
                 $(CLUSTER_HANDOFF_COPIES) $(CLUSTER_HANDOFF)/hwd_cluster.gds $(CLUSTER_HANDOFF)/hwd_cluster.lef \
                 $(CLUSTER_HANDOFF)/hwd_cluster.f $(CLUSTER_HANDOFF_NETLISTS) \
                 $(foreach mode,$(HANDOFF_MODES),$(CLUSTER_HANDOFF)/hwd_cluster.$(mode).sdc) \
                 $(SENSOR_HANDOFF_VIEWS) $(SENSOR_HANDOFF)/droop_thermal_sensor.sv \
                 $(SENSOR_HANDOFF)/hwd_sensor_stim_pkg.sv

.PHONY: handoff pin-order handoff-sdc-bad-case abstract-lef-bad-case pin-order-bad-case

# Every view, then the constraint check of each level and mode, and the
# checksums of what is handed off.
handoff: $(HANDOFF_FILES) $(HANDOFF_VERDICTS)
	@failed=""; \
	for verdict in $(HANDOFF_VERDICTS); do \
	    tail -1 $$verdict | grep -q ' PASSED$$' || failed="$$failed $$(basename $$verdict .check)"; \
	done; \
	if [ -n "$$failed" ]; then echo "the hand-off SDC gives other slack than the flow's:$$failed"; exit 1; fi
	@cd $(HANDOFF) && find . -type f ! -path './checks/*' ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off views of every level in $(HANDOFF), constraints checked in every mode"

# Pin tables from the routed layouts, written again on every call.
PIN_TABLES := doc/pins/hwd_regfile_pins.csv doc/pins/hwd_cluster_pins.csv

pin-order: $(PIN_TABLES)

doc/pins/hwd_regfile_pins.csv: $(REGFILE)/results/final.def FORCE
doc/pins/hwd_cluster_pins.csv: $(CLUSTER)/results/final.def FORCE
$(PIN_TABLES):
	python3 scripts/pin_order.py $< $@ $(@:.csv=.rst)

# ==========================================================================
# Bad cases
# ==========================================================================
HANDOFF_BAD := build/handoff_bad
SDC_BAD     := tests/cases/handoff_sdc_bad

# The same two-register block under its flow SDC and under a resolved SDC
# whose clock is 1000 ps, not 1176: every setup figure must differ and the
# check must fail on exactly those. The flow SDC itself, taken as a
# hand-off SDC, must fail as not standing alone.
handoff-sdc-bad-case: $(call flat_libs,SS) $(call flat_libs,FF)
	@mkdir -p $(HANDOFF_BAD)
	@$(call run_handoff_timing,sdc_case,$(SDC_BAD)/block.v,$(SDC_BAD)/flow.sdc,$(SDC_BAD)/block.spef,$(SDC_BAD)/block.spef,$(handoff_lefs),,$(HANDOFF_BAD)/flow.rpt)
	@$(call run_handoff_timing,sdc_case,$(SDC_BAD)/block.v,$(SDC_BAD)/handoff.sdc,$(SDC_BAD)/block.spef,$(SDC_BAD)/block.spef,$(handoff_lefs),,$(HANDOFF_BAD)/handoff.rpt)
	@python3 scripts/handoff_sdc.py compare period $(HANDOFF_BAD)/flow.rpt $(HANDOFF_BAD)/handoff.rpt \
	    $(SDC_BAD)/handoff.sdc > $(HANDOFF_BAD)/period.log 2>&1; \
	$(call expect_failures,$(HANDOFF_BAD)/period.log,setup_all setup_inputs setup_outputs)
	@python3 scripts/handoff_sdc.py compare helper $(HANDOFF_BAD)/flow.rpt $(HANDOFF_BAD)/flow.rpt \
	    $(SDC_BAD)/flow.sdc > $(HANDOFF_BAD)/helper.log 2>&1; \
	$(call expect_failures,$(HANDOFF_BAD)/helper.log,standalone)

# An abstract without one port, with M8 blocked and VDD on M7. Rebuilt
# from the layout's straps, it must still miss the port.
abstract-lef-bad-case:
	@mkdir -p $(HANDOFF_BAD)
	@python3 scripts/abstract_lef.py tests/cases/abstract_lef_bad/block.lef tests/cases/abstract_lef_bad/block.def \
	    $(HANDOFF_BAD)/abstract.lef --obstructions $(CLUSTER_OBSTRUCTIONS) --power $(CLUSTER_SUPPLY_PINS) \
	    > $(HANDOFF_BAD)/abstract.log 2>&1; \
	$(call expect_failures,$(HANDOFF_BAD)/abstract.log,obstructions pins supply_VDD)
	@python3 scripts/abstract_lef.py tests/cases/abstract_lef_bad/block.lef tests/cases/abstract_lef_bad/block.def \
	    $(HANDOFF_BAD)/abstract.lef --obstructions $(CLUSTER_OBSTRUCTIONS) --power $(CLUSTER_SUPPLY_PINS) \
	    --power-from-layout > $(HANDOFF_BAD)/abstract_rebuilt.log 2>&1; \
	$(call expect_failures,$(HANDOFF_BAD)/abstract_rebuilt.log,pins)
	@if [ -e $(HANDOFF_BAD)/abstract.lef ]; then echo "a failed abstract was written"; exit 1; fi

# A port without a placed pin and a pin inside the die
pin-order-bad-case:
	@mkdir -p $(HANDOFF_BAD)
	@rm -f $(HANDOFF_BAD)/pins.csv $(HANDOFF_BAD)/pins.rst
	@python3 scripts/pin_order.py tests/cases/pin_order_bad.def $(HANDOFF_BAD)/pins.csv $(HANDOFF_BAD)/pins.rst \
	    > $(HANDOFF_BAD)/pin_order.log 2>&1; \
	$(call expect_failures,$(HANDOFF_BAD)/pin_order.log,on_edge placed)
	@if [ -e $(HANDOFF_BAD)/pins.csv ]; then echo "a failed pin table was written"; exit 1; fi
