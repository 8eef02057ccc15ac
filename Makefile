BUILD := build
THREADS ?= 8
LEVELS := pyr_tile chancel_pyr
SIGNOFF ?= signoff

.DEFAULT_GOAL := synth

# build is a link to a cache folder here, and a plain folder in a clean checkout
$(shell if [ -L $(BUILD) ] && [ ! -d $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; \
  elif [ ! -e $(BUILD) ]; then mkdir $(BUILD); fi)

-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include tb/input.mk
-include tb/probe.mk
-include model/murphi/model.mk

.PHONY: model-test synth lanes eq eq-synth eq-place signoff-lock-design-bench early ci signoff \
        $(addprefix early-,$(LEVELS)) $(addprefix signoff-,$(LEVELS)) FORCE

FORCE:

# content hashes
# A stage depends on a stamp that is rewritten only when the content of its inputs
# changes, so that new dates alone (a fresh clone, a checkout) rerun nothing.
# $(call content_stamp,FILES,WORDS)
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# sources of each level
TILE_RTL := rtl/pyr_pkg.sv rtl/lib/pyr_icg.sv $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL := rtl/pyr_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) rtl/tile/pyr_tile.sv \
  $(sort $(wildcard rtl/top/*.sv))

# synthesis
# $(call synth_level,LEVEL,RTL,RESETS,BLACKBOXES)
define synth_level
$(BUILD)/$1/synth/inputs.sha: FORCE
	$$(call content_stamp,$2 constraints/$1.func.sdc $(SYNTH_TOOL_FILES),$(SYNTH_VERSION) $(SLOW_LIBS) $3 $4)

$(BUILD)/$1/synth/$1.v $(BUILD)/$1/synth/$1.sdc &: $(BUILD)/$1/synth/inputs.sha
	@echo "synthesis $1"
	@rm -rf $(BUILD)/$1/synth/hints
	@printf '%s\n' $2 > $(BUILD)/$1/synth/files.txt
	@$$(call synth_netlist,$1,$(BUILD)/$1/synth,constraints/$1.func.sdc,$(BUILD)/$1/synth/files.txt,$3,$4)
	@cp constraints/$1.func.sdc $(BUILD)/$1/synth/$1.sdc
	@grep -h "FLOW-040\|scan_en as test enable" $(BUILD)/$1/synth/synth.log
endef

$(eval $(call synth_level,pyr_tile,$(TILE_RTL),rst_n,))
$(eval $(call synth_level,chancel_pyr,$(TOP_RTL),rst_n ring_rst_n,pyr_tile))

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/$(level).v $(BUILD)/$(level)/synth/$(level).sdc)

# tile size at each lane count, from a copy of the package
LANE_COUNTS := 1 2 3

define synth_lanes
$(BUILD)/lanes/$1/inputs.sha: FORCE
	$$(call content_stamp,$(TILE_RTL) constraints/pyr_tile.func.sdc $(SYNTH_TOOL_FILES),$(SYNTH_VERSION) $(SLOW_LIBS) lanes $1)

$(BUILD)/lanes/$1/pyr_tile.v: $(BUILD)/lanes/$1/inputs.sha
	@echo "synthesis pyr_tile with $1 lanes"
	@rm -rf $(BUILD)/lanes/$1/hints
	@sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $1;/' rtl/pyr_pkg.sv > $(BUILD)/lanes/$1/pyr_pkg.sv
	@grep -q 'localparam int LANES = $1;' $(BUILD)/lanes/$1/pyr_pkg.sv
	@printf '%s\n' $(BUILD)/lanes/$1/pyr_pkg.sv $(filter-out rtl/pyr_pkg.sv,$(TILE_RTL)) > $(BUILD)/lanes/$1/files.txt
	@$$(call synth_netlist,pyr_tile,$(BUILD)/lanes/$1,constraints/pyr_tile.func.sdc,$(BUILD)/lanes/$1/files.txt,rst_n,)
endef

$(foreach count,$(LANE_COUNTS),$(eval $(call synth_lanes,$(count))))

$(BUILD)/lanes/summary.txt: $(foreach count,$(LANE_COUNTS),$(BUILD)/lanes/$(count)/pyr_tile.v)
	@{ printf 'lanes cells flops area_um2 slvt_pct\n'; \
	  for count in $(LANE_COUNTS); do \
	    dir=$(BUILD)/lanes/$$count; \
	    cells=$$(awk '$$1 == "cells" {print $$2}' $$dir/results.txt); \
	    flops=$$(awk '$$1 == "registers" {print $$2}' $$dir/results.txt); \
	    area=$$(awk '$$1 == "area" {print $$2}' $$dir/results.txt); \
	    slvt=$$(awk '$$3 ~ /_ASAP7_75t_/ {all += $$1} $$3 ~ /_ASAP7_75t_SL$$/ {slvt += $$1} \
	      END {printf "%.1f", 100 * slvt / all}' $$dir/cells.txt); \
	    printf '%s %s %s %s %s\n' $$count $$cells $$flops $$area $$slvt; \
	  done; } > $@
	@cat $@

lanes: $(BUILD)/lanes/summary.txt

# equivalence of the tile's netlists with its RTL
EQ_PLACE_STAGE ?= place

$(BUILD)/pyr_tile/eq/synth/inputs.sha: $(BUILD)/pyr_tile/synth/pyr_tile.v FORCE
	$(call content_stamp,$(TILE_RTL) $(BUILD)/pyr_tile/synth/pyr_tile.v $(EQUIV_TOOL_FILES),$(EQUIV_VERSION) $(SLOW_LIBS))

$(BUILD)/pyr_tile/eq/synth/passed: $(BUILD)/pyr_tile/eq/synth/inputs.sha
	@echo "equivalence of the synthesized tile with its RTL"
	@rm -f $@
	@$(call equiv_check,pyr_tile,$(BUILD)/pyr_tile/eq/synth/run,$(BUILD)/pyr_tile/synth/files.txt,$(BUILD)/pyr_tile/synth/pyr_tile.v,$(BUILD)/pyr_tile/synth/hints)
	@touch $@

# the layout database is written out as a netlist without its physical-only cells
$(BUILD)/pyr_tile/eq/$(EQ_PLACE_STAGE).v: $(BUILD)/pyr_tile/$(EQ_PLACE_STAGE).odb
	@mkdir -p $(@D)
	@printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $< $@ > $(@D)/write_netlist.tcl
	@$(PNR) $(PNR_FLAGS) -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; exit 1; }

$(BUILD)/pyr_tile/eq/$(EQ_PLACE_STAGE)/inputs.sha: $(BUILD)/pyr_tile/eq/$(EQ_PLACE_STAGE).v FORCE
	$(call content_stamp,$(TILE_RTL) $(BUILD)/pyr_tile/eq/$(EQ_PLACE_STAGE).v $(EQUIV_TOOL_FILES),$(EQUIV_VERSION) $(SLOW_LIBS))

$(BUILD)/pyr_tile/eq/$(EQ_PLACE_STAGE)/passed: $(BUILD)/pyr_tile/eq/$(EQ_PLACE_STAGE)/inputs.sha
	@echo "equivalence of the tile after its $(EQ_PLACE_STAGE) stage with its RTL"
	@rm -f $@
	@$(call equiv_check,pyr_tile,$(BUILD)/pyr_tile/eq/$(EQ_PLACE_STAGE)/run,$(BUILD)/pyr_tile/synth/files.txt,$(BUILD)/pyr_tile/eq/$(EQ_PLACE_STAGE).v,$(BUILD)/pyr_tile/synth/hints)
	@touch $@

eq-synth: $(BUILD)/pyr_tile/eq/synth/passed
eq-place: $(BUILD)/pyr_tile/eq/$(EQ_PLACE_STAGE)/passed
eq: eq-synth eq-place

# sign-off of the sources: lock, design, bench and coverage, and mutants once the bench passes
SIGNOFF_SOURCE_CHECKS ?= lock,design,bench,coverage,mutants

$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml --only $(SIGNOFF_SOURCE_CHECKS)

signoff-lock-design-bench: $(addprefix signoff-,$(LEVELS))

# constraints and taps of each level, on its placed DEF or else its synthesized netlist
EARLY_pyr_tile ?= $(BUILD)/pyr_tile/place.def
EARLY_chancel_pyr ?= $(BUILD)/chancel_pyr/synth/chancel_pyr.v

# the top is judged against views of the placed tile, since CI does not route the tile
TILE_PLACE_VIEWS := $(BUILD)/pyr_tile/views-place
EARLY_DEPS_chancel_pyr ?= $(TILE_PLACE_VIEWS)/pyr_tile.lef
EARLY_FLAGS_chancel_pyr ?= -D tile_views=$(TILE_PLACE_VIEWS)

$(BUILD)/pyr_tile/stamps/views-place.sha: $(BUILD)/pyr_tile/place.odb FORCE
	$(call content_stamp,$(call flow_inputs,pyr_tile,views) $(BUILD)/pyr_tile/place.odb,$(FLOW_CORNERS))

$(TILE_PLACE_VIEWS)/pyr_tile.lef: $(BUILD)/pyr_tile/stamps/views-place.sha
	$(call flow_views,pyr_tile,place)

$(addprefix early-,$(LEVELS)): early-%:
	$(MAKE) $(EARLY_$*) $(EARLY_DEPS_$*)
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_$*) $(EARLY_FLAGS_$*)

early: $(addprefix early-,$(LEVELS))

# continuous integration: every step runs, and any failure fails the whole
# The source checks of both levels run beside the layout steps, since they take longest.
CI_BACKGROUND := signoff-pyr_tile signoff-chancel_pyr
CI_STEPS := model-test bench-run_ahead bench-input bench-input-bad synth pyr_tile-place eq-place early-pyr_tile early-chancel_pyr pyr_tile-check \
  check-floorplan-test

# the reference model's own tests, and every case against the model
model-test:
	python3 -m unittest model.test_model
	python3 model/run_model.py

ci:
	@mkdir -p $(BUILD)/ci
	@for step in $(CI_BACKGROUND); do \
	  { $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; \
	    echo $$? > $(BUILD)/ci/$$step.status; } & \
	done; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	wait; \
	for step in $(CI_BACKGROUND); do \
	  echo "== $$step"; cat $(BUILD)/ci/$$step.log; \
	  if [ "$$(cat $(BUILD)/ci/$$step.status)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# every level from a clean checkout through sign-off, with the project's own checks, outside CI
# Each step runs even when an earlier one failed, so that one run lists every miss; the times and
# verdicts go to build/signoff-steps.txt.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := synth eq-synth handoff eq-place-eco model sim4 bench-run_ahead bench-input bench-input-bad probe probe-bad checks checks-bad \
  signoff-whole-pyr_tile signoff-whole-chancel_pyr
SIGNOFF_CHECKS_DIR := $(abspath $(BUILD))/checks
SIGNOFF_BENCH_DIR := $(abspath $(BUILD))/bench

.PHONY: eq-place-eco sim4 checks checks-bad $(addprefix signoff-whole-,$(LEVELS))

eq-place-eco:
	$(MAKE) eq-place EQ_PLACE_STAGE=eco

# the design's bench, and the tile bench on the tile's RTL and netlists, in the four-state simulator
sim4:
	$(MAKE) -k -f tools/sim.mk sim4 sim4-tile sim4-tile-gates BENCH_DIR=$(SIGNOFF_BENCH_DIR) BUILD=$(BUILD)

checks checks-bad:
	$(MAKE) -f tools/checks.mk $@ CHECKS_DIR=$(SIGNOFF_CHECKS_DIR) CHECKS_BUILD=$(BUILD)

$(addprefix signoff-whole-,$(LEVELS)): signoff-whole-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS)

signoff:
	@mkdir -p $(BUILD)/signoff-steps
	@steps=$(BUILD)/signoff-steps.txt; \
	printf '%-26s %8s  %s\n' step seconds result > $$steps; \
	passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  { $(MAKE) --no-print-directory $$step 2>&1; echo $$? > $(BUILD)/signoff-steps/$$step.status; } \
	    | tee $(BUILD)/signoff-steps/$$step.log; \
	  if [ "$$(cat $(BUILD)/signoff-steps/$$step.status)" = 0 ]; then result=passed; passed=$$((passed + 1)); \
	  else result=failed; failed=$$((failed + 1)); fi; \
	  verdict=$$(grep -h '^SIGNOFF [A-Z]*' $(BUILD)/signoff-steps/$$step.log | tail -1); \
	  printf '%-26s %8d  %s\n' $$step $$(( $$(date +%s) - start )) "$$result$${verdict:+, $$verdict}" >> $$steps; \
	done; \
	cat $$steps; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# power and cell record of a built release, from sign-off's power tables and the layout's DEFs
# The run must be named on the command line, since the record states where its figures come from.
POWER_BUILD ?= $(BUILD)
POWER_SIGNOFF ?= $(POWER_BUILD)/signoff
POWER_LEFS ?= $(FLOW_LEFS) $(POWER_BUILD)/pyr_tile/final/pyr_tile.lef
POWER_RECORD ?= $(BUILD)/power-record.rst
POWER_RELEASE ?=
POWER_RUN ?=

.PHONY: power-record

power-record:
	@test -n "$(POWER_RELEASE)" -a -n "$(POWER_RUN)" || \
	  { echo "power-record: give POWER_RELEASE and POWER_RUN, the run the build comes from"; exit 1; }
	python3 scripts/power_record.py --build $(POWER_BUILD) --signoff $(POWER_SIGNOFF) --lef $(POWER_LEFS) \
	  --release "$(POWER_RELEASE)" --run "$(POWER_RUN)" --output $(POWER_RECORD)
