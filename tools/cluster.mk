# ==========================================================================
# cluster.mk  Stages of the cluster top level
# ==========================================================================
# Included by the Makefile after its own rules. It takes the stamp and tool
# commands of the Makefile and tools.mk (write_stamp, run_synthesis,
# run_layout) and the common settings (PLATFORM_DIR, LIB_DIR, NUM_CORES).
# Each stage reruns when the content of its inputs changes.

CLUSTER           := build/hwd_cluster
CLUSTER_PARTITION ?= build/hwd_regfile

# The top reads the routed partition's hand-off views. With placed, it
# reads views written here from the partition's placed database instead,
# so that the top can be placed before the partition is routed (CI).
PARTITION_STAGE   ?= routed
ifeq ($(filter $(PARTITION_STAGE),routed placed),)
    $(error PARTITION_STAGE must be routed or placed, not '$(PARTITION_STAGE)')
endif
ifeq ($(PARTITION_STAGE),routed)
    CLUSTER_PARTITION_GDS := $(CLUSTER_PARTITION)/results/final.gds
    CLUSTER_EMPTY_CELLS   := fakeregfile_.*|fakeram7_.*|droop_thermal_sensor
else
    CLUSTER_PARTITION_GDS :=
    CLUSTER_EMPTY_CELLS   := fakeregfile_.*|hwd_regfile|droop_thermal_sensor
endif
CLUSTER_VIEWS     := $(CLUSTER)/partition
CLUSTER_NETLIST   := $(CLUSTER)/synth/hwd_cluster.v
CLUSTER_RTL       := rtl/common/hwd_clock_gate.sv rtl/common/hwd_ram_1r1w_128x64.sv \
                     rtl/common/hwd_reset_sync.sv rtl/common/hwd_sync.sv \
                     $(filter-out rtl/ctrl/droop_thermal_sensor.sv,$(sort $(wildcard rtl/ctrl/*.sv))) \
                     $(sort $(wildcard rtl/spine/*.sv)) rtl/hwd_cluster.sv
CLUSTER_SDC       := sdc/hwd_cluster.func.sdc sdc/hwd_cluster.shift.sdc sdc/hwd_cluster.common.sdc \
                     sdc/hwd_clock_reference.tcl
CLUSTER_FLOW      := flow/cluster/settings.tcl flow/cluster/views.tcl
CLUSTER_SENSOR    := views/droop_thermal_sensor.lef views/droop_thermal_sensor_ss.lib
CLUSTER_PLACED    := $(CLUSTER_PARTITION)/results/6_detail.odb
CLUSTER_ABSTRACT  := $(CLUSTER_VIEWS)/hwd_regfile.lef $(CLUSTER_VIEWS)/hwd_regfile_ss.lib
CLUSTER_CORNERS   := flow/cluster/settings.tcl flow/cluster/corners.tcl $(CLUSTER_ABSTRACT) \
                     $(CLUSTER_VIEWS)/hwd_regfile_ff.lib views/droop_thermal_sensor_ff.lib

$(CLUSTER)/%: export DESIGN_NAME    = hwd_cluster
$(CLUSTER)/%: export RESULTS_DIR    = $(CLUSTER)/results
$(CLUSTER)/%: export REPORTS_DIR    = $(CLUSTER)/reports
$(CLUSTER)/%: export SDC_FILE       = sdc/hwd_cluster.func.sdc
$(CLUSTER)/%: export SYNTH_NETLIST  = $(CLUSTER_NETLIST)
$(CLUSTER)/%: export VERILOG_FILES  = $(CLUSTER_RTL)
$(CLUSTER)/%: export RESET_PORT     = core_rst_n axi_rst_n sns_rst_n
$(CLUSTER)/%: export RTL_PARAMETERS =
$(CLUSTER)/%: export SENSOR_LEF     = views/droop_thermal_sensor.lef
$(CLUSTER)/%: export SENSOR_LIB     = views/droop_thermal_sensor_ss.lib
$(CLUSTER)/%: export PARTITION_LEF  = $(CLUSTER_VIEWS)/hwd_regfile.lef
$(CLUSTER)/%: export PARTITION_LIB  = $(CLUSTER_VIEWS)/hwd_regfile_ss.lib
$(CLUSTER)/%: export PARTITION_VIEWS = $(CLUSTER_VIEWS)
$(CLUSTER)/%: export SENSOR_VIEWS   = views
$(CLUSTER)/%: export MACRO_LIBS     = $(LIB_DIR)/fakeregfile_128x64.lib views/droop_thermal_sensor_ss.lib \
                                      $(CLUSTER_VIEWS)/hwd_regfile_ss.lib
$(CLUSTER)/%: export TECH_LEF       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
$(CLUSTER)/%: export SC_LEFS        = $(foreach f,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef) \
                                      $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef views/droop_thermal_sensor.lef \
                                      $(CLUSTER_VIEWS)/hwd_regfile.lef

# --------------------------------------------------------------------------
# Stamps
# --------------------------------------------------------------------------
$(CLUSTER)/stamps/views.sha: $(CLUSTER_PLACED) flow/cluster/partition_views.tcl FORCE
	$(call write_stamp,$(PARTITION_STAGE))
$(CLUSTER)/stamps/synth.sha: $(CLUSTER_RTL) $(CLUSTER_SDC) $(CLUSTER_SENSOR) $(CLUSTER_ABSTRACT) tools/synth.tcl FORCE
	$(call write_stamp)
$(CLUSTER)/stamps/floorplan.sha: $(CLUSTER_NETLIST) $(CLUSTER_SDC) $(CLUSTER_FLOW) $(CLUSTER_SENSOR) \
                                 $(CLUSTER_ABSTRACT) flow/cluster/floorplan.tcl FORCE
	$(call write_stamp)
$(CLUSTER)/stamps/pdn.sha: $(CLUSTER)/results/1_floorplan.odb $(CLUSTER_FLOW) flow/cluster/pdn.tcl FORCE
	$(call write_stamp)
$(CLUSTER)/stamps/scan_swap.sha: $(CLUSTER)/results/2_pdn.odb $(CLUSTER_FLOW) flow/cluster/scan_swap.tcl FORCE
	$(call write_stamp)
$(CLUSTER)/stamps/place.sha: $(CLUSTER)/results/3_scan.odb $(CLUSTER_FLOW) flow/cluster/place.tcl FORCE
	$(call write_stamp)
$(CLUSTER)/stamps/stitch.sha: $(CLUSTER)/results/4_place.odb $(CLUSTER_FLOW) flow/cluster/stitch.tcl FORCE
	$(call write_stamp)
$(CLUSTER)/stamps/detail_place.sha: $(CLUSTER)/results/5_stitch.odb $(CLUSTER_FLOW) flow/cluster/detail_place.tcl FORCE
	$(call write_stamp)
$(CLUSTER)/stamps/pictures.sha: $(CLUSTER)/results/6_detail.def flow/cluster/pictures.tcl \
                                flow/cluster/pictures_view.tcl FORCE
	$(call write_stamp)
$(CLUSTER)/stamps/cts.sha: $(CLUSTER)/results/6_detail.odb $(CLUSTER_SDC) $(CLUSTER_CORNERS) flow/cluster/cts.tcl \
                           flow/cluster/clock_balance.tcl FORCE
	$(call write_stamp)
$(CLUSTER)/stamps/global_route.sha: $(CLUSTER)/results/7_cts.odb $(CLUSTER_SDC) $(CLUSTER_CORNERS) \
                                    flow/cluster/global_route.tcl flow/cluster/clock_balance.tcl \
                                    flow/cluster/clock_wire_rc.tcl FORCE
	$(call write_stamp)
$(CLUSTER)/stamps/detail_route.sha: $(CLUSTER)/results/8_groute.odb $(CLUSTER_SDC) $(CLUSTER_CORNERS) \
                                    flow/cluster/detail_route.tcl FORCE
	$(call write_stamp)
$(CLUSTER)/stamps/route_eco.sha: $(CLUSTER)/results/9_route.odb $(CLUSTER_SDC) $(CLUSTER_CORNERS) \
                                 flow/cluster/route_eco.tcl tools/route_checks.tcl FORCE
	$(call write_stamp)
$(CLUSTER)/stamps/final.sha: $(CLUSTER)/results/9_eco.odb $(CLUSTER_SDC) $(CLUSTER_CORNERS) flow/cluster/final.tcl FORCE
	$(call write_stamp)
$(CLUSTER)/stamps/clocks_%.sha: $(CLUSTER)/results/%.odb $(CLUSTER_SDC) $(CLUSTER_CORNERS) flow/cluster/clock_report.tcl FORCE
	$(call write_stamp)
$(CLUSTER)/stamps/gds.sha: $(CLUSTER)/results/final.def flow/cluster/merge_gds.py $(CLUSTER_PARTITION_GDS) FORCE
	$(call write_stamp,$(PARTITION_STAGE))
$(CLUSTER)/stamps/routed_picture.sha: $(CLUSTER)/results/final.def flow/cluster/pictures.tcl \
                                      flow/cluster/pictures_view.tcl FORCE
	$(call write_stamp)

# --------------------------------------------------------------------------
# Partition views
# --------------------------------------------------------------------------
ifeq ($(PARTITION_STAGE),placed)
# Abstract and timing views of the placed partition, one layout session
# for each corner. The abstract comes with the slow corner's session.
$(CLUSTER_VIEWS)/hwd_regfile_%.lib: export CORNER             = $*
$(CLUSTER_VIEWS)/hwd_regfile_%.lib: export VIEWS_DIR          = $(CLUSTER_VIEWS)
$(CLUSTER_VIEWS)/hwd_regfile_%.lib: export PARTITION_DATABASE = $(CLUSTER_PLACED)
$(CLUSTER_VIEWS)/hwd_regfile_%.lib: $(CLUSTER)/stamps/views.sha
	@mkdir -p $(@D) $(CLUSTER)/logs
	$(call run_layout,flow/cluster/partition_views.tcl,$(CLUSTER)/logs/views_$*.log)

$(CLUSTER_VIEWS)/hwd_regfile.lef: $(CLUSTER_VIEWS)/hwd_regfile_ss.lib ;
else
# The routed partition's hand-off views, copied only when their content
# changed. The placed views' stamp is dropped, so that a later placed
# build writes its views again.
$(CLUSTER_VIEWS)/hwd_regfile_ss.lib: $(REGFILE_VIEWS)/hwd_regfile_SS.lib FORCE
$(CLUSTER_VIEWS)/hwd_regfile_tt.lib: $(REGFILE_VIEWS)/hwd_regfile_TT.lib FORCE
$(CLUSTER_VIEWS)/hwd_regfile_ff.lib: $(REGFILE_VIEWS)/hwd_regfile_FF.lib FORCE
$(CLUSTER_VIEWS)/hwd_regfile.lef:    $(REGFILE_VIEWS)/hwd_regfile.lef FORCE
$(CLUSTER_VIEWS)/hwd_regfile_ss.lib $(CLUSTER_VIEWS)/hwd_regfile_tt.lib $(CLUSTER_VIEWS)/hwd_regfile_ff.lib \
$(CLUSTER_VIEWS)/hwd_regfile.lef:
	@mkdir -p $(@D)
	@rm -f $(CLUSTER)/stamps/views.sha
	@cmp -s $< $@ || cp $< $@
endif

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
$(CLUSTER_NETLIST): export RESULTS_DIR = $(CLUSTER)/synth
$(CLUSTER_NETLIST): $(CLUSTER)/stamps/synth.sha
	@mkdir -p $(@D) $(CLUSTER)/logs
	$(call run_synthesis,$(CLUSTER)/logs/synth.log)

$(CLUSTER)/results/1_floorplan.odb: $(CLUSTER)/stamps/floorplan.sha
	@mkdir -p $(@D) $(CLUSTER)/reports $(CLUSTER)/logs
	$(call run_layout,flow/cluster/floorplan.tcl,$(CLUSTER)/logs/1_floorplan.log)

$(CLUSTER)/results/2_pdn.odb: $(CLUSTER)/stamps/pdn.sha
	$(call run_layout,flow/cluster/pdn.tcl,$(CLUSTER)/logs/2_pdn.log)

$(CLUSTER)/results/3_scan.odb: $(CLUSTER)/stamps/scan_swap.sha
	$(call run_layout,flow/cluster/scan_swap.tcl,$(CLUSTER)/logs/3_scan.log)

$(CLUSTER)/results/4_place.odb: $(CLUSTER)/stamps/place.sha
	$(call run_layout,flow/cluster/place.tcl,$(CLUSTER)/logs/4_place.log)

$(CLUSTER)/results/5_stitch.odb: $(CLUSTER)/stamps/stitch.sha
	$(call run_layout,flow/cluster/stitch.tcl,$(CLUSTER)/logs/5_stitch.log)

$(CLUSTER)/results/6_detail.odb: $(CLUSTER)/stamps/detail_place.sha
	$(call run_layout,flow/cluster/detail_place.tcl,$(CLUSTER)/logs/6_detail.log)

$(CLUSTER)/results/7_cts.odb: $(CLUSTER)/stamps/cts.sha
	$(call run_layout,flow/cluster/cts.tcl,$(CLUSTER)/logs/7_cts.log)

$(CLUSTER)/results/8_groute.odb: $(CLUSTER)/stamps/global_route.sha
	$(call run_layout,flow/cluster/global_route.tcl,$(CLUSTER)/logs/8_groute.log)

$(CLUSTER)/results/9_route.odb: export ROUTE_CORES := $(ROUTE_CORES)
$(CLUSTER)/results/9_route.odb: $(CLUSTER)/stamps/detail_route.sha
	$(call run_layout,flow/cluster/detail_route.tcl,$(CLUSTER)/logs/9_route.log)

$(CLUSTER)/results/9_eco.odb: export ROUTE_CORES  := $(ROUTE_CORES)
$(CLUSTER)/results/9_eco.odb: export ROUTE_CHECKS := tools/route_checks.tcl
$(CLUSTER)/results/9_eco.odb: $(CLUSTER)/stamps/route_eco.sha
	$(call run_layout,flow/cluster/route_eco.tcl,$(CLUSTER)/logs/9_eco.log)

$(CLUSTER)/results/final.odb: $(CLUSTER)/stamps/final.sha
	$(call run_layout,flow/cluster/final.tcl,$(CLUSTER)/logs/final.log)

# Clock latency and skew of a stage, one session for each corner. Their
# stamps are kept, or make would remove them as intermediate files.
.SECONDARY: $(CLUSTER)/stamps/clocks_7_cts.sha $(CLUSTER)/stamps/clocks_final.sha

$(CLUSTER)/reports/clocks_%_ss.rpt $(CLUSTER)/reports/clocks_%_ff.rpt: $(CLUSTER)/stamps/clocks_%.sha
	CORNER=SS CLOCK_STAGE=$* $(call run_layout,flow/cluster/clock_report.tcl,$(CLUSTER)/logs/clocks_$*_ss.log)
	CORNER=FF CLOCK_STAGE=$* $(call run_layout,flow/cluster/clock_report.tcl,$(CLUSTER)/logs/clocks_$*_ff.log)

# Each database is written with its DEF.
$(CLUSTER)/results/%.def: $(CLUSTER)/results/%.odb ;
$(CLUSTER)/results/%.v: $(CLUSTER)/results/%.odb ;

# The pictures come from the DEF, in a session of the open tools.
$(CLUSTER)/reports/placement.png: $(CLUSTER)/stamps/pictures.sha
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CLUSTER)/results/6_detail.def PICTURE_FILE=$(abspath $@) \
	    openroad -threads $(NUM_CORES) -exit flow/cluster/pictures.tcl > $(CLUSTER)/logs/pictures.log 2>&1 \
	    || { tail -30 $(CLUSTER)/logs/pictures.log; exit 1; }

runs/pictures/cluster_routed.png: export SENSOR_LEF    = views/droop_thermal_sensor.lef
runs/pictures/cluster_routed.png: export PARTITION_LEF = $(CLUSTER_VIEWS)/hwd_regfile.lef
runs/pictures/cluster_routed.png: $(CLUSTER)/stamps/routed_picture.sha
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CLUSTER)/results/final.def PICTURE_FILE=$(abspath $(CLUSTER)/reports/routed.png) \
	    openroad -threads $(NUM_CORES) -exit flow/cluster/pictures.tcl > $(CLUSTER)/logs/routed_picture.log 2>&1 \
	    || { tail -30 $(CLUSTER)/logs/routed_picture.log; exit 1; }
	convert -resize 900x $(CLUSTER)/reports/routed.png $@

# The cells' and the routed partition's layouts are merged into the routed
# DEF in a KLayout session. The macros have no layout and stay empty cells,
# as does the sensor, a black box.
$(CLUSTER)/results/final.gds: $(CLUSTER)/stamps/gds.sha
	klayout -zz -rd def_file=$(CLUSTER)/results/final.def -rd gds_file=$@ \
	    -rd platform_dir=$(PLATFORM_DIR) -rd partition_lef=$(CLUSTER_VIEWS)/hwd_regfile.lef \
	    -rd partition_gds='$(CLUSTER_PARTITION_GDS)' \
	    -rd sensor_lef=views/droop_thermal_sensor.lef \
	    -rd empty_cells='$(CLUSTER_EMPTY_CELLS)' \
	    -r flow/cluster/merge_gds.py > $(CLUSTER)/logs/gds.log 2>&1 \
	    || { tail -30 $(CLUSTER)/logs/gds.log; exit 1; }

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
.PHONY: views-cluster synth-cluster floorplan-cluster place-cluster picture-cluster \
        cts-cluster route-cluster final-cluster clocks-cluster timing-cluster \
        ci-cluster early-cluster design-cluster

views-cluster: $(CLUSTER_ABSTRACT) $(CLUSTER_VIEWS)/hwd_regfile_tt.lib $(CLUSTER_VIEWS)/hwd_regfile_ff.lib
synth-cluster: $(CLUSTER_NETLIST)
floorplan-cluster: $(CLUSTER)/results/3_scan.odb
place-cluster: $(CLUSTER)/results/6_detail.odb
picture-cluster: $(CLUSTER)/reports/placement.png
cts-cluster: $(CLUSTER)/results/7_cts.odb $(CLUSTER)/reports/clocks_7_cts_ss.rpt
route-cluster: $(CLUSTER)/results/final.odb
final-cluster: $(CLUSTER)/results/final.gds runs/pictures/cluster_routed.png
clocks-cluster: $(CLUSTER)/reports/clocks_final_ss.rpt

# Slack, clocks and electrical limits of the routed layout. The whole
# sign-off runs on the finished top.
timing-cluster: $(CLUSTER)/results/final.odb views-cluster
	signoff run signoff/hwd_cluster.toml -j 4 --only slack,clocks,electrical --out build/signoff/cluster_timing

# The flow through global placement and scan stitching, with the checks that
# its stages make, then the floorplan check on the legal placement and the
# early sign-off on the stitched layout.
ci-cluster: $(CLUSTER)/results/5_stitch.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) PARTITION_STAGE=$(PARTITION_STAGE) check-floorplan-cluster check-floorplan-cluster-bad-case early-cluster CLUSTER_EARLY=$(CLUSTER)/results/5_stitch.def

CLUSTER_EARLY ?= $(CLUSTER)/results/6_detail.def

early-cluster: $(CLUSTER_EARLY) views-cluster
	signoff run signoff/hwd_cluster.toml --early $(CLUSTER_EARLY) --out build/signoff/cluster_early

design-cluster:
	signoff run signoff/hwd_cluster.toml --only lock,design --out build/signoff/cluster_design

# The route ECO stage's reading of the router's wiring check, on made-up
# reports that must stop it.
.PHONY: route-checks-bad-case
route-checks-bad-case:
	laypnr -exit tools/route_checks_bad_case.tcl
