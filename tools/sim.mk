# four-state runs of the bench: make -f tools/sim.mk sim4, or sim4-NAME for one run

include tb/bench.mk

POPPY ?= poppy
SIM4_DIR ?= $(BENCH_DIR)/fourstate
SIM4_THREADS ?= 3
SIM4_SEED ?= 1
# random:N starts the design's flops from random values
SIM4_START ?=
SIM4_FLAGS ?= --timescale 1ns/1ps --threads $(SIM4_THREADS) --build-threads $(SIM4_THREADS) \
              --seed $(SIM4_SEED) \
              $(if $(SIM4_START),--two-state=$(SIM4_START) --two-state-module chancel_pyr)

.PHONY: sim4 $(addprefix sim4-,$(BENCH_RUNS))

# poppy exits 1 on $error; the bench's verdict is its last line
$(addprefix sim4-,$(BENCH_RUNS)): sim4-%:
	@mkdir -p $(SIM4_DIR)
	@start=$$(date +%s.%N); \
	$(POPPY) sim $(SIM4_FLAGS) $(BENCH_SOURCES) --top $(BENCH_TOP) \
	  +test=$* $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $(SIM4_DIR)/$*.log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	last=$$(grep -v '^poppy: note' $(SIM4_DIR)/$*.log | tail -1); \
	printf '%-14s %6.2f s  %s\n' $* $$(echo "$$end - $$start" | bc) "$$last"; \
	test $$status -eq 0 && test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(SIM4_DIR)/$*.log

sim4:
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(MAKE) -s -f tools/sim.mk sim4-$$run || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
