# ------------------------------------------------------------------
# checks.mk : the project's own checks beside the sign-off
# ------------------------------------------------------------------

# Standalone: make -f signoff/checks.mk own-checks. Each check also has a
# target NAME-bad that runs it on a faulty input and must fail.

CHECKS_MK          := $(lastword $(MAKEFILE_LIST))

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

RUN_DIR            ?= build/tanaro_cls
FINAL_ODB          ?= $(RUN_DIR)/final/tanaro_cls.odb
FINAL_GDS          ?= $(RUN_DIR)/final/tanaro_cls.gds
GDS_TOP            ?= tanaro_cls
FINAL_SPEF         ?= $(RUN_DIR)/final/tanaro_cls.spef
FINAL_NETLIST      ?= $(RUN_DIR)/final/tanaro_cls.v
PLACED_ODB         ?= $(RUN_DIR)/3_place.odb
SCAN_CHAINS        ?= $(RUN_DIR)/scan_chains.txt
FUNC_SDC           ?= constraints/tanaro_cls_func.sdc
SHIFT_SDC          ?= constraints/tanaro_cls_shift.sdc
LIMITS             ?= signoff/tanaro_cls.limits.toml
CHECKS_DIR         ?= build/checks
THREADS            ?= 8
ENGINES_PER_SUBSET ?= 4
PYTHON_EXE         ?= python3
FLOW_HOME          ?= /opt/orfs/flow

# Workload activity for the IR record (.vcd or .saif) or an instance power
# table, by default the sign-off's own. Without either the cell power is
# an estimate.
IR_ACTIVITY        ?=
IR_SCOPE           ?=
IR_POWER_TABLE     ?= $(wildcard build/signoff/tanaro_cls/power/instances.tsv)
IR_SIGNED_OFF      ?= ends

CHECK_OPENROAD     := openroad -no_init -no_splash -exit -threads $(THREADS)
CASES_DIR          := $(CHECKS_DIR)/cases
REPORTS_DIR        := $(CHECKS_DIR)/reports
CLOCK_MODES        := func shift
CLOCK_CORNERS      := ss tt ff
CLOCK_TARGETS      := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),clock-report-$(mode)-$(corner)))
OWN_CHECKS         := check-layers track-use vt-mix utilization clock-report ir-record xcheck scan-shift

export FLOW_HOME

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(CLOCK_TARGETS) $(addsuffix -bad,$(OWN_CHECKS))

# Each check on its bad input, which must make it fail. The summary
# names each; a bad input that passes is a FAIL of this target.
own-checks-bad:
	@mkdir -p $(REPORTS_DIR)
	@status=0; summary=""; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory -f $(CHECKS_MK) $$check-bad > $(REPORTS_DIR)/$$check-bad.log 2>&1; then \
	        result="FAIL (bad input passed)"; status=1; \
	    else result="failed as it must: $$(grep -h -i -E 'fail|error|miss' $(REPORTS_DIR)/$$check-bad.log | grep -v '^make' | tail -1 | cut -c1-100)"; fi; \
	    summary="$$summary$$(printf '%-14s %s' $$check "$$result")|"; \
	done; \
	printf '\nown-checks-bad:\n'; printf '%s' "$$summary" | tr '|' '\n'; \
	exit $$status

# Every check runs, even after one fails, and the summary names each.
own-checks:
	@status=0; summary=""; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory -f $(CHECKS_MK) $$check; then result=pass; else result=FAIL; status=1; fi; \
	    summary="$$summary$$(printf '%-14s %s' $$check $$result)\n"; \
	done; \
	printf "\nown-checks:\n$$summary"; \
	exit $$status

# ------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------

check-layers:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; $(PYTHON_EXE) signoff/scripts/check_layers.py $(FINAL_GDS) --top $(GDS_TOP) | tee $(REPORTS_DIR)/check_layers.log

check-layers-bad:
	@mkdir -p $(CASES_DIR)
	$(PYTHON_EXE) tests/cases/checks/layers_case.py $(CASES_DIR)
	$(PYTHON_EXE) signoff/scripts/check_layers.py $(CASES_DIR)/layers_clean.gds
	$(PYTHON_EXE) signoff/scripts/check_layers.py $(CASES_DIR)/layers_bad.gds

track-use:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; ODB=$(FINAL_ODB) $(CHECK_OPENROAD) signoff/scripts/track_use.tcl | tee $(REPORTS_DIR)/track_use.log

track-use-bad:
	@mkdir -p $(CASES_DIR)
	ODB=$(FINAL_ODB) OUT=$(CASES_DIR)/track_bad.odb $(CHECK_OPENROAD) tests/cases/checks/track_case.tcl
	ODB=$(CASES_DIR)/track_bad.odb $(CHECK_OPENROAD) signoff/scripts/track_use.tcl

vt-mix:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; ODB=$(FINAL_ODB) $(CHECK_OPENROAD) signoff/scripts/vt_mix.tcl | tee $(REPORTS_DIR)/vt_mix.log

vt-mix-bad:
	@mkdir -p $(CASES_DIR)
	ODB=$(FINAL_ODB) OUT=$(CASES_DIR)/vt_bad.odb $(CHECK_OPENROAD) tests/cases/checks/vt_swap.tcl
	ODB=$(CASES_DIR)/vt_bad.odb $(CHECK_OPENROAD) signoff/scripts/vt_mix.tcl

utilization:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; ODB=$(PLACED_ODB) $(CHECK_OPENROAD) signoff/scripts/utilization.tcl | tee $(REPORTS_DIR)/utilization.log

utilization-bad:
	@mkdir -p $(CASES_DIR)
	ODB=$(PLACED_ODB) OUT=$(CASES_DIR)/outline_bad.odb $(CHECK_OPENROAD) tests/cases/checks/outline_case.tcl
	ODB=$(CASES_DIR)/outline_bad.odb $(CHECK_OPENROAD) signoff/scripts/utilization.tcl

# ------------------------------------------------------------------
# Clock tree, one session for each mode and corner
# ------------------------------------------------------------------

clock-report: $(CLOCK_TARGETS)

$(CLOCK_TARGETS): clock-report-%:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; \
	mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	sdc=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
	ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) SDC=$$sdc MODE=$$mode CORNER=$$corner OUT_DIR=$(CHECKS_DIR)/clock \
	    $(CHECK_OPENROAD) signoff/scripts/clock_report.tcl | tee $(REPORTS_DIR)/clock_report_$*.log

clock-report-bad:
	BASE_SDC=$(FUNC_SDC) ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) SDC=tests/cases/checks/clock_tight.sdc MODE=func CORNER=tt \
	    $(CHECK_OPENROAD) signoff/scripts/clock_report.tcl

# ------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------

IR_ENV = ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) SDC=$(FUNC_SDC) LIMITS=$(LIMITS) SIGNED_OFF=$(IR_SIGNED_OFF) \
         ACTIVITY=$(IR_ACTIVITY) ACTIVITY_SCOPE=$(IR_SCOPE) POWER_TABLE=$(IR_POWER_TABLE) OUT_DIR=$(CHECKS_DIR)/ir

ir-record:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; $(IR_ENV) $(CHECK_OPENROAD) signoff/scripts/ir_record.tcl | tee $(REPORTS_DIR)/ir_record.log

ir-record-bad:
	$(IR_ENV) SRAM_SCALE=20 $(CHECK_OPENROAD) signoff/scripts/ir_record.tcl

# ------------------------------------------------------------------
# Simulations
# ------------------------------------------------------------------

xcheck:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; OUT_DIR=$(CHECKS_DIR)/xcheck ENGINES=$(ENGINES_PER_SUBSET) tests/run_xcheck.sh | tee $(REPORTS_DIR)/xcheck.log

xcheck-bad:
	OUT_DIR=$(CHECKS_DIR)/xcheck_bad RTL_FILES=tests/cases/checks/xcheck_bad.sv tests/run_xcheck.sh

scan-shift:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; NETLIST=$(FINAL_NETLIST) CHAINS=$(SCAN_CHAINS) OUT_DIR=$(CHECKS_DIR)/scan \
	    tests/run_scan_shift.sh | tee $(REPORTS_DIR)/scan_shift.log

scan-shift-bad:
	@mkdir -p $(CASES_DIR)
	$(PYTHON_EXE) tests/cases/checks/scan_case.py $(CASES_DIR)
	NETLIST=$(CASES_DIR)/scan_good.v CHAINS=$(CASES_DIR)/scan_chains.txt OUT_DIR=$(CHECKS_DIR)/scan_good tests/run_scan_shift.sh
	NETLIST=$(CASES_DIR)/scan_bad.v CHAINS=$(CASES_DIR)/scan_chains.txt OUT_DIR=$(CHECKS_DIR)/scan_bad tests/run_scan_shift.sh
