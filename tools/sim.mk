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

# the tile bench in the four-state simulator, on the RTL and on the tile's netlists; the gate
# runs take the kit's cell models in every flavour, written as the project's checks write them
SIM4_TILE_NETLISTS ?= $(BUILD)/pyr_tile/synth/pyr_tile.v $(BUILD)/pyr_tile/final/pyr_tile.v
SIM4_CELLS ?= $(SIM4_DIR)/cells/asap7_cells.v
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
BUILD ?= build
PYTHON ?= python3

.PHONY: sim4-tile sim4-tile-gates

$(SIM4_CELLS): scripts/checks/cell_models.py
	@mkdir -p $(dir $@)
	@$(PYTHON) scripts/checks/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $@ > /dev/null

# $(call sim4_tile_run,NAME,SOURCES)
define sim4_tile_run
	@mkdir -p $(SIM4_DIR)
	@start=$$(date +%s.%N); \
	$(POPPY) sim $(SIM4_FLAGS) $2 tb/pyr_tile_tb.sv --top $(TILE_BENCH_TOP) \
	  +test=late_reads $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $(SIM4_DIR)/$1.log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	last=$$(grep -v '^poppy: note\|^- ' $(SIM4_DIR)/$1.log | tail -1); \
	printf '%-14s %6.2f s  %s\n' $1 $$(echo "$$end - $$start" | bc) "$$last"; \
	grep -h '^FIGURE' $(SIM4_DIR)/$1.log || true; \
	test $$status -eq 0 && test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(SIM4_DIR)/$1.log
endef

sim4-tile:
	$(call sim4_tile_run,tile,$(TILE_BENCH_RTL) tb/models/asap7_icg.sv)

sim4-tile-gates: $(SIM4_CELLS)
	@failed=0; for netlist in $(SIM4_TILE_NETLISTS); do \
	  test -f $$netlist || { echo "tile-gates     no netlist $$netlist"; failed=$$((failed + 1)); continue; }; \
	  $(MAKE) -s -f tools/sim.mk sim4-tile-netlist SIM4_TILE_NETLIST=$$netlist \
	    SIM4_TILE_NAME=tile-$$(basename $$(dirname $$netlist)) || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(SIM4_TILE_NETLISTS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

sim4-tile-netlist: $(SIM4_CELLS)
	$(call sim4_tile_run,$(SIM4_TILE_NAME),$(SIM4_TILE_NETLIST) $(SIM4_CELLS))
