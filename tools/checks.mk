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
TILE_LAYOUT ?= $(call checks_latest,pyr_tile,final/pyr_tile.def route.def place.def,synth/pyr_tile.v)
TOP_LAYOUT ?= $(call checks_latest,chancel_pyr,final/chancel_pyr.def route.def place.def,synth/chancel_pyr.v)

# netlists written from the latest layout database, for the reset and scan simulations and flat timing
checks_db = $(firstword $(wildcard $(addprefix $(CHECKS_BUILD)/$1/,final/$1.odb route.odb clock.odb place.odb)))
TILE_DB ?= $(call checks_db,pyr_tile)
TOP_DB ?= $(call checks_db,chancel_pyr)
TILE_SCAN_NETLIST ?= $(CHECKS_DIR)/netlists/pyr_tile.v
TOP_SCAN_NETLIST ?= $(CHECKS_DIR)/netlists/chancel_pyr.v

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

RESET_X_RUNS := rtl-x $(addprefix rtl-random-,$(RESET_X_SEEDS)) routed-x \
  $(addprefix routed-random-,$(RESET_X_SEEDS))

.PHONY: $(addprefix reset-x-,$(RESET_X_RUNS))

reset-x-rtl-x:
	$(call reset_x_run,rtl-x,--seed 1,$(CHECKS_RTL) $(sort $(wildcard tb/models/*.sv)))

$(addprefix reset-x-rtl-random-,$(RESET_X_SEEDS)): reset-x-rtl-random-%:
	$(call reset_x_run,rtl-random-$*,--seed $* --two-state=random:$* --two-state-module chancel_pyr,$(CHECKS_RTL) $(sort $(wildcard tb/models/*.sv)))

reset-x-routed-x: $(CHECKS_CELLS) $(TOP_SCAN_NETLIST) $(TILE_SCAN_NETLIST)
	$(call reset_x_run,routed-x,--seed 1 -nospecify,$(TOP_SCAN_NETLIST) $(TILE_SCAN_NETLIST) $(CHECKS_CELLS) $(CHECKS_BANK_MODEL))

$(addprefix reset-x-routed-random-,$(RESET_X_SEEDS)): reset-x-routed-random-%: $(CHECKS_CELLS) $(TOP_SCAN_NETLIST) $(TILE_SCAN_NETLIST)
	$(call reset_x_run,routed-random-$*,--seed $* -initreg random:$* -nospecify,$(TOP_SCAN_NETLIST) $(TILE_SCAN_NETLIST) $(CHECKS_CELLS) $(CHECKS_BANK_MODEL))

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

# scan shift simulation
KIT_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef

.PHONY: checks-scan checks-scan-bad checks-scan-pyr_tile checks-scan-chancel_pyr

# Each derived file records the database it came from, so a change of database,
# or a database that has gone, rebuilds it rather than reusing an old one.
.PHONY: checks-force
checks-force:

# $(call checks_source,FILE,DATABASE)
define checks_source
	@mkdir -p $(dir $1)
	@echo "$2" > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; else mv -f $1.new $1; fi
endef

$(CHECKS_DIR)/%/pyr_tile.source: checks-force
	$(call checks_source,$@,$(TILE_DB))
$(CHECKS_DIR)/%/chancel_pyr.source: checks-force
	$(call checks_source,$@,$(TOP_DB))

$(CHECKS_DIR)/netlists/pyr_tile.v: $(TILE_DB) $(CHECKS_DIR)/netlists/pyr_tile.source
$(CHECKS_DIR)/netlists/chancel_pyr.v: $(TOP_DB) $(CHECKS_DIR)/netlists/chancel_pyr.source
$(CHECKS_DIR)/netlists/%.v:
	@rm -f $@
	@db=$$(cat $(@D)/$*.source); test -n "$$db" || { echo "FAIL no layout database of $*, so no netlist to check"; exit 1; }; \
	printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $$db $@ > $(@D)/$*.tcl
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

# flat timing of the top with twelve tile netlists, at the slow and fast corners
TIMING_PROGRAM ?= $(PNR)
TIMING_FLAGS ?= -no_init -no_splash -threads $(CHECKS_THREADS)
LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
checks_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$1_nldm_*.lib*))))) \
  $(LIB_DIR)/fakeram_256x128.lib
TIMING_TOP_NETLIST ?= $(TOP_SCAN_NETLIST)
TIMING_TILE_NETLIST ?= $(TILE_SCAN_NETLIST)

# Once the top has a clock tree, the port budgets count from the register that the top's own timing
# names, as the hand-off's arrivals give it at SS. In the flat session the helper would search the
# tiles' flops too, whose clocks come later, and count every port budget from a tile register.
TIMING_ARRIVALS ?= $(CHECKS_BUILD)/chancel_pyr/arrivals
TIMING_SDC ?= $(if $(filter ideal,$(TIMING_CLOCKS)),constraints/chancel_pyr.func.sdc,$(CHECKS_DIR)/timing/chancel_pyr.func.sdc)
TIMING_SHIFT_SDC ?= $(if $(filter ideal,$(TIMING_CLOCKS)),constraints/chancel_pyr.shift.sdc,$(CHECKS_DIR)/timing/chancel_pyr.shift.sdc)
$(CHECKS_DIR)/timing/chancel_pyr.%.sdc: constraints/chancel_pyr.%.sdc scripts/checks/flat_sdc.py checks-force
	@mkdir -p $(@D)
	@test -f $(TIMING_ARRIVALS)/$*_ss.tsv || { echo "FLAT-TIMING FAIL no arrivals of the routed top, $(TIMING_ARRIVALS)/$*_ss.tsv"; exit 1; }
	@$(PYTHON) scripts/checks/flat_sdc.py $< $(TIMING_ARRIVALS)/$*_ss.tsv -o $@

# extracted parasitics once routed, else placement estimates written from the databases
TOP_SPEF ?= $(wildcard $(CHECKS_BUILD)/chancel_pyr/final/chancel_pyr.spef)
TILE_SPEF ?= $(wildcard $(CHECKS_BUILD)/pyr_tile/final/pyr_tile.spef)
TIMING_PARASITICS := $(if $(and $(TOP_SPEF),$(TILE_SPEF)),extracted,placement estimates)
TIMING_TOP_SPEF := $(or $(TOP_SPEF),$(CHECKS_DIR)/spef/chancel_pyr.spef)
TIMING_TILE_SPEF := $(or $(TILE_SPEF),$(CHECKS_DIR)/spef/pyr_tile.spef)

# clocks are ideal until the top has a clock tree
TIMING_CLOCKS ?= $(if $(filter place.odb gplace.odb,$(notdir $(TOP_DB))),ideal,propagated)

.PHONY: checks-timing checks-timing-bad

$(CHECKS_DIR)/spef/pyr_tile.spef: $(TILE_DB) $(CHECKS_DIR)/spef/pyr_tile.source
$(CHECKS_DIR)/spef/chancel_pyr.spef: $(TOP_DB) $(CHECKS_DIR)/spef/chancel_pyr.source
$(CHECKS_DIR)/spef/%.spef:
	@rm -f $@
	@test -n "$$(cat $(@D)/$*.source)" || { echo "FAIL no layout database of $*, so no parasitics to estimate"; exit 1; }
	@CHECKS_DB=$$(cat $(@D)/$*.source) CHECKS_SPEF=$@ CHECKS_RC=$(PLATFORM_DIR)/setRC.tcl \
	  CHECKS_LIBS="$(call checks_libs,SS) $(wildcard $(CHECKS_BUILD)/pyr_tile/final/pyr_tile_ss.lib)" \
	  $(PNR) $(PNR_FLAGS) -exit scripts/checks/estimate_spef.tcl > $(@D)/$*.log 2>&1 || \
	  { tail -20 $(@D)/$*.log; exit 1; }

# $(call timing_run,LOG,ENVIRONMENT)
define timing_run
	@mkdir -p $(dir $1)
	@CHECKS_LIBS_SS="$(call checks_libs,SS)" CHECKS_LIBS_FF="$(call checks_libs,FF)" $2 \
	  $(TIMING_PROGRAM) $(TIMING_FLAGS) -exit scripts/checks/flat_timing.tcl > $1 2>&1; \
	grep -h '^flat-timing: .*\(worst\|spread\|clocks\|parasitics\|instances\|mode\)' $1 | grep -v '^flat-timing: row'; \
	verdict=$$(grep -h '^FLAT-TIMING' $1 | tail -1); \
	echo "$${verdict:-FLAT-TIMING FAIL no verdict, see $1}"; \
	echo "$$verdict" | grep -q '^FLAT-TIMING PASS'
endef

TIMING_INPUTS = CHECKS_TOP_NETLIST=$(TIMING_TOP_NETLIST) CHECKS_TILE_NETLIST=$(TIMING_TILE_NETLIST) \
  CHECKS_TOP_SPEF=$(TIMING_TOP_SPEF) CHECKS_TILE_SPEF=$(TIMING_TILE_SPEF) \
  CHECKS_PARASITICS="$(TIMING_PARASITICS)" CHECKS_CLOCKS=$(TIMING_CLOCKS)

.PHONY: checks-timing-func checks-timing-shift
checks-timing-func: $(TIMING_TOP_NETLIST) $(TIMING_TILE_NETLIST) $(TIMING_TOP_SPEF) $(TIMING_TILE_SPEF) $(TIMING_SDC)
	$(call timing_run,$(CHECKS_DIR)/timing/flat.log,$(TIMING_INPUTS) CHECKS_MODE=func CHECKS_SDC=$(TIMING_SDC))
checks-timing-shift: $(TIMING_TOP_NETLIST) $(TIMING_TILE_NETLIST) $(TIMING_TOP_SPEF) $(TIMING_TILE_SPEF) $(TIMING_SHIFT_SDC)
	$(call timing_run,$(CHECKS_DIR)/timing/flat-shift.log,$(TIMING_INPUTS) CHECKS_MODE=shift CHECKS_SDC=$(TIMING_SHIFT_SDC))

# both modes run, and either failing fails the check
checks-timing:
	@failed=0; for mode in func shift; do \
	  $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-timing-$$mode || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

# per-tile tables of both modes for the run record, from a fresh run of the check
TIMING_TABLE ?= runs/flat-timing-tables.rst
.PHONY: checks-timing-table
checks-timing-table:
	@test -n "$(LAYOUT_COMMIT)" || { echo "FAIL give LAYOUT_COMMIT, the commit of the layouts timed"; exit 1; }
	-@$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-timing
	@checks=$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- scripts tools constraints tests || echo ' with changes'); \
	$(PYTHON) scripts/checks/flat_table.py --func $(CHECKS_DIR)/timing/flat.log \
	  --shift $(CHECKS_DIR)/timing/flat-shift.log --layouts $(LAYOUT_COMMIT) --checks "$$checks" -o $(TIMING_TABLE)

# one slow-corner path of the flat hierarchy, for comparing parasitics:
# make -f tools/checks.mk checks-path THROUGH=PIN [TOP_SPEF=FILE TILE_SPEF=FILE]
THROUGH ?= g_group[1].u_group.g_bank[1].u_bank.u_ram/wd_in[116]

.PHONY: checks-path
checks-path: $(TIMING_TOP_NETLIST) $(TIMING_TILE_NETLIST) $(TIMING_TOP_SPEF) $(TIMING_TILE_SPEF) $(TIMING_SDC)
	@mkdir -p $(CHECKS_DIR)/timing
	@CHECKS_LIBS_SS="$(call checks_libs,SS)" CHECKS_TOP_NETLIST=$(TIMING_TOP_NETLIST) \
	  CHECKS_TILE_NETLIST=$(TIMING_TILE_NETLIST) CHECKS_TOP_SPEF=$(TIMING_TOP_SPEF) \
	  CHECKS_TILE_SPEF=$(TIMING_TILE_SPEF) CHECKS_SDC=$(TIMING_SDC) CHECKS_THROUGH='$(THROUGH)' \
	  $(TIMING_PROGRAM) $(TIMING_FLAGS) -exit scripts/checks/report_path.tcl > $(CHECKS_DIR)/timing/path.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/timing/path.log; exit 1; }
	@sed -n '/^Startpoint/,/slack/p' $(CHECKS_DIR)/timing/path.log

# A small hierarchy of two tiles must pass, and fail with a slow clock branch
# into one tile or a slow broadcast path. A small scan hierarchy must pass in
# shift mode, and fail with its chain link between the tiles through delay cells.
TINY_TIMING = CHECKS_TOP_MODULE=$1 CHECKS_TILE_MODULE=tiny_tile CHECKS_TILE_STALL=stall_q \
  CHECKS_FACING_COPY=u_input.stall_copy CHECKS_FACING_GATES=u_top_gate \
  CHECKS_TILE_NETLIST=tests/checks/flat/tiny_tile.v CHECKS_TOP_NETLIST=tests/checks/flat/$1.v \
  CHECKS_SDC=tests/checks/flat/tiny.sdc CHECKS_CLOCKS=propagated
TINY_SHIFT_TIMING = CHECKS_MODE=shift CHECKS_TOP_MODULE=$1 CHECKS_TILE_MODULE=tiny_scan_tile \
  CHECKS_TILE_NETLIST=tests/checks/flat/tiny_scan_tile.v CHECKS_TOP_NETLIST=$2 \
  CHECKS_SDC=tests/checks/flat/tiny_shift.sdc CHECKS_CLOCKS=propagated

.PHONY: timing-tiny timing-tiny-skew timing-tiny-slow timing-tiny-shift timing-tiny-shift-slow
timing-tiny:
	$(call timing_run,$(CHECKS_DIR)/timing_bad/tiny_top.log,$(call TINY_TIMING,tiny_top))
timing-tiny-skew:
	$(call timing_run,$(CHECKS_DIR)/timing_bad/tiny_top_skew.log,$(call TINY_TIMING,tiny_top_skew))
timing-tiny-slow:
	$(call timing_run,$(CHECKS_DIR)/timing_bad/tiny_top_slow.log,$(call TINY_TIMING,tiny_top_slow))
timing-tiny-shift:
	$(call timing_run,$(CHECKS_DIR)/timing_bad/tiny_scan_top.log,$(call TINY_SHIFT_TIMING,tiny_scan_top,tests/checks/flat/tiny_scan_top.v))
timing-tiny-shift-slow:
	@mkdir -p $(CHECKS_DIR)/timing_bad
	@$(PYTHON) tests/checks/flat/slow_scan.py tests/checks/flat/tiny_scan_top.v $(CHECKS_DIR)/timing_bad/tiny_scan_top_slow.v --stages 120
	$(call timing_run,$(CHECKS_DIR)/timing_bad/tiny_scan_top_slow.log,$(call TINY_SHIFT_TIMING,tiny_scan_top_slow,$(CHECKS_DIR)/timing_bad/tiny_scan_top_slow.v))

checks-timing-bad:
	@$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) timing-tiny || \
	  { echo "BAD-INPUT FAIL flat timing failed the small hierarchy that meets timing"; exit 1; }
	@! $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) timing-tiny-skew || \
	  { echo "BAD-INPUT FAIL flat timing passed a tile clocked 12 buffers late"; exit 1; }
	@grep -q 'skew .* over the' $(CHECKS_DIR)/timing_bad/tiny_top_skew.log || \
	  { echo "BAD-INPUT FAIL flat timing did not see the skew of a tile clocked 12 buffers late"; exit 1; }
	@! $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) timing-tiny-slow || \
	  { echo "BAD-INPUT FAIL flat timing passed a broadcast path through 120 inverters"; exit 1; }
	@$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) timing-tiny-shift || \
	  { echo "BAD-INPUT FAIL flat timing failed the small scan hierarchy in shift mode"; exit 1; }
	@! $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) timing-tiny-shift-slow || \
	  { echo "BAD-INPUT FAIL flat timing passed a chain link through 120 delay cells in shift mode"; exit 1; }
	@grep -q 'scan_in max: slack' $(CHECKS_DIR)/timing_bad/tiny_scan_top_slow.log || \
	  { echo "BAD-INPUT FAIL flat timing did not name the slow chain crossing in shift mode"; exit 1; }
	@echo "BAD-INPUT PASS flat timing failed a late tile clock, a slow broadcast path and a slow chain crossing in shift mode, and passed both small hierarchies"

# the floorplan and scan check of each level's latest layout; the tile's line gives its starting
# utilization and the top's its widest channel, and any failed item fails the target
checks_def = $(firstword $(wildcard $(addprefix $(CHECKS_BUILD)/$1/,final/$1.def route.def clock.def place.def)))
TILE_DEF ?= $(call checks_def,pyr_tile)
TOP_DEF ?= $(call checks_def,chancel_pyr)
TILE_FLOORPLAN_DEF ?= $(CHECKS_BUILD)/pyr_tile/floorplan.def
TILE_SETUP ?= flow/pyr_tile/setup.tcl
FLOORPLAN_BUILD ?= $(CHECKS_BUILD)

# $(call floorplan_verdict,LOG,STATUS,NAME,PASS_TEXT,FAIL_TEXT)
define floorplan_verdict
	if [ $2 -eq 0 ] && grep -q '^pass scan chains$$' $1 && ! grep -q '^FAIL' $1; then \
	  echo "$3 PASS $4, every item of the floorplan and scan check passed"; \
	else grep -h -A3 '^FAIL' $1; grep -h -A3 '^Traceback' $1 | tail -4; \
	  echo "$3 FAIL $5, the floorplan and scan check exited with $2, see $1"; exit 1; fi
endef

comma := ,

.PHONY: checks-utilization checks-channels checks-floorplan-bad

checks-utilization:
	@mkdir -p $(CHECKS_DIR)/floorplan
	@test -n "$(TILE_DEF)" || { echo "UTILIZATION FAIL no placed DEF of pyr_tile"; exit 1; }
	@$(PYTHON) scripts/check_floorplan.py --level pyr_tile --setup $(TILE_SETUP) \
	  --def $(TILE_DEF) --start-def $(TILE_FLOORPLAN_DEF) --build $(FLOORPLAN_BUILD) \
	  > $(CHECKS_DIR)/floorplan/pyr_tile.log 2>&1; status=$$?; \
	share=$$(grep -m1 'of rows:' $(CHECKS_DIR)/floorplan/pyr_tile.log | sed 's/.*: //'); \
	$(call floorplan_verdict,$(CHECKS_DIR)/floorplan/pyr_tile.log,$$status,UTILIZATION,$${share:-unknown} of the tile's rows at the floorplan$(comma) 55% to 58.5% of the frozen outline,$${share:-unknown} of the tile's rows at the floorplan$(comma) 55% to 58.5% of the frozen outline)

checks-channels:
	@mkdir -p $(CHECKS_DIR)/floorplan
	@test -n "$(TOP_DEF)" || { echo "CHANNELS FAIL no placed DEF of chancel_pyr"; exit 1; }
	@$(PYTHON) scripts/check_floorplan.py --level chancel_pyr --setup flow/chancel_pyr/setup.tcl \
	  --def $(TOP_DEF) --build $(FLOORPLAN_BUILD) > $(CHECKS_DIR)/floorplan/chancel_pyr.log 2>&1; status=$$?; \
	widest=$$(grep -ho 'are [0-9.]* um apart' $(CHECKS_DIR)/floorplan/chancel_pyr.log | awk '$$2 > w {w = $$2} END {print w}'); \
	channels=$${widest:+widest channel between tiles $$widest um$(comma) limit 12 um}; \
	$(call floorplan_verdict,$(CHECKS_DIR)/floorplan/chancel_pyr.log,$$status,CHANNELS,every channel between tiles within 12 um,$${channels:-every channel between tiles within 12 um})

# the bad inputs: the top with one tile moved 3 um east, with a clk flop and a ring_clk flop trading
# scan inputs, and with in_data[0] on the north edge; the floorplan check's own small tile at 59.5%,
# above the band of the planned 58% and under the old ceiling of 62%, and with a chain cut from its
# scan_out, against the same tile clean
FLOORPLAN_CASES := tests/cases/floorplan

# $(call floorplan_bad_tile,CASE,WHAT)
define floorplan_bad_tile
	@if $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-utilization \
	    CHECKS_DIR=$(CHECKS_DIR)/floorplan_bad/$1 TILE_DEF=$(FLOORPLAN_CASES)/$1/tile.def \
	    TILE_FLOORPLAN_DEF=$(FLOORPLAN_CASES)/$1/tile.def TILE_SETUP=$(FLOORPLAN_CASES)/$1/setup.tcl; then \
	  echo "BAD-INPUT FAIL the tile's check passed $2"; exit 1; \
	else echo "BAD-INPUT PASS the tile's check failed $2"; fi
endef

# $(call floorplan_bad_top,DEF,WHAT)
define floorplan_bad_top
	@if $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-channels \
	    CHECKS_DIR=$(CHECKS_DIR)/floorplan_bad/$(basename $(notdir $1)) TOP_DEF=$1; then \
	  echo "BAD-INPUT FAIL the top's check passed $2"; exit 1; \
	else echo "BAD-INPUT PASS the top's check failed $2"; fi
endef

checks-floorplan-bad:
	@test -n "$(TOP_DEF)" || { echo "BAD-INPUT FAIL no placed DEF of chancel_pyr to break"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/floorplan_bad
	@$(PYTHON) tests/checks/move_tile.py $(TOP_DEF) $(CHECKS_DIR)/floorplan_bad/moved_tile.def
	$(call floorplan_bad_top,$(CHECKS_DIR)/floorplan_bad/moved_tile.def,a 15 um channel)
	@$(PYTHON) tests/checks/break_top.py $(TOP_DEF) $(CHECKS_DIR)/floorplan_bad/mixed_chain.def \
	  --swap-scan 'u_input\.\S+' 'u_ring\.\S+'
	$(call floorplan_bad_top,$(CHECKS_DIR)/floorplan_bad/mixed_chain.def,chains that mix clk and ring_clk flops)
	@$(PYTHON) tests/checks/break_top.py $(TOP_DEF) $(CHECKS_DIR)/floorplan_bad/pin_north.def --move-pin 'in_data[0]'
	$(call floorplan_bad_top,$(CHECKS_DIR)/floorplan_bad/pin_north.def,in_data[0] on the north edge)
	@$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-utilization \
	    CHECKS_DIR=$(CHECKS_DIR)/floorplan_bad/tile_clean TILE_DEF=$(FLOORPLAN_CASES)/tile_clean/tile.def \
	    TILE_FLOORPLAN_DEF=$(FLOORPLAN_CASES)/tile_clean/tile.def TILE_SETUP=$(FLOORPLAN_CASES)/tile_clean/setup.tcl || \
	  { echo "BAD-INPUT FAIL the tile's check failed its clean tile"; exit 1; }
	$(call floorplan_bad_tile,tile_over_band,a tile at 59.5%)
	$(call floorplan_bad_tile,tile_chain_open,a chain cut from its scan_out)

# the top's abstract against the notch of its DEF
TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TOP_LEF ?= $(CHECKS_BUILD)/chancel_pyr/final/chancel_pyr.lef

.PHONY: checks-lef-notch checks-lef-notch-bad

checks-lef-notch:
	@test -n "$(TOP_DEF)" || { echo "LEF-NOTCH FAIL no DEF of chancel_pyr to take the notch from"; exit 1; }
	@$(PYTHON) scripts/checks/lef_notch.py --lef $(TOP_LEF) --def $(TOP_DEF) --tech $(TECH_LEF)

# the bad input: an excerpt of the abstract as it was written before the notch was cut
checks-lef-notch-bad:
	@mkdir -p $(CHECKS_DIR)/lef_notch_bad
	@if $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-lef-notch \
	    TOP_LEF=tests/checks/chancel_pyr_bloated.lef > $(CHECKS_DIR)/lef_notch_bad/run.log 2>&1; then \
	  tail -1 $(CHECKS_DIR)/lef_notch_bad/run.log; \
	  echo "BAD-INPUT FAIL the notch check passed the bloated abstract"; exit 1; \
	fi; \
	grep -h '^LEF-NOTCH' $(CHECKS_DIR)/lef_notch_bad/run.log; \
	if grep -q '^LEF-NOTCH FAIL .* in the notch below M8' $(CHECKS_DIR)/lef_notch_bad/run.log; then \
	  echo "BAD-INPUT PASS the notch check failed the bloated abstract"; \
	else echo "BAD-INPUT FAIL the notch check failed the bloated abstract for another reason"; exit 1; fi

# hand-off constraints against the project's own: the worst setup and hold slack of every port of
# the routed level, read once with each, at every corner and mode
HANDOFF_PROGRAM ?= openroad
HANDOFF_BUILD ?= $(CHECKS_BUILD)
HANDOFF_SDC_DIR ?=
HANDOFF_TOLERANCE ?= 0.1
HANDOFF_CASES ?= $(foreach level,pyr_tile chancel_pyr,$(foreach mode,func shift,$(foreach corner,ss tt ff,$(level)-$(mode)-$(corner))))
handoff_upper = $(subst s,S,$(subst t,T,$(subst f,F,$1)))
HANDOFF_LEFS_pyr_tile := $(TECH_LEF) $(KIT_LEFS)
HANDOFF_LEFS_chancel_pyr := $(TECH_LEF) $(KIT_LEFS) $(HANDOFF_BUILD)/pyr_tile/final/pyr_tile.lef
handoff_libs = $(call checks_libs,$(call handoff_upper,$2)) \
  $(if $(filter chancel_pyr,$1),$(HANDOFF_BUILD)/pyr_tile/final/pyr_tile_$2.lib)

# four cases at once, each with its two sessions, one thread each: the helper's search is serial
HANDOFF_JOBS ?= 4
HANDOFF_THREADS ?= 1

# $(call handoff_session,LEVEL,CORNER,SDC,HELPER,TABLE)
handoff_session = CHECKS_LEVEL=$1 CHECKS_LEFS="$(HANDOFF_LEFS_$1)" CHECKS_LIBS="$(call handoff_libs,$1,$2)" \
  CHECKS_NETLIST=$(HANDOFF_BUILD)/$1/final/$1.v CHECKS_SPEF=$(HANDOFF_BUILD)/$1/final/$1_$2.spef \
  CHECKS_SDC=$3 CHECKS_HELPER=$4 CHECKS_OUT=$5 \
  $(HANDOFF_PROGRAM) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/checks/port_slack.tcl > $5.log 2>&1

# $(call handoff_case,CASE,LEVEL,MODE,CORNER): both sessions side by side, and a session that
# fails leaves no table, so that its case fails
define handoff_case
	@mkdir -p $(CHECKS_DIR)/handoff_sdc
	@rm -f $(CHECKS_DIR)/handoff_sdc/$1.handoff.tsv $(CHECKS_DIR)/handoff_sdc/$1.project.tsv
	@test -f $(or $(HANDOFF_SDC_DIR),$(HANDOFF_BUILD)/$2/final)/$2_$4.$3.sdc || \
	  { echo "handoff-sdc: no hand-off constraints $2_$4.$3.sdc"; exit 1; }
	@$(call handoff_session,$2,$4,$(or $(HANDOFF_SDC_DIR),$(HANDOFF_BUILD)/$2/final)/$2_$4.$3.sdc,0,$(CHECKS_DIR)/handoff_sdc/$1.handoff.tsv) & \
	$(call handoff_session,$2,$4,constraints/$2.$3.sdc,1,$(CHECKS_DIR)/handoff_sdc/$1.project.tsv); \
	wait; grep -h 'port-slack: FAIL' $(CHECKS_DIR)/handoff_sdc/$1.*.tsv.log || true
endef

.PHONY: checks-handoff-sdc checks-handoff-sdc-bad $(addprefix handoff-sdc-,$(HANDOFF_CASES))

$(addprefix handoff-sdc-,$(HANDOFF_CASES)): handoff-sdc-%:
	$(call handoff_case,$*,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)))

checks-handoff-sdc:
	@$(MAKE) -s --no-print-directory -j $(HANDOFF_JOBS) -f $(firstword $(MAKEFILE_LIST)) \
	  $(addprefix handoff-sdc-,$(HANDOFF_CASES)); \
	$(PYTHON) scripts/checks/handoff_sdc.py --dir $(CHECKS_DIR)/handoff_sdc --tolerance $(HANDOFF_TOLERANCE) \
	  $(HANDOFF_CASES) > $(CHECKS_DIR)/handoff_sdc/compare.log; \
	status=$$?; cat $(CHECKS_DIR)/handoff_sdc/compare.log; exit $$status

# the bad input: the tile's slow-corner functional constraints with one arrival figure 0.5 ps off
HANDOFF_BAD_CASE := pyr_tile-func-ss
checks-handoff-sdc-bad:
	@mkdir -p $(CHECKS_DIR)/handoff_sdc_bad
	@test -f $(HANDOFF_BUILD)/pyr_tile/final/pyr_tile_ss.func.sdc || \
	  { echo "BAD-INPUT FAIL no hand-off constraints of pyr_tile to alter"; exit 1; }
	@$(PYTHON) tests/checks/shift_arrival.py --by 0.5 $(HANDOFF_BUILD)/pyr_tile/final/pyr_tile_ss.func.sdc \
	  $(CHECKS_DIR)/handoff_sdc_bad/pyr_tile_ss.func.sdc
	@if $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-handoff-sdc \
	    HANDOFF_CASES=$(HANDOFF_BAD_CASE) HANDOFF_SDC_DIR=$(CHECKS_DIR)/handoff_sdc_bad \
	    CHECKS_DIR=$(CHECKS_DIR)/handoff_sdc_bad > $(CHECKS_DIR)/handoff_sdc_bad/run.log 2>&1; then \
	  tail -1 $(CHECKS_DIR)/handoff_sdc_bad/run.log; \
	  echo "BAD-INPUT FAIL the hand-off constraints check passed an arrival figure 0.5 ps off"; exit 1; \
	fi; \
	grep -h '^HANDOFF-SDC' $(CHECKS_DIR)/handoff_sdc_bad/run.log; \
	if grep -q '^HANDOFF-SDC FAIL .* ps apart' $(CHECKS_DIR)/handoff_sdc_bad/run.log; then \
	  echo "BAD-INPUT PASS the hand-off constraints check failed an arrival figure 0.5 ps off"; \
	else echo "BAD-INPUT FAIL the hand-off constraints check failed the altered figure for another reason"; exit 1; fi

CHECKS := checks-reset-x checks-slvt checks-scan checks-timing checks-utilization checks-channels \
  checks-lef-notch checks-handoff-sdc
CHECKS_BAD := checks-reset-x-bad checks-slvt-bad checks-scan-bad checks-timing-bad checks-floorplan-bad \
  checks-lef-notch-bad checks-handoff-sdc-bad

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
