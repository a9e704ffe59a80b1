# Generated parts of the hand-off documents. Each target reads the final
# databases or netlists in build/ and never starts the flow. The run names go
# into the generated files, so give them anew after a level is run again
# (make mbist-map TOP_RUN=top-o).

TOP_RUN       ?= top-w
FRONT_END_RUN ?= fe-g
TILE_RUN      ?= tile-g
HANDOFF_PYTHON ?= python3

HANDOFF_TOP_ODB       ?= $(CURDIR)/build/elevation_accumulator/final.odb
HANDOFF_FRONT_END_ODB ?= $(CURDIR)/build/front_end/final.odb
HANDOFF_GRID_TILE_ODB ?= $(CURDIR)/build/grid_tile/final.odb
handoff_runs = --top-run $(TOP_RUN) --front-end-run $(FRONT_END_RUN) --tile-run $(TILE_RUN)

.PHONY: handoff-docs mbist-map pin-table budget-slack
handoff-docs: mbist-map pin-table budget-slack

# MBIST MAP
# Fail bits and registers come from the RTL of this checkout, positions from
# the databases.
MBIST_MAP_OUT ?= $(CURDIR)/doc/mbist_map.rst
mbist-map:
	openroad -python -no_splash $(CURDIR)/scripts/mbist_map.py --rtl $(CURDIR)/rtl \
	  --top $(HANDOFF_TOP_ODB) --partition $(HANDOFF_FRONT_END_ODB) --partition $(HANDOFF_GRID_TILE_ODB) \
	  $(handoff_runs) --out $(MBIST_MAP_OUT)

# PIN, BUMP AND CHAIN TABLES
# The bump feed points must match the sign-off configuration's power sources,
# and the chain lists are those that placement wrote for the final databases.
PIN_TABLE_OUT ?= $(CURDIR)/doc/integration_pins.rst
pin-table:
	openroad -python -no_splash $(CURDIR)/scripts/pin_table.py --top $(HANDOFF_TOP_ODB) --top-run $(TOP_RUN) \
	  --config $(CURDIR)/signoff/elevation_accumulator.toml \
	  --chains elevation_accumulator=$(TOP_RUN)=$(CURDIR)/build/elevation_accumulator/scan_chains.txt \
	  --chains front_end=$(FRONT_END_RUN)=$(CURDIR)/build/front_end/scan_chains.txt \
	  --chains grid_tile=$(TILE_RUN)=$(CURDIR)/build/grid_tile/scan_chains.txt --out $(PIN_TABLE_OUT)

# PORT GROUP SLACK IN FLAT TIMING
# The flat timing's inputs, with the worst setup and hold slack through each
# partition port group, per mode and corner.
BUDGET_WORK    ?= $(CURDIR)/build/budget_slack
BUDGET_JOBS    ?= 3
BUDGET_MODES   ?= func mbist shift
BUDGET_CORNERS ?= slow fast
BUDGET_OUT     ?= $(CURDIR)/doc/budgets.rst
budget_runs = $(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),budget-slack-$(mode)-$(corner)))
.PHONY: $(budget_runs)

define budget_slack_run
budget-slack-$(1)-$(2):
	@mkdir -p $(BUDGET_WORK)
	FLAT_DESIGN=elevation_accumulator FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) \
	FLAT_PARTITION_NETLISTS="$(abspath $(FLAT_FRONT_END_NETLIST) $(FLAT_GRID_TILE_NETLIST))" \
	FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) \
	FLAT_INSTANCE_SPEFS="u_front_end=$(abspath $(FLAT_FRONT_END_SPEF)) u_tile0=$(abspath $(FLAT_TILE0_SPEF)) \
	  u_tile1=$(abspath $(FLAT_TILE1_SPEF)) u_tile2=$(abspath $(FLAT_TILE2_SPEF)) u_tile3=$(abspath $(FLAT_TILE3_SPEF))" \
	FLAT_CELL_LIBERTY="$$(call flat_orfs_value,elevation_accumulator,$(flat_liberty_$(2)))" \
	FLAT_MACRO_LIBERTY="$$(foreach level,elevation_accumulator front_end grid_tile,$$(call flat_orfs_value,$$(level),ADDITIONAL_LIBS))" \
	FLAT_SDC=$(CURDIR)/constraints/elevation_accumulator_$(1).sdc BUDGET_CONSTRAINTS=$(CURDIR)/constraints \
	BUDGET_ROWS=$(BUDGET_WORK)/$(1)_$(2).tsv \
	  sta -no_splash -exit $(CURDIR)/scripts/budget_slack.tcl > $(BUDGET_WORK)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(BUDGET_WORK)/$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),\
  $(eval $(call budget_slack_run,$(mode),$(corner)))))

# The Makefile keeps command-line variables from sub-makes, so the inputs are
# passed on by name.
budget_inputs = FLAT_TOP_NETLIST FLAT_FRONT_END_NETLIST FLAT_GRID_TILE_NETLIST FLAT_TOP_SPEF FLAT_FRONT_END_SPEF \
  FLAT_TILE0_SPEF FLAT_TILE1_SPEF FLAT_TILE2_SPEF FLAT_TILE3_SPEF
budget-slack:
	rm -f $(BUDGET_WORK)/*.tsv
	$(MAKE) --no-print-directory -k -j $(BUDGET_JOBS) $(budget_runs) BUDGET_WORK=$(BUDGET_WORK) \
	  $(foreach input,$(budget_inputs),$(input)=$($(input)))
	$(HANDOFF_PYTHON) $(CURDIR)/scripts/budget_table.py $(BUDGET_WORK)/*.tsv \
	  --modes $(BUDGET_MODES) --corners $(BUDGET_CORNERS) $(handoff_runs) \
	  --out $(BUDGET_OUT) --summary $(BUDGET_WORK)/summary.txt

# RELEASE RECORD OF THE HAND-OFF VIEWS
# Every file that make handoff wrote, with its size and SHA-256, where each
# Liberty view comes from and which views rest on typical-only SRAM models.
# It reads build/handoff as it stands; run make handoff first.
HANDOFF_RECORD ?= $(CURDIR)/runs/handoff_record.txt
HANDOFF_TITLE  ?= Hand-off views in $(BUILD)/handoff
.PHONY: handoff-record
handoff-record:
	$(HANDOFF_PYTHON) $(CURDIR)/scripts/handoff_record.py --handoff $(BUILD)/handoff --build $(BUILD) \
	  --title "$(HANDOFF_TITLE)" --out $(HANDOFF_RECORD)

# The record fails on a hand-off folder that lacks a view (here the front
# end's fast Liberty file, in a folder of stand-ins), and on a tile whose fast
# view carries the slow view's delays.
.PHONY: case-handoff-record
check-cases: case-handoff-record
case-handoff-record: | $(CHECK_WORK)/cases
	rm -rf $(CHECK_WORK)/cases/handoff && mkdir -p $(CHECK_WORK)/cases/handoff
	for level in grid_tile front_end elevation_accumulator; do \
	  mkdir -p $(CHECK_WORK)/cases/handoff/$$level && \
	  for file in final.gds final.v final.spef $$level.lef $${level}_slow.lib $${level}_fast.lib $${level}_typical.lib \
	    $${level}_func.sdc $${level}_mbist.sdc $${level}_shift.sdc; do \
	    echo stand-in > $(CHECK_WORK)/cases/handoff/$$level/$$file; done; done
	rm $(CHECK_WORK)/cases/handoff/front_end/front_end_fast.lib
	$(call expect_failure,$(HANDOFF_PYTHON) $(CURDIR)/scripts/handoff_record.py --handoff $(CHECK_WORK)/cases/handoff \
	  --build $(BUILD) --title case --out $(CHECK_WORK)/cases/handoff_record.txt,\
	  a hand-off folder without the front end's fast view,handoff_record,"missing or empty .*front_end_fast.lib")
	echo stand-in > $(CHECK_WORK)/cases/handoff/front_end/front_end_fast.lib
	$(HANDOFF_PYTHON) tests/cases/view_corners.py --level grid_tile --fault fast_as_slow \
	  --out $(CHECK_WORK)/cases/handoff/grid_tile
	$(call expect_failure,$(HANDOFF_PYTHON) $(CURDIR)/scripts/handoff_record.py --handoff $(CHECK_WORK)/cases/handoff \
	  --build $(BUILD) --title case --out $(CHECK_WORK)/cases/handoff_record.txt,\
	  a tile view at the fast corner with the slow delays,handoff_record_corners,\
	  "grid_tile_fast.lib: clk min_clock_tree_path cell_rise 190 ps is not below grid_tile_typical.lib's 150 ps")
