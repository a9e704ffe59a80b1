SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
# Thread counts are fixed per stage, since detailed routing depends on them.
NUM_CORES   ?= 4
ROUTE_CORES ?= 8
export FLOW_HOME

BUILD      := $(CURDIR)/build
PARTITIONS := grid_tile front_end
TOP        := elevation_accumulator
LEVELS     := $(PARTITIONS) $(TOP)
STAGES     := synth floorplan pdn place

# The top reads the partitions' views written from their routed databases, or
# with TOP_VIEWS=placed those abstracted from their placement, which let the
# top start before the partitions are routed.
TOP_VIEWS ?= final
view_dir = $(if $(filter placed,$(TOP_VIEWS)),$(BUILD)/$(1),$(BUILD)/$(1)/views)
export TILE_VIEWS := $(call view_dir,grid_tile)
export FE_VIEWS   := $(call view_dir,front_end)

# The platform overwrites DONT_USE_CELLS, so ours goes on ORFS's command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Our command-line variables stay out of ORFS, whose vars.sh would record
# them and so change every stage hash.
MAKEOVERRIDES :=

# ORFS's do- goals of one call have no order among themselves, so they run one
# at a time even under make -j.
orfs = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(2)
results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
reports = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base
objects = $(BUILD)/$(1)/orfs/objects/asap7/$(1)/base

.PHONY: all help $(STAGES) abstracts check early images FORCE
all: place

help:
	@echo "make LEVEL-STAGE    LEVEL: $(LEVELS)"
	@echo "                    STAGE: $(STAGES) (each runs the stages before it)"
	@echo "make STAGE          that stage at every level"
	@echo "make LEVEL-check    floorplan and scan targets on the placed design"
	@echo "make LEVEL-early    signoff --early on the placed design"
	@echo "make LEVEL-image    placement picture in runs/"

$(STAGES): %: $(addsuffix -%,$(LEVELS))
check: $(addsuffix -check,$(LEVELS))
early: $(addsuffix -early,$(LEVELS))
images: $(addsuffix -image,$(LEVELS))
abstracts: $(addsuffix -abstract,$(PARTITIONS))

# STAGE HASHES
# A stage runs again only when the hash of what it reads changes: its ORFS
# variables, the project files that they name, and the stage before it. The
# top counts the partitions' views by their content and builds them only when
# they are missing, so that its make never starts a partition's stage.
# Synthesis reads neither the constraints nor the partitions' views, which
# give only ports to the top's synthesis.
define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-check $(1)-early $(1)-image
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/pdn.odb
$(1)-place: $(BUILD)/$(1)/placed.odb $(BUILD)/$(1)/place_timing.rpt

# ORFS writes vars.sh line by line in its own folder, so two makes on one build
# folder (a check beside a flow run) had merged their lists and changed every
# stage hash. It is written under a lock and replaced by a rename.
$(BUILD)/$(1)/vars.sh: FORCE
	@mkdir -p $$(@D)
	@( flock 9 && $$(call orfs,$(1),vars) > /dev/null && \
	  if ! cmp -s $(call objects,$(1))/vars.sh $$@; then \
	    cp $(call objects,$(1))/vars.sh $$@.copy && mv -f $$@.copy $$@; fi ) 9> $$(@D)/vars.lock

$(BUILD)/$(1)/synth.hash: $(BUILD)/$(1)/vars.sh FORCE | $$(filter-out $$(wildcard $(2)),$(2))
	@flow/lib/stage_hash.sh -o $$@ synth $$< $(CURDIR) -x $(CURDIR)/constraints/$(1)_func.sdc \
	  $(foreach view,$(2) $(2:.lef=_slow.lib) $(2:.lef=_fast.lib),-x $(view))

$(BUILD)/$(1)/floorplan.hash: $(BUILD)/$(1)/vars.sh $(BUILD)/$(1)/synth.v FORCE | $$(filter-out $$(wildcard $(2)),$(2))
	@flow/lib/stage_hash.sh -o $$@ floorplan $$< $(CURDIR) $(BUILD)/$(1)/synth.v constraints/$(1)_func.sdc flow/lib/scan.tcl flow/lib/macros.tcl

$(BUILD)/$(1)/pdn.hash: $(BUILD)/$(1)/vars.sh $(BUILD)/$(1)/floorplan.odb FORCE
	@flow/lib/stage_hash.sh -o $$@ floorplan $$< $(CURDIR) $(BUILD)/$(1)/floorplan.odb flow/$(1)/pdn.tcl

$(BUILD)/$(1)/place.hash: $(BUILD)/$(1)/vars.sh $(BUILD)/$(1)/pdn.odb FORCE
	@flow/lib/stage_hash.sh -o $$@ place $$< $(CURDIR) $(BUILD)/$(1)/pdn.odb flow/lib/scan.tcl flow/lib/macros.tcl flow/lib/scan_stitch.tcl flow/lib/pins.tcl

# SYNTHESIS
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	$$(call orfs,$(1),clean_synth)
	$$(call orfs,$(1),synth)
	cp $(call results,$(1))/1_2_yosys.v $$@
	cp $(call reports,$(1))/synth_stat.txt $(BUILD)/$(1)/synth_stat.txt

# FLOORPLAN
# Every floorplan starts from the committed constraints, which synthesis does
# not read.
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.hash
	cp constraints/$(1)_func.sdc $(call results,$(1))/1_synth.sdc
	$$(call orfs,$(1),do-2_1_floorplan)
	$$(call orfs,$(1),do-2_2_floorplan_macro)
	$$(call orfs,$(1),do-2_3_floorplan_tapcell)
	cp $(call results,$(1))/2_3_floorplan_tapcell.odb $$@

# POWER GRID
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.hash
	$$(call orfs,$(1),do-2_4_floorplan_pdn)
	$$(call orfs,$(1),do-2_floorplan)
	$$(call orfs,$(1),do-2_floorplan.sdc)
	cp $(call results,$(1))/2_floorplan.odb $$@

# GLOBAL PLACEMENT
# Scan chains are stitched after the first global placement, then the pins are
# placed and the design placed again, repaired and legalized. The top places
# its own pins in that first step, since place_pins does not take an L-shaped
# die, so ORFS's pin step is skipped there.
$(BUILD)/$(1)/placed.odb: $(BUILD)/$(1)/place.hash
	$$(call orfs,$(1),do-3_1_place_gp_skip_io)
	$(if $(filter $(TOP),$(1)),cp $(call results,$(1))/3_1_place_gp_skip_io.odb $(call results,$(1))/3_2_place_iop.odb,$$(call orfs,$(1),do-3_2_place_iop))
	$$(call orfs,$(1),do-3_3_place_gp)
	$$(call orfs,$(1),do-3_4_place_resized)
	$$(call orfs,$(1),do-3_5_place_dp)
	$$(call orfs,$(1),do-3_place)
	$$(call orfs,$(1),do-3_place.sdc)
	cp $(call results,$(1))/scan_chains.txt $(BUILD)/$(1)/scan_chains.txt
	cp $(call results,$(1))/3_place.sdc $(BUILD)/$(1)/placed.sdc
	cp $(call results,$(1))/3_place.odb $$@

# Worst paths at the slow corner, hold at both, and the cell mix
$(BUILD)/$(1)/place_timing.rpt: $(BUILD)/$(1)/placed.odb flow/lib/report_place.tcl
	set -a && source $(BUILD)/$(1)/vars.sh && cd $(FLOW_HOME) && \
	  REPORT=$$@ openroad -no_splash -exit $(CURDIR)/flow/lib/report_place.tcl > $(BUILD)/$(1)/place_timing.log

# CHECKS AND PICTURES
$(1)-check: $(BUILD)/$(1)/placed.odb
	LEVEL=$(1) ODB=$$< VARS=$(BUILD)/$(1)/vars.sh openroad -no_splash -exit scripts/check_floorplan.tcl

$(1)-early: $(BUILD)/$(1)/placed.odb
	signoff run signoff/$(1).toml --early $$<

$(1)-image: runs/$(1)_place.png
runs/$(1)_place.png: $(BUILD)/$(1)/placed.odb flow/lib/save_image.tcl
	QT_QPA_PLATFORM=offscreen ODB=$$< IMAGE=$(CURDIR)/$$@ $(if $(filter $(TOP),$(1)),IMAGE_DENSITY=1) openroad -no_splash -gui flow/lib/save_image.tcl
endef

$(foreach level,$(PARTITIONS),$(eval $(call level_rules,$(level))))
$(eval $(call level_rules,$(TOP),$(foreach p,$(PARTITIONS),$(call view_dir,$(p))/$(p).lef)))

# PARTITION VIEWS FOR THE TOP
# The top places each partition by the LEF and times it by the Liberty views
# written from the partition's placed database, one session a corner. The
# typical view serves only sign-off, which asks every macro for one.
define abstract_rules
.PHONY: $(1)-abstract
$(1)-abstract: $(BUILD)/$(1)/$(1).lef
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/placed.odb flow/lib/abstract.tcl
	for corner in fast typical slow; do \
	  (set -a && source $(BUILD)/$(1)/vars.sh && cd $(FLOW_HOME) && \
	    TYPICAL_LIB_FILES="$$$$TC_NLDM_LIB_FILES $$$$ADDITIONAL_LIBS" CORNERS=$$$$corner VIEW_DIR=$(BUILD)/$(1) \
	    openroad -no_splash -exit $(CURDIR)/flow/lib/abstract.tcl) > $(BUILD)/$(1)/abstract_$$$$corner.log; \
	done
endef
$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level))))

# SIGN-OFF
# Every level from its committed sources to GDS, then signoff on each level and
# the project's own checks on the final netlists. Run it as make -k signoff so
# that one failure does not hide the others.
# signoff's own jobs, which change no result
SIGNOFF_JOBS     ?= 4
SIGNOFF_TOP_JOBS ?= 8
.PHONY: signoff $(addprefix signoff-,$(LEVELS)) final-checks signoff-flat-timing
# check-refresh is the long bench run that the sign-off bench's budget leaves out,
# and check-flag-skew the bench build that reaches inside the design.
signoff: $(addprefix signoff-,$(LEVELS)) final-checks signoff-flat-timing check-refresh check-flag-skew

$(addprefix signoff-,$(PARTITIONS)): signoff-%: $(BUILD)/%/final.odb
	signoff run signoff/$*.toml --out $(BUILD)/signoff/$* -j $(SIGNOFF_JOBS) --record

# The top's levels and power checks read the partitions' own sign-off runs, and
# a run empties its folder first, so the top's run waits for theirs. With every
# stage up to date all three had started together, and the top failed its
# levels check against the partitions' emptied folders.
signoff-$(TOP): $(BUILD)/$(TOP)/final.odb | $(addprefix signoff-,$(PARTITIONS))
	signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/$(TOP) -j $(SIGNOFF_TOP_JOBS) --record

final-checks: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb) $(BUILD)/$(TOP)/views/$(TOP).lef
	$(MAKE) -k check-mbist check-slvt check-reset-x-$(TOP) CHECK_FROM=final.v
	$(MAKE) check-notch
	$(MAKE) check-scan SCAN_FROM=final.odb
	$(MAKE) check-mbist-gatesim GATESIM_FROM=final.v

# The flat timing target itself names no build file, so that it never starts
# the flow.
signoff-flat-timing: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
	$(MAKE) flat-timing

# HAND-OFF VIEWS
# GDS, LEF, Liberty per corner, netlist, SPEF and the constraints of every mode
# for each level, in build/handoff.
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(BUILD)/$(level)/views/$(level).lef)
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/final.gds $(BUILD)/$$level/final.v $(BUILD)/$$level/final.spef $(HANDOFF)/$$level/; \
	  cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/; \
	  cp constraints/$${level}_*.sdc $(HANDOFF)/$$level/; \
	done

# SUPPLY BUMPS
# The top's bump feed points follow its M9 straps and go into its sign-off
# configuration.
.PHONY: bumps
bumps: $(BUILD)/$(TOP)/pdn.odb
	ODB=$< CONFIG=signoff/$(TOP).toml openroad -no_splash -exit flow/$(TOP)/bumps.tcl

FORCE:
include flow/backend.mk
include scripts/checks.mk
include scripts/gatesim.mk
include scripts/flat_timing.mk
include scripts/bench.mk
include scripts/handoff.mk
