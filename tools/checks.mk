# the project's own checks: make checks, and make checks-bad for their bad inputs

POPPY ?= poppy
PNR ?= laypnr
PNR_FLAGS ?= -no_init -no_splash
PYTHON ?= python3
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

CHECKS_DIR ?= /var/cache/chancel-pyr/checks
CHECKS_THREADS ?= 4
CHECKS_BUILD ?= build

# netlists and layouts of each level, the latest that exists unless given
checks_latest = $(firstword $(wildcard $(addprefix $(CHECKS_BUILD)/$1/,$2)) $(CHECKS_BUILD)/$1/$3)
TILE_NETLIST ?= $(CHECKS_BUILD)/pyr_tile/synth/pyr_tile.v
TOP_NETLIST ?= $(CHECKS_BUILD)/chancel_pyr/synth/chancel_pyr.v
TILE_LAYOUT ?= $(call checks_latest,pyr_tile,final.def route.def place.def,synth/pyr_tile.v)
TOP_LAYOUT ?= $(call checks_latest,chancel_pyr,final.def route.def place.def,synth/chancel_pyr.v)

CHECKS_RTL := rtl/pyr_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
CHECKS_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v
CHECKS_BANK_MODEL := tb/models/fakeram_256x128.sv

.PHONY: checks checks-bad checks-reset-x checks-reset-x-bad checks-slvt checks-slvt-bad

# the kit models only RVT cells, so the other flavours are written beside them
$(CHECKS_CELLS): scripts/checks/cell_models.py
	@$(PYTHON) scripts/checks/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

# four-state reset simulation
RESET_X_FLAGS := --timescale 1ns/1ps --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
  --top reset_x_tb
RESET_X_SEEDS ?= 1 2 3

# $(call reset_x_run,NAME,FLAGS,SOURCES)
define reset_x_run
	@mkdir -p $(CHECKS_DIR)/reset_x
	@$(POPPY) sim $(RESET_X_FLAGS) $2 $3 scripts/checks/reset_x_tb.sv > $(CHECKS_DIR)/reset_x/$1.log 2>&1; \
	status=$$?; line=$$(grep -h '^RESET-X' $(CHECKS_DIR)/reset_x/$1.log | tail -1); \
	printf '%-22s %s\n' $1 "$${line:-RESET-X FAIL no verdict, see $(CHECKS_DIR)/reset_x/$1.log}"; \
	test $$status -eq 0 && echo "$$line" | grep -q '^RESET-X PASS'
endef

RESET_X_RUNS := rtl-x $(addprefix rtl-random-,$(RESET_X_SEEDS)) netlist-x \
  $(addprefix netlist-random-,$(RESET_X_SEEDS))

.PHONY: $(addprefix reset-x-,$(RESET_X_RUNS))

reset-x-rtl-x:
	$(call reset_x_run,rtl-x,--seed 1,$(CHECKS_RTL) $(sort $(wildcard tb/models/*.sv)))

$(addprefix reset-x-rtl-random-,$(RESET_X_SEEDS)): reset-x-rtl-random-%:
	$(call reset_x_run,rtl-random-$*,--seed $* --two-state=random:$* --two-state-module chancel_pyr,$(CHECKS_RTL) $(sort $(wildcard tb/models/*.sv)))

reset-x-netlist-x: $(CHECKS_CELLS)
	$(call reset_x_run,netlist-x,--seed 1 -nospecify,$(TOP_NETLIST) $(TILE_NETLIST) $(CHECKS_CELLS) $(CHECKS_BANK_MODEL))

$(addprefix reset-x-netlist-random-,$(RESET_X_SEEDS)): reset-x-netlist-random-%: $(CHECKS_CELLS)
	$(call reset_x_run,netlist-random-$*,--seed $* -initreg random:$* -nospecify,$(TOP_NETLIST) $(TILE_NETLIST) $(CHECKS_CELLS) $(CHECKS_BANK_MODEL))

checks-reset-x:
	@failed=0; for run in $(RESET_X_RUNS); do \
	  $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x-$$run || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "RESET-X PASS $(words $(RESET_X_RUNS)) runs, 0 with an unknown control output"; \
	else echo "RESET-X FAIL $$failed of $(words $(RESET_X_RUNS)) runs"; exit 1; fi

# the bad input: the RTL with the ring output register's reset taken out
checks-reset-x-bad:
	@rm -rf $(CHECKS_DIR)/reset_x_bad && mkdir -p $(CHECKS_DIR)/reset_x_bad
	@cp -r rtl $(CHECKS_DIR)/reset_x_bad/
	@patch -s -d $(CHECKS_DIR)/reset_x_bad -p1 < tests/checks/reset_x_ring_out_valid.patch
	@$(POPPY) sim $(RESET_X_FLAGS) --seed 1 \
	  $(subst rtl/,$(CHECKS_DIR)/reset_x_bad/rtl/,$(CHECKS_RTL)) $(sort $(wildcard tb/models/*.sv)) \
	  scripts/checks/reset_x_tb.sv > $(CHECKS_DIR)/reset_x_bad/run.log 2>&1; \
	status=$$?; grep -h '^reset-x: \|^RESET-X' $(CHECKS_DIR)/reset_x_bad/run.log | head -3; \
	grep -h '^RESET-X' $(CHECKS_DIR)/reset_x_bad/run.log; \
	if [ $$status -ne 0 ] && grep -q '^RESET-X FAIL' $(CHECKS_DIR)/reset_x_bad/run.log; then \
	  echo "BAD-INPUT PASS reset-x failed on the RTL without the ring output reset"; \
	else echo "BAD-INPUT FAIL reset-x passed the RTL without the ring output reset"; exit 1; fi

# share of SLVT cells
checks-slvt:
	@$(PYTHON) scripts/checks/slvt_share.py --top $(TOP_LAYOUT) --tile $(TILE_LAYOUT)

checks-slvt-bad:
	@if $(PYTHON) scripts/checks/slvt_share.py --top tests/checks/slvt_heavy.v --top-module slvt_heavy; then \
	  echo "BAD-INPUT FAIL the SLVT share passed a netlist of 40% SLVT cells"; exit 1; \
	else echo "BAD-INPUT PASS the SLVT share failed a netlist of 40% SLVT cells"; fi

# scan shift simulation on netlists written from the layout databases
checks_db = $(firstword $(wildcard $(addprefix $(CHECKS_BUILD)/$1/,final.odb route.odb place.odb)))
TILE_DB ?= $(call checks_db,pyr_tile)
TOP_DB ?= $(call checks_db,chancel_pyr)
TILE_SCAN_NETLIST ?= $(CHECKS_DIR)/netlists/pyr_tile.v
TOP_SCAN_NETLIST ?= $(CHECKS_DIR)/netlists/chancel_pyr.v
KIT_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef

.PHONY: checks-scan checks-scan-bad checks-scan-pyr_tile checks-scan-chancel_pyr

$(CHECKS_DIR)/netlists/pyr_tile.v: $(TILE_DB)
$(CHECKS_DIR)/netlists/chancel_pyr.v: $(TOP_DB)
$(CHECKS_DIR)/netlists/%.v:
	@test -n "$<" || { echo "SCAN-SHIFT FAIL no layout database of $*"; exit 1; }
	@mkdir -p $(@D)
	@printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $< $@ > $(@D)/$*.tcl
	@$(PNR) $(PNR_FLAGS) -exit $(@D)/$*.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

# $(call scan_run,NAME,TRACE_ARGS,NETLISTS)
# The tracer's verdict is kept and the simulation still runs, so a broken chain shows in both.
define scan_run
	@mkdir -p $(CHECKS_DIR)/scan/$1
	@$(PYTHON) scripts/checks/scan_chains.py $2 $(addprefix --lef ,$(KIT_LEFS)) \
	  --dut $(CHECKS_DIR)/scan/$1/scan_dut.svh --list $(CHECKS_DIR)/scan/$1/chains.txt \
	  > $(CHECKS_DIR)/scan/$1/trace.log 2>&1; \
	traced=$$?; cat $(CHECKS_DIR)/scan/$1/trace.log; \
	test -f $(CHECKS_DIR)/scan/$1/scan_dut.svh || exit 1; \
	$(POPPY) sim --timescale 1ns/1ps --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	  --seed 1 -nospecify -I $(CHECKS_DIR)/scan/$1 $3 $(CHECKS_CELLS) $(CHECKS_BANK_MODEL) \
	  scripts/checks/scan_shift_tb.sv --top scan_shift_tb > $(CHECKS_DIR)/scan/$1/shift.log 2>&1; \
	shifted=$$?; grep -h '^scan-shift\|^SCAN-SHIFT' $(CHECKS_DIR)/scan/$1/shift.log; \
	grep -q '^SCAN-SHIFT PASS' $(CHECKS_DIR)/scan/$1/shift.log || \
	  { grep -q '^SCAN-SHIFT' $(CHECKS_DIR)/scan/$1/shift.log || \
	    echo "SCAN-SHIFT FAIL no verdict, see $(CHECKS_DIR)/scan/$1/shift.log"; exit 1; }; \
	test $$traced -eq 0 && test $$shifted -eq 0
endef

checks-scan-pyr_tile: $(TILE_SCAN_NETLIST) $(CHECKS_CELLS)
	$(call scan_run,pyr_tile,--netlist $(TILE_SCAN_NETLIST) --module pyr_tile,$(TILE_SCAN_NETLIST))

checks-scan-chancel_pyr: $(TOP_SCAN_NETLIST) $(TILE_SCAN_NETLIST) $(CHECKS_CELLS)
	$(call scan_run,chancel_pyr,--netlist $(TOP_SCAN_NETLIST) --module chancel_pyr \
	  --block pyr_tile=$(TILE_SCAN_NETLIST),$(TOP_SCAN_NETLIST) $(TILE_SCAN_NETLIST))

checks-scan:
	@failed=0; for level in pyr_tile chancel_pyr; do \
	  $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-scan-$$level || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "SCAN PASS every chain of both levels shifts intact"; \
	else echo "SCAN FAIL $$failed of 2 levels"; exit 1; fi

# the bad input: the tile with one flop's scan input cut
checks-scan-bad: $(TILE_SCAN_NETLIST) $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_DIR)/scan_bad
	@$(PYTHON) tests/checks/cut_scan.py $(TILE_SCAN_NETLIST) $(CHECKS_DIR)/scan_bad/pyr_tile.v
	@if $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-scan-cut \
	    TILE_SCAN_NETLIST=$(CHECKS_DIR)/scan_bad/pyr_tile.v; then \
	  echo "BAD-INPUT FAIL the scan shift passed a tile with a cut chain"; exit 1; \
	else echo "BAD-INPUT PASS the scan shift failed a tile with a cut chain"; fi

.PHONY: checks-scan-cut
checks-scan-cut: $(CHECKS_CELLS)
	$(call scan_run,pyr_tile_cut,--netlist $(TILE_SCAN_NETLIST) --module pyr_tile,$(TILE_SCAN_NETLIST))

CHECKS := checks-reset-x checks-slvt checks-scan
CHECKS_BAD := checks-reset-x-bad checks-slvt-bad checks-scan-bad

# every check runs, and any failure fails the whole
checks:
	@failed=0; for check in $(CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(CHECKS)) - failed )) passed, $$failed failed"; test $$failed -eq 0

checks-bad:
	@failed=0; for check in $(CHECKS_BAD); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(CHECKS_BAD)) - failed )) passed, $$failed failed"; test $$failed -eq 0
