# include from the repository root after tb/bench.mk: make bench-input, bench-input-bad, bench-run_ahead

# the case whose tiles run ahead into the next frame, on the design's bench
.PHONY: bench-run_ahead

bench-run_ahead: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@$(BENCH_BIN) +test=run_ahead $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/run_ahead.log 2>&1; \
	last=$$(grep -v '^- ' $(BENCH_DIR)/logs/run_ahead.log | tail -1); \
	printf '%-14s %s\n' run_ahead "$$last"; \
	test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/logs/run_ahead.log

# input bench: pyr_input alone, fed random super-blocks that run ahead up to the bound of the stream
# order and beyond it, and other stream errors
INPUT_BENCH_TOP ?= pyr_input_tb
INPUT_BENCH_RTL ?= rtl/pyr_pkg.sv rtl/lib/pyr_icg.sv rtl/top/pyr_load_reg.sv rtl/top/pyr_queue.sv \
                   rtl/top/pyr_input.sv
INPUT_BENCH_SOURCES ?= $(INPUT_BENCH_RTL) tb/models/asap7_icg.sv tb/pyr_input_tb.sv
INPUT_BENCH_SEEDS ?= 1 2 3 4
INPUT_BENCH_BIN := $(BENCH_DIR)/input/obj/V$(INPUT_BENCH_TOP)

.PHONY: bench-input bench-input-bad

$(INPUT_BENCH_BIN): $(INPUT_BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/input
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(INPUT_BENCH_TOP) -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/input/obj $(INPUT_BENCH_SOURCES) \
	  > $(BENCH_DIR)/input/build.log 2>&1 || (tail -40 $(BENCH_DIR)/input/build.log; false)

bench-input: $(INPUT_BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; for seed in $(INPUT_BENCH_SEEDS); do \
	  log=$(BENCH_DIR)/logs/input-$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(INPUT_BENCH_BIN) +seed=$$seed $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-14s %6.2f s  %s\n' input-$$seed $$(echo "$$end - $$start" | bc) "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# bad input of the input bench: the RTL that takes a second tile's third beat of the next frame
bench-input-bad:
	@rm -rf $(BENCH_DIR)/input_bad && mkdir -p $(BENCH_DIR)/input_bad
	@cp -r rtl $(BENCH_DIR)/input_bad/
	@patch -s -d $(BENCH_DIR)/input_bad -p1 < tests/checks/input_second_third_beat.patch
	@$(MAKE) -s bench-input BENCH_DIR=$(BENCH_DIR)/input_bad INPUT_BENCH_SEEDS=1 \
	  INPUT_BENCH_RTL="$(subst rtl/,$(BENCH_DIR)/input_bad/rtl/,$(INPUT_BENCH_RTL))" > $(BENCH_DIR)/input_bad/run.log 2>&1; \
	status=$$?; grep -h 'BENCH FAIL' $(BENCH_DIR)/input_bad/logs/input-1.log | head -1; \
	if [ $$status -ne 0 ] && grep -q 'BENCH FAIL' $(BENCH_DIR)/input_bad/logs/input-1.log; then \
	  echo "BAD-INPUT PASS the input bench failed the RTL that takes a second tile's third beat"; \
	else echo "BAD-INPUT FAIL the input bench passed the RTL that takes a second tile's third beat"; exit 1; fi
