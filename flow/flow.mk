# Physical flow

FLOW_OUT := build/flow
THREADS ?= 4
ROUTE_THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON_EXE ?= python3
FLOW_LEVELS := ipt_port ipt_rtab bonefish_ipt
FLOW_PARTITIONS := ipt_port ipt_rtab
FLOW_COMMON := flow/scripts/common.tcl
FLOORPLAN_CHECK_LEVELS ?= ipt_port ipt_rtab
ABSTRACT_STAGE ?= 3_place
REPAIR_CORNERS = CORNERS="SS FF" FLOW_THREADS=$(ROUTE_THREADS)
KLAYOUT ?= klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,fakeregfile_128x64 fakeram7_256x32 fakeram_256x128,$(PLATFORM_DIR)/lef/$(master).lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: FORCE flow-ci floorplan-check floorplan-check-case floorplan-check-top-case floorplan-check-scan-case
.PHONY: $(foreach level,$(FLOW_LEVELS),synth-$(level) scan-$(level) floorplan-$(level) pdn-$(level) place-$(level) stitch-$(level) cts-$(level) route-$(level) final-$(level) gds-$(level) abstract-$(level) image-$(level))

# Run one OpenROAD stage of a level, with SDC_<level> naming another constraint file if given
flow_sdc = $(or $(SDC_$(1)),flow/sdc/$(1).sdc)
flow_env = LEVEL=$(1) OUT=$(FLOW_OUT)/$(1) FLOW_OUT=$(FLOW_OUT) FLOW_THREADS=$(THREADS) SDC_FILE=$(call flow_sdc,$(1))
define openroad_stage
	@echo "flow: $(1) $(2)"
	$(flow_env) STAGE_LOG=$(FLOW_OUT)/$(1)/$(2).log $(3) $(OPENROAD) -no_init -no_splash -exit flow/scripts/$(2).tcl > $(FLOW_OUT)/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(FLOW_OUT)/$(1)/$(2).log; echo "flow: $(1) $(2) failed, see $(FLOW_OUT)/$(1)/$(2).log"; exit 1; }
	@grep -E '^(Scan|Outline|Macro|Macros|Pins|Supplies|Placement|Constraints|worst slack|tns)' $(FLOW_OUT)/$(1)/$(2).log || true
endef

# Record the hash of a stage's inputs, touching the record only when it changes
# The partitions' constraints read the budget values from flow/budgets.tcl, which also keeps the boundary
# slack of each flat timing run, so only its other lines count.
define stage_inputs
$(FLOW_OUT)/$(1)/$(2).inputs: $(3) flow/budgets.tcl FORCE
	@mkdir -p $$(@D)
	@{ echo "threads $(THREADS) $(ROUTE_THREADS)"; sha256sum $(3); \
	  $(if $(filter $(FLOW_COMMON),$(3)),grep -v -e '^set slack_' -e '^ *#' flow/budgets.tcl | sha256sum | sed 's|-$$$$|budget values|';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) $(2) inputs changed"; fi
endef

level_description = $(if $(filter bonefish_ipt,$(1)),design.json,designs/$(1).json)
level_abstracts = $(if $(filter bonefish_ipt,$(1)),$(foreach part,$(FLOW_PARTITIONS),$(FLOW_OUT)/$(part)/abstract/$(part).lef $(FLOW_OUT)/$(part)/abstract/$(part)_ss.lib))
level_lefs = $(if $(filter bonefish_ipt,$(1)),$(foreach part,$(FLOW_PARTITIONS),$(FLOW_OUT)/$(part)/abstract/$(part).lef))
level_setup = $(FLOW_COMMON) flow/floorplan/$(1).tcl $(call flow_sdc,$(1)) $(call level_abstracts,$(1))
level_chains = $(if $(filter bonefish_ipt,$(1)),$(foreach part,$(FLOW_PARTITIONS),$(FLOW_OUT)/$(part)/scan_chains.txt))
level_views = $(if $(filter bonefish_ipt,$(1)),$(foreach part,$(FLOW_PARTITIONS),$(FLOW_OUT)/$(part)/abstract/$(part)_ff.lib $(FLOW_OUT)/$(part)/abstract/$(part)_ss_clock.txt))
level_gds = $(if $(filter bonefish_ipt,$(1)),$(foreach part,$(FLOW_PARTITIONS),$(FLOW_OUT)/$(part)/6_final.gds))

# Stamp a level's views with the commit that wrote them
# The stamp is no stage input, so writing it starts no rebuild.
flow_stamp = $(PYTHON_EXE) handoff/stamp.py --sources "rtl design.json designs flow" $(1) $(2)
level_used = $(foreach file,$(call level_abstracts,$(1)) $(call level_views,$(1)),used.$(notdir $(file))=$(file))
level_merged = $(foreach part,$(if $(filter bonefish_ipt,$(1)),$(FLOW_PARTITIONS)),merged.$(part).gds=$(FLOW_OUT)/$(part)/6_final.gds)

define level_rules
$(call stage_inputs,$(1),1_synth,$(sort $(shell find rtl -type f)) $(call level_description,$(1)) flow/scripts/synth.tcl $(call level_abstracts,$(1)))
$(call stage_inputs,$(1),2_0_scan,$(FLOW_OUT)/$(1)/1_synth.v flow/scripts/scan.tcl $(FLOW_COMMON) $(call level_abstracts,$(1)))
$(call stage_inputs,$(1),2_floorplan,$(FLOW_OUT)/$(1)/2_0_scan.odb flow/scripts/floorplan.tcl $(call level_setup,$(1)))
$(call stage_inputs,$(1),2_pdn,$(FLOW_OUT)/$(1)/2_floorplan.odb flow/scripts/pdn.tcl $(call level_setup,$(1)))
$(call stage_inputs,$(1),3_1_gplace,$(FLOW_OUT)/$(1)/2_pdn.odb flow/scripts/place.tcl $(call level_setup,$(1)))
$(call stage_inputs,$(1),3_2_stitch,$(FLOW_OUT)/$(1)/3_1_gplace.odb flow/scripts/scan_stitch.tcl $(call level_setup,$(1)) $(call level_chains,$(1)))
$(call stage_inputs,$(1),3_place,$(FLOW_OUT)/$(1)/3_2_stitch.odb flow/scripts/place_detail.tcl $(call level_setup,$(1)))
$(call stage_inputs,$(1),4_cts,$(FLOW_OUT)/$(1)/3_place.odb flow/scripts/cts.tcl $(call level_setup,$(1)) $(call level_views,$(1)))
$(call stage_inputs,$(1),5_route,$(FLOW_OUT)/$(1)/4_cts.odb flow/scripts/route.tcl $(call level_setup,$(1)) $(call level_views,$(1)))
$(call stage_inputs,$(1),5_3_eco,$(FLOW_OUT)/$(1)/5_route.odb flow/scripts/extract.tcl flow/scripts/eco.tcl $(wildcard flow/eco/$(1).tcl) $(call level_setup,$(1)) $(call level_views,$(1)))
$(call stage_inputs,$(1),6_final,$(FLOW_OUT)/$(1)/5_3_eco.odb flow/scripts/final.tcl $(call level_setup,$(1)) $(call level_views,$(1)))
$(call stage_inputs,$(1),6_gds,$(FLOW_OUT)/$(1)/6_final.odb $(call level_gds,$(1)))
$(call stage_inputs,$(1),abstract,$(FLOW_OUT)/$(1)/$(ABSTRACT_STAGE).odb flow/scripts/abstract.tcl $(call level_setup,$(1)))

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
$(FLOW_OUT)/$(1)/3_2_stitch.odb $(FLOW_OUT)/$(1)/scan_chains.txt &: $(FLOW_OUT)/$(1)/3_2_stitch.inputs
	$(call openroad_stage,$(1),scan_stitch)
$(FLOW_OUT)/$(1)/3_place.odb: $(FLOW_OUT)/$(1)/3_place.inputs
	$(call openroad_stage,$(1),place_detail)
$(FLOW_OUT)/$(1)/4_cts.odb: $(FLOW_OUT)/$(1)/4_cts.inputs
	$(call openroad_stage,$(1),cts,$(REPAIR_CORNERS))
$(FLOW_OUT)/$(1)/5_route.odb: $(FLOW_OUT)/$(1)/5_route.inputs
	$(call openroad_stage,$(1),route,$(REPAIR_CORNERS))
$(FLOW_OUT)/$(1)/5_3_eco.odb: $(FLOW_OUT)/$(1)/5_3_eco.inputs
	$(call openroad_stage,$(1),eco,$(REPAIR_CORNERS))
$(FLOW_OUT)/$(1)/6_final.odb: $(FLOW_OUT)/$(1)/6_final.inputs
	$(call openroad_stage,$(1),final,$(REPAIR_CORNERS))
	$(call flow_stamp,$(FLOW_OUT)/$(1)/6_final.commit,$(foreach ext,odb def v spef,$(FLOW_OUT)/$(1)/6_final.$(ext)) $(call level_used,$(1)))
$(FLOW_OUT)/$(1)/6_final.gds: $(FLOW_OUT)/$(1)/6_gds.inputs
	@echo "flow: $(1) gds"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_OUT)/$(1)/klayout.lyt --reference-dir $(FLOW_OUT)/$(1) \
	  --lef-files $(CELL_LEFS) $(abspath $(call level_lefs,$(1)))
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(FLOW_OUT)/$(1)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(call level_gds,$(1))" -rd seal_file="" -rd out_file=$(FLOW_OUT)/$(1)/6_final.gds \
	  -rd tech_file=$(FLOW_OUT)/$(1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(FLOW_OUT)/$(1)/gds.log 2>&1 || { tail -n 30 $(FLOW_OUT)/$(1)/gds.log; exit 1; }
	@grep -iE 'error|warning' $(FLOW_OUT)/$(1)/gds.log | head -n 20 || true
	$(call flow_stamp,$(FLOW_OUT)/$(1)/6_gds.commit,$(FLOW_OUT)/$(1)/6_final.gds $(call level_merged,$(1)))
$(FLOW_OUT)/$(1)/abstract/$(1).lef $(FLOW_OUT)/$(1)/abstract/$(1)_ss.lib $(FLOW_OUT)/$(1)/abstract/$(1)_tt.lib $(FLOW_OUT)/$(1)/abstract/$(1)_ff.lib $(FLOW_OUT)/$(1)/abstract/$(1)_ss_clock.txt &: $(FLOW_OUT)/$(1)/abstract.inputs
	@mkdir -p $(FLOW_OUT)/$(1)/abstract
	CORNER=FF ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(flow_env) $(OPENROAD) -no_init -no_splash -exit flow/scripts/abstract.tcl > $(FLOW_OUT)/$(1)/abstract_ff.log 2>&1 \
	  || { tail -n 30 $(FLOW_OUT)/$(1)/abstract_ff.log; exit 1; }
	CORNER=TT ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(flow_env) $(OPENROAD) -no_init -no_splash -exit flow/scripts/abstract.tcl > $(FLOW_OUT)/$(1)/abstract_tt.log 2>&1 \
	  || { tail -n 30 $(FLOW_OUT)/$(1)/abstract_tt.log; exit 1; }
	$(call openroad_stage,$(1),abstract,ABSTRACT_STAGE=$(ABSTRACT_STAGE))
	$(call flow_stamp,$(FLOW_OUT)/$(1)/abstract/commit,$(foreach file,$(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib $(1)_ss_clock.txt,$(FLOW_OUT)/$(1)/abstract/$(file)) source.odb=$(FLOW_OUT)/$(1)/$(ABSTRACT_STAGE).odb)

synth-$(1): $(FLOW_OUT)/$(1)/1_synth.v
scan-$(1): $(FLOW_OUT)/$(1)/2_0_scan.odb
floorplan-$(1): $(FLOW_OUT)/$(1)/2_floorplan.odb
pdn-$(1): $(FLOW_OUT)/$(1)/2_pdn.odb
place-$(1): $(FLOW_OUT)/$(1)/3_place.odb
stitch-$(1): $(FLOW_OUT)/$(1)/3_2_stitch.odb
cts-$(1): $(FLOW_OUT)/$(1)/4_cts.odb
route-$(1): $(FLOW_OUT)/$(1)/5_route.odb
eco-$(1): $(FLOW_OUT)/$(1)/5_3_eco.odb
final-$(1): $(FLOW_OUT)/$(1)/6_final.odb
gds-$(1): $(FLOW_OUT)/$(1)/6_final.gds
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

# Show that the floorplan check fails on two scan inputs swapped between chains
# The outline is unchanged, so the case reads the placed DEF beside it.
floorplan-check-scan-case: $(FLOW_OUT)/ipt_port/3_place.odb
	CASE_DB=$< CASE_CHAINS=$(FLOW_OUT)/ipt_port/scan_chains.txt CASE_OUT=$(FLOW_OUT)/ipt_port/cases/scan_swapped_si.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/scan_swapped_si.tcl
	cp $(FLOW_OUT)/ipt_port/3_place.def $(FLOW_OUT)/ipt_port/cases/scan_swapped_si.def
	if $(call flow_env,ipt_port) CHECK_DB=$(FLOW_OUT)/ipt_port/cases/scan_swapped_si.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/floorplan_check.tcl > $(FLOW_OUT)/ipt_port/cases/scan_swapped_si.log 2>&1; then \
	  echo "floorplan check case: the check passed two swapped scan inputs"; exit 1; \
	elif grep -E '^FAIL' $(FLOW_OUT)/ipt_port/cases/scan_swapped_si.log | grep -q 'scan chains broken'; then \
	  grep -E '^FAIL' $(FLOW_OUT)/ipt_port/cases/scan_swapped_si.log; \
	  echo "floorplan check case: the check failed on the chains as it must"; \
	else \
	  tail -n 20 $(FLOW_OUT)/ipt_port/cases/scan_swapped_si.log; echo "floorplan check case: the check failed for another reason"; exit 1; \
	fi
