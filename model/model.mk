# Protocol models

MODEL_NAMES := credit flowlet
MODEL_DIR := build/model
MODEL_LIMIT := 300

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)
	@echo "model: all models passed"

# Generate, compile and run one verifier. A missing rumur, an error, a
# counterexample, an uncovered cover or a time-out fails the target.
$(MODEL_NAMES:%=model-%): model-%: model/%.m
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@echo "model: $*: generating the verifier"
	@rumur --quiet --threads 4 --output $(MODEL_DIR)/$*.c $<
	@echo "model: $*: compiling"
	@cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@echo "model: $*: checking (time limit $(MODEL_LIMIT) s, log in $(MODEL_DIR)/$*.log)"
	@rm -f $(MODEL_DIR)/$*.status
	@{ timeout $(MODEL_LIMIT) $(MODEL_DIR)/$*; echo $$? > $(MODEL_DIR)/$*.status; } 2>&1 \
	  | tee $(MODEL_DIR)/$*.log \
	  | awk -v name=$* ' \
	      /states explored in/ { seconds = $$7 + 0; if (seconds >= next_report) { print "model: " name ": " $$3 " states after " seconds " s"; fflush(); next_report = seconds + 30 } } \
	      /trying to prove remaining liveness/ { print "model: " name ": proving liveness"; fflush() } \
	      /further liveness constraints proved/ { if (++proved % 30 == 0) { print "model: " name ": " $$(NF - 1) " liveness constraints left"; fflush() } } \
	      /^[ \t]*cover / { sub(/^[ \t]*/, ""); print "model: " name ": " $$0; fflush() }'
	@status=$$(cat $(MODEL_DIR)/$*.status 2> /dev/null || echo 1); \
	 if [ "$$status" = 124 ]; then \
	   echo "model: $*: FAILED, time-out after $(MODEL_LIMIT) s"; exit 1; \
	 fi; \
	 if [ "$$status" != 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	   sed -n '/error trace for/,/^Startstate/p' $(MODEL_DIR)/$*.log | head -n 20; \
	   echo "model: $*: FAILED, exit status $$status, trace in $(MODEL_DIR)/$*.log"; exit 1; \
	 fi; \
	 echo "model: $*: passed, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_DIR)/$*.log)"
