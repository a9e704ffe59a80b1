FLAT_TIMING_WORK    ?= build/flat_timing
FLAT_TIMING_JOBS    ?= 3
FLAT_TIMING_MODES   ?= func mbist shift
FLAT_TIMING_CORNERS ?= slow fast

# INPUTS
# The final stage copies each level's netlist and SPEF into its build folder.
FLAT_TOP_NETLIST       ?= build/elevation_accumulator/final.v
FLAT_FRONT_END_NETLIST ?= build/front_end/final.v
FLAT_GRID_TILE_NETLIST ?= build/grid_tile/final.v

FLAT_TOP_SPEF       ?= build/elevation_accumulator/final.spef
FLAT_FRONT_END_SPEF ?= build/front_end/final.spef
FLAT_GRID_TILE_SPEF ?= build/grid_tile/final.spef
FLAT_TILE0_SPEF     ?= $(FLAT_GRID_TILE_SPEF)
FLAT_TILE1_SPEF     ?= $(FLAT_GRID_TILE_SPEF)
FLAT_TILE2_SPEF     ?= $(FLAT_GRID_TILE_SPEF)
FLAT_TILE3_SPEF     ?= $(FLAT_GRID_TILE_SPEF)

# largest share of a region's drivers that its SPEF may leave unannotated (percent)
FLAT_UNANNOTATED_PCT ?= 0.1

# constraints of every run in place of the mode's own (bad-input cases)
FLAT_SDC ?=

# For development on netlists without extraction only: a missing SPEF leaves
# its nets without parasitics, and the run's result reads "test", never PASS.
FLAT_ALLOW_NO_SPEF ?= 0

# LIBERTY
# The platform's cell libraries of the corner and every level's macro views,
# as ORFS resolves them from the flow's configuration. The macros have one
# typical view, read at both corners.
flat_liberty_slow = WC_NLDM_LIB_FILES
flat_liberty_fast = BC_NLDM_LIB_FILES
flat_orfs_value = $$($(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  print-$(2) | sed -n 's/^$(2): //p')

flat_runs = $(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),flat-timing-$(mode)-$(corner)))

.PHONY: flat-timing $(flat_runs) case-flat-timing

# ONE MODE AND CORNER
# One OpenSTA session reads the whole hierarchy at one corner.
define flat_timing_run
flat-timing-$(1)-$(2):
	@mkdir -p $(FLAT_TIMING_WORK)/$(1)_$(2)
	@rm -f $(FLAT_TIMING_WORK)/$(1)_$(2)/summary.row
	FLAT_DESIGN=elevation_accumulator FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_PARTITION_NETLISTS="$(FLAT_FRONT_END_NETLIST) $(FLAT_GRID_TILE_NETLIST)" \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_INSTANCE_SPEFS="u_front_end=$(FLAT_FRONT_END_SPEF) u_tile0=$(FLAT_TILE0_SPEF) u_tile1=$(FLAT_TILE1_SPEF) \
	  u_tile2=$(FLAT_TILE2_SPEF) u_tile3=$(FLAT_TILE3_SPEF)" \
	FLAT_CELL_LIBERTY="$$(call flat_orfs_value,elevation_accumulator,$(flat_liberty_$(2)))" \
	FLAT_MACRO_LIBERTY="$$(foreach level,elevation_accumulator front_end grid_tile,$$(call flat_orfs_value,$$(level),ADDITIONAL_LIBS))" \
	FLAT_SDC=$(or $(FLAT_SDC),constraints/elevation_accumulator_$(1).sdc) \
	FLAT_UNANNOTATED_PCT=$(FLAT_UNANNOTATED_PCT) FLAT_ALLOW_NO_SPEF=$(FLAT_ALLOW_NO_SPEF) \
	FLAT_REPORT=$(FLAT_TIMING_WORK)/$(1)_$(2)/timing.rpt FLAT_ROW=$(FLAT_TIMING_WORK)/$(1)_$(2)/summary.row \
	  sta -no_splash -exit scripts/flat_timing.tcl 2>&1 | tee $(FLAT_TIMING_WORK)/$(1)_$(2)/flat_timing.log
endef
$(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),\
  $(eval $(call flat_timing_run,$(mode),$(corner)))))

# ALL MODES AND CORNERS
# Every run goes ahead when another fails, and a run that leaves no line in the
# table counts as failed.
flat-timing:
	@mkdir -p $(FLAT_TIMING_WORK)
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(FLAT_TIMING_JOBS) $(flat_runs) || status=1; \
	{ printf '%-6s %-6s %10s %12s %10s %12s %11s %11s  %-10s %s\n' mode corner "WNS (ps)" "TNS (ps)" \
	    "hold WNS" "hold TNS" "setup viol" "hold viol" parasitics result; \
	  for run in $(flat_runs:flat-timing-%=%); do \
	    mode=$${run%-*}; corner=$${run##*-}; row=$(FLAT_TIMING_WORK)/$${mode}_$${corner}/summary.row; \
	    if [ -s $$row ]; then \
	      awk -F'\t' '{ printf "%-6s %-6s %10s %12s %10s %12s %11s %11s  %-10s %s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$10 }' $$row; \
	      grep -q 'PASS$$' $$row || status=1; \
	    else \
	      printf '%-6s %-6s %10s %12s %10s %12s %11s %11s  %-10s %s\n' $$mode $$corner - - - - - - - "no result"; status=1; \
	    fi; \
	  done; \
	  echo "netlists: $(FLAT_TOP_NETLIST) $(FLAT_FRONT_END_NETLIST) $(FLAT_GRID_TILE_NETLIST)"; \
	  echo "SPEF: $(FLAT_TOP_SPEF) $(FLAT_FRONT_END_SPEF) $(sort $(FLAT_TILE0_SPEF) $(FLAT_TILE1_SPEF) $(FLAT_TILE2_SPEF) $(FLAT_TILE3_SPEF))"; \
	} > $(FLAT_TIMING_WORK)/summary.rpt; \
	cat $(FLAT_TIMING_WORK)/summary.rpt; \
	exit $$status

# BAD INPUTS
# u_tile2 takes a SPEF whose only net the tile lacks, and the functional mode
# gains 600 ps of setup uncertainty and a constraint on a port that the top
# does not have. By default both run on the synthesized netlists, which CI
# builds, and only u_tile2's SPEF is read. FLAT_CASE_FROM=final runs them on
# the final netlists and SPEF files.
CHECK_WORK     ?= build/checks
FLAT_CASE_FROM ?= synth
flat_case_inputs = $(if $(filter synth,$(FLAT_CASE_FROM)),FLAT_ALLOW_NO_SPEF=1 \
  FLAT_TOP_NETLIST=build/elevation_accumulator/synth.v FLAT_FRONT_END_NETLIST=build/front_end/synth.v \
  FLAT_GRID_TILE_NETLIST=build/grid_tile/synth.v FLAT_TOP_SPEF= FLAT_FRONT_END_SPEF= FLAT_GRID_TILE_SPEF=)

check-cases: case-flat-timing
case-flat-timing: | $(CHECK_WORK)/cases
	$(call expect_failure,$(MAKE) --no-print-directory flat-timing-func-slow $(flat_case_inputs) \
	  FLAT_TILE2_SPEF=tests/cases/flat_timing_foreign.spef FLAT_TIMING_WORK=$(CHECK_WORK)/cases/flat_timing_spef,\
	  a tile SPEF without the tile's nets,flat_timing_spef,"FAIL u_tile2: [0-9]* of [0-9]* drivers (100.00%) unannotated")
	$(call expect_failure,$(MAKE) --no-print-directory flat-timing-func-slow $(flat_case_inputs) \
	  FLAT_SDC=tests/cases/flat_timing_tight.sdc FLAT_TIMING_WORK=$(CHECK_WORK)/cases/flat_timing_sdc,\
	  tightened setup and a stale port,flat_timing_sdc,"FAIL constraints: .*port 'disp_tkeep' not found" "FAIL negative setup slack")

# CLOCK INSERTION AND SKEW
# Clock arrival at every level's sinks and across the partition ports, on the
# flat timing's inputs at SS and FF, and in each partition's own database at
# SS against its Liberty view. The record names the runs, so give them anew
# after a level is run again (make clock-insertion TOP_RUN=top-o).
CLOCK_INSERTION_WORK   ?= $(CURDIR)/build/clock_insertion
CLOCK_INSERTION_RECORD ?= $(CURDIR)/runs/clock_insertion.txt
CLOCK_INSERTION_JOBS   ?= 4
CLOCK_INSERTION_BUILD  ?= $(CURDIR)/build
TOP_RUN       ?= top-n
FRONT_END_RUN ?= fe-e
TILE_RUN      ?= tile-d

clock_insertion_runs = flat_slow flat_fast front_end_driven front_end_ideal grid_tile_driven grid_tile_ideal

.PHONY: clock-insertion $(addprefix clock-insertion-,$(clock_insertion_runs))

# Each run leaves its rows only when it succeeds, and a run without rows fails.
define clock_insertion_flat
clock-insertion-flat_$(1):
	@mkdir -p $(CLOCK_INSERTION_WORK)
	@rm -f $(CLOCK_INSERTION_WORK)/flat_$(1).rows
	CLOCK_SCOPE=flat CLOCK_DESIGN=elevation_accumulator CLOCK_CORNER=$(1) \
	CLOCK_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) \
	CLOCK_PARTITION_NETLISTS="$(abspath $(FLAT_FRONT_END_NETLIST) $(FLAT_GRID_TILE_NETLIST))" \
	CLOCK_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) \
	CLOCK_INSTANCE_SPEFS="u_front_end=$(abspath $(FLAT_FRONT_END_SPEF)) u_tile0=$(abspath $(FLAT_TILE0_SPEF)) \
	  u_tile1=$(abspath $(FLAT_TILE1_SPEF)) u_tile2=$(abspath $(FLAT_TILE2_SPEF)) u_tile3=$(abspath $(FLAT_TILE3_SPEF))" \
	CLOCK_CELL_LIBERTY="$$(call flat_orfs_value,elevation_accumulator,$(flat_liberty_$(1)))" \
	CLOCK_MACRO_LIBERTY="$$(foreach level,elevation_accumulator front_end grid_tile,$$(call flat_orfs_value,$$(level),ADDITIONAL_LIBS))" \
	CLOCK_SDC=$(CURDIR)/constraints/elevation_accumulator_func.sdc CLOCK_ROWS=$(CLOCK_INSERTION_WORK)/flat_$(1).rows \
	  sta -no_splash -exit $(CURDIR)/scripts/clock_insertion.tcl 2>&1 | tee $(CLOCK_INSERTION_WORK)/flat_$(1).log
	@test -s $(CLOCK_INSERTION_WORK)/flat_$(1).rows
endef
$(foreach corner,slow fast,$(eval $(call clock_insertion_flat,$(corner))))

# driven: the level's functional constraints; ideal: the same without a driving
# cell on clk, as the views were written
define clock_insertion_partition
clock-insertion-$(1)_$(2):
	@mkdir -p $(CLOCK_INSERTION_WORK)
	@rm -f $(CLOCK_INSERTION_WORK)/$(1)_$(2).rows
	CLOCK_SCOPE=partition CLOCK_LEVEL=$(1) CLOCK_ODB=$(CLOCK_INSERTION_BUILD)/$(1)/final.odb \
	CLOCK_SPEF=$(CLOCK_INSERTION_BUILD)/$(1)/final.spef CLOCK_SDC=$(CURDIR)/constraints/$(1)_func.sdc CLOCK_INPUT=$(2) \
	CLOCK_CELL_LIBERTY="$$(call flat_orfs_value,$(1),WC_NLDM_LIB_FILES)" \
	CLOCK_MACRO_LIBERTY="$$(call flat_orfs_value,$(1),ADDITIONAL_LIBS)" \
	CLOCK_ROWS=$(CLOCK_INSERTION_WORK)/$(1)_$(2).rows \
	  openroad -no_splash -exit -threads 1 $(CURDIR)/scripts/clock_insertion.tcl 2>&1 | tee $(CLOCK_INSERTION_WORK)/$(1)_$(2).log
	@test -s $(CLOCK_INSERTION_WORK)/$(1)_$(2).rows
endef
$(foreach level,front_end grid_tile,$(foreach input,driven ideal,\
  $(eval $(call clock_insertion_partition,$(level),$(input)))))

clock-insertion:
	@mkdir -p $(CLOCK_INSERTION_WORK)
	@rm -f $(CLOCK_INSERTION_WORK)/*.rows
	$(MAKE) --no-print-directory -k -j $(CLOCK_INSERTION_JOBS) $(addprefix clock-insertion-,$(clock_insertion_runs))
	CLOCK_SCOPE=record CLOCK_ROWS= CLOCK_WORK=$(CLOCK_INSERTION_WORK) CLOCK_RECORD=$(CLOCK_INSERTION_RECORD) \
	TOP_RUN=$(TOP_RUN) FRONT_END_RUN=$(FRONT_END_RUN) TILE_RUN=$(TILE_RUN) \
	CLOCK_INPUTS="$(FLAT_TOP_NETLIST) $(FLAT_FRONT_END_NETLIST) $(FLAT_GRID_TILE_NETLIST) with $(FLAT_TOP_SPEF) \
	  $(FLAT_FRONT_END_SPEF) $(sort $(FLAT_TILE0_SPEF) $(FLAT_TILE1_SPEF) $(FLAT_TILE2_SPEF) $(FLAT_TILE3_SPEF)), functional constraints" \
	CLOCK_FRONT_END_VIEW=$(CLOCK_INSERTION_BUILD)/front_end/views/front_end_slow.lib \
	CLOCK_GRID_TILE_VIEW=$(CLOCK_INSERTION_BUILD)/grid_tile/views/grid_tile_slow.lib \
	  sta -no_splash -exit $(CURDIR)/scripts/clock_insertion.tcl
