# CLOCK TREE, ROUTING AND VIEWS
# Each stage runs again only when the hash of what it reads changes, as in the
# stages before it. The placed database counts by its content only, so that
# these stages start a placement only when there is none (as in a clean
# checkout): run LEVEL-place for a new one. The clock
# step reads the functional constraints again after the tree is built, from
# CLOCK_SDC.

logs = $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base

stage_report = set -a && source $(BUILD)/$(1)/vars.sh && cd $(FLOW_HOME) && \
  STAGE_ODB=$(2) STAGE_SDC=$(3) PARASITICS=$(4) SPEF=$(call results,$(1))/6_final.spef REPORT=$(5) \
  openroad -no_splash -exit $(CURDIR)/flow/lib/report_stage.tcl > $(5:.rpt=.log)

# A level with flow/LEVEL/eco.tcl goes through its ECO between routing and the
# final stage.
eco_or_routed = $(if $(wildcard flow/$(1)/eco.tcl),eco.odb,routed.odb)
# A level with flow/LEVEL/eco_drc.tcl also routes again, after its ECO, the
# nets of the markers that the ECO's router left.
final_input = $(if $(wildcard flow/$(1)/eco_drc.tcl),eco_drc.odb,$(call eco_or_routed,$(1)))

.PHONY: cts grt route final views
cts grt route final: %: $(addsuffix -%,$(LEVELS))
views: $(addsuffix -views,$(PARTITIONS))

define backend_rules
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-views $(1)-route-image
$(1)-eco: $(BUILD)/$(1)/eco.odb
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-grt: $(BUILD)/$(1)/grt.odb
$(1)-route: $(BUILD)/$(1)/routed.odb
$(1)-final: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds
$(1)-views: $(BUILD)/$(1)/views/$(1).lef

# The top's clock step and ECO also read the partitions' clock records, which
# their views write beside the Liberty files.
clock_records_$(1) = $(if $(filter $(TOP),$(1)),$(foreach p,$(PARTITIONS),$(foreach c,slow fast,$(BUILD)/$(p)/views/$(p)_$(c).clock)))
$(BUILD)/$(1)/cts.hash: $(BUILD)/$(1)/vars.sh FORCE | $$(filter-out $$(wildcard $(BUILD)/$(1)/placed.odb),$(BUILD)/$(1)/placed.odb)
	@flow/lib/stage_hash.sh -o $$@ cts $$< $(CURDIR) $(BUILD)/$(1)/placed.odb constraints/$(1)_func.sdc $$(clock_records_$(1))

$(BUILD)/$(1)/grt.hash: $(BUILD)/$(1)/vars.sh $(BUILD)/$(1)/cts.odb FORCE
	@flow/lib/stage_hash.sh -o $$@ grt $$< $(CURDIR) $(BUILD)/$(1)/cts.odb

$(BUILD)/$(1)/route.hash: $(BUILD)/$(1)/vars.sh $(BUILD)/$(1)/grt.odb FORCE
	@flow/lib/stage_hash.sh -o $$@ route $$< $(CURDIR) $(BUILD)/$(1)/grt.odb

# Both stages of the top also read its edge guide scripts.
edge_guides_$(1) = $(wildcard flow/$(1)/edge_guides.tcl flow/$(1)/edge_guide_session.tcl)
$(BUILD)/$(1)/eco.hash: $(BUILD)/$(1)/vars.sh $(BUILD)/$(1)/routed.odb FORCE
	@flow/lib/stage_hash.sh -o $$@ route $$< $(CURDIR) $(BUILD)/$(1)/routed.odb flow/$(1)/eco.tcl $$(edge_guides_$(1)) $$(clock_records_$(1))

$(BUILD)/$(1)/eco_drc.hash: $(BUILD)/$(1)/vars.sh $(BUILD)/$(1)/eco.odb FORCE
	@flow/lib/stage_hash.sh -o $$@ route $$< $(CURDIR) $(BUILD)/$(1)/eco.odb flow/$(1)/eco_drc.tcl $$(edge_guides_$(1))

$(BUILD)/$(1)/final.hash: $(BUILD)/$(1)/vars.sh $(BUILD)/$(1)/$(call final_input,$(1)) FORCE
	@flow/lib/stage_hash.sh -o $$@ final $$< $(CURDIR) $(BUILD)/$(1)/$(call final_input,$(1))

# CLOCK TREE
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.hash
	$$(call orfs,$(1),do-4_1_cts do-4_cts CLOCK_SDC=$(CURDIR)/constraints/$(1)_func.sdc)
	cp $(call results,$(1))/4_cts.odb $$@
	$$(call stage_report,$(1),4_cts.odb,4_cts.sdc,placement,$(BUILD)/$(1)/cts_timing.rpt)

# GLOBAL ROUTE
# Congestion and timing are judged here, before detailed routing.
$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/grt.hash
	$$(call orfs,$(1),do-5_1_grt)
	cp $(call results,$(1))/5_1_grt.odb $$@
	$$(call stage_report,$(1),5_1_grt.odb,5_1_grt.sdc,global_routing,$(BUILD)/$(1)/grt_timing.rpt)
	sed -n '/Final congestion report/,/^Total /p' $(call logs,$(1))/5_1_grt.log >> $(BUILD)/$(1)/grt_timing.rpt

# DETAILED ROUTE AND FILLER CELLS
$(BUILD)/$(1)/routed.odb: $(BUILD)/$(1)/route.hash
	$$(call orfs,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(ROUTE_CORES))
	cp $(call results,$(1))/5_route.odb $$@

# ECO ON THE ROUTED DATABASE
# The script reads ORFS's 5_route.odb and writes it again, so the final stage
# takes the patched database.
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.hash
	cp $(BUILD)/$(1)/routed.odb $(call results,$(1))/5_route.odb
	set -a && source $(BUILD)/$(1)/vars.sh && cd $(FLOW_HOME) && ECO_OUTPUT=$(call results,$(1))/5_route.odb \
	  openroad -no_splash -exit -threads $(ROUTE_CORES) $(CURDIR)/flow/$(1)/eco.tcl > $(call logs,$(1))/5_4_eco.log
	cp $(call results,$(1))/5_route.odb $$@

# ROUTER MARKERS LEFT BY THE ECO
# Reads the ECO's database and its router's report, writes 5_route.odb again.
$(BUILD)/$(1)/eco_drc.odb: $(BUILD)/$(1)/eco_drc.hash
	cp $(BUILD)/$(1)/eco.odb $(call results,$(1))/5_route.odb
	set -a && source $(BUILD)/$(1)/vars.sh && cd $(FLOW_HOME) && ECO_OUTPUT=$(call results,$(1))/5_route.odb \
	  openroad -no_splash -exit -threads $(ROUTE_CORES) $(CURDIR)/flow/$(1)/eco_drc.tcl > $(call logs,$(1))/5_5_eco_drc.log
	cp $(call results,$(1))/5_route.odb $$@

# FINAL DATABASE AND GDS
# The final report extracts parasitics, and the GDS is streamed from its DEF.
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.hash
	$$(call orfs,$(1),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$$(call orfs,$(1),do-gds)
	cp $(call results,$(1))/6_final.gds $(BUILD)/$(1)/final.gds
	cp $(call results,$(1))/6_final.v $(BUILD)/$(1)/final.v
	cp $(call results,$(1))/6_final.spef $(BUILD)/$(1)/final.spef
	cp $(call results,$(1))/6_final.odb $$@
	$$(call stage_report,$(1),6_final.odb,6_final.sdc,spef,$(BUILD)/$(1)/final_timing.rpt)
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb

# VIEWS FOR THE TOP
# One session a corner, so that each Liberty view keeps its own clock to output.
# The top's LEF then has its obstructions cut back to the L.
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/final.odb flow/lib/views.tcl $(if $(filter $(TOP),$(1)),flow/$(TOP)/abstract.tcl)
	mkdir -p $$(@D)
	for corner in slow fast typical; do \
	  (set -a && source $(BUILD)/$(1)/vars.sh && cd $(FLOW_HOME) && VIEW_CORNER=$$$$corner VIEW_DIR=$$(@D) \
	    FINAL_ODB=$$< openroad -no_splash -exit $(CURDIR)/flow/lib/views.tcl) > $$(@D)/$$$$corner.log; \
	done
	$(if $(filter $(TOP),$(1)),FINAL_ODB=$$< VIEW_LEF=$$@ openroad -no_splash -exit $(CURDIR)/flow/$(TOP)/abstract.tcl > $$(@D)/abstract.log)

# ROUTED PICTURE
$(1)-route-image: runs/$(1)_route.png
runs/$(1)_route.png: $(BUILD)/$(1)/final.odb flow/lib/save_image.tcl
	QT_QPA_PLATFORM=offscreen ODB=$$< IMAGE=$(CURDIR)/$$@ openroad -no_splash -gui flow/lib/save_image.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))
