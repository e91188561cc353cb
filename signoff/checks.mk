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

# The IR record takes the workload's power from the sign-off's instance
# power table and checks its sum against the sign-off's power figure, so
# it runs after the sign-off.
IR_POWER_TABLE     ?= build/signoff/tanaro_cls/power/instances.tsv
IR_POWER_REPORT    ?= build/signoff/tanaro_cls/report.json
IR_SIGNED_OFF      ?= ends

CHECK_OPENROAD     := openroad -no_init -no_splash -exit -threads $(THREADS)
CASES_DIR          := $(CHECKS_DIR)/cases
REPORTS_DIR        := $(CHECKS_DIR)/reports
CLOCK_MODES        := func shift
CLOCK_CORNERS      := ss tt ff
CLOCK_TARGETS      := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),clock-report-$(mode)-$(corner)))
OWN_CHECKS         := check-layers track-use vt-mix utilization clock-report ir-record xcheck scan-shift \
                      check-model check-abstract check-sdc

export FLOW_HOME

.PHONY: own-checks own-checks-bad track-use-doc $(OWN_CHECKS) $(CLOCK_TARGETS) $(addsuffix -bad,$(OWN_CHECKS))

# Each check on its bad input, which must make it fail, and fail for its
# own reason: the log must hold the line below. A bad input that passes,
# or fails for another reason (a missing file, a crash), is a FAIL of
# this target. The summary names each with its line.
BAD_REASON_check-layers := ^check-layers-bad: every bad case failed
BAD_REASON_track-use    := ^track_use: [0-9]+ M7 (signal|power) shapes on reserved M7 tracks
BAD_REASON_vt-mix       := ^vt_mix: FAIL: SLVT
BAD_REASON_utilization  := ^utilization: FAIL: die aspect
BAD_REASON_clock-report := ^clock_report: FAIL: mode .*: [0-9]+ [a-z_]+ pins over
BAD_REASON_ir-record    := ^ir_record: FAIL: .* drops
BAD_REASON_xcheck       := ^XCHECK FAIL: [0-9]+ checks found an unknown control output
BAD_REASON_scan-shift   := ^SCAN FAIL: [0-9]+ mismatches

BAD_TWIN = log=$(REPORTS_DIR)/$$check-bad.log; \
    if $(MAKE) --no-print-directory -f $(CHECKS_MK) $$check-bad > $$log 2>&1; then \
        result="FAIL (bad input passed): $$(tail -1 $$log | cut -c1-100)"; status=1; \
    elif line=$$(grep -E -m1 "$$reason" $$log); then \
        result="failed as it must: $$(echo "$$line" | cut -c1-180)"; \
    else \
        result="FAIL (failed, not for its reason): $$(grep -h -i -E 'error|fail' $$log | grep -v '^make' | tail -1 | cut -c1-100)"; status=1; \
    fi; \
    summary="$$summary$$(printf '%-14s %s' $$check "$$result")|";

own-checks-bad:
	@mkdir -p $(REPORTS_DIR)
	@status=0; summary=""; \
	$(foreach check,$(OWN_CHECKS),check=$(check); reason='$(BAD_REASON_$(check))'; $(BAD_TWIN)) \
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

# The GDS is streamed with the seven-metal layer map, and the kit's map
# gives the numbers of the removed layers.
PLATFORM7_DIR      ?= build/platform7
STREAM_LYT         ?= $(PLATFORM7_DIR)/asap7_7m.lyt
TECH_LEF           ?= $(PLATFORM7_DIR)/tech7.lef
LAYER_CHECK        := $(PYTHON_EXE) signoff/scripts/check_layers.py --lyt $(STREAM_LYT) --lef $(TECH_LEF)
LAYER_CASES        := above reserved

check-layers:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; $(LAYER_CHECK) $(FINAL_GDS) --top $(GDS_TOP) | tee $(REPORTS_DIR)/check_layers.log

# Each bad case must fail on its own, with exit code 1 and its own count
# line. If one does not, the target passes, so that own-checks-bad
# reports it.
check-layers-bad:
	@mkdir -p $(CASES_DIR)
	$(PYTHON_EXE) tests/cases/checks/layers_case.py $(CASES_DIR)
	$(LAYER_CHECK) $(CASES_DIR)/layers_clean.gds
	@failed=""; missed=""; \
	for case in $(LAYER_CASES); do \
	    $(LAYER_CHECK) $(CASES_DIR)/layers_$$case.gds > $(CASES_DIR)/layers_$$case.log 2>&1; code=$$?; \
	    cat $(CASES_DIR)/layers_$$case.log; \
	    case $$case in above) expected='1 above M7, 0 on' ;; reserved) expected='0 above M7, 1 on' ;; esac; \
	    counts=$$(grep -E -m1 '^check_layers: [0-9]+ shapes above M7' $(CASES_DIR)/layers_$$case.log | sed 's/^check_layers: //; s/ shapes//g'); \
	    if [ $$code -eq 1 ] && echo "$$counts" | grep -q "^$$expected"; then \
	        failed="$$failed, layers_$$case ($$counts)"; \
	    else \
	        missed="$$missed, layers_$$case (exit $$code: $$(tail -1 $(CASES_DIR)/layers_$$case.log))"; \
	    fi; \
	done; \
	if [ -n "$$missed" ]; then echo "check-layers-bad: not every bad case failed as it must: $${missed#, }"; exit 0; fi; \
	echo "check-layers-bad: every bad case failed: $${failed#, }"; \
	exit 1

track-use:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; ODB=$(FINAL_ODB) $(CHECK_OPENROAD) signoff/scripts/track_use.tcl | tee $(REPORTS_DIR)/track_use.log

# The generated table of the documents, from the database of the run
# that TRACK_USE_RUN names.
TRACK_USE_DOC      ?= doc/track_use.rst
TRACK_USE_RUN      ?=

track-use-doc:
	@[ -n "$(TRACK_USE_RUN)" ] || { echo "track-use-doc: ERROR: set TRACK_USE_RUN to the run that made $(FINAL_ODB)"; exit 2; }
	ODB=$(FINAL_ODB) DOC=$(TRACK_USE_DOC) RUN=$(TRACK_USE_RUN) $(CHECK_OPENROAD) signoff/scripts/track_use.tcl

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

# Every mode and corner runs, even after one fails, and the summary
# names each with its reasons.
clock-report:
	@status=0; summary=""; \
	for target in $(CLOCK_TARGETS); do \
	    rm -f $(REPORTS_DIR)/clock_report_$${target#clock-report-}.log; \
	    if $(MAKE) --no-print-directory -f $(CHECKS_MK) $$target; then result=pass; else result=FAIL; status=1; fi; \
	    summary="$$summary$$(printf '%-24s %s' $$target $$result)|"; \
	    reasons=$$(grep -h -E '^clock_report: (FAIL|ERROR)' $(REPORTS_DIR)/clock_report_$${target#clock-report-}.log 2>/dev/null | sed 's/^clock_report: /    /'); \
	    if [ $$result = FAIL ] && [ -z "$$reasons" ]; then reasons="    no report: see the make output above"; fi; \
	    [ -n "$$reasons" ] && summary="$$summary$$(printf '%s' "$$reasons" | tr '\n' '|')|"; \
	done; \
	printf '\nclock-report:\n'; printf '%s' "$$summary" | tr '|' '\n'; \
	exit $$status

$(CLOCK_TARGETS): clock-report-%:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; \
	mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	sdc=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
	ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) SDC=$$sdc MODE=$$mode CORNER=$$corner OUT_DIR=$(CHECKS_DIR)/clock \
	    SEQ_LIB_DIR=$(PLATFORM7_DIR)/lib $(CHECK_OPENROAD) signoff/scripts/clock_report.tcl | tee $(REPORTS_DIR)/clock_report_$*.log

clock-report-bad:
	BASE_SDC=$(FUNC_SDC) ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) SDC=tests/cases/checks/clock_tight.sdc MODE=func CORNER=tt \
	    SEQ_LIB_DIR=$(PLATFORM7_DIR)/lib $(CHECK_OPENROAD) signoff/scripts/clock_report.tcl

# ------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------

IR_ENV = ODB=$(FINAL_ODB) POWER_TABLE=$(IR_POWER_TABLE) POWER_REPORT=$(IR_POWER_REPORT) LIMITS=$(LIMITS) \
         SIGNED_OFF=$(IR_SIGNED_OFF) OUT_DIR=$(CHECKS_DIR)/ir

ir-record:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; $(IR_ENV) $(CHECK_OPENROAD) signoff/scripts/ir_record.tcl | tee $(REPORTS_DIR)/ir_record.log

# Every load doubled, which takes the drop over the limit
ir-record-bad:
	$(IR_ENV) LOAD_SCALE=2 $(CHECK_OPENROAD) signoff/scripts/ir_record.tcl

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

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The views of 'make views' against the hand-off database, at every mode
# and corner. Each mode and corner runs, even after one fails, and the
# summary names each.
VIEWS_DIR          ?= $(RUN_DIR)/views
VIEW_CHECK_NAMES   := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))
MODEL_TARGETS      := $(addprefix check-model-,$(VIEW_CHECK_NAMES))
SDC_TARGETS        := $(addprefix check-sdc-,$(VIEW_CHECK_NAMES))
CHECK_STA          := sta -no_init -no_splash -exit
VIEW_BLOCK_ENV     := ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) SEQ_LIB_DIR=$(PLATFORM7_DIR)/lib

BAD_REASON_check-model    := ^check_model: FAIL [0-9]+ port figures differ
BAD_REASON_check-abstract := ^check_abstract: FAIL [0-9]+ differences or reserved-track hits
BAD_REASON_check-sdc      := ^check_sdc: FAIL [0-9]+ figures differ

.PHONY: $(MODEL_TARGETS) $(SDC_TARGETS)

define each_view
	@status=0; summary=""; \
	for target in $(1); do \
	    if $(MAKE) --no-print-directory -f $(CHECKS_MK) $$target; then result=pass; else result=FAIL; status=1; fi; \
	    summary="$$summary$$(printf '%-24s %s' $$target $$result)|"; \
	done; \
	printf '\n$(2):\n'; printf '%s' "$$summary" | tr '|' '\n'; \
	exit $$status
endef

# The block is timed with the hand-off SDC of the same mode and corner,
# and the model in a wrapper of its own.
check-model:
	$(call each_view,$(MODEL_TARGETS),check-model)

$(MODEL_TARGETS): check-model-%:
	@mkdir -p $(REPORTS_DIR) $(CHECKS_DIR)/model
	set -o pipefail; corner=$(word 2,$(subst _, ,$*)); \
	SOURCE=block $(VIEW_BLOCK_ENV) SDC=$(VIEWS_DIR)/tanaro_cls_$*.sdc CORNER=$$corner TABLE=$(CHECKS_DIR)/model/block_$*.tsv \
	    $(CHECK_OPENROAD) signoff/scripts/check_model.tcl | tee $(REPORTS_DIR)/check_model_$*.log
	set -o pipefail; corner=$(word 2,$(subst _, ,$*)); \
	SOURCE=model MODEL=$(VIEWS_DIR)/tanaro_cls_$*.lib REFERENCE=$(CHECKS_DIR)/model/block_$*.tsv CORNER=$$corner \
	    TABLE=$(CHECKS_DIR)/model/model_$*.tsv $(CHECK_STA) signoff/scripts/check_model.tcl | tee -a $(REPORTS_DIR)/check_model_$*.log

# With the scan flip-flops named as SRAMs the port paths meet them, so the
# block session must fail with its SRAM line before the model case runs.
check-model-bad:
	@mkdir -p $(CASES_DIR) $(CHECKS_DIR)/model
	SRAM_MASTERS='SDFH*' SOURCE=block $(VIEW_BLOCK_ENV) SDC=$(VIEWS_DIR)/tanaro_cls_func_SS.sdc CORNER=SS \
	    TABLE=$(CHECKS_DIR)/model/block_sram_bad.tsv $(CHECK_OPENROAD) signoff/scripts/check_model.tcl \
	    > $(CASES_DIR)/model_sram_bad.log 2>&1; code=$$?; cat $(CASES_DIR)/model_sram_bad.log; \
	    [ $$code -eq 1 ] && grep -q '^check_model: FAIL port paths pass through an SRAM' $(CASES_DIR)/model_sram_bad.log
	MODEL=$(VIEWS_DIR)/tanaro_cls_func_SS.lib OUT=$(CASES_DIR)/model_bad.lib tclsh tests/cases/checks/model_case.tcl
	SOURCE=block $(VIEW_BLOCK_ENV) SDC=$(VIEWS_DIR)/tanaro_cls_func_SS.sdc CORNER=SS TABLE=$(CHECKS_DIR)/model/block_bad.tsv \
	    $(CHECK_OPENROAD) signoff/scripts/check_model.tcl
	SOURCE=model MODEL=$(CASES_DIR)/model_bad.lib REFERENCE=$(CHECKS_DIR)/model/block_bad.tsv CORNER=SS \
	    TABLE=$(CHECKS_DIR)/model/model_bad.tsv $(CHECK_STA) signoff/scripts/check_model.tcl

check-abstract:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; ODB=$(FINAL_ODB) LEF=$(VIEWS_DIR)/tanaro_cls.lef $(CHECK_OPENROAD) signoff/scripts/check_abstract.tcl \
	    | tee $(REPORTS_DIR)/check_abstract.log

check-abstract-bad:
	@mkdir -p $(CASES_DIR)
	LEF=$(VIEWS_DIR)/tanaro_cls.lef OUT=$(CASES_DIR)/abstract_bad.lef tclsh tests/cases/checks/abstract_case.tcl
	ODB=$(FINAL_ODB) LEF=$(CASES_DIR)/abstract_bad.lef $(CHECK_OPENROAD) signoff/scripts/check_abstract.tcl

# The committed SDC and the hand-off SDC must time the layout alike.
check-sdc:
	$(call each_view,$(SDC_TARGETS),check-sdc)

$(SDC_TARGETS): check-sdc-%:
	@mkdir -p $(REPORTS_DIR) $(CHECKS_DIR)/sdc
	set -o pipefail; mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	sdc=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
	$(VIEW_BLOCK_ENV) SDC=$$sdc CORNER=$$corner TABLE=$(CHECKS_DIR)/sdc/committed_$*.tsv \
	    $(CHECK_OPENROAD) signoff/scripts/check_sdc.tcl | tee $(REPORTS_DIR)/check_sdc_$*.log
	set -o pipefail; corner=$(word 2,$(subst _, ,$*)); \
	$(VIEW_BLOCK_ENV) SDC=$(VIEWS_DIR)/tanaro_cls_$*.sdc CORNER=$$corner TABLE=$(CHECKS_DIR)/sdc/handoff_$*.tsv \
	    REFERENCE=$(CHECKS_DIR)/sdc/committed_$*.tsv $(CHECK_OPENROAD) signoff/scripts/check_sdc.tcl \
	    | tee -a $(REPORTS_DIR)/check_sdc_$*.log

check-sdc-bad:
	@mkdir -p $(CASES_DIR) $(CHECKS_DIR)/sdc
	SDC=$(VIEWS_DIR)/tanaro_cls_func_SS.sdc OUT=$(CASES_DIR)/sdc_bad.sdc tclsh tests/cases/checks/sdc_case.tcl
	$(VIEW_BLOCK_ENV) SDC=$(FUNC_SDC) CORNER=SS TABLE=$(CHECKS_DIR)/sdc/committed_bad.tsv \
	    $(CHECK_OPENROAD) signoff/scripts/check_sdc.tcl
	$(VIEW_BLOCK_ENV) SDC=$(CASES_DIR)/sdc_bad.sdc CORNER=SS TABLE=$(CHECKS_DIR)/sdc/handoff_bad.tsv \
	    REFERENCE=$(CHECKS_DIR)/sdc/committed_bad.tsv $(CHECK_OPENROAD) signoff/scripts/check_sdc.tcl
