# Generated parts of the hand-off documents. Each target reads the final
# databases or netlists in build/ and never starts the flow. The run names go
# into the generated files, so give them anew after a level is run again
# (make mbist-map TOP_RUN=top-o).

TOP_RUN       ?= top-n
FRONT_END_RUN ?= fe-e
TILE_RUN      ?= tile-d

HANDOFF_TOP_ODB       ?= $(CURDIR)/build/elevation_accumulator/final.odb
HANDOFF_FRONT_END_ODB ?= $(CURDIR)/build/front_end/final.odb
HANDOFF_GRID_TILE_ODB ?= $(CURDIR)/build/grid_tile/final.odb
handoff_runs = --top-run $(TOP_RUN) --front-end-run $(FRONT_END_RUN) --tile-run $(TILE_RUN)

.PHONY: mbist-map

# MBIST MAP
# Fail bits and registers come from the RTL of this checkout, positions from
# the databases.
MBIST_MAP_OUT ?= $(CURDIR)/doc/mbist_map.rst
mbist-map:
	openroad -python -no_splash $(CURDIR)/scripts/mbist_map.py --rtl $(CURDIR)/rtl \
	  --top $(HANDOFF_TOP_ODB) --partition $(HANDOFF_FRONT_END_ODB) --partition $(HANDOFF_GRID_TILE_ODB) \
	  $(handoff_runs) --out $(MBIST_MAP_OUT)
