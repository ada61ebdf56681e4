# Hand-off views

HANDOFF_OUT ?= build/handoff
HANDOFF_FLOW ?= build/flow
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_CHECKS ?= build/checks
HANDOFF_SIGNOFF_ipt_port ?= $(HANDOFF_SIGNOFF)/ipt_port
HANDOFF_SIGNOFF_ipt_rtab ?= $(HANDOFF_SIGNOFF)/ipt_rtab
HANDOFF_SIGNOFF_bonefish_ipt ?= $(HANDOFF_SIGNOFF)/bonefish_ipt
HANDOFF_RUNS ?=
HANDOFF_SOURCES := rtl design.json designs flow checks
HANDOFF_CASE ?= tests/cases/handoff_other_commit.sed
HANDOFF_CASE_OUT ?= build/handoff_case
PINS_DEF ?= $(HANDOFF_FLOW)/bonefish_ipt/6_final.def
PINS_RUN ?=

.PHONY: handoff handoff-case integration-pins

# Copy and check the views that signoff-build, the sign-off runs and flat-timing left
# Nothing here builds a view, so those steps come first.
handoff:
	$(PYTHON_EXE) handoff/handoff.py --flow $(HANDOFF_FLOW) --checks $(HANDOFF_CHECKS) --out $(HANDOFF_OUT) \
	  --sources "$(HANDOFF_SOURCES)" $(foreach level,$(FLOW_LEVELS),--signoff $(level)=$(HANDOFF_SIGNOFF_$(level)) \
	  --run $(level)=$(patsubst $(level)=%,%,$(filter $(level)=%,$(HANDOFF_RUNS))))

# Show that the hand-off refuses views of another commit
# Stand-in views are stamped as the flow stamps them. The hand-off must pass them as they are, and
# fail once the case has changed one stamp.
handoff_case_stamp = $(PYTHON_EXE) handoff/stamp.py --sources "$(HANDOFF_SOURCES)" $(HANDOFF_CASE_OUT)/$(1) \
  $(foreach file,$(2),$(file)=$(HANDOFF_CASE_OUT)/$(3)/$(file)) > /dev/null
handoff_case_run = $(MAKE) --no-print-directory handoff HANDOFF_FLOW=$(HANDOFF_CASE_OUT)/flow HANDOFF_SIGNOFF=$(HANDOFF_CASE_OUT)/signoff \
  HANDOFF_CHECKS=$(HANDOFF_CASE_OUT)/checks HANDOFF_OUT=$(HANDOFF_CASE_OUT)/$(1) \
  HANDOFF_RUNS="ipt_port=case ipt_rtab=case bonefish_ipt=case" > $(HANDOFF_CASE_OUT)/$(1).log 2>&1
handoff-case:
	rm -rf $(HANDOFF_CASE_OUT)
	$(PYTHON_EXE) tests/handoff_views.py $(HANDOFF_CASE_OUT)
	$(foreach level,ipt_port ipt_rtab, \
	  $(call handoff_case_stamp,flow/$(level)/6_final.commit,6_final.odb 6_final.def 6_final.v 6_final.spef,flow/$(level)); \
	  $(call handoff_case_stamp,flow/$(level)/6_gds.commit,6_final.gds,flow/$(level)); \
	  $(call handoff_case_stamp,flow/$(level)/abstract/commit,$(level).lef $(level)_ss.lib $(level)_tt.lib $(level)_ff.lib $(level)_ss_clock.txt,flow/$(level)/abstract) \
	    source.odb=$(HANDOFF_CASE_OUT)/flow/$(level)/6_final.odb;)
	$(call handoff_case_stamp,flow/bonefish_ipt/6_final.commit,6_final.odb 6_final.def 6_final.v 6_final.spef,flow/bonefish_ipt) \
	  $(foreach level,ipt_port ipt_rtab,$(foreach file,$(level).lef $(level)_ss.lib $(level)_ff.lib $(level)_ss_clock.txt, \
	  used.$(file)=$(HANDOFF_CASE_OUT)/flow/$(level)/abstract/$(file)))
	$(call handoff_case_stamp,flow/bonefish_ipt/6_gds.commit,6_final.gds,flow/bonefish_ipt) \
	  $(foreach level,ipt_port ipt_rtab,merged.$(level).gds=$(HANDOFF_CASE_OUT)/flow/$(level)/6_final.gds)
	$(PYTHON_EXE) handoff/stamp.py --sources "$(HANDOFF_SOURCES)" $(HANDOFF_CASE_OUT)/checks/flat/commit \
	  $(foreach name,func_SS func_FF shift_SS shift_FF,$(HANDOFF_CASE_OUT)/checks/flat/$(name).tsv) $(HANDOFF_CASE_OUT)/checks/flat/boundary_slack.tcl \
	  $(foreach level,$(FLOW_LEVELS),netlist.$(level)=$(HANDOFF_CASE_OUT)/signoff/$(level)/layout/final.v \
	  $(foreach corner,SS FF,spef.$(level).$(corner)=$(HANDOFF_CASE_OUT)/signoff/$(level)/parasitics/$(corner).spef)) > /dev/null
	if ! $(call handoff_case_run,control); then \
	  grep '^handoff: FAIL' $(HANDOFF_CASE_OUT)/control.log; echo "handoff case: the unchanged stand-in views failed"; exit 1; \
	fi
	grep '^handoff: PASS' $(HANDOFF_CASE_OUT)/control.log
	file=$$(sed -n 's/^# File: //p' $(HANDOFF_CASE)); \
	 test -n "$$file" || { echo "handoff case: $(HANDOFF_CASE) names no file"; exit 1; }; \
	 cp $(HANDOFF_CASE_OUT)/$$file $(HANDOFF_CASE_OUT)/$$file.orig; \
	 sed -i -f $(HANDOFF_CASE) $(HANDOFF_CASE_OUT)/$$file; \
	 if cmp -s $(HANDOFF_CASE_OUT)/$$file.orig $(HANDOFF_CASE_OUT)/$$file; then \
	   echo "handoff case: $(HANDOFF_CASE) changed nothing in $$file"; exit 1; \
	 fi; \
	 echo "handoff case: $(HANDOFF_CASE) applied to $$file"; \
	 if $(call handoff_case_run,case); then \
	   echo "handoff case: the hand-off passed views of two commits"; exit 1; \
	 fi; \
	 grep '^handoff: FAIL' $(HANDOFF_CASE_OUT)/case.log; \
	 if ! grep -q '^handoff: FAIL .*whose sources differ' $(HANDOFF_CASE_OUT)/case.log; then \
	   echo "handoff case: the hand-off failed, but not on the commits"; exit 1; \
	 fi; \
	 awk -F '\t' 'NR > 1 && $$2 != "ok" { print "handoff case: manifest " $$1 " " $$2 " " $$5 }' $(HANDOFF_CASE_OUT)/case/MANIFEST.tsv; \
	 echo "handoff case: the hand-off failed as it must"

# Regenerate the tile's pin tables in the integration notes
integration-pins:
	test -n "$(PINS_RUN)" || { echo "integration-pins: name the run that wrote $(PINS_DEF) in PINS_RUN"; exit 1; }
	$(PYTHON_EXE) handoff/pin_table.py --def $(PINS_DEF) --run $(PINS_RUN) --rst doc/tile_pins.rst --csv doc/tile_pins.csv
