# Four-state X check of the tile

XCHECK_RTL ?= rtl
XCHECK_OUT ?= build/xcheck
XCHECK_LIMIT ?= 600
XCHECK_CASE ?= tests/cases/unreset_bvalid.sed
xcheck_files = $(shell python3 -c "import json; print(' '.join(f.replace('rtl/', '$(1)/', 1) for f in json.load(open('design.json'))['files']))")

.PHONY: xcheck xcheck-case

# Compile the tile and the X-check bench in Icarus Verilog and run them twice, with the idle data
# pins at 0 and at X. A missing tool or file, a compile error, a time-out or any X or Z on a
# control output fails the target.
xcheck:
	@command -v iverilog > /dev/null || { echo "xcheck: iverilog not found"; exit 1; }
	@command -v python3 > /dev/null || { echo "xcheck: python3 not found"; exit 1; }
	@mkdir -p $(XCHECK_OUT)
	@echo "xcheck: compiling $(XCHECK_RTL) with $$(iverilog -V 2>&1 | head -n 1)"
	@iverilog -g2012 -o $(XCHECK_OUT)/tile.vvp -s ipt_xcheck_tb $(wildcard $(XCHECK_RTL)/macros/*.sv) \
	  $(call xcheck_files,$(XCHECK_RTL)) tb/ipt_xcheck_tb.sv > $(XCHECK_OUT)/compile.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(XCHECK_OUT)/compile.log | head -n 20; echo "xcheck: FAILED, compile error, log in $(XCHECK_OUT)/compile.log"; exit 1; }
	@for mode in zero unknown; do \
	   plusargs=""; if [ $$mode = unknown ]; then plusargs=+idle_unknown; fi; \
	   echo "xcheck: running with idle data $$mode (time limit $(XCHECK_LIMIT) s, log in $(XCHECK_OUT)/run_$$mode.log)"; \
	   rm -f $(XCHECK_OUT)/run_$$mode.status; \
	   { timeout $(XCHECK_LIMIT) vvp -n $(XCHECK_OUT)/tile.vvp $$plusargs; echo $$? > $(XCHECK_OUT)/run_$$mode.status; } 2>&1 \
	     | tee $(XCHECK_OUT)/run_$$mode.log | grep --line-buffered '^XCHECK' || true; \
	   status=$$(cat $(XCHECK_OUT)/run_$$mode.status 2> /dev/null || echo 1); \
	   if [ "$$status" = 124 ]; then echo "xcheck: FAILED, time-out after $(XCHECK_LIMIT) s"; exit 1; fi; \
	   if [ "$$status" != 0 ] || [ "$$(grep '^XCHECK' $(XCHECK_OUT)/run_$$mode.log | tail -n 1)" != "XCHECK PASS" ]; then \
	     echo "xcheck: FAILED with idle data $$mode, exit status $$status"; exit 1; \
	   fi; \
	 done
	@echo "xcheck: passed"

# Show that the X check fails on a copy of the RTL with one register left without reset
xcheck-case:
	@file=$$(sed -n 's/^# File: //p' $(XCHECK_CASE)); \
	 test -n "$$file" || { echo "xcheck case: $(XCHECK_CASE) names no file"; exit 1; }; \
	 rm -rf $(XCHECK_OUT)/case && mkdir -p $(XCHECK_OUT)/case && cp -r $(XCHECK_RTL) $(XCHECK_OUT)/case/rtl; \
	 sed -i -f $(XCHECK_CASE) $(XCHECK_OUT)/case/rtl/$$file; \
	 if cmp -s $(XCHECK_RTL)/$$file $(XCHECK_OUT)/case/rtl/$$file; then \
	   echo "xcheck case: $(XCHECK_CASE) changed nothing in $$file"; exit 1; \
	 fi; \
	 echo "xcheck case: $(XCHECK_CASE) applied to $(XCHECK_OUT)/case/rtl/$$file"; \
	 diff $(XCHECK_RTL)/$$file $(XCHECK_OUT)/case/rtl/$$file || true; \
	 if $(MAKE) --no-print-directory xcheck XCHECK_RTL=$(XCHECK_OUT)/case/rtl XCHECK_OUT=$(XCHECK_OUT)/case; then \
	   echo "xcheck case: the check passed a register without reset"; exit 1; \
	 fi; \
	 if ! grep -q 'is X or Z' $(XCHECK_OUT)/case/run_zero.log; then \
	   echo "xcheck case: the check failed, but not on an unknown output"; exit 1; \
	 fi; \
	 echo "xcheck case: the check failed as it must"

# Tile bench with the lookup hop registers

BENCH_HOP_RTL ?= rtl
BENCH_HOP_OUT ?= build/bench_hop
BENCH_HOP_STAGES ?= 1
BENCH_HOP_TESTS ?= short_reset core_reset
BENCH_HOP_LIMIT ?= 300
BENCH_HOP_JOBS ?= 4
bench_hop_files = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join([f.replace('rtl/', '$(1)/', 1) for f in d['files']] + d['bench']['files']))")

.PHONY: bench-hop

# Build the bench in Verilator with assertions on and LOOKUP_HOP_STAGES set, and run the reset runs.
# Verilator's -G reaches only the bench's own top, so the value goes in through a define that the
# bench passes to the tile. The C++ is compiled at -O0, because GCC spends many minutes on the bench's
# inlined test process at -O1. A missing tool, a compile error, a time-out, a failed assertion or a
# last line other than BENCH PASS fails the target.
bench-hop:
	@command -v verilator > /dev/null || { echo "bench-hop: verilator not found"; exit 1; }
	@command -v python3 > /dev/null || { echo "bench-hop: python3 not found"; exit 1; }
	@rm -rf $(BENCH_HOP_OUT) && mkdir -p $(BENCH_HOP_OUT)
	@echo "bench-hop: building $(BENCH_HOP_RTL) with LOOKUP_HOP_STAGES=$(BENCH_HOP_STAGES) in $$(verilator --version | cut -d' ' -f1-2)"
	@verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(BENCH_HOP_JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" -DIPT_TB_LOOKUP_HOP_STAGES=$(BENCH_HOP_STAGES) \
	  --Mdir $(BENCH_HOP_OUT)/obj --top-module ipt_tb -o bench -Itb -I$(BENCH_HOP_RTL) \
	  $(wildcard $(BENCH_HOP_RTL)/macros/*.sv) $(call bench_hop_files,$(BENCH_HOP_RTL)) > $(BENCH_HOP_OUT)/compile.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_HOP_OUT)/compile.log; echo "bench-hop: FAILED, compile error, log in $(BENCH_HOP_OUT)/compile.log"; exit 1; }
	@status=0; \
	 for test in $(BENCH_HOP_TESTS); do \
	   log=$(BENCH_HOP_OUT)/run_$$test.log; \
	   echo "bench-hop: running +test=$$test (time limit $(BENCH_HOP_LIMIT) s, log in $$log)"; \
	   start=$$(date +%s); code=0; \
	   timeout $(BENCH_HOP_LIMIT) $(BENCH_HOP_OUT)/obj/bench +test=$$test +period_ns=1 > $$log 2>&1 || code=$$?; \
	   last=$$(grep -v '^- \|^$$' $$log | tail -n 1 || true); \
	   if [ $$code = 124 ]; then verdict="FAILED, time-out after $(BENCH_HOP_LIMIT) s"; \
	   elif grep -q 'Assertion failed\|%Error\|BENCH FAIL' $$log; then verdict="FAILED: $$(grep -m 1 'Assertion failed\|%Error\|MISMATCH' $$log)"; \
	   elif [ $$code != 0 ] || [ "$$last" != "BENCH PASS" ]; then verdict="FAILED, exit status $$code, last line: $$last"; \
	   else verdict="passed"; fi; \
	   echo "bench-hop: +test=$$test $$verdict ($$(( $$(date +%s) - start )) s)"; \
	   [ "$$verdict" = passed ] || status=1; \
	 done; \
	 if [ $$status = 0 ]; then echo "bench-hop: passed"; else echo "bench-hop: FAILED"; fi; \
	 exit $$status
