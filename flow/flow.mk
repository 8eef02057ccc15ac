# Layout of both levels from the floorplan to GDS and the tile's views. PNR comes from tools/tools.mk.

FLOW_BUILD ?= build
FLOW_THREADS ?= $(or $(THREADS),8)
FLOW_LEVELS := pyr_tile chancel_pyr
FLOW_STAGES := floorplan pdn gplace place clock route eco
FLOW_CORNERS := SS TT FF
FLOW_KIT := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
FLOW_LIB := $(filter-out flow/lib/image.tcl flow/lib/views.tcl,$(wildcard flow/lib/*.tcl))
OPENROAD ?= openroad
CONVERT ?= convert
PYTHON ?= python3
KLAYOUT ?= klayout

# the GDS merge reads the cells' LEF for the DEF's vias and takes their layouts from the kit
FLOW_LEFS := $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FLOW_KIT)/lef/fakeram_256x128.lef
FLOW_GDS := $(foreach vt,R L SL,$(FLOW_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_TILE_FINAL := $(FLOW_BUILD)/pyr_tile/final
FLOW_TILE_VIEWS := $(FLOW_TILE_FINAL)/pyr_tile.lef $(foreach corner,ss tt ff,$(FLOW_TILE_FINAL)/pyr_tile_$(corner).lib)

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

$(FLOW_BUILD)/$1/clock.odb: flow/$1/clock.tcl $(FLOW_BUILD)/$1/place.odb
	$$(call flow_run,$1,clock)

$(FLOW_BUILD)/$1/route.odb: flow/$1/route.tcl $(FLOW_BUILD)/$1/clock.odb
	$$(call flow_run,$1,route)

$(FLOW_BUILD)/$1/eco.odb: flow/$1/eco.tcl $(FLOW_BUILD)/$1/route.odb
	$$(call flow_run,$1,eco)

$(FLOW_BUILD)/$1/final/$1.odb: flow/$1/finish.tcl $(FLOW_BUILD)/$1/eco.odb
	$$(call flow_run,$1,finish)

$(FLOW_BUILD)/$1/final/$1.gds: flow/lib/gds.py $(FLOW_BUILD)/$1/final/$1.odb
	@echo "layout $1 gds"
	@$(KLAYOUT) -zz -r flow/lib/gds.py -rd tech_file=$(FLOW_KIT)/KLayout/asap7.lyt \
	  -rd def_file=$(FLOW_BUILD)/$1/final/$1.def -rd out=$$@ \
	  -rd lefs="$(FLOW_LEFS) $(FLOW_GDS_LEFS_$1)" -rd gds="$(FLOW_GDS) $(FLOW_GDS_$1)" \
	  -rd allow_empty='$(FLOW_GDS_EMPTY_$1)' > $(FLOW_BUILD)/$1/logs/gds.log 2>&1 || \
	  { tail -n 20 $(FLOW_BUILD)/$1/logs/gds.log; rm -f $$@; exit 1; }

$(FLOW_BUILD)/$1/%.png: flow/lib/image.tcl $(FLOW_BUILD)/$1/%.odb
	@echo "picture $1 $$*"
	@$(flow_env) FLOW_LEVEL=$1 FLOW_STAGE=$$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/lib/image.tcl \
	  > $(FLOW_BUILD)/$1/logs/image_$$*.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/$1/logs/image_$$*.log; exit 1; }
	@$(CONVERT) $(FLOW_BUILD)/$1/$$*_full.png -resize 1000x1000 -colors 64 $$@

$(foreach stage,$(FLOW_STAGES),$1-$(stage): $(FLOW_BUILD)/$1/$(stage).odb
)
$1-finish: $(FLOW_BUILD)/$1/final/$1.odb
$1-gds: $(FLOW_BUILD)/$1/final/$1.gds

$1-check: $(FLOW_BUILD)/$1/place.odb
	$(PYTHON) scripts/check_floorplan.py --level $1 --setup flow/$1/setup.tcl \
	  --def $(FLOW_BUILD)/$1/place.def --build $(FLOW_BUILD)
endef

# the top takes the tile's layout whole, and the banks, which have no layout, stay empty cells
FLOW_GDS_LEFS_chancel_pyr := $(FLOW_TILE_FINAL)/pyr_tile.lef
FLOW_GDS_chancel_pyr := $(FLOW_TILE_FINAL)/pyr_tile.gds
FLOW_GDS_EMPTY_chancel_pyr := fakeram_256x128

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# the tile's abstract and a timing view of each corner, for the top
$(FLOW_TILE_VIEWS) &: flow/pyr_tile/views.tcl $(FLOW_TILE_FINAL)/pyr_tile.odb
	@for corner in $(FLOW_CORNERS); do \
	  echo "layout pyr_tile views $$corner"; \
	  $(flow_env) FLOW_CORNER=$$corner $(PNR) $(PNR_FLAGS) -exit flow/pyr_tile/views.tcl \
	    > $(FLOW_BUILD)/pyr_tile/logs/views_$$corner.log 2>&1 || \
	    { tail -n 40 $(FLOW_BUILD)/pyr_tile/logs/views_$$corner.log; exit 1; }; \
	done

$(FLOW_BUILD)/chancel_pyr/floorplan.odb: $(FLOW_TILE_VIEWS)
$(FLOW_BUILD)/chancel_pyr/final/chancel_pyr.gds: $(FLOW_TILE_FINAL)/pyr_tile.gds

pyr_tile-views: $(FLOW_TILE_VIEWS)

# the top's abstract and timing views, for the chip
FLOW_TOP_FINAL := $(FLOW_BUILD)/chancel_pyr/final
FLOW_TOP_VIEWS := $(FLOW_TOP_FINAL)/chancel_pyr.lef $(foreach corner,ss tt ff,$(FLOW_TOP_FINAL)/chancel_pyr_$(corner).lib)

$(FLOW_TOP_VIEWS) &: flow/chancel_pyr/views.tcl flow/lib/views.tcl $(FLOW_TOP_FINAL)/chancel_pyr.odb
	@for corner in $(FLOW_CORNERS); do \
	  echo "layout chancel_pyr views $$corner"; \
	  $(flow_env) FLOW_CORNER=$$corner $(PNR) $(PNR_FLAGS) -exit flow/chancel_pyr/views.tcl \
	    > $(FLOW_BUILD)/chancel_pyr/logs/views_$$corner.log 2>&1 || \
	    { tail -n 40 $(FLOW_BUILD)/chancel_pyr/logs/views_$$corner.log; exit 1; }; \
	done

chancel_pyr-views: $(FLOW_TOP_VIEWS)

# each level's constraints of both modes beside its views
FLOW_MODES := func shift
define flow_sdc
$(FLOW_BUILD)/$1/final/$1.$2.sdc: constraints/$1.$2.sdc $(FLOW_BUILD)/$1/final/$1.odb
	cp constraints/$1.$2.sdc $$@
endef
$(foreach level,$(FLOW_LEVELS),$(foreach mode,$(FLOW_MODES),$(eval $(call flow_sdc,$(level),$(mode)))))

# what the chip takes of each level: GDS, LEF, Liberty of each corner, netlist, SPEF and SDC
handoff: layout $(FLOW_TILE_VIEWS) $(FLOW_TOP_VIEWS) \
  $(foreach level,$(FLOW_LEVELS),$(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/$(level)/final/$(level).$(mode).sdc))

.PHONY: $(foreach level,$(FLOW_LEVELS),$(addprefix $(level)-,$(FLOW_STAGES) finish gds check)) \
        pyr_tile-views chancel_pyr-views handoff layout layout-images layout-check check-floorplan-test

layout: $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/final/$(level).gds)

layout-check: $(foreach level,$(FLOW_LEVELS),$(level)-check)

layout-images: $(foreach level,$(FLOW_LEVELS),$(foreach stage,place route,$(FLOW_BUILD)/$(level)/$(stage).png))

check-floorplan-test:
	$(PYTHON) scripts/check_floorplan.py --self-test tests/cases/floorplan
