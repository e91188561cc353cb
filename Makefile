# ------------------------------------------------------------------
# Makefile : Tanaro-CLS build and implementation flow
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

DESIGN             := tanaro_cls
DESIGN_JSON        ?= design.json
ENGINES_PER_SUBSET ?= 4
CORE_PERIOD_PS     := 1111
THREADS            ?= 8
# The outline, width and height in um, fixed at RTL freeze. It is the
# one that flow/floorplan.tcl derived from the frozen netlist at 50%
# starting utilization and 1.2:1; set DIE_SIZE= (empty) to derive it again.
DIE_SIZE           ?= 290.304 240.030

FLOW_HOME          ?= /opt/orfs/flow
PYTHON_EXE         ?= /opt/eda/bin/python3
KIT_DIR            := $(FLOW_HOME)/platforms/asap7
BUILD_DIR          ?= build
RUN_DIR            ?= $(BUILD_DIR)/$(DESIGN)
PLATFORM7_DIR      ?= $(abspath $(BUILD_DIR)/platform7)
LOG_DIR            := $(RUN_DIR)/logs
SDC_DIR            := constraints

OPENROAD           := openroad -no_init -no_splash -exit
YOSYS              := yosys -c

RTL_FILES   = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
SDC_FILES  := $(wildcard $(SDC_DIR)/*.sdc)

export KIT_DIR PLATFORM7_DIR RUN_DIR DESIGN_JSON ENGINES_PER_SUBSET CORE_PERIOD_PS THREADS SDC_DIR FLOW_HOME PYTHON_EXE DIE_SIZE

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

# A stage runs again only when the content of its inputs or settings
# changes. Each .inputs file holds their hashes and is rewritten only
# when they differ, so a fresh checkout with new dates rebuilds nothing.
define stage_inputs
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs changed: $$(notdir $$@)"; fi
endef

PLATFORM_STAMP := $(PLATFORM7_DIR)/platform.done

$(eval $(call stage_inputs,$(PLATFORM7_DIR)/platform.inputs,flow/stack.tcl,$(KIT_DIR)))
$(eval $(call stage_inputs,$(RUN_DIR)/1_synth.inputs,flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES),ENGINES_PER_SUBSET=$(ENGINES_PER_SUBSET) PERIOD=$(CORE_PERIOD_PS)))
$(eval $(call stage_inputs,$(RUN_DIR)/2_1_floorplan.inputs,flow/setup.tcl flow/floorplan.tcl $(SDC_FILES) $(PLATFORM_STAMP) $(RUN_DIR)/1_synth.v,THREADS=$(THREADS) DIE_SIZE=$(DIE_SIZE)))
$(eval $(call stage_inputs,$(RUN_DIR)/2_2_pdn.inputs,flow/setup.tcl flow/pdn.tcl $(PLATFORM_STAMP) $(RUN_DIR)/2_1_floorplan.odb,THREADS=$(THREADS)))
$(eval $(call stage_inputs,$(RUN_DIR)/2_3_ir.inputs,flow/setup.tcl flow/ir_estimate.tcl $(SDC_FILES) $(PLATFORM_STAMP) $(RUN_DIR)/2_2_pdn.odb,THREADS=$(THREADS)))
$(eval $(call stage_inputs,$(RUN_DIR)/3_1_global_place.inputs,flow/setup.tcl flow/global_place.tcl $(SDC_FILES) $(PLATFORM_STAMP) $(RUN_DIR)/2_2_pdn.odb,THREADS=$(THREADS)))
$(eval $(call stage_inputs,$(RUN_DIR)/3_place.inputs,flow/setup.tcl flow/place.tcl flow/layout_image.py $(SDC_FILES) $(PLATFORM_STAMP) $(RUN_DIR)/3_1_global_place.odb,THREADS=$(THREADS)))

# ------------------------------------------------------------------
# Seven-metal platform
# ------------------------------------------------------------------

.PHONY: platform
platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): $(PLATFORM7_DIR)/platform.inputs
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/stack.tcl 2>&1 | tee $(LOG_DIR)/0_platform.log
	cd $(PLATFORM7_DIR) && sha256sum tech7.lef setRC.tcl make_tracks.tcl rcx_patterns7.rules asap7_7m.lyt \
	    cells.lefs macros.lefs lib/*.lib > $(notdir $@)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

.PHONY: synth
synth: $(RUN_DIR)/1_synth.v

# Yosys's ABC pass hangs with a long TMPDIR (45 characters or more)
# where TERM is unset, as in CI, so its scratch folder is a short one.
$(RUN_DIR)/1_synth.v: $(RUN_DIR)/1_synth.inputs
	@mkdir -p $(LOG_DIR)
	scratch=$$(mktemp -d /tmp/tcls_synth.XXXXXX); \
	TMPDIR=$$scratch $(YOSYS) flow/synth.tcl 2>&1 | tee $(LOG_DIR)/1_synth.log > /dev/null; \
	rm -rf $$scratch
	@cat $(RUN_DIR)/reports/synth_cells.rpt

# ------------------------------------------------------------------
# Floorplan, power grid and IR estimate
# ------------------------------------------------------------------

.PHONY: floorplan pdn ir
floorplan: $(RUN_DIR)/2_1_floorplan.odb
pdn: $(RUN_DIR)/2_2_pdn.odb
ir: $(RUN_DIR)/reports/ir_estimate.rpt

$(RUN_DIR)/2_1_floorplan.odb: $(RUN_DIR)/2_1_floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_1_floorplan.log

$(RUN_DIR)/2_2_pdn.odb: $(RUN_DIR)/2_2_pdn.inputs
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/2_2_pdn.log

$(RUN_DIR)/reports/ir_estimate.rpt: $(RUN_DIR)/2_3_ir.inputs
	$(OPENROAD) flow/ir_estimate.tcl 2>&1 | tee $(LOG_DIR)/2_3_ir.log

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

.PHONY: global_place place
global_place: $(RUN_DIR)/3_1_global_place.odb
place: $(RUN_DIR)/3_place.odb

$(RUN_DIR)/3_1_global_place.odb: $(RUN_DIR)/3_1_global_place.inputs
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOG_DIR)/3_1_global_place.log

$(RUN_DIR)/3_place.odb: $(RUN_DIR)/3_place.inputs
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOG_DIR)/3_place.log

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# The flow through global placement, then the log checks that stop a
# landing: an SDC name that matches nothing, an unconstrained endpoint,
# an illegal macro or an unconnected supply. Each stage also stops on its
# own when it finds one, so these lines catch what a stage only warned of.
FLOW_LOGS := $(LOG_DIR)/2_1_floorplan.log $(LOG_DIR)/2_2_pdn.log $(LOG_DIR)/3_1_global_place.log

.PHONY: ci-flow check-floorplan
ci-flow: $(RUN_DIR)/3_1_global_place.odb check-floorplan
	@! grep -H -E 'WARNING STA-[0-9]+\] .*(not found|no valid objects|matches no)' $(FLOW_LOGS)
	@grep -h '^check: ' $(FLOW_LOGS)
	@! grep -H '^check: .* FAIL' $(FLOW_LOGS)
	@echo "ci-flow: passed"

check-floorplan: $(RUN_DIR)/3_1_global_place.odb
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

# ------------------------------------------------------------------
# Other make fragments
# ------------------------------------------------------------------

-include tests/sim.mk
-include flow/backend.mk
-include signoff/checks.mk

# ------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------

.PHONY: clean-flow FORCE
clean-flow:
	rm -rf $(RUN_DIR) $(PLATFORM7_DIR)

FORCE:

# ------------------------------------------------------------------
# Sign-off and continuous integration
# ------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT    := $(BUILD_DIR)/signoff

.PHONY: ci ci-function ci-early signoff
# The configuration names the stack's extraction rules, so the platform
# is derived before the first sign-off run.
ci-function: $(PLATFORM_STAMP)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/ci-function

ci-early: $(RUN_DIR)/3_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RUN_DIR)/3_1_global_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/ci-early

# The test command of the README
ci: ci-function ci-flow ci-early
	@echo "ci: 3 passed, 0 failed"

# The strap-end feed points of the sign-off configuration come from the
# IR estimate of the same grid.
.PHONY: sources
sources: $(RUN_DIR)/reports/ir_estimate.rpt
	{ printf '%s\n' '# ------------------------------------------------------------------' \
	    '# tanaro_cls.sources.toml : strap-end feed points for the IR check' \
	    '# ------------------------------------------------------------------' \
	    '# Generated by flow/ir_estimate.tcl (make ir); do not edit.' '' '[power]'; \
	  grep -v '^#' $(RUN_DIR)/reports/ir_sources.toml; } > signoff/$(DESIGN).sources.toml

# The whole sign-off writes its figures to runs/signoff.csv, and the
# project's own checks run even when the command fails.
signoff: handoff views routed-image
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out $(SIGNOFF_OUT)/$(DESIGN) || status=$$?; \
	$(MAKE) own-checks || status=1; \
	exit $$status
