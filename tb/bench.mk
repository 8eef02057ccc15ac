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

bench: $(BENCH_BIN) $(TILE_BENCH_BIN)
	@failed=0; for run in $(BENCH_RUNS) tile; do \
	  $(MAKE) -s -f tb/bench.mk bench-$$run || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) + 1 - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# tile bench: one pyr_tile driven through its own ports, with read data held back and aborts
# that the top never makes
TILE_BENCH_TOP ?= pyr_tile_tb
TILE_BENCH_RTL ?= rtl/pyr_pkg.sv rtl/lib/pyr_icg.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_BENCH_SOURCES ?= $(TILE_BENCH_RTL) $(BENCH_MODELS) tb/pyr_tile_tb.sv
TILE_BENCH_BIN := $(BENCH_DIR)/tile/obj/V$(TILE_BENCH_TOP)

.PHONY: bench-tile

$(TILE_BENCH_BIN): $(TILE_BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/tile
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(TILE_BENCH_TOP) -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/tile/obj $(TILE_BENCH_SOURCES) \
	  > $(BENCH_DIR)/tile/build.log 2>&1 || (tail -40 $(BENCH_DIR)/tile/build.log; false)

bench-tile: $(TILE_BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@start=$$(date +%s.%N); \
	$(TILE_BENCH_BIN) +test=late_reads $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/tile.log 2>&1; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/logs/tile.log | tail -1); \
	printf '%-14s %6.2f s  %s\n' tile $$(echo "$$end - $$start" | bc) "$$last"; \
	test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/logs/tile.log

# bad inputs of the stall assertions: each patch in tests/checks breaks one rule in a copy of the
# RTL, and the conflicts run must then end in a BENCH FAIL of the check paired with it
BENCH_BAD := stall_decision_late=stall-decision stall_flag_no_conflict=stall-flag \
             stall_register_late=stall-register stall_gate_tile_side=stall-gate stall_push_held=queue-writes \
             return_queue_spare_enable=queue-writes stall_seen_flags_tied=stall-seen
BENCH_BAD_RUN ?= conflicts
bench_bad_patches := $(foreach pair,$(BENCH_BAD),$(firstword $(subst =, ,$(pair))))
bench_bad_check = $(word 2,$(subst =, ,$(filter $1=%,$(BENCH_BAD))))

.PHONY: bench-bad $(addprefix bench-bad-,$(bench_bad_patches))

$(addprefix bench-bad-,$(bench_bad_patches)): bench-bad-%:
	@rm -rf $(BENCH_DIR)/bad/$* && mkdir -p $(BENCH_DIR)/bad/$*
	@cp -r rtl $(BENCH_DIR)/bad/$*/
	@patch -s -d $(BENCH_DIR)/bad/$* -p1 < tests/checks/$*.patch
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/bad/$*/obj \
	  $(subst rtl/,$(BENCH_DIR)/bad/$*/rtl/,$(BENCH_RTL)) $(BENCH_MODELS) tb/chancel_pyr_tb.sv $(BENCH_CHECKS) \
	  > $(BENCH_DIR)/bad/$*/build.log 2>&1 || (tail -20 $(BENCH_DIR)/bad/$*/build.log; false)
	@$(BENCH_DIR)/bad/$*/obj/V$(BENCH_TOP) +test=$(BENCH_BAD_RUN) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/bad/$*/run.log 2>&1; \
	line=$$(grep -m1 '^BENCH FAIL $(BENCH_BAD_RUN): $(call bench_bad_check,$*) at ' $(BENCH_DIR)/bad/$*/run.log); \
	if [ -n "$$line" ]; then echo "$$line"; echo "BAD-INPUT PASS $(call bench_bad_check,$*) failed on $*"; \
	else grep -h '^BENCH' $(BENCH_DIR)/bad/$*/run.log | head -2; \
	  echo "BAD-INPUT FAIL $(call bench_bad_check,$*) did not fail on $*"; exit 1; fi

# bad inputs of the tile bench, checked the same way on its one run
TILE_BENCH_BAD := tile_fine_limit=address tile_stale_count=writes
tile_bad_patches := $(foreach pair,$(TILE_BENCH_BAD),$(firstword $(subst =, ,$(pair))))
tile_bad_check = $(word 2,$(subst =, ,$(filter $1=%,$(TILE_BENCH_BAD))))

.PHONY: $(addprefix bench-bad-,$(tile_bad_patches))

$(addprefix bench-bad-,$(tile_bad_patches)): bench-bad-%:
	@rm -rf $(BENCH_DIR)/bad/$* && mkdir -p $(BENCH_DIR)/bad/$*
	@cp -r rtl $(BENCH_DIR)/bad/$*/
	@patch -s -d $(BENCH_DIR)/bad/$* -p1 < tests/checks/$*.patch
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(TILE_BENCH_TOP) -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/bad/$*/obj \
	  $(subst rtl/,$(BENCH_DIR)/bad/$*/rtl/,$(TILE_BENCH_RTL)) $(BENCH_MODELS) tb/pyr_tile_tb.sv \
	  > $(BENCH_DIR)/bad/$*/build.log 2>&1 || (tail -20 $(BENCH_DIR)/bad/$*/build.log; false)
	@$(BENCH_DIR)/bad/$*/obj/V$(TILE_BENCH_TOP) +test=late_reads +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/bad/$*/run.log 2>&1; \
	line=$$(grep -m1 '^BENCH FAIL late_reads: $(call tile_bad_check,$*): ' $(BENCH_DIR)/bad/$*/run.log); \
	if [ -n "$$line" ]; then echo "$$line"; echo "BAD-INPUT PASS $(call tile_bad_check,$*) failed on $*"; \
	else grep -h '^BENCH' $(BENCH_DIR)/bad/$*/run.log | head -2; \
	  echo "BAD-INPUT FAIL $(call tile_bad_check,$*) did not fail on $*"; exit 1; fi

bench-bad:
	@failed=0; for patch in $(bench_bad_patches) $(tile_bad_patches); do \
	  $(MAKE) -s --no-print-directory -f tb/bench.mk bench-bad-$$patch || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(bench_bad_patches) $(tile_bad_patches)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
