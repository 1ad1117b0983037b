# ==========================================================================
# sim_checks.mk  Simulator commands of the scan and reset checks
# ==========================================================================
# Included by the Makefile. The rules that prepare and judge each run stand
# in scripts/sim_checks.mk. A crash, an error or a time-out fails the target.

SIM_TIMEOUT ?= 1800

# $(1): run folder with files.f and the headers, $(2): macros to define.
run_scan_sim = timeout $(SIM_TIMEOUT) poppy sim -I $(1) -f $(1)/files.f -nospecify $(addprefix -D ,$(2)) \
	    --top hwd_scan_tb --seed 1 > $(1)/sim.log 2>&1 \
	|| { tail -30 $(1)/sim.log; echo "$(1)/sim.log: the simulation failed or timed out"; exit 1; }

# $(1): run folder with files.f and the headers, $(2): macros to define.
run_reset_sim = timeout $(SIM_TIMEOUT) poppy sim -I $(1) -f $(1)/files.f -nospecify $(addprefix -D ,$(2)) \
	    --top hwd_reset_x_tb --seed 1 > $(1)/sim.log 2>&1 \
	|| { tail -30 $(1)/sim.log; echo "$(1)/sim.log: the simulation failed or timed out"; exit 1; }
