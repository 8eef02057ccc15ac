# Layout of both levels through placement. PNR comes from tools/tools.mk.

FLOW_BUILD ?= build
FLOW_THREADS ?= $(or $(THREADS),8)
FLOW_LEVELS := pyr_tile chancel_pyr
FLOW_STAGES := floorplan pdn gplace place
FLOW_CORNERS := SS TT FF
FLOW_LIB := $(filter-out flow/lib/image.tcl,$(wildcard flow/lib/*.tcl))
OPENROAD ?= openroad
CONVERT ?= convert
PYTHON ?= python3

flow_env = FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS)

# $(call flow_run,LEVEL,STAGE)
define flow_run
	@mkdir -p $(FLOW_BUILD)/$1/logs
	@echo "layout $1 $2"
	@$(flow_env) $(PNR) $(PNR_FLAGS) -exit flow/$1/$2.tcl > $(FLOW_BUILD)/$1/logs/$2.log 2>&1 || \
	  { tail -n 40 $(FLOW_BUILD)/$1/logs/$2.log; echo "layout $1 $2 failed, see $(FLOW_BUILD)/$1/logs/$2.log"; exit 1; }
endef

# each stage reads the database of the one before
define flow_level
$(FLOW_BUILD)/$1/floorplan.odb: flow/$1/floorplan.tcl flow/$1/setup.tcl $(FLOW_LIB) \
    $(FLOW_BUILD)/$1/synth/$1.v $(FLOW_BUILD)/$1/synth/$1.sdc
	$$(call flow_run,$1,floorplan)

$(FLOW_BUILD)/$1/pdn.odb: flow/$1/pdn.tcl $(FLOW_BUILD)/$1/floorplan.odb
	$$(call flow_run,$1,pdn)

$(FLOW_BUILD)/$1/gplace.odb: flow/$1/gplace.tcl $(FLOW_BUILD)/$1/pdn.odb
	$$(call flow_run,$1,gplace)

$(FLOW_BUILD)/$1/place.odb: flow/$1/place.tcl $(FLOW_BUILD)/$1/gplace.odb
	$$(call flow_run,$1,place)

$(FLOW_BUILD)/$1/place.png: flow/lib/image.tcl $(FLOW_BUILD)/$1/place.odb
	@echo "picture $1"
	@$(flow_env) FLOW_LEVEL=$1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/lib/image.tcl \
	  > $(FLOW_BUILD)/$1/logs/image.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/$1/logs/image.log; exit 1; }
	@$(CONVERT) $(FLOW_BUILD)/$1/place_full.png -resize 1000x1000 -colors 64 $$@

$(foreach stage,$(FLOW_STAGES),$1-$(stage): $(FLOW_BUILD)/$1/$(stage).odb
)

$1-check: $(FLOW_BUILD)/$1/place.odb
	$(PYTHON) scripts/check_floorplan.py --level $1 --setup flow/$1/setup.tcl \
	  --def $(FLOW_BUILD)/$1/place.def --build $(FLOW_BUILD)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# the tile's abstract and a timing view of each corner, for the top
$(FLOW_BUILD)/pyr_tile/views/pyr_tile.lef: flow/pyr_tile/views.tcl $(FLOW_BUILD)/pyr_tile/place.odb
	@mkdir -p $(FLOW_BUILD)/pyr_tile/logs
	@for corner in $(FLOW_CORNERS); do \
	  echo "layout pyr_tile views $$corner"; \
	  $(flow_env) FLOW_CORNER=$$corner $(PNR) $(PNR_FLAGS) -exit flow/pyr_tile/views.tcl \
	    > $(FLOW_BUILD)/pyr_tile/logs/views_$$corner.log 2>&1 || \
	    { tail -n 40 $(FLOW_BUILD)/pyr_tile/logs/views_$$corner.log; exit 1; }; \
	done

$(FLOW_BUILD)/chancel_pyr/floorplan.odb: $(FLOW_BUILD)/pyr_tile/views/pyr_tile.lef

.PHONY: $(foreach level,$(FLOW_LEVELS),$(addprefix $(level)-,$(FLOW_STAGES) check)) \
        layout layout-images layout-check check-floorplan-test

layout: $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/place.odb)

layout-check: $(foreach level,$(FLOW_LEVELS),$(level)-check)

layout-images: $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/place.png)

check-floorplan-test:
	$(PYTHON) scripts/check_floorplan.py --self-test tests/cases/floorplan
