# Bonefish-IPT build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
LEVELS := ipt_port ipt_rtab bonefish_ipt
THREADS ?= 4
SIGNOFF_JOBS ?= 8
export TMPDIR := /tmp

.PHONY: all ci bench-check early-check signoff signoff-build signoff-runs clean

all: ci

include flow/flow.mk
include model/model.mk
include tests/scan_shift/scan.mk
include checks/checks.mk
include tb/tb.mk
include handoff/handoff.mk

# Check each level's configuration, sources and bench
# The mutants and coverage are taken over the whole RTL, so they run once, at the top.
bench-check:
	for level in ipt_port ipt_rtab; do \
	  echo "== signoff lock,design,bench: $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(THREADS) --out build/signoff_ci/$$level-bench; \
	done
	echo "== signoff lock,design,bench,mutants,coverage: bonefish_ipt"
	signoff run signoff/bonefish_ipt.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff_ci/bonefish_ipt-bench

# Hold each level's constraints to the limits
early-check: abstract-ipt_port abstract-ipt_rtab synth-bonefish_ipt
	signoff run signoff/ipt_port.toml --early build/flow/ipt_port/3_place.odb --out build/signoff_ci/ipt_port-early
	signoff run signoff/ipt_rtab.toml --early build/flow/ipt_rtab/3_place.odb --out build/signoff_ci/ipt_rtab-early
	signoff run signoff/bonefish_ipt.toml --early build/flow/bonefish_ipt/1_synth.v --out build/signoff_ci/bonefish_ipt-early

ci: bench-check bench-hop flow-ci early-check floorplan-check floorplan-check-case floorplan-check-scan-case model

# Release build and sign-off
# Every level is rebuilt to GDS, the top on the partitions' final abstracts, and the command runs whole
# at each level. The partitions' sign-off runs beside the top's build, with fewer jobs each, so that
# the three together stay within the machine's cores. A level that fails does not stop the others, and
# the target fails at the end.
SIGNOFF_LEVELS := ipt_port ipt_rtab bonefish_ipt
SIGNOFF_PARTITION_JOBS ?= 3
# Extra options of every whole run, such as --record after a change that moves the figures
SIGNOFF_FLAGS ?=
.PHONY: signoff-partitions signoff-tile signoff-overlap $(foreach level,$(SIGNOFF_LEVELS),signoff-run-$(level))
signoff-partitions:
	$(MAKE) -j 2 --output-sync=target ABSTRACT_STAGE=6_final gds-ipt_port gds-ipt_rtab abstract-ipt_port abstract-ipt_rtab

signoff-tile:
	$(MAKE) ABSTRACT_STAGE=6_final gds-bonefish_ipt

signoff-build: signoff-partitions
	$(MAKE) signoff-tile

signoff-run-ipt_port signoff-run-ipt_rtab:
	signoff run signoff/$(patsubst signoff-run-%,%,$@).toml -j $(SIGNOFF_PARTITION_JOBS) $(SIGNOFF_FLAGS)

signoff-run-bonefish_ipt:
	signoff run signoff/bonefish_ipt.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-runs:
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "== signoff run: $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	exit $$status

signoff-overlap:
	$(MAKE) -k -j 3 --output-sync=target signoff-tile signoff-run-ipt_port signoff-run-ipt_rtab

signoff: signoff-partitions
	status=0; \
	$(MAKE) signoff-overlap || status=1; \
	$(MAKE) signoff-run-bonefish_ipt || status=1; \
	$(MAKE) ABSTRACT_STAGE=6_final own-checks || status=1; \
	exit $$status

# Own scripts for the targets that the command does not measure
# They read the whole runs, so they follow signoff-runs.
own-checks:
	status=0; \
	for level in ipt_port ipt_rtab bonefish_ipt; do \
	  $(MAKE) scan-shift-$$level SCAN_DESIGN_ipt_port=build/flow/ipt_port/6_final.odb \
	    SCAN_DESIGN_ipt_rtab=build/flow/ipt_rtab/6_final.odb SCAN_DESIGN_bonefish_ipt=build/flow/bonefish_ipt/6_final.odb || status=1; \
	done; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
