# ------------------------------------------------------------------
# backend.mk : clock tree, routing, finish, ECO and hand-off views
# ------------------------------------------------------------------

# Included by the top-level Makefile, which sets RUN_DIR, LOG_DIR,
# THREADS, OPENROAD, SDC_FILES, PLATFORM_STAMP and stage_inputs.

BACKEND_COMMON := flow/setup.tcl flow/stage_figures.tcl $(SDC_FILES)
VIEW_CORNERS   := SS TT FF
# The hand-off takes the ECO result. HANDOFF_FROM=6_final hands off the
# finished route instead.
HANDOFF_FROM   ?= 7_eco
VIEWS_DIR      := $(RUN_DIR)/views
FINAL_DIR      := $(RUN_DIR)/final
FINAL_FILES    := odb gds v spef def

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

$(eval $(call stage_inputs,$(RUN_DIR)/4_cts.inputs,$(BACKEND_COMMON) flow/cts.tcl $(RUN_DIR)/3_place.odb,THREADS=$(THREADS)))
$(eval $(call stage_inputs,$(RUN_DIR)/5_route.inputs,$(BACKEND_COMMON) flow/route.tcl $(RUN_DIR)/4_cts.odb,THREADS=$(THREADS)))
$(eval $(call stage_inputs,$(RUN_DIR)/6_final.inputs,$(BACKEND_COMMON) flow/finish.tcl $(RUN_DIR)/5_route.odb $(PLATFORM_STAMP),THREADS=$(THREADS)))
$(eval $(call stage_inputs,$(RUN_DIR)/7_eco_route.inputs,$(BACKEND_COMMON) flow/eco.tcl flow/eco_route.tcl flow/eco_stops.txt $(RUN_DIR)/6_final.odb $(RUN_DIR)/6_final.spef,THREADS=$(THREADS)))
$(eval $(call stage_inputs,$(RUN_DIR)/7_eco.inputs,$(BACKEND_COMMON) flow/finish.tcl $(RUN_DIR)/7_eco_route.odb $(PLATFORM_STAMP),THREADS=$(THREADS)))
$(eval $(call stage_inputs,$(FINAL_DIR)/handoff.inputs,$(RUN_DIR)/$(HANDOFF_FROM).gds,HANDOFF_FROM=$(HANDOFF_FROM)))
$(eval $(call stage_inputs,$(VIEWS_DIR)/abstract.inputs,flow/setup.tcl flow/views.tcl $(SDC_FILES) $(FINAL_DIR)/tanaro_cls.gds,HANDOFF_FROM=$(HANDOFF_FROM)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call stage_inputs,$(VIEWS_DIR)/model_$(corner).inputs,flow/setup.tcl flow/views.tcl $(SDC_FILES) $(FINAL_DIR)/tanaro_cls.gds,HANDOFF_FROM=$(HANDOFF_FROM))))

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

.PHONY: route
route: $(RUN_DIR)/5_route.odb

$(RUN_DIR)/5_route.odb: $(RUN_DIR)/5_route.inputs
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOG_DIR)/5_route.log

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

# The ECO repairs the finished database and is finished again under
# the name 7_eco. Hand-off then takes it with HANDOFF_FROM=7_eco.
.PHONY: eco
eco: $(RUN_DIR)/7_eco.gds

# Each route attempt starts from the placed ECO in a session of its own.
# An attempt that stops with DRT-1231 names its pin in 7_eco_route.stops
# and exits with 3, and the next one frees the nets around that pin.
ECO_ROUTE_ATTEMPTS := 12

$(RUN_DIR)/7_eco_route.odb: $(RUN_DIR)/7_eco_route.inputs
	ECO_FROM=6_final $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/7_eco_place.log
	rm -f $(RUN_DIR)/7_eco_route.stops $(LOG_DIR)/7_eco_route_*.log
	for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	    status=0; \
	    $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(LOG_DIR)/7_eco_route_$$attempt.log || status=$$?; \
	    [ $$status -eq 3 ] || exit $$status; \
	done; \
	echo "eco: the route still stops with DRT-1231 after $(ECO_ROUTE_ATTEMPTS) attempts"; exit 1

$(RUN_DIR)/7_eco.gds: $(RUN_DIR)/7_eco.inputs
	FINISH_FROM=7_eco_route FINISH_TO=7_eco $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/7_eco.log

$(RUN_DIR)/7_eco.odb $(RUN_DIR)/7_eco.spef: $(RUN_DIR)/7_eco.gds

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

# Each Liberty model is written in a session of its own.
.PHONY: views
views: $(VIEWS_DIR)/tanaro_cls.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/tanaro_cls_$(corner).lib)

$(VIEWS_DIR)/tanaro_cls.lef: $(VIEWS_DIR)/abstract.inputs
	$(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_abstract.log

$(VIEWS_DIR)/tanaro_cls_%.lib: $(VIEWS_DIR)/model_%.inputs
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_model_$*.log
