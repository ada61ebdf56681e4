# Bonefish-IPT build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
LEVELS := ipt_port ipt_rtab bonefish_ipt
THREADS ?= 4
SIGNOFF_JOBS ?= 8
export TMPDIR := /tmp

.PHONY: all ci bench-check early-check clean

all: ci

include flow/flow.mk
include model/model.mk

# Check each level's configuration, sources and bench
# The mutants are drawn over the whole RTL, so they run once, at the top.
bench-check:
	for level in ipt_port ipt_rtab; do \
	  echo "== signoff lock,design,bench: $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(THREADS) --out build/signoff_ci/$$level-bench; \
	done
	echo "== signoff lock,design,bench,mutants: bonefish_ipt"
	signoff run signoff/bonefish_ipt.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff_ci/bonefish_ipt-bench

# Hold each level's constraints to the limits
early-check: abstract-ipt_port abstract-ipt_rtab synth-bonefish_ipt
	signoff run signoff/ipt_port.toml --early build/flow/ipt_port/3_place.odb --out build/signoff_ci/ipt_port-early
	signoff run signoff/ipt_rtab.toml --early build/flow/ipt_rtab/3_place.odb --out build/signoff_ci/ipt_rtab-early
	signoff run signoff/bonefish_ipt.toml --early build/flow/bonefish_ipt/1_synth.v --out build/signoff_ci/bonefish_ipt-early

ci: bench-check flow-ci early-check floorplan-check floorplan-check-case

clean:
	rm -rf build/*
