# include from the repository root: make -f tb/probe.mk probe

PROBE_DIR ?= build/probe
PROBE_THREADS ?= 3
PROBE_PERIOD_NS ?= 0.943
VERILATOR ?= verilator

PROBE_RTL ?= rtl/pyr_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
             $(sort $(wildcard rtl/top/*.sv))
PROBE_MODELS ?= $(sort $(wildcard tb/models/*.sv))

.PHONY: probe probe-bad

# probe bench: the design's bench behind a sink that waits for out_valid
PROBE_TOP := chancel_pyr_probe_tb
PROBE_BENCH := tb/chancel_pyr_tb.sv tb/chancel_pyr_probe_tb.sv
PROBE_RUNS ?= identity tile_order
PROBE_BIN := $(PROBE_DIR)/good/obj/V$(PROBE_TOP)

# $(call probe_build,DIR,RTL)
define probe_build
	@mkdir -p $1
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(PROBE_TOP) -j $(PROBE_THREADS) --Mdir $1/obj $2 $(PROBE_MODELS) $(PROBE_BENCH) \
	  > $1/build.log 2>&1 || (tail -20 $1/build.log; false)
endef

$(PROBE_BIN): $(PROBE_RTL) $(PROBE_MODELS) $(PROBE_BENCH)
	$(call probe_build,$(PROBE_DIR)/good,$(PROBE_RTL))

probe: $(PROBE_BIN)
	@failed=0; for run in $(PROBE_RUNS); do \
	  $(PROBE_BIN) +test=$$run +ready_after_valid +period_ns=$(PROBE_PERIOD_NS) \
	    > $(PROBE_DIR)/good/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(PROBE_DIR)/good/$$run.log | tail -1); \
	  printf '%-12s %s\n' $$run "$$last"; \
	  [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(PROBE_DIR)/good/$$run.log || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(PROBE_RUNS)) - failed )) passed, $$failed failed"; test $$failed -eq 0

# the bad input: the output unit's move without its !out_valid term, so a beat waits for out_ready
probe-bad:
	@rm -rf $(PROBE_DIR)/bad && mkdir -p $(PROBE_DIR)/bad
	@cp -r rtl $(PROBE_DIR)/bad/
	@patch -s -d $(PROBE_DIR)/bad -p1 < tests/checks/output_move_ready.patch
	$(call probe_build,$(PROBE_DIR)/bad,$(subst rtl/,$(PROBE_DIR)/bad/rtl/,$(PROBE_RTL)))
	@$(PROBE_DIR)/bad/obj/V$(PROBE_TOP) +test=identity +ready_after_valid +period_ns=$(PROBE_PERIOD_NS) \
	  > $(PROBE_DIR)/bad/run.log 2>&1; \
	line=$$(grep -m1 '^BENCH FAIL identity: no beat moved' $(PROBE_DIR)/bad/run.log); \
	if [ -n "$$line" ]; then echo "$$line"; echo "BAD-INPUT PASS the probe bench hung on output_move_ready"; \
	else grep -h '^BENCH' $(PROBE_DIR)/bad/run.log | head -2; \
	  echo "BAD-INPUT FAIL the probe bench did not hang on output_move_ready"; exit 1; fi
