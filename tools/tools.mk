# synthesis, layout, simulation and equivalence tools

SYNTH ?= gatesyn
PNR ?= laypnr
PNR_FLAGS ?= -no_init -no_splash
EQUIV ?= eqcheck

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# slow corner, one file of each cell group and flavour, LVT first
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))
BANK_LIB := $(LIB_DIR)/fakeram_256x128.lib

# versions, which count in the content hash of each stage
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
SYNTH_TOOL_FILES := tools/synth.tcl
EQUIV_TOOL_FILES := tools/equiv.sh tools/equiv.yaml

# $(call synth_netlist,TOP,OUT_DIR,SDC,FILE_LIST,RESETS,BLACKBOXES)
synth_netlist = LIBERTY_FILES="$(SLOW_LIBS)" BANK_LIBERTY="$(BANK_LIB)" \
  $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) "$(5)" $(6) > $(2)/synth.log 2>&1 \
  || { grep -h "ERROR" $(2)/synth.log | head -20; echo "synthesis of $(1) failed, see $(2)/synth.log"; exit 1; }

# $(call equiv_check,TOP,WORK_DIR,FILE_LIST,NETLIST,HINTS_DIR)
equiv_check = LIBERTY_FILES="$(SLOW_LIBS)" THREADS=$(THREADS) bash tools/equiv.sh $(1) $(2) $(3) $(4) $(5)
