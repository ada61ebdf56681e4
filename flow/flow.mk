# Physical flow

FLOW_OUT := build/flow
THREADS ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON_EXE ?= python3
FLOW_LEVELS := ipt_port ipt_rtab bonefish_ipt
FLOW_PARTITIONS := ipt_port ipt_rtab
FLOW_COMMON := flow/scripts/common.tcl
FLOORPLAN_CHECK_LEVELS ?= ipt_port ipt_rtab

.PHONY: FORCE flow-ci floorplan-check floorplan-check-case floorplan-check-top-case
.PHONY: $(foreach level,$(FLOW_LEVELS),synth-$(level) scan-$(level) floorplan-$(level) pdn-$(level) place-$(level) abstract-$(level) image-$(level))

# Run one OpenROAD stage of a level, with SDC_<level> naming another constraint file if given
flow_sdc = $(or $(SDC_$(1)),flow/sdc/$(1).sdc)
flow_env = LEVEL=$(1) OUT=$(FLOW_OUT)/$(1) FLOW_OUT=$(FLOW_OUT) FLOW_THREADS=$(THREADS) SDC_FILE=$(call flow_sdc,$(1))
define openroad_stage
	@echo "flow: $(1) $(2)"
	$(flow_env) $(OPENROAD) -no_init -no_splash -exit flow/scripts/$(2).tcl > $(FLOW_OUT)/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(FLOW_OUT)/$(1)/$(2).log; echo "flow: $(1) $(2) failed, see $(FLOW_OUT)/$(1)/$(2).log"; exit 1; }
	@grep -E '^(Scan|Outline|Macro|Macros|Pins|Supplies|Placement|Constraints|worst slack|tns)' $(FLOW_OUT)/$(1)/$(2).log || true
endef

# Record the hash of a stage's inputs, touching the record only when it changes
define stage_inputs
$(FLOW_OUT)/$(1)/$(2).inputs: $(3) FORCE
	@mkdir -p $$(@D)
	@{ echo "threads $(THREADS)"; sha256sum $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) $(2) inputs changed"; fi
endef

level_description = $(if $(filter bonefish_ipt,$(1)),design.json,designs/$(1).json)
level_abstracts = $(if $(filter bonefish_ipt,$(1)),$(foreach part,$(FLOW_PARTITIONS),$(FLOW_OUT)/$(part)/abstract/$(part).lef $(FLOW_OUT)/$(part)/abstract/$(part)_ss.lib))
level_lefs = $(if $(filter bonefish_ipt,$(1)),$(foreach part,$(FLOW_PARTITIONS),$(FLOW_OUT)/$(part)/abstract/$(part).lef))
level_setup = $(FLOW_COMMON) flow/floorplan/$(1).tcl $(call flow_sdc,$(1)) $(call level_abstracts,$(1))

define level_rules
$(call stage_inputs,$(1),1_synth,$(sort $(shell find rtl -type f)) $(call level_description,$(1)) flow/scripts/synth.tcl $(call level_abstracts,$(1)))
$(call stage_inputs,$(1),2_0_scan,$(FLOW_OUT)/$(1)/1_synth.v flow/scripts/scan.tcl $(FLOW_COMMON) $(call level_abstracts,$(1)))
$(call stage_inputs,$(1),2_floorplan,$(FLOW_OUT)/$(1)/2_0_scan.odb flow/scripts/floorplan.tcl $(call level_setup,$(1)))
$(call stage_inputs,$(1),2_pdn,$(FLOW_OUT)/$(1)/2_floorplan.odb flow/scripts/pdn.tcl $(call level_setup,$(1)))
$(call stage_inputs,$(1),3_1_gplace,$(FLOW_OUT)/$(1)/2_pdn.odb flow/scripts/place.tcl $(call level_setup,$(1)))
$(call stage_inputs,$(1),3_place,$(FLOW_OUT)/$(1)/3_1_gplace.odb flow/scripts/place_detail.tcl $(call level_setup,$(1)))
$(call stage_inputs,$(1),abstract,$(FLOW_OUT)/$(1)/3_place.odb flow/scripts/abstract.tcl $(call level_setup,$(1)))

$(FLOW_OUT)/$(1)/1_synth.v: $(FLOW_OUT)/$(1)/1_synth.inputs
	@echo "flow: $(1) synthesis"
	TMPDIR=/tmp LEVEL=$(1) OUT=$(FLOW_OUT)/$(1) FLOW_OUT=$(FLOW_OUT) $(YOSYS) -c flow/scripts/synth.tcl > $(FLOW_OUT)/$(1)/1_synth.log 2>&1 \
	  || { tail -n 30 $(FLOW_OUT)/$(1)/1_synth.log; exit 1; }
$(FLOW_OUT)/$(1)/2_0_scan.odb: $(FLOW_OUT)/$(1)/2_0_scan.inputs
	$(call openroad_stage,$(1),scan)
$(FLOW_OUT)/$(1)/2_floorplan.odb: $(FLOW_OUT)/$(1)/2_floorplan.inputs
	$(call openroad_stage,$(1),floorplan)
$(FLOW_OUT)/$(1)/2_pdn.odb: $(FLOW_OUT)/$(1)/2_pdn.inputs
	$(call openroad_stage,$(1),pdn)
$(FLOW_OUT)/$(1)/3_1_gplace.odb: $(FLOW_OUT)/$(1)/3_1_gplace.inputs
	$(call openroad_stage,$(1),place)
$(FLOW_OUT)/$(1)/3_place.odb: $(FLOW_OUT)/$(1)/3_place.inputs
	$(call openroad_stage,$(1),place_detail)
$(FLOW_OUT)/$(1)/abstract/$(1).lef $(FLOW_OUT)/$(1)/abstract/$(1)_ss.lib $(FLOW_OUT)/$(1)/abstract/$(1)_tt.lib $(FLOW_OUT)/$(1)/abstract/$(1)_ff.lib &: $(FLOW_OUT)/$(1)/abstract.inputs
	@mkdir -p $(FLOW_OUT)/$(1)/abstract
	CORNER=FF $(flow_env) $(OPENROAD) -no_init -no_splash -exit flow/scripts/abstract.tcl > $(FLOW_OUT)/$(1)/abstract_ff.log 2>&1 \
	  || { tail -n 30 $(FLOW_OUT)/$(1)/abstract_ff.log; exit 1; }
	CORNER=TT $(flow_env) $(OPENROAD) -no_init -no_splash -exit flow/scripts/abstract.tcl > $(FLOW_OUT)/$(1)/abstract_tt.log 2>&1 \
	  || { tail -n 30 $(FLOW_OUT)/$(1)/abstract_tt.log; exit 1; }
	$(call openroad_stage,$(1),abstract)

synth-$(1): $(FLOW_OUT)/$(1)/1_synth.v
scan-$(1): $(FLOW_OUT)/$(1)/2_0_scan.odb
floorplan-$(1): $(FLOW_OUT)/$(1)/2_floorplan.odb
pdn-$(1): $(FLOW_OUT)/$(1)/2_pdn.odb
place-$(1): $(FLOW_OUT)/$(1)/3_place.odb
abstract-$(1): $(FLOW_OUT)/$(1)/abstract/$(1).lef
image-$(1): $(FLOW_OUT)/$(1)/3_place.odb
	$(PYTHON_EXE) flow/scripts/image.py $(FLOW_OUT)/$(1)/3_place.def $(FLOW_OUT)/$(1)/3_place.png $(abspath $(call level_lefs,$(1)))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# Hold the placed partitions to the floorplan targets
floorplan-check: $(foreach level,$(FLOORPLAN_CHECK_LEVELS),$(FLOW_OUT)/$(level)/3_place.odb)
	$(foreach level,$(FLOORPLAN_CHECK_LEVELS),$(call flow_env,$(level)) $(OPENROAD) -no_init -no_splash -exit tests/floorplan_check.tcl &&) true

# Continuous integration: the port partition through placement
flow-ci: place-ipt_port
	@grep -E '^(worst slack|tns)' $(FLOW_OUT)/ipt_port/place_detail.log

# Show that the floorplan check fails on a pin moved to the wrong side
floorplan-check-case: $(FLOW_OUT)/ipt_port/3_place.odb
	LEVEL=ipt_port OUT=$(FLOW_OUT)/ipt_port $(OPENROAD) -no_init -no_splash -exit tests/cases/wrong_pin_side.tcl
	if LEVEL=ipt_port OUT=$(FLOW_OUT)/ipt_port CHECK_DB=$(FLOW_OUT)/ipt_port/cases/wrong_pin_side.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/floorplan_check.tcl; then \
	  echo "floorplan check case: the check passed a pin on the wrong side"; exit 1; \
	else \
	  echo "floorplan check case: the check failed as it must"; \
	fi

# Show that the floorplan check fails on a tile whose notch is smaller than the upper-right quarter
floorplan-check-top-case: $(FLOW_OUT)/bonefish_ipt/3_place.odb
	LEVEL=bonefish_ipt OUT=$(FLOW_OUT)/bonefish_ipt $(OPENROAD) -no_init -no_splash -exit tests/cases/small_notch.tcl
	if $(call flow_env,bonefish_ipt) CHECK_DB=$(FLOW_OUT)/bonefish_ipt/cases/small_notch.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/floorplan_check.tcl; then \
	  echo "floorplan check case: the check passed a notch smaller than the quarter"; exit 1; \
	else \
	  echo "floorplan check case: the check failed as it must"; \
	fi
