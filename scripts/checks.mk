# Project checks for the targets that signoff does not measure. Each script
# prints one PASS or FAIL line and fails on a missing input. No rule names a
# build file as a prerequisite, so a check never starts the flow.

CHECK_PYTHON ?= python3
CHECK_WORK   ?= build/checks
CHECK_LEVELS ?= grid_tile front_end elevation_accumulator

# netlist or database the checks read in each level's build folder (synth.v, placed.odb, final.odb)
CHECK_FROM ?= synth.v

# partitions join the top for block-wide figures
check_inputs = build/$(1)/$(CHECK_FROM) $(if $(filter elevation_accumulator,$(1)),build/front_end/$(CHECK_FROM) build/grid_tile/$(CHECK_FROM))
check_macros = $(if $(filter grid_tile,$(1)),8,$(if $(filter front_end,$(1)),2,35))
# database the scan shift reads (placed.odb or final.odb)
SCAN_FROM ?= placed.odb
scan_inputs  = build/$(1)/$(SCAN_FROM) $(if $(filter elevation_accumulator,$(1)),build/front_end/$(SCAN_FROM) build/grid_tile/$(SCAN_FROM))

.PHONY: checks check-mbist check-slvt check-scan check-reset-x check-notch check-cases
checks: check-mbist check-slvt check-scan check-reset-x check-notch

check-mbist: $(addprefix check-mbist-,$(CHECK_LEVELS))
check-slvt: $(addprefix check-slvt-,$(CHECK_LEVELS))
check-scan: $(addprefix check-scan-,$(CHECK_LEVELS))

# MBIST MUX RULE AND SLVT SHARE
define check_level_rules
.PHONY: check-mbist-$(1) check-slvt-$(1) check-scan-$(1) check-reset-x-$(1)
check-mbist-$(1):
	$(CHECK_PYTHON) scripts/check_mbist_structure.py $(call check_inputs,$(1)) \
	  --macros $(call check_macros,$(1)) --work $(CHECK_WORK)/mbist_$(1)

check-slvt-$(1):
	$(CHECK_PYTHON) scripts/check_slvt_share.py $(call check_inputs,$(1)) --work $(CHECK_WORK)/slvt_$(1)

check-scan-$(1):
	$(CHECK_PYTHON) scripts/check_scan_shift.py $(call scan_inputs,$(1)) \
	  --chains build/$(1)/scan_chains.txt --work $(CHECK_WORK)/scan_$(1)

check-reset-x-$(1):
	$(CHECK_PYTHON) scripts/check_reset_x.py --netlist $(call check_inputs,$(1)) --work $(CHECK_WORK)/reset_x_$(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_level_rules,$(level))))

# CELL COUNTS
# Standard cells per unit after synthesis and in the final netlist, in
# build/cell_counts.rst. CELL_COUNT_RUNS_<level> names the runs of the two
# netlists as SYNTH,FINAL (e.g. CELL_COUNT_RUNS_grid_tile=tile-d,tile-d).
cell_count_rtl = $(CURDIR)/rtl/$(if $(filter grid_tile,$(1)),tile/grid_tile,$(if $(filter front_end,$(1)),front_end/front_end,top/elevation_accumulator)).sv
cell_count_args = --level $(1) --synth $(BUILD)/$(1)/synth.v --final $(BUILD)/$(1)/final.v --rtl $(call cell_count_rtl,$(1)) \
  $(if $(filter $(TOP),$(1)),--partition $(PARTITIONS)) $(if $(CELL_COUNT_RUNS_$(1)),--runs $(CELL_COUNT_RUNS_$(1)))

.PHONY: cell-counts
cell-counts:
	rm -f $(BUILD)/cell_counts.rst.new
	$(foreach level,$(CHECK_LEVELS),$(CHECK_PYTHON) $(CURDIR)/scripts/cell_counts.py $(call cell_count_args,$(level)) \
	  >> $(BUILD)/cell_counts.rst.new &&) mv $(BUILD)/cell_counts.rst.new $(BUILD)/cell_counts.rst

# FOUR-STATE RESET
# The RTL run is short. A partition's netlist runs inside the RTL top, and the
# top's target takes all three levels' netlists.
check-reset-x:
	$(CHECK_PYTHON) scripts/check_reset_x.py --work $(CHECK_WORK)/reset_x

# NOTCH
# The top's LEF view and final GDS must leave the notch empty. The GDS marks
# the die outline on the layer that the kit's layer map calls DIEAREA.
NOTCH_LEF ?= build/elevation_accumulator/views/elevation_accumulator.lef
NOTCH_GDS ?= build/elevation_accumulator/final.gds
LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
check-notch:
	$(CHECK_PYTHON) scripts/check_notch.py --lef $(NOTCH_LEF) --gds $(NOTCH_GDS) --layer-map $(LAYER_MAP)

# BAD INPUTS
# Each target passes only when its check fails on the bad input for the
# reason given, and the clean variant of a generated input passes.
define expect_failure
	@echo "check-cases: $(strip $(2))"
	@if $(1) > $(CHECK_WORK)/cases/$(3).log 2>&1; then \
	  cat $(CHECK_WORK)/cases/$(3).log; echo "FAIL $(3): the check passed a bad input"; exit 1; fi
	@for reason in $(4); do \
	  grep -q -- "$$reason" $(CHECK_WORK)/cases/$(3).log || \
	  { cat $(CHECK_WORK)/cases/$(3).log; echo "FAIL $(3): no '$$reason' in the report"; exit 1; }; done
	@echo "PASS $(3), bad input caught: $$(grep '^FAIL' $(CHECK_WORK)/cases/$(3).log)"
endef

.PHONY: case-mbist case-slvt case-reset-x case-scan case-floorplan case-floorplan-rows case-notch case-frozen-core
check-cases: case-mbist case-slvt case-reset-x case-scan case-floorplan case-floorplan-rows case-notch case-frozen-core

$(CHECK_WORK)/cases:
	mkdir -p $@

case-mbist: | $(CHECK_WORK)/cases
	$(CHECK_PYTHON) tests/cases/mbist_collar.py > $(CHECK_WORK)/cases/mbist_clean.v
	$(CHECK_PYTHON) scripts/check_mbist_structure.py $(CHECK_WORK)/cases/mbist_clean.v --macros 1
	$(CHECK_PYTHON) tests/cases/mbist_collar.py --fault double_mux --fault gated_read --fault port_driven \
	  > $(CHECK_WORK)/cases/mbist_faults.v
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_mbist_structure.py $(CHECK_WORK)/cases/mbist_faults.v --macros 1,\
	  second mux AND-gated read data and a port-driven pin,mbist_faults,\
	  "addr_in\[0\] has a second level" "rd_out\[0\] reaches" "we_in is driven by input port")

case-slvt: | $(CHECK_WORK)/cases
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_slvt_share.py tests/cases/slvt_heavy.v,\
	  four SLVT cells in ten,slvt_heavy,"40.0% SLVT")

case-reset-x: | $(CHECK_WORK)/cases
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_reset_x.py --sources tests/cases/reset_x_unreset_top.sv \
	  --top-ports-only --work $(CHECK_WORK)/cases/reset_x,\
	  unreset profile valid and open AHB response,reset_x_unreset_top,"prof_tvalid is x" "ahb_hresp is z")

case-scan: | $(CHECK_WORK)/cases
	$(CHECK_PYTHON) tests/cases/scan_chains.py > $(CHECK_WORK)/cases/scan_clean.v
	$(CHECK_PYTHON) scripts/check_scan_shift.py $(CHECK_WORK)/cases/scan_clean.v --work $(CHECK_WORK)/cases/scan_clean
	$(CHECK_PYTHON) tests/cases/scan_chains.py --fault long > $(CHECK_WORK)/cases/scan_long.v
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_scan_shift.py $(CHECK_WORK)/cases/scan_long.v \
	  --work $(CHECK_WORK)/cases/scan_long,chain of 301 flops,scan_long,"holds 301 flops")
	$(CHECK_PYTHON) tests/cases/scan_chains.py --fault stuck_enable > $(CHECK_WORK)/cases/scan_stuck_enable.v
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_scan_shift.py $(CHECK_WORK)/cases/scan_stuck_enable.v \
	  --work $(CHECK_WORK)/cases/scan_stuck_enable,flop with SE tied low,scan_stuck_enable,"scan_in\[1\]: bits are lost")
	$(CHECK_PYTHON) tests/cases/scan_chains.py --fault falling_edge > $(CHECK_WORK)/cases/scan_falling_edge.v
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_scan_shift.py $(CHECK_WORK)/cases/scan_falling_edge.v \
	  --work $(CHECK_WORK)/cases/scan_falling_edge,falling-edge flop in a chain,scan_falling_edge,\
	  "scan_in\[2\]: bits come out after 24 cycles")

# The tile's own placed database with settings that let signals climb to M7.
case-floorplan: | $(CHECK_WORK)/cases
	cat build/grid_tile/vars.sh tests/cases/grid_tile_signals_on_m7.vars > $(CHECK_WORK)/cases/grid_tile_m7.vars
	$(call expect_failure,env LEVEL=grid_tile ODB=build/grid_tile/placed.odb VARS=$(CHECK_WORK)/cases/grid_tile_m7.vars \
	  openroad -no_splash -exit scripts/check_floorplan.tcl,\
	  signal routing up to M7 in a partition,floorplan_m7,"MAX_ROUTING_LAYER is M7")

case-floorplan-rows: | $(CHECK_WORK)/cases
	ODB=build/grid_tile/placed.odb OUT=$(CHECK_WORK)/cases/grid_tile_rows_removed.odb \
	  openroad -no_splash -exit tests/cases/rows_removed.tcl > $(CHECK_WORK)/cases/rows_removed.log
	$(call expect_failure,env LEVEL=grid_tile ODB=$(CHECK_WORK)/cases/grid_tile_rows_removed.odb VARS=build/grid_tile/vars.sh \
	  openroad -no_splash -exit scripts/check_floorplan.tcl,\
	  rows deleted beside a bank,floorplan_rows,"u_bank0.u_ram (MY) turns its pins" "points without rows")

case-notch: | $(CHECK_WORK)/cases
	$(CHECK_PYTHON) tests/cases/notch_block.py --layer-map $(LAYER_MAP) --out $(CHECK_WORK)/cases/notch_clean
	$(CHECK_PYTHON) scripts/check_notch.py --lef $(CHECK_WORK)/cases/notch_clean/notch_block.lef \
	  --gds $(CHECK_WORK)/cases/notch_clean/notch_block.gds --layer-map $(LAYER_MAP)
	$(CHECK_PYTHON) tests/cases/notch_block.py --layer-map $(LAYER_MAP) --fault obstruction --fault edge_pin --fault drawn \
	  --out $(CHECK_WORK)/cases/notch_faults
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_notch.py --lef $(CHECK_WORK)/cases/notch_faults/notch_block.lef \
	  --gds $(CHECK_WORK)/cases/notch_faults/notch_block.gds --layer-map $(LAYER_MAP),\
	  obstruction and fill cell in the notch and a pin on its edge,notch_faults,\
	  "obstruction on M2 .* reaches into the notch" "pin alarm on M4 .* lies on a notch edge" "GDS layer 19/0 draws")

# The tile's cells in a frozen core that may hold only 50% of it stop the
# floorplan step; the flow's own bound of 58% passes.
case-frozen-core: | $(CHECK_WORK)/cases
	set -a && source $(BUILD)/grid_tile/vars.sh && CASE_NETLIST=$(BUILD)/grid_tile/synth.v \
	  openroad -no_splash -exit scripts/core_size_case.tcl > $(CHECK_WORK)/cases/frozen_core_clean.log 2>&1 \
	  && grep -q "FLW-0013" $(CHECK_WORK)/cases/frozen_core_clean.log \
	  || { cat $(CHECK_WORK)/cases/frozen_core_clean.log; echo "FAIL frozen_core: the tile's own frozen core failed"; exit 1; }
	$(call expect_failure,bash -c 'set -a && source $(BUILD)/grid_tile/vars.sh && FROZEN_UTILIZATION_MAX=0.50 \
	  CASE_NETLIST=$(BUILD)/grid_tile/synth.v openroad -no_splash -exit scripts/core_size_case.tcl',\
	  frozen core too small for the cells,frozen_core,"FLW-0014")
