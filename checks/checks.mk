# Targets outside sign-off

CHECKS_OUT ?= build/checks
CHECKS_FLOW ?= build/flow
CHECKS_SIGNOFF ?= build/signoff
CHECKS_PARTITIONS ?= ipt_port ipt_rtab
CHECKS_TOP_SDC ?= flow/sdc/bonefish_ipt.sdc
PYTHON_EXE ?= python3
OPENROAD ?= openroad
STA ?= sta
CHECK_THREADS := 4

# Development inputs
# CHECKS_DEV=1 reads the placed databases, their netlists and placement estimates of parasitics. Such
# a run reports DEV in place of PASS, and a miss still fails.
CHECKS_DEV ?= 0
checks_dev = $(filter 1,$(CHECKS_DEV))
CHECKS_STAGE ?= $(if $(checks_dev),3_place,6_final)
CHECKS_NETLIST ?= $(if $(checks_dev),$(CHECKS_OUT)/dev/{level}.v,$(CHECKS_SIGNOFF)/{level}/layout/final.v)
CHECKS_SPEF ?= $(if $(checks_dev),$(CHECKS_OUT)/dev/{level}.spef,$(CHECKS_SIGNOFF)/{level}/parasitics/{corner}.spef)
CHECKS_IR_REPORT ?= $(CHECKS_SIGNOFF)/{level}/report.json

# Limits
SLVT_MAX_PCT ?= 28
UTIL_TARGET_PCT ?= 54
# One row of the route-table core is 1.5% of its free area, so the start lands within 2 points.
UTIL_TOLERANCE_PCT ?= 2.0
CHANNEL_MAX_UM ?= 12
# A gap to the core edge wider than a quarter of the partition side is open floor, not a channel.
CHANNEL_OPEN_RATIO ?= 0.25
IR_SUM_MAX_PCT ?= 2.5
CLOCK_BOUNDARY_MAX_PS ?= 30
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF

.PHONY: checks checks-dev-inputs check-slvt check-util check-channels check-ir-sum check-clock-boundary flat-timing clock-window
.PHONY: checks-cases check-slvt-case check-util-case check-channels-case check-ir-sum-case check-clock-boundary-case flat-timing-case clock-window-case

checks: check-slvt check-util check-channels check-ir-sum check-clock-boundary flat-timing clock-window

# Write netlists and estimated parasitics from the placed databases
# The cases build them once, and checks-dev-inputs writes them afresh after a new placement.
dev_inputs := $(foreach level,$(FLOW_LEVELS),$(CHECKS_OUT)/dev/$(level).v $(CHECKS_OUT)/dev/$(level).spef)
define write_dev_inputs
	mkdir -p $(CHECKS_OUT)/dev
	for level in $(FLOW_LEVELS); do \
	  echo "checks: development netlist of $$level"; \
	  LEVEL=$$level OUT=$(CHECKS_FLOW)/$$level FLOW_OUT=$(CHECKS_FLOW) FLOW_THREADS=$(CHECK_THREADS) SDC_FILE=flow/sdc/$$level.sdc \
	    CHECK_DB=$(CHECKS_FLOW)/$$level/3_place.odb CHECK_OUT=$(CHECKS_OUT)/dev \
	    $(OPENROAD) -no_init -no_splash -exit checks/dev_netlist.tcl > $(CHECKS_OUT)/dev/$$level.log 2>&1 \
	    || { tail -n 20 $(CHECKS_OUT)/dev/$$level.log; exit 1; }; \
	done
endef
checks-dev-inputs:
	$(write_dev_inputs)
$(dev_inputs) &:
	$(write_dev_inputs)

# SLVT share at each level and over the tile
check-slvt:
	$(PYTHON_EXE) checks/slvt.py --netlist '$(CHECKS_NETLIST)' --limit $(SLVT_MAX_PCT) $(if $(checks_dev),--dev)

# Starting utilization of each partition
check-util:
	mkdir -p $(CHECKS_OUT)/util
	status=0; \
	for level in $(CHECKS_PARTITIONS); do \
	  CHECK_LEVEL=$$level CHECK_UTIL_TARGET=$(UTIL_TARGET_PCT) CHECK_UTIL_TOLERANCE=$(UTIL_TOLERANCE_PCT) CHECK_DEV=$(CHECKS_DEV) \
	    CHECK_FLOORPLAN_DB=$(CHECKS_FLOW)/$$level/2_floorplan.odb CHECK_DB=$(CHECKS_FLOW)/$$level/$(CHECKS_STAGE).odb \
	    $(OPENROAD) -no_init -no_splash -exit checks/utilization.tcl 2>&1 | tee $(CHECKS_OUT)/util/$$level.log \
	    | { grep --line-buffered -E '^(check-util|Error)' || true; } || status=1; \
	done; \
	exit $$status

# Channels between the partitions at the top
check-channels:
	mkdir -p $(CHECKS_OUT)/channels
	CHECK_CHANNEL_MAX=$(CHANNEL_MAX_UM) CHECK_CHANNEL_OPEN_RATIO=$(CHANNEL_OPEN_RATIO) CHECK_PARTITIONS="$(CHECKS_PARTITIONS)" \
	  CHECK_DEV=$(CHECKS_DEV) CHECK_DB=$(CHECKS_FLOW)/bonefish_ipt/$(CHECKS_STAGE).odb \
	  $(OPENROAD) -no_init -no_splash -exit checks/channels.tcl 2>&1 | tee $(CHECKS_OUT)/channels/bonefish_ipt.log \
	  | { grep --line-buffered -E '^(check-channels|Error)' || true; }

# Static IR drop of the top and the worst partition on each rail
check-ir-sum:
	$(PYTHON_EXE) checks/ir_sum.py --report '$(CHECKS_IR_REPORT)' --limit $(IR_SUM_MAX_PCT)

# Run one sta session: mode, corner, script, result, constraints, development flag, netlists, parasitics
define flat_session
mkdir -p $(dir $(4)) && \
	  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_DEV=$(6) FLAT_NETLIST='$(7)' FLAT_SPEF='$(8)' \
	  FLAT_SDC=$(5) FLAT_RESULT=$(4) CHECK_SKEW_MAX=$(CLOCK_BOUNDARY_MAX_PS) \
	  $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/$(3).tcl 2>&1 \
	  | tee $(basename $(4)).log | { grep --line-buffered -E '^(flat|clock-boundary):|^Error' || true; }
endef

# Clock arrival at the partition boundaries in the functional mode
check-clock-boundary:
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  $(call flat_session,func,$$corner,clock_boundary,$(CHECKS_OUT)/clock/$${corner}.tsv,$(CHECKS_TOP_SDC),$(CHECKS_DEV),$(CHECKS_NETLIST),$(CHECKS_SPEF)) \
	    || status=1; \
	done; \
	exit $$status

# Flat timing of the assembled tile and each instance's boundary slack
# The stamp names the commit and the netlists and parasitics read, so a hand-off can tie the reports
# to its views. It is written whether or not the summary passes.
flat_results = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS_OUT)/flat/$(mode)_$(corner).tsv))
flat_inputs = $(foreach level,$(FLOW_LEVELS),netlist.$(level)=$(subst {level},$(level),$(CHECKS_NETLIST)) \
  $(foreach corner,$(FLAT_CORNERS),spef.$(level).$(corner)=$(subst {corner},$(corner),$(subst {level},$(level),$(CHECKS_SPEF)))))
flat-timing:
	rm -f $(CHECKS_OUT)/flat/*.tsv
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_session,$$mode,$$corner,flat_timing,$(CHECKS_OUT)/flat/$${mode}_$${corner}.tsv,$(CHECKS_TOP_SDC),$(CHECKS_DEV),$(CHECKS_NETLIST),$(CHECKS_SPEF)) \
	      || exit $$?; \
	  done; \
	done
	status=0; \
	$(PYTHON_EXE) checks/flat_summary.py --results $(flat_results) --slack-out $(CHECKS_OUT)/flat/boundary_slack.tcl $(if $(checks_dev),--dev) \
	  || status=$$?; \
	$(PYTHON_EXE) handoff/stamp.py --sources "checks flow/sdc flow/budgets.tcl" $(CHECKS_OUT)/flat/commit $(flat_results) \
	  $$(ls $(CHECKS_OUT)/flat/boundary_slack.tcl 2> /dev/null) $(flat_inputs); \
	exit $$status

# Window of axi_clk against clk at the tile's pins, and each clock's insertion delay
# Each corner is timed in a session of its own on the tile's final database and extracted parasitics.
clock-window:
	mkdir -p $(CHECKS_OUT)/window
	for corner in SS FF; do \
	  FLOW_ROOT=$(CURDIR) LEVEL=bonefish_ipt OUT=$(CHECKS_FLOW)/bonefish_ipt FLOW_OUT=$(CHECKS_FLOW) FLOW_THREADS=$(CHECK_THREADS) \
	    SDC_FILE=$(CHECKS_TOP_SDC) CORNER=$$corner WINDOW_RESULT=$(CHECKS_OUT)/window/$$corner.tsv \
	    $(OPENROAD) -no_init -no_splash -exit checks/clock_window.tcl > $(CHECKS_OUT)/window/$$corner.log 2>&1 \
	    || { tail -n 20 $(CHECKS_OUT)/window/$$corner.log; echo "clock-window: FAIL the $$corner session"; exit 2; }; \
	  grep '^clock-window:' $(CHECKS_OUT)/window/$$corner.log; \
	done
	$(PYTHON_EXE) checks/clock_window.py --results $(CHECKS_OUT)/window/SS.tsv $(CHECKS_OUT)/window/FF.tsv

clock-window-case:
	$(call expect_exit,1,clock window case with a negative hold,^clock-window: FAIL a crossing path,$(PYTHON_EXE) checks/clock_window.py \
	  --results tests/cases/clock_window_negative/SS.tsv tests/cases/clock_window_negative/FF.tsv)

# Cases that each check must fail
checks-cases: check-slvt-case check-util-case check-channels-case check-ir-sum-case check-clock-boundary-case flat-timing-case clock-window-case

# Run a command that must end with the given exit code and print the given line: code, label, line, command
# The line tells a miss from a crash, since a Tcl error also ends a session with 1.
define expect_exit
	mkdir -p $(CHECKS_OUT)/cases; rc=0; $(4) > $(CHECKS_OUT)/cases/last.log 2>&1 || rc=$$?; \
	grep -E '^(check|flat|clock)' $(CHECKS_OUT)/cases/last.log | tail -n 12; \
	if [ $$rc -ne $(1) ]; then echo "$(2): ended with $$rc, expected $(1)"; exit 1; fi; \
	if ! grep -qE '$(3)' $(CHECKS_OUT)/cases/last.log; then echo "$(2): no line matching '$(3)'"; exit 1; fi; \
	echo "$(2): ended with $$rc as it must"
endef

check_slvt_case_command = $(PYTHON_EXE) checks/slvt.py --netlist '$(CHECKS_OUT)/cases/slvt/{level}.v' --limit $(SLVT_MAX_PCT)
check-slvt-case: $(dev_inputs)
	$(PYTHON_EXE) tests/cases/check_slvt_swap.py '$(CHECKS_OUT)/dev/{level}.v' '$(CHECKS_OUT)/cases/slvt/{level}.v'
	$(call expect_exit,1,SLVT case,^check-slvt: FAIL worst,$(check_slvt_case_command))

check_util_case_command = CHECK_LEVEL=ipt_rtab CHECK_UTIL_TARGET=$(UTIL_TARGET_PCT) CHECK_UTIL_TOLERANCE=$(UTIL_TOLERANCE_PCT) \
  CHECK_FLOORPLAN_DB=$(CHECKS_OUT)/cases/util_sparse.odb CHECK_DB=$(CHECKS_OUT)/cases/util_sparse.odb \
  $(OPENROAD) -no_init -no_splash -exit checks/utilization.tcl
check-util-case:
	CASE_SOURCE=$(CHECKS_FLOW)/ipt_rtab/2_floorplan.odb CASE_DB=$(CHECKS_OUT)/cases/util_sparse.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/check_util_sparse.tcl 2>&1 | grep '^util case'
	$(call expect_exit,1,utilization case,^check-util: ipt_rtab FAIL start,$(check_util_case_command))

check_channels_case_command = CHECK_CHANNEL_MAX=$(CHANNEL_MAX_UM) CHECK_CHANNEL_OPEN_RATIO=$(CHANNEL_OPEN_RATIO) \
  CHECK_PARTITIONS="$(CHECKS_PARTITIONS)" CHECK_DB=$(CHECKS_OUT)/cases/channels_wide.odb \
  $(OPENROAD) -no_init -no_splash -exit checks/channels.tcl
check-channels-case:
	CASE_SOURCE=$(CHECKS_FLOW)/bonefish_ipt/3_place.odb CASE_DB=$(CHECKS_OUT)/cases/channels_wide.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/check_channels_wide.tcl 2>&1 | grep '^channels case'
	$(call expect_exit,1,channels case,^check-channels: FAIL [0-9]+ channels,$(check_channels_case_command))

# The within case is the control: the same reader passes it.
check-ir-sum-case:
	$(PYTHON_EXE) checks/ir_sum.py --report 'tests/cases/check_ir_sum_within/{level}/report.json' --limit $(IR_SUM_MAX_PCT)
	$(call expect_exit,1,IR sum case over the limit,^check-ir-sum: FAIL worst rail,$(PYTHON_EXE) checks/ir_sum.py --report 'tests/cases/check_ir_sum_over/{level}/report.json' --limit $(IR_SUM_MAX_PCT))
	$(call expect_exit,2,IR sum case without a drop analysis,has no ir section,$(PYTHON_EXE) checks/ir_sum.py --report 'tests/cases/check_ir_sum_unrun/{level}/report.json' --limit $(IR_SUM_MAX_PCT))

dev_netlist = $(CHECKS_OUT)/dev/{level}.v
dev_spef = $(CHECKS_OUT)/dev/{level}.spef
check-clock-boundary-case: $(dev_inputs)
	$(call expect_exit,1,clock boundary case,^clock-boundary: FAIL worst mean offset,$(call flat_session,func,SS,clock_boundary,$(CHECKS_OUT)/cases/clock/SS.tsv,tests/cases/check_clock_boundary_late.sdc,1,$(dev_netlist),$(dev_spef)))

# The second run asks for extracted parasitics that are not there.
flat-timing-case: $(dev_inputs)
	$(call flat_session,func,SS,flat_timing,$(CHECKS_OUT)/cases/flat/func_SS.tsv,tests/cases/check_flat_timing_tight.sdc,1,$(dev_netlist),$(dev_spef))
	$(call expect_exit,1,flat timing case with a tight clock,^flat-timing: FAIL setup WNS,$(PYTHON_EXE) checks/flat_summary.py \
	  --results $(CHECKS_OUT)/cases/flat/func_SS.tsv --slack-out $(CHECKS_OUT)/cases/flat/boundary_slack.tcl --dev)
	$(call expect_exit,2,flat timing case without parasitics,^flat: missing parasitics,$(call flat_session,func,SS,flat_timing,$(CHECKS_OUT)/cases/flat/missing.tsv,$(CHECKS_TOP_SDC),0,$(dev_netlist),$(CHECKS_OUT)/cases/none/{level}/{corner}.spef))
