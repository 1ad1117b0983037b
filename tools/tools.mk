# ==========================================================================
# tools.mk  Commands that run each stage with the team's tools
# ==========================================================================
# Included by the Makefile, which sets the variables of each stage. Every
# command writes its log under build/ and fails the target on a nonzero
# exit of the tool.

# --------------------------------------------------------------------------
# Synthesis (gatesyn)
# --------------------------------------------------------------------------
# $(1): log file. The script reads its settings from the environment.
run_synthesis = gatesyn tools/synth.tcl > $(1) 2>&1 \
	|| { tail -30 $(1); exit 1; }

# --------------------------------------------------------------------------
# Layout (laypnr)
# --------------------------------------------------------------------------
# $(1): flow script, $(2): log file. The timer warns but goes on when a
# constraint names no object, so those warnings fail the stage here.
unmatched_codes = STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366
run_layout = laypnr -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }; \
	if grep -E '\[WARNING ($(unmatched_codes))\]' $(2); then \
	    echo "$(2): a constraint matches nothing"; exit 1; fi

# The partition's route ECO stage sources this hook for its repair rounds
# on extracted wires (laypnr's repair_routed_timing).
ROUTE_REPAIR := tools/route_repair.tcl

# The partition's global route stage sources this hook for its design
# repairs on the global routes (laypnr's repair_design with its option that
# spares limits already tighter than the cells' own).
GROUTE_REPAIR := tools/groute_repair.tcl

# --------------------------------------------------------------------------
# Equivalence (gatesyn ref, eqcheck)
# --------------------------------------------------------------------------
# $(1): folder (real path, no link), $(2): layout database, $(3): log file.
# The reference drops the scan outputs, and a copy of the netlist loses them
# and the tap cells in a layout session of its own.
run_equivalence = \
	rm -rf $(1) && mkdir -p $(1)/in && \
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQ_LIBS) $(EQ_MACRO_LIBS)) \
	    $(RTL_PARAMETERS_REF) --remove-port scan_out \
	    -o $(1)/in/ref.v $(VERILOG_FILES) > $(3) 2>&1 && \
	cp -r $(SYNTH_STAGES) $(1)/in/stages && \
	EQ_DATABASE=$(abspath $(2)) EQ_NETLIST=$(1)/in/net.v \
	    laypnr -exit tools/eq_netlist.tcl >> $(3) 2>&1 && \
	tools/eq_job.sh $(DESIGN_NAME) "$(EQ_MACRO_LIBS) $(EQ_LIBS)" > $(1)/job.yaml && \
	cd $(1) && eqcheck --config job.yaml >> $(3) 2>&1 \
	|| { tail -30 $(3); exit 1; }
