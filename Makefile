# ==========================================================================
# Makefile  Builds and checks the Hillsborough-WD levels
# ==========================================================================
# Stages rerun when the content of their inputs changes: each stage depends
# on a stamp that holds the sha256 of its inputs and is rewritten only when
# that sum changes. The commands of the team's tools are in tools/tools.mk.

SHELL        := /bin/bash
NUM_CORES    ?= 4
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
export NUM_CORES PLATFORM_DIR LIB_DIR

include tools/tools.mk

.PHONY: FORCE
FORCE:

# $(1): text that also counts, such as parameters.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ==========================================================================
# Register-file partition
# ==========================================================================
REGFILE           := build/hwd_regfile
COLLECTOR_ENTRIES ?= 1
REGFILE_RTL       := $(sort $(wildcard rtl/regfile/*.sv)) \
                     rtl/common/hwd_clock_gate.sv rtl/common/hwd_ram_sp_64x256.sv
REGFILE_SDC       := sdc/hwd_regfile.func.sdc sdc/hwd_regfile.common.sdc sdc/hwd_clock_reference.tcl
REGFILE_FLOW      := flow/regfile/settings.tcl flow/regfile/views.tcl
REGFILE_NETLIST   := $(REGFILE)/synth/hwd_regfile.v
REGFILE_CORNERS   := flow/regfile/settings.tcl flow/regfile/corners.tcl
REGFILE_VIEWS     := $(REGFILE)/views
ROUTE_CORES       ?= $(NUM_CORES)
# The partition's detailed route converged at this thread count, and the
# router repeats exactly only at a fixed one.
REGFILE_ROUTE_CORES ?= 7
SIGNOFF_CORES     ?= 8
SIGNOFF_FLAGS     ?=
STD_FLAVORS       := RVT LVT SLVT
STD_LIBS          := $(foreach vt,$(STD_FLAVORS), \
                       $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(REGFILE)/%: export DESIGN_NAME     = hwd_regfile
$(REGFILE)/%: export RESULTS_DIR     = $(REGFILE)/results
$(REGFILE)/%: export REPORTS_DIR     = $(REGFILE)/reports
$(REGFILE)/%: export SDC_FILE        = sdc/hwd_regfile.func.sdc
$(REGFILE)/%: export SYNTH_NETLIST   = $(REGFILE_NETLIST)
$(REGFILE)/%: export VERILOG_FILES   = $(REGFILE_RTL)
$(REGFILE)/%: export RESET_PORT      = rst_n
$(REGFILE)/%: export RTL_PARAMETERS  = -parameter COLLECTOR_ENTRIES=$(COLLECTOR_ENTRIES)
$(REGFILE)/%: export MACRO_LIBS      = $(LIB_DIR)/fakeram7_64x256.lib
$(REGFILE)/%: export TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
$(REGFILE)/%: export SC_LEFS         = $(foreach f,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef) \
                                       $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# --------------------------------------------------------------------------
# Stamps
# --------------------------------------------------------------------------
$(REGFILE)/stamps/synth.sha: $(REGFILE_RTL) $(REGFILE_SDC) tools/synth.tcl FORCE
	$(call write_stamp,COLLECTOR_ENTRIES=$(COLLECTOR_ENTRIES))
$(REGFILE)/stamps/floorplan.sha: $(REGFILE_NETLIST) $(REGFILE_SDC) $(REGFILE_FLOW) flow/regfile/floorplan.tcl FORCE
	$(call write_stamp,MOUTH_KEEPOUT=$(MOUTH_KEEPOUT))
$(REGFILE)/stamps/pdn.sha: $(REGFILE)/results/1_floorplan.odb $(REGFILE_SDC) $(REGFILE_FLOW) flow/regfile/pdn.tcl FORCE
	$(call write_stamp)
$(REGFILE)/stamps/scan_swap.sha: $(REGFILE)/results/2_pdn.odb $(REGFILE_SDC) $(REGFILE_FLOW) flow/regfile/scan_swap.tcl FORCE
	$(call write_stamp)
$(REGFILE)/stamps/place.sha: $(REGFILE)/results/3_scan.odb $(REGFILE_SDC) $(REGFILE_FLOW) flow/regfile/place.tcl \
                            flow/regfile/bank_regions.tcl flow/regfile/macro_drivers.tcl FORCE
	$(call write_stamp,REGION_BANKS=$(REGION_BANKS))
$(REGFILE)/stamps/stitch.sha: $(REGFILE)/results/4_place.odb $(REGFILE_SDC) $(REGFILE_FLOW) flow/regfile/stitch.tcl FORCE
	$(call write_stamp)
$(REGFILE)/stamps/detail_place.sha: $(REGFILE)/results/5_stitch.odb $(REGFILE_SDC) $(REGFILE_FLOW) flow/regfile/detail_place.tcl \
                                   flow/regfile/pin_drivers.tcl FORCE
	$(call write_stamp,PIN_DRIVER_ROWS=$(PIN_DRIVER_ROWS))
$(REGFILE)/stamps/groute_trial.sha: $(REGFILE)/results/6_detail.odb $(REGFILE_SDC) $(REGFILE_FLOW) flow/regfile/groute_trial.tcl FORCE
	$(call write_stamp)
$(REGFILE)/stamps/pictures.sha: $(REGFILE)/results/7_groute.def flow/regfile/pictures.tcl flow/regfile/pictures_view.tcl FORCE
	$(call write_stamp)
$(REGFILE)/stamps/cts.sha: $(REGFILE)/results/6_detail.odb $(REGFILE_SDC) $(REGFILE_CORNERS) flow/regfile/cts.tcl \
                          flow/regfile/scan_order.tcl FORCE
	$(call write_stamp)
$(REGFILE)/stamps/global_route.sha: $(REGFILE)/results/7_cts.odb $(REGFILE_SDC) $(REGFILE_CORNERS) flow/regfile/global_route.tcl \
                                   $(GROUTE_REPAIR) FORCE
	$(call write_stamp)
$(REGFILE)/stamps/detail_route.sha: $(REGFILE)/results/8_groute.odb $(REGFILE_SDC) $(REGFILE_CORNERS) flow/regfile/detail_route.tcl FORCE
	$(call write_stamp)
$(REGFILE)/stamps/route_eco.sha: $(REGFILE)/results/9_route.odb $(REGFILE_SDC) $(REGFILE_CORNERS) flow/regfile/route_eco.tcl \
                              flow/regfile/route_eco_checks.tcl flow/regfile/macro_drivers.tcl $(ROUTE_REPAIR) FORCE
	$(call write_stamp)
$(REGFILE)/stamps/final.sha: $(REGFILE)/results/9_eco.odb $(REGFILE_SDC) $(REGFILE_CORNERS) flow/regfile/final.tcl FORCE
	$(call write_stamp)
$(REGFILE)/stamps/gds.sha: $(REGFILE)/results/final.def flow/regfile/merge_gds.py FORCE
	$(call write_stamp)
$(REGFILE)/stamps/views.sha: $(REGFILE)/results/final.odb $(REGFILE_VIEWS)/sdc/hwd_regfile.func.sdc \
                             $(REGFILE_VIEWS)/sdc/hwd_regfile.common.sdc sdc/hwd_clock_reference.tcl $(REGFILE_CORNERS) \
                             $(REGFILE)/results/clock_reference.tcl flow/regfile/abstract.tcl FORCE
	$(call write_stamp)
$(REGFILE)/stamps/routed_picture.sha: $(REGFILE)/results/final.def flow/regfile/routed_picture.tcl \
                                      flow/regfile/routed_picture_view.tcl FORCE
	$(call write_stamp)

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
$(REGFILE_NETLIST): export RESULTS_DIR = $(REGFILE)/synth
$(REGFILE_NETLIST): $(REGFILE)/stamps/synth.sha
	@mkdir -p $(@D) $(REGFILE)/logs
	$(call run_synthesis,$(REGFILE)/logs/synth.log)

$(REGFILE)/results/1_floorplan.odb: $(REGFILE)/stamps/floorplan.sha
	@mkdir -p $(@D) $(REGFILE)/reports $(REGFILE)/logs
	$(call run_layout,flow/regfile/floorplan.tcl,$(REGFILE)/logs/1_floorplan.log)

$(REGFILE)/results/2_pdn.odb: $(REGFILE)/stamps/pdn.sha
	$(call run_layout,flow/regfile/pdn.tcl,$(REGFILE)/logs/2_pdn.log)

$(REGFILE)/results/3_scan.odb: $(REGFILE)/stamps/scan_swap.sha
	$(call run_layout,flow/regfile/scan_swap.tcl,$(REGFILE)/logs/3_scan.log)

$(REGFILE)/results/4_place.odb: $(REGFILE)/stamps/place.sha
	$(call run_layout,flow/regfile/place.tcl,$(REGFILE)/logs/4_place.log)

$(REGFILE)/results/5_stitch.odb: $(REGFILE)/stamps/stitch.sha
	$(call run_layout,flow/regfile/stitch.tcl,$(REGFILE)/logs/5_stitch.log)

$(REGFILE)/results/6_detail.odb: $(REGFILE)/stamps/detail_place.sha
	$(call run_layout,flow/regfile/detail_place.tcl,$(REGFILE)/logs/6_detail.log)

$(REGFILE)/results/7_groute.odb: $(REGFILE)/stamps/groute_trial.sha
	$(call run_layout,flow/regfile/groute_trial.tcl,$(REGFILE)/logs/7_groute.log)

$(REGFILE)/results/7_cts.odb: $(REGFILE)/stamps/cts.sha
	$(call run_layout,flow/regfile/cts.tcl,$(REGFILE)/logs/7_cts.log)

$(REGFILE)/results/8_groute.odb: export GROUTE_REPAIR := $(GROUTE_REPAIR)
$(REGFILE)/results/8_groute.odb: $(REGFILE)/stamps/global_route.sha
	$(call run_layout,flow/regfile/global_route.tcl,$(REGFILE)/logs/8_groute.log)

$(REGFILE)/results/9_route.odb: export ROUTE_CORES := $(REGFILE_ROUTE_CORES)
$(REGFILE)/results/9_route.odb: $(REGFILE)/stamps/detail_route.sha
	$(call run_layout,flow/regfile/detail_route.tcl,$(REGFILE)/logs/9_route.log)

$(REGFILE)/results/9_eco.odb: export ROUTE_CORES  := $(REGFILE_ROUTE_CORES)
$(REGFILE)/results/9_eco.odb: export ROUTE_REPAIR := $(ROUTE_REPAIR)
$(REGFILE)/results/9_eco.odb: $(REGFILE)/stamps/route_eco.sha
	$(call run_layout,flow/regfile/route_eco.tcl,$(REGFILE)/logs/9_eco.log)

$(REGFILE)/results/final.odb: $(REGFILE)/stamps/final.sha
	$(call run_layout,flow/regfile/final.tcl,$(REGFILE)/logs/final.log)

# The cells' layouts are merged into the routed DEF in a KLayout session.
# The bank macros have no layout and stay empty cells.
$(REGFILE)/results/final.gds: $(REGFILE)/stamps/gds.sha
	klayout -zz -rd def_file=$(REGFILE)/results/final.def -rd gds_file=$@ \
	    -rd platform_dir=$(PLATFORM_DIR) -rd empty_cells='fakeram7_.*' \
	    -r flow/regfile/merge_gds.py > $(REGFILE)/logs/gds.log 2>&1 \
	    || { tail -30 $(REGFILE)/logs/gds.log; exit 1; }

# Hand-off views are timed without the input driver, which the top's own
# drivers replace, and each corner is written in a session of its own.
$(REGFILE_VIEWS)/sdc/%.sdc: sdc/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(REGFILE_VIEWS)/hwd_regfile_%.lib: export SDC_FILE = $(REGFILE_VIEWS)/sdc/hwd_regfile.func.sdc
$(REGFILE_VIEWS)/hwd_regfile_%.lib: export VIEWS_DIR = $(REGFILE_VIEWS)
$(REGFILE_VIEWS)/hwd_regfile_%.lib: $(REGFILE)/stamps/views.sha
	VIEW_CORNER=$* $(call run_layout,flow/regfile/abstract.tcl,$(REGFILE)/logs/views_$*.log)

$(REGFILE_VIEWS)/hwd_regfile.lef: $(REGFILE_VIEWS)/hwd_regfile_SS.lib ;

# The placed partition with the drivers of the west banks' inputs
# highlighted. DRIVER_DEF names another placed DEF, such as an earlier
# release's, and DRIVER_PICTURE the picture to write from it.
DRIVER_DEF     ?= $(REGFILE)/results/6_detail.def
DRIVER_PICTURE ?= runs/pictures/regfile_write_drivers.png
.PHONY: driver-picture-regfile
driver-picture-regfile: $(DRIVER_DEF) flow/regfile/driver_pictures.tcl flow/regfile/driver_pictures_view.tcl
	@mkdir -p $(REGFILE)/logs $(REGFILE)/reports
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(DRIVER_DEF) PICTURE=$(abspath $(REGFILE)/reports/write_drivers.png) \
	    openroad -threads $(NUM_CORES) -exit flow/regfile/driver_pictures.tcl > $(REGFILE)/logs/driver_picture.log 2>&1 \
	    || { tail -30 $(REGFILE)/logs/driver_picture.log; exit 1; }
	convert -resize 900x $(REGFILE)/reports/write_drivers.png $(DRIVER_PICTURE)

# Half-perimeter and driver distance of the nets into the bank macros, on
# a placed or routed DEF of the partition (HPWL_DEF, the detailed placement
# by default).
HPWL_DEF ?= $(REGFILE)/results/6_detail.def
.PHONY: report-pin-hpwl-regfile
report-pin-hpwl-regfile: $(HPWL_DEF) scripts/macro_pin_hpwl.tcl
	@mkdir -p $(REGFILE)/reports
	HPWL_DEF=$(HPWL_DEF) HPWL_REPORT=$(REGFILE)/reports/macro_pin_hpwl.rpt \
	    openroad -no_splash -threads $(NUM_CORES) -exit scripts/macro_pin_hpwl.tcl > $(REGFILE)/logs/macro_pin_hpwl.log 2>&1 \
	    || { tail -20 $(REGFILE)/logs/macro_pin_hpwl.log; exit 1; }
	@cat $(REGFILE)/reports/macro_pin_hpwl.rpt

# Bank input slews on the global routes, before any detailed route
.PHONY: report-macro-slew-groute-regfile
report-macro-slew-groute-regfile: $(REGFILE)/reports/macro_slew_groute.rpt
	@cat $<
$(REGFILE)/reports/macro_slew_groute.rpt: $(REGFILE)/results/8_groute.odb flow/regfile/macro_slew_estimate.tcl
	$(call run_layout,flow/regfile/macro_slew_estimate.tcl,$(REGFILE)/logs/macro_slew_groute.log)

runs/pictures/regfile_routed.png: $(REGFILE)/stamps/routed_picture.sha
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(REGFILE)/results REPORTS_DIR=$(abspath $(REGFILE)/reports) \
	    openroad -threads $(NUM_CORES) -exit flow/regfile/routed_picture.tcl > $(REGFILE)/logs/routed_picture.log 2>&1 \
	    || { tail -30 $(REGFILE)/logs/routed_picture.log; exit 1; }
	convert -resize 900x $(REGFILE)/reports/routed.png $@

# Each database is written with its DEF.
$(REGFILE)/results/%.def: $(REGFILE)/results/%.odb ;
$(REGFILE)/results/%.v: $(REGFILE)/results/%.odb ;

# Pictures come from the DEF, in a session of the open tools.
$(REGFILE)/reports/congestion.png: $(REGFILE)/stamps/pictures.sha
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(REGFILE)/results REPORTS_DIR=$(abspath $(REGFILE)/reports) \
	    openroad -threads $(NUM_CORES) -exit flow/regfile/pictures.tcl > $(REGFILE)/logs/pictures.log 2>&1 \
	    || { tail -30 $(REGFILE)/logs/pictures.log; exit 1; }

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
.PHONY: synth-regfile floorplan-regfile place-regfile groute-regfile \
        cts-regfile route-regfile final-regfile views-regfile signoff-regfile \
        ci-regfile equiv-regfile early-regfile check-floorplan-regfile \
        check-floorplan-bad-case

synth-regfile: $(REGFILE_NETLIST)
floorplan-regfile: $(REGFILE)/results/3_scan.odb
place-regfile: $(REGFILE)/results/6_detail.odb
groute-regfile: $(REGFILE)/results/7_groute.odb $(REGFILE)/reports/congestion.png
cts-regfile: $(REGFILE)/results/7_cts.odb
route-regfile: $(REGFILE)/results/9_route.odb
final-regfile: $(REGFILE)/results/final.odb $(REGFILE)/results/final.gds
views-regfile: $(addprefix $(REGFILE_VIEWS)/hwd_regfile,.lef _SS.lib _TT.lib _FF.lib)

# The whole sign-off of the routed partition. It takes many minutes and
# empties its folder first, so only one runs at a time.
signoff-regfile: $(REGFILE)/results/final.odb $(REGFILE)/results/final.gds
	signoff run signoff/hwd_regfile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/hwd_regfile

# The flow through placement, with the checks that its stages make
# (unconstrained ends, unmatched constraints, macros, supplies), then
# equivalence, the floorplan check and the early sign-off on that layout.
ci-regfile: $(REGFILE)/results/6_detail.odb
	$(MAKE) equiv-regfile check-floorplan-regfile check-floorplan-bad-case early-regfile

EQ_STAGE  ?= 6_detail
EARLY_DEF ?= $(REGFILE)/results/6_detail.def

equiv-regfile: export DESIGN_NAME   = hwd_regfile
equiv-regfile: export VERILOG_FILES = $(REGFILE_RTL)
equiv-regfile: $(REGFILE)/results/$(EQ_STAGE).odb
	$(call run_equivalence,$(EQ_DIR)/equiv,$<,$(EQ_DIR)/logs/equiv.log)

equiv-regfile: EQ_LIBS            = $(STD_LIBS)
equiv-regfile: EQ_MACRO_LIBS      = $(LIB_DIR)/fakeram7_64x256.lib
equiv-regfile: RTL_PARAMETERS_REF = -G COLLECTOR_ENTRIES=$(COLLECTOR_ENTRIES)
equiv-regfile: SYNTH_STAGES       = $(REGFILE)/synth/stages

# The checker refuses a path through the build link, so it gets the real one.
EQ_DIR = $(or $(realpath $(REGFILE)),$(error $(REGFILE) does not exist))

early-regfile: $(EARLY_DEF)
	signoff run signoff/hwd_regfile.toml -j $(NUM_CORES) --early $(EARLY_DEF) --out build/signoff/hwd_regfile.early

check-floorplan-regfile: $(REGFILE)/results/6_detail.def
	tclsh scripts/check_floorplan.tcl $<

# The checker must reject a layout with a turned macro and one scan chain
# where eight are due. The target passes only when it fails on exactly those.
check-floorplan-bad-case:
	@mkdir -p build
	@tclsh scripts/check_floorplan.tcl tests/cases/check_floorplan_bad.def > build/check_floorplan_bad.log 2>&1; \
	status=$$?; cat build/check_floorplan_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  macro_orientation' build/check_floorplan_bad.log \
	        || ! grep -q '^FAIL  scan_chains' build/check_floorplan_bad.log \
	        || ! grep -q '^FAIL  utilization' build/check_floorplan_bad.log; then \
	    echo "the floorplan check missed the faults of the bad case"; exit 1; fi; \
	echo "the floorplan check rejects the bad case"

# ==========================================================================
# Cluster top level
# ==========================================================================
include tools/cluster.mk

# ==========================================================================
# Own checks of the layouts and netlists
# ==========================================================================
include scripts/layout_checks.mk
include scripts/flat_timing.mk
include scripts/cells.mk
include tools/sim_checks.mk
include scripts/sim_checks.mk
include scripts/handoff.mk

# The package bumps that feed the top's IR analysis, from its power grid.
# The file is committed, so the whole sign-off reads it from a clean checkout.
bumps-cluster: $(CLUSTER)/results/2_pdn.def
	python3 scripts/bump_sources.py $< signoff/hwd_cluster.bumps.toml

# The top's port-budget reference register, picked again in openroad on
# the routed top after the final stage (flow/cluster/clock_reference.tcl),
# since sign-off counts the budgets on openroad's extraction. It rewrites
# the reference file and leaves the layout as it is.
$(CLUSTER)/stamps/clock_reference.sha: $(CLUSTER)/results/final.odb $(CLUSTER_SDC) $(CLUSTER_CORNERS) \
                                       $(CLUSTER_VIEWS)/hwd_regfile_tt.lib views/droop_thermal_sensor_tt.lib \
                                       flow/cluster/clock_reference.tcl FORCE
	$(call write_stamp)
$(CLUSTER)/reports/clock_reference.log: $(CLUSTER)/stamps/clock_reference.sha
	openroad -threads $(NUM_CORES) -exit flow/cluster/clock_reference.tcl > $@.new 2>&1 \
	    || { tail -30 $@.new; exit 1; }
	grep '^clock reference:' $@.new
	mv $@.new $@
$(CLUSTER)/results/clock_reference.tcl: $(CLUSTER)/reports/clock_reference.log ;
.PHONY: clock-reference-cluster
clock-reference-cluster: $(CLUSTER)/reports/clock_reference.log
final-cluster: $(CLUSTER)/reports/clock_reference.log

# The whole sign-off of the routed top. It reads the partition's own whole
# run, so the partition is signed off first.
signoff-cluster: $(CLUSTER)/results/final.gds $(CLUSTER)/reports/clock_reference.log views-cluster
	signoff run signoff/hwd_cluster.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/hwd_cluster

# Every level from the RTL to its whole sign-off, partition first.
signoff:
	$(MAKE) signoff-regfile
	$(MAKE) views-regfile
	$(MAKE) signoff-cluster

# ==========================================================================
# Checks
# ==========================================================================
# Each sign-off run gets its own folder, because a run empties it first.
.PHONY: test signoff signoff-cluster bumps-cluster bench-regfile bench-cluster mutants-regfile mutants-cluster

bench-regfile:
	signoff run signoff/hwd_regfile.toml -j $(NUM_CORES) --only lock,design,bench,coverage --out build/signoff/hwd_regfile.bench

bench-cluster:
	signoff run signoff/hwd_cluster.toml -j $(NUM_CORES) --only lock,design,bench,coverage --out build/signoff/hwd_cluster.bench

# Mutant runs repeat the bench many times, so they get more cores.
MUTANT_CORES ?= 8

mutants-regfile:
	signoff run signoff/hwd_regfile.toml -j $(MUTANT_CORES) --only mutants --out build/signoff/hwd_regfile.mutants

mutants-cluster:
	signoff run signoff/hwd_cluster.toml -j $(MUTANT_CORES) --only mutants --out build/signoff/hwd_cluster.mutants

.PHONY: check-floorplan-cluster check-floorplan-cluster-bad-case

# The check reads the legal placement, because global placement still leaves
# cells in the sensor's halo until the legalizer clears them.
check-floorplan-cluster: $(CLUSTER)/results/6_detail.def $(CLUSTER_VIEWS)/hwd_regfile.lef
	tclsh scripts/check_floorplan_cluster.tcl $^

# The checker must reject a layout with a turned partition, a cell in the
# sensor's halo and a missing top chain. The target passes only when exactly
# those three checks fail and the rest of the layout passes.
# Its partition outline is a small LEF of its own, so the case does not move
# with the partition's built abstract.
check-floorplan-cluster-bad-case: tests/cases/check_floorplan_cluster_bad_partition.lef
	@mkdir -p build
	@tclsh scripts/check_floorplan_cluster.tcl tests/cases/check_floorplan_cluster_bad.def $< \
	    > build/check_floorplan_cluster_bad.log 2>&1; \
	status=$$?; cat build/check_floorplan_cluster_bad.log; \
	failed=$$(awk '$$1 == "FAIL" { print $$2 }' build/check_floorplan_cluster_bad.log | sort | xargs); \
	if [ $$status -ne 1 ] || [ "$$failed" != "partitions scan_chains sensor_halo" ] \
	        || ! grep -qx 'FLOORPLAN CHECK FAILED (3)' build/check_floorplan_cluster_bad.log; then \
	    echo "the cluster floorplan check missed the faults of the bad case"; exit 1; fi; \
	echo "the cluster floorplan check rejects the bad case"

TEST_TARGETS := bench-regfile bench-cluster mutants-regfile mutants-cluster ci-regfile,ci-cluster \
                check-layout-bad-cases scan-bad-case reset-x-bad-case timing-flat-bad-case \
                handoff-sdc-bad-case abstract-lef-bad-case pin-order-bad-case route-checks-bad-case \
                route-eco-bad-case clock-reference-bad-case

# The partition's route ECO stage reads router reports and judges its end
# in flow/regfile/route_eco_checks.tcl; made-up reports and figures must
# stop it, and good ones pass.
.PHONY: route-eco-bad-case
route-eco-bad-case:
	tclsh scripts/route_eco_bad_case.tcl

# The port budgets' reference register comes from a file that the clock
# tree stage writes (sdc/hwd_clock_reference.tcl); made-up files that are
# missing, incomplete or name no pin of the design must stop the reading.
.PHONY: clock-reference-bad-case
clock-reference-bad-case:
	tclsh scripts/clock_reference_bad_case.tcl

# CI has no routed partition, so the top is placed on the partition's
# placed views.
test: export PARTITION_STAGE = placed
test:
	scripts/run_checks.sh $(TEST_TARGETS)
