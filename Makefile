BLOCK ?= irf_carrier
THREADS ?= 4
export BLOCK THREADS

# kit
# The views are the flow platform's copies of the kit, which sign-off reads.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_2048x64_c2_bm_bist
SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM).lef
SRAM_LIB_SLOW := $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export PLATFORM_DIR
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# blocks
MACRO_LEF_irf_carrier := $(SRAM_LEF)
MACRO_LIB_SLOW_irf_carrier := $(SRAM_LIB_SLOW)
export MACRO_LEF := $(MACRO_LEF_$(BLOCK))
export MACRO_LIB_SLOW := $(MACRO_LIB_SLOW_$(BLOCK))
export RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(BLOCK).json)
export SDC := constraints/$(BLOCK).sdc

include tools/tools.mk

OUT := build/$(BLOCK)
FLOW_SCRIPTS := $(sort $(wildcard flow/lib/*.tcl flow/$(BLOCK)/*.tcl))
KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(CELL_LIB_SLOW) $(MACRO_LEF) $(MACRO_LIB_SLOW) $(PLATFORM_DIR)/setRC.tcl
TOOL_FILES := tools/tools.mk

.PHONY: all synth floorplan place timing picture check-floorplan equiv early ci-place clean FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: place timing picture check-floorplan

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/3_place.odb
timing: $(OUT)/3_place.func.timing.rpt $(OUT)/3_place.shift.timing.rpt
picture: $(OUT)/placed.png

# A stage runs again when the hash of its inputs changes, whatever their
# dates. Each .inputs file is rewritten only when its content differs.
# $(call inputs,FILES,WORDS)
define inputs
	@mkdir -p "$$(readlink -m $(@D))"
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(OUT)/1_synth.inputs: FORCE
	$(call inputs,$(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) $(TOOL_FILES) $(KIT_FILES),$(SYNTH_VERSION))

$(OUT)/2_floorplan.inputs: $(OUT)/1_synth.v FORCE
	$(call inputs,$< $(SDC) $(FLOW_SCRIPTS) $(TOOL_FILES) $(KIT_FILES),$(LAYOUT_VERSION))

$(OUT)/3_place.inputs: $(OUT)/2_floorplan.odb FORCE
	$(call inputs,$< $(SDC) $(FLOW_SCRIPTS) $(TOOL_FILES) $(KIT_FILES),$(LAYOUT_VERSION))

$(OUT)/1_synth.v: $(OUT)/1_synth.inputs
	$(call synth_stage,$(OUT)/1_synth)

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.inputs
	$(call layout_stage,flow/lib/floorplan.tcl,$(OUT)/1_synth.v,$(OUT)/2_floorplan)

$(OUT)/3_place.odb: $(OUT)/3_place.inputs
	$(call layout_stage,flow/lib/place.tcl,$(OUT)/2_floorplan.odb,$(OUT)/3_place)

$(OUT)/3_place.def: $(OUT)/3_place.odb

# slow-corner timing of the placed block in each sign-off mode
$(OUT)/3_place.%.inputs: $(OUT)/3_place.odb FORCE
	$(call inputs,$< $(SDC) $(FLOW_SCRIPTS) $(TOOL_FILES) $(KIT_FILES),$(LAYOUT_VERSION))

$(OUT)/3_place.%.timing.rpt: $(OUT)/3_place.%.inputs
	SIGNOFF_MODE=$* $(call layout_stage,flow/lib/timing.tcl,$(OUT)/3_place.odb,$(OUT)/3_place.$*)

# pictures and checks on the placed DEF, in the open tools
$(OUT)/placed.inputs: $(OUT)/3_place.def FORCE
	$(call inputs,$< flow/lib/picture.tcl,)

$(OUT)/placed.png: $(OUT)/placed.inputs
	DEF=$(OUT)/3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(OUT)/picture.log 2>&1 \
	  || { tail -n 20 $(OUT)/picture.log; exit 1; }

CHECK_DEF ?= $(OUT)/3_place.def
check-floorplan: $(OUT)/3_place.odb
	DEF=$(CHECK_DEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

equiv: $(OUT)/3_place.odb
	$(call equiv_check,$(OUT)/3_place.v,$(OUT)/1_synth.stages,$(OUT)/equiv)

early: $(OUT)/3_place.odb
	signoff run signoff/$(BLOCK).toml --early $(OUT)/3_place.def

ci-place:
	$(MAKE) BLOCK=irf_carrier place timing check-floorplan equiv

clean:
	rm -rf $(OUT)

# simulation checks
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export SIM_MODELS := $(KIT_MODELS)/sg13g2_sram/verilog/$(SRAM).v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v

XPROP_NETLIST ?= build/irf_carrier/3_place.v

# the top's chains run through the partitions, so both netlists are read
SCAN_NETLIST_irf_top := build/irf_top/3_place.v build/irf_carrier/3_place.v
SCAN_NETLIST ?= $(or $(SCAN_NETLIST_$(BLOCK)),$(OUT)/3_place.v)
SCAN_STITCH_LOG ?= $(OUT)/3_place.log

.PHONY: xprop scan-sim

xprop:
	sh scripts/xprop.sh build/irf_top/xprop $(XPROP_NETLIST)

scan-sim:
	sh scripts/scan_sim.sh $(BLOCK) $(OUT)/scan $(SCAN_STITCH_LOG) $(SCAN_NETLIST)
