# include from the repository root: make -f tb/bench.mk bench

BENCH_DIR ?= /var/cache/chancel-pyr/bench
BENCH_TOP ?= chancel_pyr_tb
BENCH_THREADS ?= 3
VERILATOR ?= verilator

BENCH_RTL ?= rtl/pyr_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
             $(sort $(wildcard rtl/top/*.sv))
BENCH_MODELS ?= $(sort $(wildcard tb/models/*.sv))
BENCH_SOURCES ?= $(BENCH_RTL) $(BENCH_MODELS) tb/chancel_pyr_tb.sv
# assertions bound into the RTL; the design's bench in sign-off stays without them
BENCH_CHECKS ?= tb/stall_checks.sv

BENCH_PERIOD_NS ?= 0.943
BENCH_RUNS ?= workload extremes tile_order identity backtoback conflicts backpressure \
              core_reset ring_reset ring_write malformed interleave

BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_CHECKS)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) $(BENCH_CHECKS) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; false)

# one run: the log's last line must be BENCH PASS
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@start=$$(date +%s.%N); \
	$(BENCH_BIN) +test=$* $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$*.log | tail -1); \
	printf '%-14s %6.2f s  %s\n' $* $$(echo "$$end - $$start" | bc) "$$last"; \
	grep -h '^FIGURE' $(BENCH_DIR)/logs/$*.log || true; \
	test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/logs/$*.log

bench: $(BENCH_BIN)
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(MAKE) -s -f tb/bench.mk bench-$$run || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
