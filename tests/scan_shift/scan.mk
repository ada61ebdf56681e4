# Scan shift simulation

SCAN_SHIFT_OUT ?= build/scan_shift
SCAN_FLOW_OUT ?= $(or $(FLOW_OUT),build/flow)
SCAN_LEVELS := ipt_port ipt_rtab bonefish_ipt
SCAN_PARTITIONS := ipt_port ipt_rtab
SCAN_OPENROAD ?= $(or $(OPENROAD),openroad)

# Database or netlist of a level, with SCAN_DESIGN_<level> naming another one if given
scan_design = $(or $(SCAN_DESIGN_$(1)),$(SCAN_FLOW_OUT)/$(1)/3_place.odb)
scan_partitions = $(if $(filter bonefish_ipt,$(1)),$(SCAN_PARTITIONS))

.PHONY: $(foreach level,$(SCAN_LEVELS),scan-shift-$(level)) scan-shift-case scan-stitch-case

# Flush every chain of a level, with the partitions' own netlists inside the top
define scan_shift_rule
scan-shift-$(1): $(call scan_design,$(1)) $(foreach part,$(call scan_partitions,$(1)),$(call scan_design,$(part)))
	THREADS=$(or $(THREADS),4) tests/scan_shift/run_shift.sh $(1) $(call scan_design,$(1)) $(SCAN_SHIFT_OUT)/$(1) \
	  $(foreach part,$(call scan_partitions,$(1)),$(part)=$(call scan_design,$(part)))
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_shift_rule,$(level))))

# Show that the shift simulation fails on two swapped scan inputs
SCAN_CASE_DESIGN = $(call scan_design,ipt_rtab)
scan-shift-case: $(SCAN_CASE_DESIGN)
	CASE_DB=$(SCAN_CASE_DESIGN) CASE_CHAINS=$(dir $(SCAN_CASE_DESIGN))scan_chains.txt \
	  CASE_OUT=$(SCAN_SHIFT_OUT)/cases/scan_swapped_si.odb \
	  $(SCAN_OPENROAD) -no_init -no_splash -exit tests/cases/scan_swapped_si.tcl
	@rm -f $(SCAN_SHIFT_OUT)/case/shift.log
	if SCAN_CHAINS=$(dir $(SCAN_CASE_DESIGN))scan_chains.txt THREADS=$(or $(THREADS),4) tests/scan_shift/run_shift.sh \
	  ipt_rtab $(SCAN_SHIFT_OUT)/cases/scan_swapped_si.odb $(SCAN_SHIFT_OUT)/case; then \
	  echo "scan shift case: the simulation passed two swapped scan inputs"; exit 1; \
	elif grep -q "^scan_shift: FAIL" $(SCAN_SHIFT_OUT)/case/shift.log; then \
	  echo "scan shift case: the simulation failed as it must"; \
	else \
	  echo "scan shift case: the simulation did not run"; exit 1; \
	fi

# Show that stitching stops on a partition without one of its scan outputs
SCAN_STITCH_CASE_OUT = $(SCAN_SHIFT_OUT)/cases/missing_port
scan-stitch-case: $(SCAN_FLOW_OUT)/ipt_rtab/3_1_gplace.odb
	CASE_DB=$< CASE_OUT=$(SCAN_STITCH_CASE_OUT)/3_1_gplace.odb \
	  $(SCAN_OPENROAD) -no_init -no_splash -exit tests/cases/scan_missing_port.tcl
	if LEVEL=ipt_rtab OUT=$(SCAN_STITCH_CASE_OUT) FLOW_OUT=$(SCAN_FLOW_OUT) FLOW_THREADS=$(or $(THREADS),4) \
	  SDC_FILE=flow/sdc/ipt_rtab.sdc $(SCAN_OPENROAD) -no_init -no_splash -exit flow/scripts/scan_stitch.tcl \
	  > $(SCAN_STITCH_CASE_OUT)/scan_stitch.log 2>&1; then \
	  echo "scan stitch case: stitching passed a missing scan_out[5]"; exit 1; \
	elif grep -F "Scan: port scan_out[5] is missing" $(SCAN_STITCH_CASE_OUT)/scan_stitch.log; then \
	  echo "scan stitch case: stitching failed as it must"; \
	else \
	  tail -n 20 $(SCAN_STITCH_CASE_OUT)/scan_stitch.log; echo "scan stitch case: stitching failed for another reason"; exit 1; \
	fi
