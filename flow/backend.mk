# ------------------------------------------------------------------
# backend.mk : clock tree, routing, finish, ECO and hand-off views
# ------------------------------------------------------------------

# Included by the top-level Makefile, which sets RUN_DIR, LOG_DIR,
# THREADS, OPENROAD, SDC_FILES, PLATFORM_STAMP and stage_inputs.

BACKEND_COMMON := flow/setup.tcl flow/stage_figures.tcl $(SDC_FILES)
VIEW_CORNERS   := SS TT FF
# The hand-off takes the second ECO round. HANDOFF_FROM=7_eco hands off
# the first round, and HANDOFF_FROM=6_final the finished route.
HANDOFF_FROM   ?= 8_eco
VIEWS_DIR      := $(RUN_DIR)/views
FINAL_DIR      := $(RUN_DIR)/final
FINAL_FILES    := odb gds v spef def

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

$(eval $(call stage_inputs,$(RUN_DIR)/4_cts.inputs,$(BACKEND_COMMON) flow/cts.tcl flow/hold_recovery.tcl flow/tree_slew.tcl flow/scan_order.tcl $(RUN_DIR)/3_place.odb,THREADS=$(THREADS)))
$(eval $(call stage_inputs,$(RUN_DIR)/5_1_grt.inputs,$(BACKEND_COMMON) flow/route.tcl flow/hold_recovery.tcl flow/tree_slew.tcl $(RUN_DIR)/4_cts.odb,THREADS=$(THREADS)))
$(eval $(call stage_inputs,$(RUN_DIR)/5_route.inputs,flow/setup.tcl flow/drt.tcl flow/route_repair.tcl $(PLATFORM_STAMP) $(RUN_DIR)/5_1_grt.odb,THREADS=$(THREADS)))
$(eval $(call stage_inputs,$(RUN_DIR)/6_final.inputs,$(BACKEND_COMMON) flow/finish.tcl $(RUN_DIR)/5_route.odb $(PLATFORM_STAMP),THREADS=$(THREADS)))
$(eval $(call stage_inputs,$(RUN_DIR)/7_eco_route.inputs,$(BACKEND_COMMON) flow/eco.tcl flow/hold_recovery.tcl flow/eco_tree.tcl flow/tree_slew.tcl flow/eco_place.tcl flow/eco_route.tcl flow/route_repair.tcl $(RUN_DIR)/6_final.odb $(RUN_DIR)/6_final.spef,THREADS=$(THREADS)))
$(eval $(call stage_inputs,$(RUN_DIR)/7_eco.inputs,$(BACKEND_COMMON) flow/finish.tcl $(RUN_DIR)/7_eco_route.odb $(PLATFORM_STAMP),THREADS=$(THREADS)))
$(eval $(call stage_inputs,$(RUN_DIR)/8_eco_route.inputs,$(BACKEND_COMMON) flow/eco_hold.tcl flow/hold_recovery.tcl flow/eco_tree.tcl flow/tree_slew.tcl flow/eco_place.tcl flow/eco_route.tcl flow/route_repair.tcl $(RUN_DIR)/7_eco.odb $(RUN_DIR)/7_eco.spef,THREADS=$(THREADS)))
$(eval $(call stage_inputs,$(RUN_DIR)/8_eco.inputs,$(BACKEND_COMMON) flow/finish.tcl $(RUN_DIR)/8_eco_route.odb $(PLATFORM_STAMP),THREADS=$(THREADS)))
$(eval $(call stage_inputs,$(FINAL_DIR)/handoff.inputs,$(RUN_DIR)/$(HANDOFF_FROM).gds,HANDOFF_FROM=$(HANDOFF_FROM)))
VIEW_MODES     := func shift
VIEW_NAMES     := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
$(eval $(call stage_inputs,$(VIEWS_DIR)/layout.inputs,flow/setup.tcl flow/views.tcl flow/stack.tcl $(PLATFORM_STAMP) $(FINAL_DIR)/tanaro_cls.gds,HANDOFF_FROM=$(HANDOFF_FROM)))
$(foreach view,$(VIEW_NAMES),$(eval $(call stage_inputs,$(VIEWS_DIR)/sdc_$(view).inputs,flow/setup.tcl flow/views.tcl $(SDC_FILES) $(FINAL_DIR)/tanaro_cls.gds,HANDOFF_FROM=$(HANDOFF_FROM))))
$(foreach view,$(VIEW_NAMES),$(eval $(call stage_inputs,$(VIEWS_DIR)/model_$(view).inputs,flow/setup.tcl flow/views.tcl $(VIEWS_DIR)/tanaro_cls_$(view).sdc $(FINAL_DIR)/tanaro_cls.gds,HANDOFF_FROM=$(HANDOFF_FROM))))

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

.PHONY: cts
cts: $(RUN_DIR)/4_cts.odb

$(RUN_DIR)/4_cts.odb: $(RUN_DIR)/4_cts.inputs
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/4_cts.log

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Global route and its repair, then the detailed route, which routes
# again the nets of any violation it leaves, from a stage of its own.
.PHONY: route
route: $(RUN_DIR)/5_route.odb

$(RUN_DIR)/5_1_grt.odb: $(RUN_DIR)/5_1_grt.inputs
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOG_DIR)/5_1_grt.log

$(RUN_DIR)/5_route.odb: $(RUN_DIR)/5_route.inputs
	$(OPENROAD) flow/drt.tcl 2>&1 | tee $(LOG_DIR)/5_route.log

# ------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------

# The GDS is the last file that finish.tcl writes, so it stands for
# the whole stage.
.PHONY: finish
finish: $(RUN_DIR)/6_final.gds

$(RUN_DIR)/6_final.gds: $(RUN_DIR)/6_final.inputs
	FINISH_FROM=5_route FINISH_TO=6_final $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/6_final.log

$(RUN_DIR)/6_final.odb $(RUN_DIR)/6_final.spef: $(RUN_DIR)/6_final.gds

# ------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------

# The first round (eco.tcl) repairs the finished route and is finished
# again as 7_eco. The second round (eco_hold.tcl) repairs hold on the
# extracted 7_eco and is finished again as 8_eco, which the hand-off
# takes.
.PHONY: eco
eco: $(RUN_DIR)/8_eco.gds

# Each route attempt starts from the placed ECO in a session of its own.
# An attempt that stops with DRT-1231 names its pin in the stage's stops
# file and exits with 3, and the next one frees the nets around that pin.
ECO_ROUTE_ATTEMPTS := 12

define eco_route_attempts
	rm -f $(RUN_DIR)/$(1)_route.stops $(LOG_DIR)/$(1)_route_*.log
	for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	    status=0; \
	    ECO_TO=$(1) $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(LOG_DIR)/$(1)_route_$$attempt.log || status=$$?; \
	    [ $$status -eq 3 ] || exit $$status; \
	done; \
	echo "eco: the route of $(1) still stops with DRT-1231 after $(ECO_ROUTE_ATTEMPTS) attempts"; exit 1
endef

$(RUN_DIR)/7_eco_route.odb: $(RUN_DIR)/7_eco_route.inputs
	ECO_FROM=6_final ECO_TO=7_eco $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/7_eco_place.log
	$(call eco_route_attempts,7_eco)

$(RUN_DIR)/7_eco.gds: $(RUN_DIR)/7_eco.inputs
	FINISH_FROM=7_eco_route FINISH_TO=7_eco $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/7_eco.log

$(RUN_DIR)/7_eco.odb $(RUN_DIR)/7_eco.spef: $(RUN_DIR)/7_eco.gds

$(RUN_DIR)/8_eco_route.odb: $(RUN_DIR)/8_eco_route.inputs
	ECO_FROM=7_eco ECO_TO=8_eco $(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(LOG_DIR)/8_eco_place.log
	$(call eco_route_attempts,8_eco)

$(RUN_DIR)/8_eco.gds: $(RUN_DIR)/8_eco.inputs
	FINISH_FROM=8_eco_route FINISH_TO=8_eco $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/8_eco.log

$(RUN_DIR)/8_eco.odb $(RUN_DIR)/8_eco.spef: $(RUN_DIR)/8_eco.gds

# ------------------------------------------------------------------
# Hand-off database
# ------------------------------------------------------------------

# The sign-off configuration and the project's own checks read the
# hand-off copy in final/, taken from the stage that HANDOFF_FROM names.
.PHONY: handoff
handoff: $(FINAL_DIR)/tanaro_cls.gds

$(FINAL_DIR)/tanaro_cls.gds: $(FINAL_DIR)/handoff.inputs
	for ext in $(FINAL_FILES); do cp $(RUN_DIR)/$(HANDOFF_FROM).$$ext $(FINAL_DIR)/tanaro_cls.$$ext.new; done
	for ext in $(filter-out gds,$(FINAL_FILES)) gds; do mv $(FINAL_DIR)/tanaro_cls.$$ext.new $(FINAL_DIR)/tanaro_cls.$$ext; done
	@echo "handoff: final/ holds $(HANDOFF_FROM)"

$(foreach ext,$(filter-out gds,$(FINAL_FILES)),$(FINAL_DIR)/tanaro_cls.$(ext)): $(FINAL_DIR)/tanaro_cls.gds

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# One session writes the abstract, the netlists and the copies, and
# its last file, the layer map, stands for them. Each mode and corner
# then has a session that resolves the port budgets into the hand-off
# SDC and one that writes the Liberty model from that SDC.
VIEW_SDCS   := $(foreach view,$(VIEW_NAMES),$(VIEWS_DIR)/tanaro_cls_$(view).sdc)
VIEW_MODELS := $(foreach view,$(VIEW_NAMES),$(VIEWS_DIR)/tanaro_cls_$(view).lib)
VIEW_LAYOUT := $(addprefix $(VIEWS_DIR)/,tanaro_cls.lef tanaro_cls.v tanaro_cls_physical.v tanaro_cls.gds tanaro_cls.spef asap7_7m.lyt stack.tcl)

.PHONY: views
views: $(VIEWS_DIR)/tanaro_cls.layermap $(VIEW_SDCS) $(VIEW_MODELS) $(VIEWS_DIR)/README.rst

$(VIEWS_DIR)/tanaro_cls.layermap: $(VIEWS_DIR)/layout.inputs
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_layout.log

$(VIEW_LAYOUT): $(VIEWS_DIR)/tanaro_cls.layermap

$(VIEWS_DIR)/tanaro_cls_%.sdc: $(VIEWS_DIR)/sdc_%.inputs
	@mkdir -p $(LOG_DIR)
	VIEW_STEP=sdc VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_sdc_$*.log

$(VIEWS_DIR)/tanaro_cls_%.lib: $(VIEWS_DIR)/model_%.inputs
	@mkdir -p $(LOG_DIR)
	VIEW_STEP=model VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_model_$*.log

$(VIEWS_DIR)/README.rst: doc/views.rst
	cp $< $@

# ------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------

# The README shows the hand-off GDS, copied to doc/images by hand.
.PHONY: routed-image
routed-image: $(RUN_DIR)/reports/routed.png

$(RUN_DIR)/reports/routed.png: $(FINAL_DIR)/tanaro_cls.gds $(PLATFORM_STAMP) flow/routed_image.py
	$(PYTHON_EXE) flow/routed_image.py $< $@ $(FINAL_DIR)/tanaro_cls.def $(PLATFORM7_DIR) $(RUN_DIR)/reports/routed_cells.png
