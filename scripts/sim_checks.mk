# ==========================================================================
# sim_checks.mk  Scan shift and four-state reset checks
# ==========================================================================
# Included by the Makefile after tools/sim_checks.mk, whose run_scan_sim and
# run_reset_sim start the simulator. Each run copies its netlists into a
# folder of its own first, so a layout stage that rewrites them meanwhile
# cannot mix two versions.

SIM_LIBS         := $(foreach family,AO OA SIMPLE INVBUF SEQ, \
                      $(foreach vt,RVT LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_TT_nldm_2*.lib*)))
SIM_MACRO_MODELS := models/hwd_mem_monitor_pkg.sv models/hwd_sensor_stim_pkg.sv models/fakeram7_64x256.sv \
                    models/fakeregfile_128x64.sv models/droop_thermal_sensor.sv
SIM_MACRO_NAMES  := fakeram7_64x256,fakeregfile_128x64,droop_thermal_sensor

# ==========================================================================
# Scan shift
# ==========================================================================
SCAN_DIR               := build/checks_scan
SCAN_REGFILE_NETLIST   ?= build/hwd_regfile/results/final.v
SCAN_CLUSTER_NETLIST   ?= build/hwd_cluster/results/final.v
SCAN_PARTITION_NETLIST ?= build/hwd_regfile/results/final.v
SCAN_CASE_NETLIST      ?= tests/cases/scan_bad.v
SCAN_CASE_LIBS         := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
                          $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
                          $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz

# $(1): run name, $(2): top module, $(3): netlists, $(4): libraries,
# $(5): macros defined for the testbench.
define scan_check
	@rm -rf $(SCAN_DIR)/$(1) && mkdir -p $(SCAN_DIR)/$(1)
	@number=0; for netlist in $(3); do \
	    cp $$netlist $(SCAN_DIR)/$(1)/netlist$$number.v || exit 1; number=$$((number + 1)); done
	@echo "scan $(1): tracing $(3)"
	@python3 -B scripts/scan_chains.py --top $(2) --report $(SCAN_DIR)/$(1)/chains.rpt \
	    --header $(SCAN_DIR)/$(1)/scan_chains.svh --cells $(SCAN_DIR)/$(1)/cells.txt \
	    $(SCAN_DIR)/$(1)/netlist*.v > $(SCAN_DIR)/$(1)/trace.log
	@python3 -B scripts/cell_models.py --cells $(SCAN_DIR)/$(1)/cells.txt --provided $(SIM_MACRO_NAMES) \
	    --out $(SCAN_DIR)/$(1)/cells.v $(4)
	@printf '%s\n' $(SIM_MACRO_MODELS) $(SCAN_DIR)/$(1)/cells.v $(SCAN_DIR)/$(1)/netlist*.v \
	    tb/hwd_scan_tb.sv > $(SCAN_DIR)/$(1)/files.f
	@echo "scan $(1): shifting, log in $(SCAN_DIR)/$(1)/sim.log"
	@$(call run_scan_sim,$(SCAN_DIR)/$(1),HWD_SCAN_DUT=$(2) $(5))
	@python3 -B scripts/check_scan_log.py $(SCAN_DIR)/$(1)/chains.rpt $(SCAN_DIR)/$(1)/sim.log \
	    > $(SCAN_DIR)/$(1)/check.log 2>&1; status=$$?; cat $(SCAN_DIR)/$(1)/check.log; exit $$status
endef

.PHONY: scan-regfile scan-cluster scan-case scan-bad-case

scan-regfile:
	$(call scan_check,regfile,hwd_regfile,$(SCAN_REGFILE_NETLIST),$(SIM_LIBS))

# The partitions are hardened, so their own routed netlist stands in for
# each instance, and their chains are shifted from the top's ports.
scan-cluster:
	$(call scan_check,cluster,hwd_cluster,$(SCAN_CLUSTER_NETLIST) $(SCAN_PARTITION_NETLIST),$(SIM_LIBS),HWD_SCAN_CLUSTER)

scan-case:
	$(call scan_check,case,scan_case,$(SCAN_CASE_NETLIST),$(SCAN_CASE_LIBS))

# The case must fail on chain 1, whose middle flop never shifts, and on
# chain 2, which is broken, while chain 0 passes.
scan-bad-case:
	@mkdir -p $(SCAN_DIR)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-case > $(SCAN_DIR)/bad_case.log 2>&1; \
	status=$$?; cat $(SCAN_DIR)/bad_case.log; \
	verdicts=$$(awk '$$1 == "PASS" || $$1 == "FAIL" { print $$1 $$2 }' $(SCAN_DIR)/case/check.log | xargs); \
	if [ $$status -eq 0 ] || [ "$$verdicts" != "PASS0 FAIL1 FAIL2 FAILflops" ]; then \
	    echo "the scan check missed the faults of the bad case"; exit 1; fi; \
	echo "the scan check rejects the bad case"

# ==========================================================================
# Four-state reset
# ==========================================================================
# Every register starts unknown. The harness holds each reset for the
# shortest time the interface allows, with the clocks running, and then
# checks the outputs and every register that has a reset. Those registers
# are found in the synthesized netlists and the RTL together.
RESET_DIR           := build/checks_reset
RESET_REGFILE_SYNTH ?= build/hwd_regfile/synth/hwd_regfile.v
RESET_CLUSTER_SYNTH ?= build/hwd_cluster/synth/hwd_cluster.v
RESET_REGFILE_RTL   := models/ICGx1_ASAP7_75t_R.sv $(SIM_MACRO_MODELS) rtl/common/hwd_clock_gate.sv \
                       rtl/common/hwd_ram_sp_64x256.sv $(sort $(wildcard rtl/regfile/*.sv))
RESET_CLUSTER_RTL   := $(RESET_REGFILE_RTL) rtl/common/hwd_ram_1r1w_128x64.sv rtl/common/hwd_reset_sync.sv \
                       rtl/common/hwd_sync.sv \
                       $(filter-out rtl/ctrl/droop_thermal_sensor.sv,$(sort $(wildcard rtl/ctrl/*.sv))) \
                       $(sort $(wildcard rtl/spine/*.sv)) rtl/hwd_cluster.sv
RESET_PARTITIONS    := u_regfile0 u_regfile1 u_regfile2 u_regfile3
RESET_PROVIDED      := $(SIM_MACRO_NAMES),hwd_regfile

# $(1): run name, $(2): top module, $(3): RTL file with the top's header,
# $(4): rtl or netlist, $(5): netlists naming the registers, as PREFIX=FILE
# below the top, $(6): source files, $(7): macros defined for the testbench.
# A netlist run gets cell models from Liberty, for the cells it uses.
define reset_check
	@echo "reset $(1): $(4) of $(2)"
	@python3 -B scripts/reset_x.py --top $(2) --header $(3) --mode $(4) $(addprefix --registers ,$(5)) \
	    --rtl $(filter rtl/%,$(RESET_CLUSTER_RTL)) \
	    --dut $(RESET_DIR)/$(1)/reset_x_dut.svh --checks $(RESET_DIR)/$(1)/reset_x_registers.svh \
	    --ports $(RESET_DIR)/$(1)/ports.txt --cells $(RESET_DIR)/$(1)/cells.txt
	$(if $(filter netlist,$(4)),@python3 -B scripts/cell_models.py --cells $(RESET_DIR)/$(1)/cells.txt \
	    --provided $(RESET_PROVIDED) --out $(RESET_DIR)/$(1)/cells.v $(SIM_LIBS))
	@printf '%s\n' $(6) $(if $(filter netlist,$(4)),$(RESET_DIR)/$(1)/cells.v) tb/hwd_reset_x_tb.sv \
	    > $(RESET_DIR)/$(1)/files.f
	@echo "reset $(1): simulating, log in $(RESET_DIR)/$(1)/sim.log"
	@$(call run_reset_sim,$(RESET_DIR)/$(1),$(7))
	@python3 -B scripts/check_reset_log.py $(RESET_DIR)/$(1)/ports.txt $(RESET_DIR)/$(1)/sim.log \
	    > $(RESET_DIR)/$(1)/check.log 2>&1; status=$$?; cat $(RESET_DIR)/$(1)/check.log; exit $$status
endef

# $(1): run name, $(2): files copied into its folder.
define reset_folder
	@rm -rf $(RESET_DIR)/$(1) && mkdir -p $(RESET_DIR)/$(1)
	@for file in $(2); do cp $$file $(RESET_DIR)/$(1)/ || exit 1; done
endef

.PHONY: reset-x-regfile reset-x-regfile-rtl reset-x-regfile-netlist reset-x-cluster \
        reset-x-cluster-rtl reset-x-cluster-netlist reset-x-case reset-x-bad-case

# The RTL and the synthesized netlist are both run, even when one fails.
reset-x-regfile:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) reset-x-regfile-rtl reset-x-regfile-netlist

reset-x-cluster:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) reset-x-cluster-rtl reset-x-cluster-netlist

reset-x-regfile-rtl:
	$(call reset_folder,regfile_rtl,$(RESET_REGFILE_SYNTH))
	$(call reset_check,regfile_rtl,hwd_regfile,rtl/regfile/hwd_regfile.sv,rtl,$(RESET_DIR)/regfile_rtl/hwd_regfile.v,$(RESET_REGFILE_RTL))

reset-x-regfile-netlist:
	$(call reset_folder,regfile_netlist,$(RESET_REGFILE_SYNTH))
	$(call reset_check,regfile_netlist,hwd_regfile,rtl/regfile/hwd_regfile.sv,netlist,$(RESET_DIR)/regfile_netlist/hwd_regfile.v,$(SIM_MACRO_MODELS) $(RESET_DIR)/regfile_netlist/hwd_regfile.v)

reset-x-cluster-rtl:
	$(call reset_folder,cluster_rtl,$(RESET_CLUSTER_SYNTH) $(RESET_REGFILE_SYNTH))
	$(call reset_check,cluster_rtl,hwd_cluster,rtl/hwd_cluster.sv,rtl,$(RESET_DIR)/cluster_rtl/hwd_cluster.v $(foreach partition,$(RESET_PARTITIONS),$(partition)=$(RESET_DIR)/cluster_rtl/hwd_regfile.v),$(RESET_CLUSTER_RTL),HWD_RESET_X_CLUSTER)

# The partitions are hardened, so their own synthesized netlist stands in
# for each instance.
reset-x-cluster-netlist:
	$(call reset_folder,cluster_netlist,$(RESET_CLUSTER_SYNTH) $(RESET_REGFILE_SYNTH))
	$(call reset_check,cluster_netlist,hwd_cluster,rtl/hwd_cluster.sv,netlist,$(RESET_DIR)/cluster_netlist/hwd_cluster.v $(foreach partition,$(RESET_PARTITIONS),$(partition)=$(RESET_DIR)/cluster_netlist/hwd_regfile.v),$(SIM_MACRO_MODELS) $(RESET_DIR)/cluster_netlist/hwd_cluster.v $(RESET_DIR)/cluster_netlist/hwd_regfile.v,HWD_RESET_X_CLUSTER)

reset-x-case:
	$(call reset_folder,case,)
	$(call reset_check,case,reset_case,tests/cases/reset_x_bad.sv,rtl,,tests/cases/reset_x_bad.sv,HWD_RESET_X_CASE)

# The case's ready flop has no reset, so the check must flag out_ready alone.
reset-x-bad-case:
	@mkdir -p $(RESET_DIR)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x-case > $(RESET_DIR)/bad_case.log 2>&1; \
	status=$$?; cat $(RESET_DIR)/bad_case.log; \
	failed=$$(awk '$$1 == "FAIL" { print $$2 }' $(RESET_DIR)/case/check.log | xargs); \
	if [ $$status -eq 0 ] || [ "$$failed" != "out_ready" ]; then \
	    echo "the reset check missed the fault of the bad case"; exit 1; fi; \
	echo "the reset check rejects the bad case"
