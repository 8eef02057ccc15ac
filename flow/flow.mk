# Layout of both levels from the floorplan to GDS and the hand-off views. PNR comes from tools/tools.mk.
# Each stage runs again only when the content of its inputs changes: a stamp of their hashes stands
# between it and the stage before, so new dates alone (a fresh clone) rerun nothing, and a stage
# that writes the same database again stops the rerun there.

FLOW_BUILD ?= build
FLOW_THREADS ?= $(or $(THREADS),8)
FLOW_LEVELS := pyr_tile chancel_pyr
FLOW_STAGES := floorplan pdn gplace place clock route eco ports
FLOW_CORNERS := SS TT FF
FLOW_HANDOFF_CORNERS := ss tt ff
FLOW_MODES := func shift
FLOW_KIT := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
FLOW_LIB := $(filter-out flow/lib/image.tcl flow/lib/arrivals.tcl,$(wildcard flow/lib/*.tcl))
OPENROAD ?= openroad
CONVERT ?= convert
PYTHON ?= python3
KLAYOUT ?= klayout

# the GDS merge reads the cells' LEF for the DEF's vias and takes their layouts from the kit
FLOW_LEFS := $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FLOW_KIT)/lef/fakeram_256x128.lef
FLOW_GDS := $(foreach vt,R L SL,$(FLOW_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

flow_env = FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS)

# stages that both levels run alike lie in flow/stages, the others in the level's folder
FLOW_SHARED := place route eco ports finish views
flow_script = $(if $(filter $2,$(FLOW_SHARED)),flow/stages/$2.tcl,flow/$1/$2.tcl)
flow_inputs = $(call flow_script,$1,$2) flow/$1/setup.tcl $(FLOW_LIB)

# $(call flow_run,LEVEL,STAGE)
define flow_run
	@mkdir -p $(FLOW_BUILD)/$1/logs
	@echo "layout $1 $2"
	@$(flow_env) FLOW_LEVEL=$1 $(PNR) $(PNR_FLAGS) -exit $(call flow_script,$1,$2) > $(FLOW_BUILD)/$1/logs/$2.log 2>&1 || \
	  { tail -n 40 $(FLOW_BUILD)/$1/logs/$2.log; echo "layout $1 $2 failed, see $(FLOW_BUILD)/$1/logs/$2.log"; exit 1; }
endef

# $(call flow_views,LEVEL,STAGE,FOLDER): a timing view of each corner in a session of its own
define flow_views
	@mkdir -p $(FLOW_BUILD)/$1/logs
	@for corner in $(FLOW_CORNERS); do \
	  echo "layout $1 views of $2, $$corner"; \
	  $(flow_env) FLOW_LEVEL=$1 FLOW_VIEW_STAGE=$2 FLOW_CORNER=$$corner $(PNR) $(PNR_FLAGS) \
	    -exit flow/stages/views.tcl > $(FLOW_BUILD)/$1/logs/views_$2_$$corner.log 2>&1 || \
	    { tail -n 40 $(FLOW_BUILD)/$1/logs/views_$2_$$corner.log; exit 1; }; \
	done
endef

# $(call flow_stage,LEVEL,STAGE,OUTPUT,INPUTS): the stage runs when its stamp changes
define flow_stage
$(FLOW_BUILD)/$1/stamps/$2.sha: $4 FORCE
	$$(call content_stamp,$(call flow_inputs,$1,$2) $4,$(FLOW_THREADS))

$(FLOW_BUILD)/$1/$3: $(FLOW_BUILD)/$1/stamps/$2.sha
	$$(call flow_run,$1,$2)
endef

FLOW_FLOORPLAN_INPUTS_pyr_tile := flow/pyr_tile/pins.tcl
FLOW_FLOORPLAN_INPUTS_chancel_pyr = $(FLOW_TILE_VIEWS)

# the top's stages time against the tile's views, which can change while its outline does not
FLOW_STAGE_INPUTS_pyr_tile :=
FLOW_STAGE_INPUTS_chancel_pyr = $(FLOW_TILE_VIEWS)

# each stage reads the database of the one before
define flow_level
$(call flow_stage,$1,floorplan,floorplan.odb,$(FLOW_BUILD)/$1/synth/$1.v $(FLOW_BUILD)/$1/synth/$1.sdc $(FLOW_FLOORPLAN_INPUTS_$1))
$(call flow_stage,$1,pdn,pdn.odb,$(FLOW_BUILD)/$1/floorplan.odb $(FLOW_STAGE_INPUTS_$1))
$(call flow_stage,$1,gplace,gplace.odb,$(FLOW_BUILD)/$1/pdn.odb $(FLOW_STAGE_INPUTS_$1))
$(call flow_stage,$1,place,place.odb,$(FLOW_BUILD)/$1/gplace.odb $(FLOW_STAGE_INPUTS_$1))
$(call flow_stage,$1,clock,clock.odb,$(FLOW_BUILD)/$1/place.odb $(FLOW_STAGE_INPUTS_$1))
$(call flow_stage,$1,route,route.odb,$(FLOW_BUILD)/$1/clock.odb $(FLOW_STAGE_INPUTS_$1))
$(call flow_stage,$1,eco,eco.odb,$(FLOW_BUILD)/$1/route.odb $(FLOW_STAGE_INPUTS_$1))
$(call flow_stage,$1,ports,ports.odb,$(FLOW_BUILD)/$1/eco.odb $(FLOW_STAGE_INPUTS_$1))
$(call flow_stage,$1,finish,final/$1.odb,$(FLOW_BUILD)/$1/ports.odb $(FLOW_STAGE_INPUTS_$1))

$(FLOW_BUILD)/$1/stamps/gds.sha: $(FLOW_BUILD)/$1/final/$1.odb $(FLOW_GDS_INPUTS_$1) FORCE
	$$(call content_stamp,flow/lib/gds.py $(FLOW_BUILD)/$1/final/$1.def $(FLOW_GDS_INPUTS_$1),$(FLOW_LEFS) $(FLOW_GDS))

$(FLOW_BUILD)/$1/final/$1.gds: $(FLOW_BUILD)/$1/stamps/gds.sha
	@echo "layout $1 gds"
	@$(KLAYOUT) -zz -r flow/lib/gds.py -rd tech_file=$(FLOW_KIT)/KLayout/asap7.lyt \
	  -rd def_file=$(FLOW_BUILD)/$1/final/$1.def -rd out=$$@ \
	  -rd lefs="$(FLOW_LEFS) $(FLOW_GDS_LEFS_$1)" -rd gds="$(FLOW_GDS) $(FLOW_GDS_$1)" \
	  -rd allow_empty='$(FLOW_GDS_EMPTY_$1)' > $(FLOW_BUILD)/$1/logs/gds.log 2>&1 || \
	  { tail -n 20 $(FLOW_BUILD)/$1/logs/gds.log; rm -f $$@; exit 1; }

# the level's abstract and a timing view of each corner, for the level above and the chip
$(FLOW_BUILD)/$1/stamps/views.sha: $(FLOW_BUILD)/$1/final/$1.odb $(FLOW_FLOORPLAN_INPUTS_$1) FORCE
	$$(call content_stamp,$(call flow_inputs,$1,views) $(wildcard flow/$1/abstract.tcl) $(FLOW_BUILD)/$1/final/$1.odb $(FLOW_BUILD)/$1/final/$1.spef $(FLOW_FLOORPLAN_INPUTS_$1),$(FLOW_CORNERS))

$(FLOW_VIEWS_$1) &: $(FLOW_BUILD)/$1/stamps/views.sha
	$$(call flow_views,$1,final)

$(FLOW_BUILD)/$1/%.png: flow/lib/image.tcl $(FLOW_BUILD)/$1/%.odb
	@echo "picture $1 $$*"
	@$(flow_env) FLOW_LEVEL=$1 FLOW_STAGE=$$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/lib/image.tcl \
	  > $(FLOW_BUILD)/$1/logs/image_$$*.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/$1/logs/image_$$*.log; exit 1; }
	@$(CONVERT) $(FLOW_BUILD)/$1/$$*_full.png -resize 1000x1000 -colors 64 $$@

$(foreach stage,$(FLOW_STAGES),$1-$(stage): $(FLOW_BUILD)/$1/$(stage).odb
)
$1-finish: $(FLOW_BUILD)/$1/final/$1.odb
$1-gds: $(FLOW_BUILD)/$1/final/$1.gds
$1-views: $(FLOW_VIEWS_$1)
$1-spef: $(foreach corner,$(FLOW_HANDOFF_CORNERS),$(FLOW_BUILD)/$1/final/$1_$(corner).spef)
$1-sdc: $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/$1/final/$1.$(mode).sdc \
  $(foreach corner,$(FLOW_HANDOFF_CORNERS),$(FLOW_BUILD)/$1/final/$1_$(corner).$(mode).sdc))
$1-handoff: $(FLOW_BUILD)/$1/final/MANIFEST

$1-check: $(FLOW_BUILD)/$1/place.odb
	$(PYTHON) scripts/check_floorplan.py --level $1 --setup flow/$1/setup.tcl \
	  --def $(FLOW_BUILD)/$1/place.def --build $(FLOW_BUILD)
endef

FLOW_VIEWS_pyr_tile := $(FLOW_BUILD)/pyr_tile/final/pyr_tile.lef \
  $(foreach corner,ss tt ff,$(FLOW_BUILD)/pyr_tile/final/pyr_tile_$(corner).lib)
FLOW_VIEWS_chancel_pyr := $(FLOW_BUILD)/chancel_pyr/final/chancel_pyr.lef \
  $(foreach corner,ss tt ff,$(FLOW_BUILD)/chancel_pyr/final/chancel_pyr_$(corner).lib)
FLOW_TILE_VIEWS := $(FLOW_VIEWS_pyr_tile)

# the top takes the tile's layout whole, and the banks, which have no layout, stay empty cells
FLOW_GDS_LEFS_chancel_pyr := $(FLOW_BUILD)/pyr_tile/final/pyr_tile.lef
FLOW_GDS_chancel_pyr := $(FLOW_BUILD)/pyr_tile/final/pyr_tile.gds
FLOW_GDS_INPUTS_chancel_pyr := $(FLOW_GDS_LEFS_chancel_pyr) $(FLOW_GDS_chancel_pyr)
FLOW_GDS_EMPTY_chancel_pyr := fakeram_256x128

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# each level's constraints of both modes beside its views
define flow_sdc
$(FLOW_BUILD)/$1/final/$1.$2.sdc: constraints/$1.$2.sdc $(FLOW_BUILD)/$1/final/$1.odb
	@cmp -s constraints/$1.$2.sdc $$@ || cp constraints/$1.$2.sdc $$@
endef
$(foreach level,$(FLOW_LEVELS),$(foreach mode,$(FLOW_MODES),$(eval $(call flow_sdc,$(level),$(mode)))))

# The chip cannot run sign-off's helper, which finds the clock arrival that the port budgets count
# from, so each corner's constraints carry that arrival as figures of the routed level. They are
# measured in OpenROAD, one mode and corner a session, and come again only when an input changes.
flow_upper = $(subst s,S,$(subst t,T,$(subst f,F,$1)))

# $(call flow_handoff_sdc,LEVEL,MODE,CORNER)
define flow_handoff_sdc
$(FLOW_BUILD)/$1/stamps/arrivals_$2_$3.sha: $(FLOW_BUILD)/$1/final/$1.odb $(FLOW_BUILD)/$1/final/$1_$3.spef \
  $(FLOW_FLOORPLAN_INPUTS_$1) FORCE
	$$(call content_stamp,flow/lib/arrivals.tcl flow/lib/kit.tcl flow/$1/setup.tcl constraints/$1.$2.sdc \
	  $(FLOW_BUILD)/$1/final/$1.v $(FLOW_BUILD)/$1/final/$1_$3.spef $(FLOW_FLOORPLAN_INPUTS_$1),$2 $3)

$(FLOW_BUILD)/$1/arrivals/$2_$3.tsv: $(FLOW_BUILD)/$1/stamps/arrivals_$2_$3.sha
	@mkdir -p $$(@D) $(FLOW_BUILD)/$1/logs
	@echo "layout $1 clock arrivals, $2 $3"
	@$(flow_env) FLOW_LEVEL=$1 FLOW_MODE=$2 FLOW_CORNER=$(call flow_upper,$3) FLOW_ARRIVALS=$$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/lib/arrivals.tcl > $(FLOW_BUILD)/$1/logs/arrivals_$2_$3.log 2>&1 || \
	  { tail -n 20 $(FLOW_BUILD)/$1/logs/arrivals_$2_$3.log; rm -f $$@; exit 1; }

$(FLOW_BUILD)/$1/final/$1_$3.$2.sdc: $(FLOW_BUILD)/$1/arrivals/$2_$3.tsv constraints/$1.$2.sdc flow/lib/handoff_sdc.py
	@$(PYTHON) flow/lib/handoff_sdc.py --sdc constraints/$1.$2.sdc --arrivals $$< --level $1 --corner $3 --out $$@
endef
$(foreach level,$(FLOW_LEVELS),$(foreach mode,$(FLOW_MODES),$(foreach corner,$(FLOW_HANDOFF_CORNERS), \
  $(eval $(call flow_handoff_sdc,$(level),$(mode),$(corner))))))

# The kit's extraction rules hold one RC corner, so each corner's SPEF is a copy of the finish
# stage's extraction, named as the chip's flow looks for it.
define flow_spef
$(FLOW_BUILD)/$1/final/$1_$2.spef: $(FLOW_BUILD)/$1/final/$1.odb
	@cmp -s $(FLOW_BUILD)/$1/final/$1.spef $$@ || cp $(FLOW_BUILD)/$1/final/$1.spef $$@
endef
$(foreach level,$(FLOW_LEVELS),$(foreach corner,$(FLOW_HANDOFF_CORNERS),$(eval $(call flow_spef,$(level),$(corner)))))

# what the chip takes of each level, and the make target that builds each file
flow_handoff = $(FLOW_BUILD)/$1/final/$1.gds:$1-gds \
  $(foreach file,$(FLOW_VIEWS_$1),$(file):$1-views) \
  $(FLOW_BUILD)/$1/final/$1.v:$1-finish \
  $(foreach corner,$(FLOW_HANDOFF_CORNERS),$(FLOW_BUILD)/$1/final/$1_$(corner).spef:$1-spef) \
  $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/$1/final/$1.$(mode).sdc:$1-sdc) \
  $(foreach corner,$(FLOW_HANDOFF_CORNERS),$(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/$1/final/$1_$(corner).$(mode).sdc:$1-sdc))

# the manifest is rewritten only when a line of it changes
define flow_manifest
$(FLOW_BUILD)/$1/final/MANIFEST: $(foreach item,$(call flow_handoff,$1),$(firstword $(subst :, ,$(item)))) \
  flow/lib/manifest.py flow/$1/handoff.txt FORCE
	@$(PYTHON) flow/lib/manifest.py --level $1 --notes flow/$1/handoff.txt --out $$@ $(call flow_handoff,$1)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_manifest,$(level))))

handoff: layout $(foreach level,$(FLOW_LEVELS),$(level)-handoff)

.PHONY: $(foreach level,$(FLOW_LEVELS),$(addprefix $(level)-,$(FLOW_STAGES) finish gds check spef sdc handoff)) \
        $(addsuffix -views,$(FLOW_LEVELS)) handoff layout layout-images layout-check check-floorplan-test

layout: $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/final/$(level).gds)

layout-check: $(foreach level,$(FLOW_LEVELS),$(level)-check)

layout-images: $(foreach level,$(FLOW_LEVELS),$(foreach stage,place route,$(FLOW_BUILD)/$(level)/$(stage).png))

check-floorplan-test:
	$(PYTHON) scripts/check_floorplan.py --self-test tests/cases/floorplan
