# ==========================================================================
# cells.mk  Standard cells of each level by origin and stage
# ==========================================================================
# Included by the Makefile. The stages are the saved databases from the
# synthesized netlist (the floorplan) to the routed layout.

CELL_STAGES := synthesized=1_floorplan placed=6_detail tree=7_cts global_route=8_groute routed=final

# $(1): level folder
cell_tables = $(foreach pair,$(CELL_STAGES),$(firstword $(subst =, ,$(pair)))=$(1)/reports/cells_$(lastword $(subst =, ,$(pair))).tsv)

# $(1): level folder
define cell_rule
$(1)/reports/cells_%.tsv: FORCE
	@mkdir -p $$(@D)
	CELL_DATABASE=$(1)/results/$$*.odb CELL_TABLE=$$@ \
	    $$(call run_layout,scripts/cell_breakdown.tcl,$(1)/reports/cells_$$*.log)
endef
$(eval $(call cell_rule,$(REGFILE)))
$(eval $(call cell_rule,$(CLUSTER)))

.PHONY: cells-regfile cells-cluster
cells-regfile: $(foreach pair,$(CELL_STAGES),$(REGFILE)/reports/cells_$(lastword $(subst =, ,$(pair))).tsv)
	python3 scripts/cell_table.py hwd_regfile $(REGFILE)/reports/cell_breakdown.rst $(call cell_tables,$(REGFILE))

cells-cluster: $(foreach pair,$(CELL_STAGES),$(CLUSTER)/reports/cells_$(lastword $(subst =, ,$(pair))).tsv)
	python3 scripts/cell_table.py hwd_cluster $(CLUSTER)/reports/cell_breakdown.rst $(call cell_tables,$(CLUSTER))
