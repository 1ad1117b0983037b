# ==========================================================================
# layout_checks.mk  Layout checks of both levels and their bad cases
# ==========================================================================
# Included by the Makefile after the cluster's rules, whose REGFILE,
# CLUSTER and CLUSTER_VIEWS it reads. The checks read finished layouts and
# sign-off reports and build nothing, so no layout file is a prerequisite.

LAYOUT_CHECKS_MK      := $(lastword $(MAKEFILE_LIST))
LAYOUT_CHECKS         ?= build/checks_layout
REGFILE_LAYOUT        ?= $(REGFILE)/results/final.def
CLUSTER_LAYOUT        ?= $(CLUSTER)/results/final.def
CLUSTER_PARTITION_LEF ?= $(CLUSTER_VIEWS)/hwd_regfile.lef
CLUSTER_IR            ?= build/signoff/hwd_cluster/ir
REGFILE_REPORT        ?= build/signoff/hwd_regfile/report.json
LAYOUT_SDC            ?= sdc/hwd_cluster.func.sdc
LAYOUT_CHECK_TIMEOUT  ?= 900
LAYOUT_BAD            := tests/cases/layout_bad

# A check passes only with its closing PASSED or OPEN line, so a session
# that ends early fails even with exit 0.
# $(1): log, $(2): title of the closing line.
define layout_verdict
	status=$$?; grep -v '^\[\(INFO\|WARNING\)' $(1); \
	if [ $$status -ne 0 ] || ! grep -Eq '^$(2) (PASSED|OPEN)' $(1); then exit 1; fi
endef

# A bad case passes only when the check exits 1 with exactly the named
# items failing.
# $(1): log, $(2): failing items in sorted order.
define expect_failures
	status=$$?; grep -v '^\[\(INFO\|WARNING\)' $(1); \
	failed=$$(awk '$$1 == "FAIL" { print $$2 }' $(1) | sort | xargs); \
	if [ $$status -ne 1 ] || [ "$$failed" != "$(2)" ]; then \
	    echo "expected exit 1 with $(2) failing, got exit $$status with '$$failed'"; exit 1; fi; \
	echo "the check rejects the bad case"
endef

LAYOUT_RUN            := timeout $(LAYOUT_CHECK_TIMEOUT)
OPENROAD_CHECK        := $(LAYOUT_RUN) openroad -no_init -no_splash -exit

# ==========================================================================
# Checks on the layouts
# ==========================================================================
.PHONY: check-layout-regfile check-layout-cluster \
        check-area-regfile check-slvt-regfile \
        check-area-cluster check-slvt-cluster check-halo-cluster check-sensor-ir-cluster \
        check-port-buffers-cluster check-clock-levels-cluster-SS check-clock-levels-cluster-FF

REGFILE_LAYOUT_CHECKS := check-area-regfile check-slvt-regfile
CLUSTER_LAYOUT_CHECKS := check-area-cluster check-slvt-cluster check-halo-cluster check-sensor-ir-cluster \
                         check-port-buffers-cluster check-clock-levels-cluster-SS check-clock-levels-cluster-FF

# Every check runs, and the target fails if any one did. Each runs in a
# make of this file alone, with the paths resolved here.
LAYOUT_PATHS = REGFILE_LAYOUT=$(REGFILE_LAYOUT) CLUSTER_LAYOUT=$(CLUSTER_LAYOUT) \
               CLUSTER_PARTITION_LEF=$(CLUSTER_PARTITION_LEF) CLUSTER_VIEWS=$(CLUSTER_VIEWS) \
               CLUSTER_IR=$(CLUSTER_IR) REGFILE_REPORT=$(REGFILE_REPORT) LAYOUT_SDC=$(LAYOUT_SDC) \
               LAYOUT_CHECKS=$(LAYOUT_CHECKS)

check-layout-regfile check-layout-cluster:
	@failed=""; \
	for target in $(if $(filter check-layout-regfile,$@),$(REGFILE_LAYOUT_CHECKS),$(CLUSTER_LAYOUT_CHECKS)); do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory -f $(LAYOUT_CHECKS_MK) $(LAYOUT_PATHS) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every layout check passed"

check-area-regfile:
	@$(LAYOUT_RUN) python3 scripts/check_layout_area.py regfile $(REGFILE_LAYOUT)

check-slvt-regfile:
	@$(LAYOUT_RUN) python3 scripts/check_slvt.py $(REGFILE_LAYOUT)

check-area-cluster:
	@$(LAYOUT_RUN) python3 scripts/check_layout_area.py cluster $(CLUSTER_LAYOUT) $(CLUSTER_PARTITION_LEF) $(REGFILE_LAYOUT)

check-slvt-cluster:
	@$(LAYOUT_RUN) python3 scripts/check_slvt.py $(REGFILE_LAYOUT) $(CLUSTER_LAYOUT)

check-sensor-ir-cluster:
	@$(LAYOUT_RUN) python3 scripts/check_sensor_ir.py $(CLUSTER_IR)

check-port-buffers-cluster:
	@$(LAYOUT_RUN) python3 scripts/check_port_buffers.py $(CLUSTER_LAYOUT) $(CLUSTER_PARTITION_LEF) \
	    $(REGFILE_REPORT) $(REGFILE_LAYOUT)

check-halo-cluster:
	@mkdir -p $(LAYOUT_CHECKS)
	@LAYOUT_DEF=$(CLUSTER_LAYOUT) PARTITION_LEF=$(CLUSTER_PARTITION_LEF) \
	    $(OPENROAD_CHECK) scripts/check_sensor_halo.tcl > $(LAYOUT_CHECKS)/halo_cluster.log 2>&1; \
	$(call layout_verdict,$(LAYOUT_CHECKS)/halo_cluster.log,SENSOR HALO CHECK)

# A static pattern, because phony targets take no implicit rule.
check-clock-levels-cluster-SS check-clock-levels-cluster-FF: check-clock-levels-cluster-%:
	@mkdir -p $(LAYOUT_CHECKS)
	@LAYOUT_DEF=$(CLUSTER_LAYOUT) PARTITION_VIEWS=$(CLUSTER_VIEWS) CORNER=$* SDC_FILE=$(LAYOUT_SDC) \
	    $(OPENROAD_CHECK) scripts/check_clock_levels.tcl > $(LAYOUT_CHECKS)/clock_levels_$*.log 2>&1; \
	$(call layout_verdict,$(LAYOUT_CHECKS)/clock_levels_$*.log,CLOCK LEVEL CHECK)

# ==========================================================================
# Bad cases
# ==========================================================================
# One small layout of both levels holds a fault for each check. Its faults
# are never read as pending.
.PHONY: check-layout-bad-cases check-area-bad-case check-slvt-bad-case check-halo-bad-case \
        check-sensor-ir-bad-case check-port-buffers-bad-case check-clock-levels-bad-case \
        check-layout-inputs-bad-case

LAYOUT_BAD_CASES := check-area-bad-case check-slvt-bad-case check-halo-bad-case check-sensor-ir-bad-case \
                    check-port-buffers-bad-case check-clock-levels-bad-case check-layout-inputs-bad-case

check-layout-bad-cases: $(LAYOUT_BAD_CASES)

$(LAYOUT_BAD_CASES): export LAYOUT_PENDING = /dev/null

# A partition far below its utilization, channels 12 um wide with a cell
# in one, and a spine of 32.4 um against the floorplan's width
check-area-bad-case:
	@mkdir -p $(LAYOUT_CHECKS)
	@python3 scripts/check_layout_area.py cluster $(LAYOUT_BAD)/top.def $(LAYOUT_BAD)/hwd_regfile.lef \
	    $(LAYOUT_BAD)/hwd_regfile.def > $(LAYOUT_CHECKS)/area_bad.log 2>&1; \
	$(call expect_failures,$(LAYOUT_CHECKS)/area_bad.log,channels_x channels_y utilization_u_regfile0 utilization_u_regfile1 utilization_u_regfile2 utilization_u_regfile3)
	@python3 scripts/check_layout_area.py regfile $(LAYOUT_BAD)/hwd_regfile.def > $(LAYOUT_CHECKS)/area_regfile_bad.log 2>&1; \
	$(call expect_failures,$(LAYOUT_CHECKS)/area_regfile_bad.log,utilization)

# A partition of 40% SLVT cells under a top of 20%
check-slvt-bad-case:
	@mkdir -p $(LAYOUT_CHECKS)
	@python3 scripts/check_slvt.py $(LAYOUT_BAD)/hwd_regfile.def $(LAYOUT_BAD)/top.def > $(LAYOUT_CHECKS)/slvt_bad.log 2>&1; \
	$(call expect_failures,$(LAYOUT_CHECKS)/slvt_bad.log,slvt_cluster slvt_partition)

# A cell and an M2 wire in the sensor's halo, beside an M5 wire over the
# sensor, which is allowed
check-halo-bad-case:
	@mkdir -p $(LAYOUT_CHECKS)
	@LAYOUT_DEF=$(LAYOUT_BAD)/top.def PARTITION_LEF=$(LAYOUT_BAD)/hwd_regfile.lef \
	    $(OPENROAD_CHECK) scripts/check_sensor_halo.tcl > $(LAYOUT_CHECKS)/halo_bad.log 2>&1; \
	$(call expect_failures,$(LAYOUT_CHECKS)/halo_bad.log,halo_cells halo_wires)

# 10 mV of drop at one of the sensor's VDD pins
check-sensor-ir-bad-case:
	@mkdir -p $(LAYOUT_CHECKS)
	@python3 scripts/check_sensor_ir.py $(LAYOUT_BAD)/ir > $(LAYOUT_CHECKS)/sensor_ir_bad.log 2>&1; \
	$(call expect_failures,$(LAYOUT_CHECKS)/sensor_ir_bad.log,sensor_ir_VDD)

# A top buffer on one port, a port off its pin with a wire, a missing port
# and a partition run whose own port-buffer item failed
check-port-buffers-bad-case:
	@mkdir -p $(LAYOUT_CHECKS)
	@python3 scripts/check_port_buffers.py $(LAYOUT_BAD)/top.def $(LAYOUT_BAD)/hwd_regfile.lef \
	    $(LAYOUT_BAD)/hwd_regfile_report.json $(LAYOUT_BAD)/hwd_regfile.def > $(LAYOUT_CHECKS)/port_buffers_bad.log 2>&1; \
	$(call expect_failures,$(LAYOUT_CHECKS)/port_buffers_bad.log,partition_buffers port_contact port_count port_nets)

# Partitions whose view inserts 300 ps more than the spine's tree. The case
# reads only the cell libraries that it uses, to stay short.
check-clock-levels-bad-case:
	@mkdir -p $(LAYOUT_CHECKS)
	@LAYOUT_DEF=$(LAYOUT_BAD)/top.def PARTITION_VIEWS=$(LAYOUT_BAD) CORNER=SS SDC_FILE=$(LAYOUT_BAD)/top.sdc \
	    STD_LIBS="asap7sc7p5t_INVBUF_RVT_CORNER_nldm_220122.lib.gz asap7sc7p5t_INVBUF_SLVT_CORNER_nldm_220122.lib.gz \
	              asap7sc7p5t_SEQ_RVT_CORNER_nldm_220123.lib" \
	    $(OPENROAD_CHECK) scripts/check_clock_levels.tcl > $(LAYOUT_CHECKS)/clock_levels_bad.log 2>&1; \
	$(call expect_failures,$(LAYOUT_CHECKS)/clock_levels_bad.log,partition_skew)
	@LAYOUT_PENDING=$(LAYOUT_BAD)/pending_clock_levels \
	    LAYOUT_DEF=$(LAYOUT_BAD)/top.def PARTITION_VIEWS=$(LAYOUT_BAD) CORNER=SS SDC_FILE=$(LAYOUT_BAD)/top.sdc \
	    STD_LIBS="asap7sc7p5t_INVBUF_RVT_CORNER_nldm_220122.lib.gz asap7sc7p5t_INVBUF_SLVT_CORNER_nldm_220122.lib.gz \
	              asap7sc7p5t_SEQ_RVT_CORNER_nldm_220123.lib" \
	    $(OPENROAD_CHECK) scripts/check_clock_levels.tcl > $(LAYOUT_CHECKS)/clock_levels_bad_pending.log 2>&1; \
	$(call expect_failures,$(LAYOUT_CHECKS)/clock_levels_bad_pending.log,spine_tree); \
	grep -q '^OPEN  partition_skew' $(LAYOUT_CHECKS)/clock_levels_bad_pending.log \
	    || { echo "a listed miss did not read OPEN"; exit 1; }

# A missing file, an unparsed DEF line and a log without its supply line
# must stop every check with exit 2.
check-layout-inputs-bad-case:
	@mkdir -p $(LAYOUT_CHECKS)
	@missing=$(LAYOUT_CHECKS)/no_such_file; failed=0; \
	expect_error() { \
	    name=$$1; shift; "$$@" > $(LAYOUT_CHECKS)/inputs_bad.log 2>&1; status=$$?; \
	    if [ $$status -eq 2 ]; then echo "stops with exit 2: $$name ($$(grep -m1 '^ERROR' $(LAYOUT_CHECKS)/inputs_bad.log))"; \
	    else echo "did not stop with exit 2 (exit $$status): $$name"; failed=1; fi; }; \
	expect_error "area, missing layout" python3 scripts/check_layout_area.py regfile $$missing; \
	expect_error "area, unparsed component" python3 scripts/check_layout_area.py cluster $(LAYOUT_BAD)/unparsed.def \
	    $(LAYOUT_BAD)/hwd_regfile.lef $(LAYOUT_BAD)/hwd_regfile.def; \
	expect_error "slvt, unparsed component" python3 scripts/check_slvt.py $(LAYOUT_BAD)/hwd_regfile.def $(LAYOUT_BAD)/unparsed.def; \
	expect_error "sensor IR, missing folder" python3 scripts/check_sensor_ir.py $$missing; \
	expect_error "sensor IR, no supply line" python3 scripts/check_sensor_ir.py $(LAYOUT_BAD)/ir_unparsed; \
	expect_error "port buffers, missing report" python3 scripts/check_port_buffers.py $(LAYOUT_BAD)/top.def \
	    $(LAYOUT_BAD)/hwd_regfile.lef $$missing $(LAYOUT_BAD)/hwd_regfile.def; \
	expect_error "halo, missing layout" env LAYOUT_DEF=$$missing PARTITION_LEF=$(LAYOUT_BAD)/hwd_regfile.lef \
	    $(OPENROAD_CHECK) scripts/check_sensor_halo.tcl; \
	expect_error "halo, unparsed component" env LAYOUT_DEF=$(LAYOUT_BAD)/unparsed.def PARTITION_LEF=$(LAYOUT_BAD)/hwd_regfile.lef \
	    $(OPENROAD_CHECK) scripts/check_sensor_halo.tcl; \
	expect_error "clock levels, missing views" env LAYOUT_DEF=$(LAYOUT_BAD)/top.def PARTITION_VIEWS=$$missing CORNER=SS \
	    SDC_FILE=$(LAYOUT_BAD)/top.sdc $(OPENROAD_CHECK) scripts/check_clock_levels.tcl; \
	expect_error "clock levels, unparsed component" env LAYOUT_DEF=$(LAYOUT_BAD)/unparsed.def PARTITION_VIEWS=$(LAYOUT_BAD) \
	    CORNER=SS SDC_FILE=$(LAYOUT_BAD)/top.sdc $(OPENROAD_CHECK) scripts/check_clock_levels.tcl; \
	[ $$failed -eq 0 ]
