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
