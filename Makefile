BLOCK ?= irf_carrier
THREADS ?= 4
export BLOCK THREADS

# short-range derivative
# Release 1.6 is a derivative with 2,048 bins of history in 1024x64
# memories. DERIVATIVE=2k builds it at 86.4 MHz from its own RTL, in build
# folders of its own (build/BLOCK_2k), and its top reads the derivative's
# partition. Its cells are named irf_carrier_2k and irf_top_2k, so that both
# products' views can sit in one library. The flow reads the choice from
# IRF_DERIVATIVE.
DERIVATIVE ?=
export IRF_DERIVATIVE := $(DERIVATIVE)
CELL := $(BLOCK)$(if $(DERIVATIVE),_$(DERIVATIVE))

# kit
# The views are the flow platform's copies of the kit, which sign-off reads.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_$(if $(DERIVATIVE),1024x64,2048x64)_c2_bm_bist
SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM).lef
SRAM_LIB_SLOW := $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_TYP := $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_FAST := $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
SRAM_GDS := $(PLATFORM_DIR)/gds/$(SRAM).gds
export PLATFORM_DIR
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export CELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds

# grade
# Release 1.3 is the 108 MHz grade of release 1.2. GRADE=108 builds it in
# full from release 1.2's RTL, the patched copy of the locked RTL, in build
# folders of its own (build/BLOCK_108), and its top reads the grade's
# partition. Without GRADE the 86.4 MHz product is built as before. The
# constraints read the grade from IRF_GRADE.
GRADE ?=
export IRF_GRADE := $(or $(GRADE),86.4)
SUFFIX := $(if $(GRADE),_$(GRADE))$(if $(DERIVATIVE),_$(DERIVATIVE))

# blocks
MACRO_LEF_irf_carrier := $(SRAM_LEF)
MACRO_LIB_SLOW_irf_carrier := $(SRAM_LIB_SLOW)
MACRO_LIB_TYP_irf_carrier := $(SRAM_LIB_TYP)
MACRO_LIB_FAST_irf_carrier := $(SRAM_LIB_FAST)
MACRO_GDS_irf_carrier := $(SRAM_GDS)

# The top reads the partition's abstract and timing views in place of its
# RTL. Synthesis takes those of the placed partition, which CI builds in
# minutes, and the layout those of the routed one. The equivalence checker
# refuses paths through a link, so the views go by their real path.
PARTITION_DIR := $(shell readlink -m build/irf_carrier$(SUFFIX))
PLACED_VIEWS_irf_top := $(addprefix $(PARTITION_DIR)/3_place,.lef _slow.lib _typ.lib _fast.lib)
SYNTH_MACRO_LEF_irf_top := $(PARTITION_DIR)/3_place.lef
SYNTH_MACRO_LIB_irf_top := $(PARTITION_DIR)/3_place_slow.lib
MACRO_LEF_irf_top := $(PARTITION_DIR)/6_final.lef
MACRO_LIB_SLOW_irf_top := $(PARTITION_DIR)/6_final_slow.lib
MACRO_LIB_TYP_irf_top := $(PARTITION_DIR)/6_final_typ.lib
MACRO_LIB_FAST_irf_top := $(PARTITION_DIR)/6_final_fast.lib
MACRO_GDS_irf_top := $(PARTITION_DIR)/6_final.gds

# The grade's partition clocks its read-data registers late on purpose, so
# the top's tree stage reads its balance views, in which that delay is left
# out, to line the partition's other registers up with the top's.
BALANCE_VIEWS_irf_top := $(if $(GRADE),$(addprefix $(PARTITION_DIR)/6_final_balance,_slow.lib _fast.lib))
BALANCE_VIEWS := $(BALANCE_VIEWS_$(BLOCK))
export MACRO_LEF := $(MACRO_LEF_$(BLOCK))
export MACRO_LIB_SLOW := $(MACRO_LIB_SLOW_$(BLOCK))
export MACRO_LIB_TYP := $(MACRO_LIB_TYP_$(BLOCK))
export MACRO_LIB_FAST := $(MACRO_LIB_FAST_$(BLOCK))
MACRO_GDS := $(MACRO_GDS_$(BLOCK))
SYNTH_MACRO_LEF := $(or $(SYNTH_MACRO_LEF_$(BLOCK)),$(MACRO_LEF))
SYNTH_MACRO_LIB := $(or $(SYNTH_MACRO_LIB_$(BLOCK)),$(MACRO_LIB_SLOW))

# Release 1.2 is release 1.1 with a functional ECO. VARIANT=sum_mask builds
# it from the patched copy of the locked RTL, model and testbench, and its
# layout from the release 1.1 routed top.
VARIANT ?=
DESIGN := $(BLOCK)$(SUFFIX)$(if $(VARIANT),_$(VARIANT))
export RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(DESIGN).json)
export SDC := constraints/$(BLOCK).sdc

include tools/tools.mk

OUT := build/$(DESIGN)

# patched copy
# The locked files are copied and the ECO's patches applied without fuzz, so
# a patch that no longer fits the locked files fails here.
SUM_MASK_COPY := build/sum_mask
SUM_MASK_PATCHES := eco/sum_mask/rtl.patch eco/sum_mask/model.patch eco/sum_mask/tb.patch
PATCHED_sum_mask := $(SUM_MASK_COPY)/patched

# Release 1.4's history clear is patched on top of release 1.2's copy.
HISTORY_CLEAR_COPY := build/history_clear
HISTORY_CLEAR_PATCHES := eco/history_clear/rtl.patch eco/history_clear/model.patch eco/history_clear/tb.patch
PATCHED_history_clear := $(HISTORY_CLEAR_COPY)/patched
PATCHED_clear := $(PATCHED_history_clear)

# The short-range derivative's RTL, model and testbench are the history
# clear's copy, which holds both ECO functions, with the derivative's patches
# and its memory wrapper.
SHORT_RANGE_COPY := build/short_range
SHORT_RANGE_PATCHES := short_range/rtl.patch short_range/model.patch short_range/tb.patch
SHORT_RANGE_FILES := $(wildcard short_range/rtl/*.sv)
PATCHED_short_range := $(SHORT_RANGE_COPY)/patched

.PHONY: patched
patched: $(PATCHED_sum_mask) $(PATCHED_history_clear) $(PATCHED_short_range)

$(SUM_MASK_COPY)/patched.inputs: FORCE
	$(call inputs,$(wildcard rtl/*.sv model/*.sv tb/*.sv) $(SUM_MASK_PATCHES),)

$(PATCHED_sum_mask): $(SUM_MASK_COPY)/patched.inputs
	rm -rf $(addprefix $(SUM_MASK_COPY)/,rtl model tb)
	cp -r rtl model tb $(SUM_MASK_COPY)/
	for patch in $(SUM_MASK_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(SUM_MASK_COPY) < $$patch || exit 1; \
	done
	touch $@

$(HISTORY_CLEAR_COPY)/patched.inputs: $(PATCHED_sum_mask) FORCE
	$(call inputs,$(wildcard $(addprefix $(SUM_MASK_COPY)/,rtl/*.sv model/*.sv tb/*.sv)) $(HISTORY_CLEAR_PATCHES),)

$(PATCHED_history_clear): $(HISTORY_CLEAR_COPY)/patched.inputs
	rm -rf $(addprefix $(HISTORY_CLEAR_COPY)/,rtl model tb)
	cp -r $(addprefix $(SUM_MASK_COPY)/,rtl model tb) $(HISTORY_CLEAR_COPY)/
	for patch in $(HISTORY_CLEAR_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(HISTORY_CLEAR_COPY) < $$patch || exit 1; \
	done
	touch $@

$(SHORT_RANGE_COPY)/patched.inputs: $(PATCHED_history_clear) FORCE
	$(call inputs,$(wildcard $(addprefix $(HISTORY_CLEAR_COPY)/,rtl/*.sv model/*.sv tb/*.sv)) $(SHORT_RANGE_PATCHES) $(SHORT_RANGE_FILES),)

$(PATCHED_short_range): $(SHORT_RANGE_COPY)/patched.inputs
	rm -rf $(addprefix $(SHORT_RANGE_COPY)/,rtl model tb)
	cp -r $(addprefix $(HISTORY_CLEAR_COPY)/,rtl model tb) $(SHORT_RANGE_COPY)/
	for patch in $(SHORT_RANGE_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(SHORT_RANGE_COPY) < $$patch || exit 1; \
	done
	cp $(SHORT_RANGE_FILES) $(SHORT_RANGE_COPY)/rtl/
	touch $@

FLOW_SCRIPTS := $(sort $(wildcard flow/lib/*.tcl flow/$(BLOCK)/*.tcl))
KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(CELL_LIB_SLOW) $(MACRO_LEF) $(MACRO_LIB_SLOW) $(PLATFORM_DIR)/setRC.tcl
SYNTH_KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(CELL_LIB_SLOW) $(SYNTH_MACRO_LEF) $(SYNTH_MACRO_LIB) $(PLATFORM_DIR)/setRC.tcl
TOOL_FILES := tools/tools.mk

# the partition's views, made by its own flow
ifeq ($(BLOCK),irf_top)
PARTITION_VIEWS := $(PLACED_VIEWS_irf_top) $(MACRO_LEF) $(MACRO_LIB_SLOW) $(MACRO_LIB_TYP) $(MACRO_LIB_FAST) \
  $(MACRO_GDS) $(BALANCE_VIEWS)
$(PARTITION_VIEWS): FORCE
	$(MAKE) BLOCK=irf_carrier VARIANT= GRADE=$(GRADE) DERIVATIVE=$(DERIVATIVE) build/irf_carrier$(SUFFIX)/$(notdir $@)

$(addprefix $(OUT)/,2_floorplan.inputs 3_place.inputs 3_place.func.inputs 3_place.shift.inputs): \
  $(MACRO_LEF) $(MACRO_LIB_SLOW)
$(addprefix $(OUT)/,4_cts.inputs 5_1_grt.inputs 5_2_route.inputs 5_3_fill.inputs 6_final.inputs): \
  $(MACRO_LEF) $(MACRO_LIB_SLOW) $(MACRO_LIB_FAST)
$(OUT)/6_final.gds.inputs: $(MACRO_LEF) $(MACRO_GDS)
$(OUT)/6_final_typ.inputs: $(MACRO_LIB_TYP)
endif

.PHONY: all synth floorplan place timing picture check-floorplan equiv early ci-place clean FORCE
.PHONY: cts grt route fill final gds netlist spef lef liberty handoff-sdc views routed-picture equiv-final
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
# The new hash goes to a file of the shell's own, so that two make calls
# that judge the same stage side by side never share one.
define inputs
	@mkdir -p "$$(readlink -m $(@D))"
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

$(OUT)/1_synth.inputs: $(filter $(PARTITION_VIEWS),$(SYNTH_KIT_FILES)) $(if $(VARIANT),$(PATCHED_$(VARIANT))) \
  $(if $(GRADE),$(PATCHED_sum_mask)) $(if $(DERIVATIVE),$(PATCHED_short_range)) FORCE
	$(call inputs,$(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) $(TOOL_FILES) $(SYNTH_KIT_FILES),$(SYNTH_VERSION))

$(OUT)/2_floorplan.inputs: $(OUT)/1_synth.v FORCE
	$(call inputs,$< $(SDC) $(FLOW_SCRIPTS) $(TOOL_FILES) $(KIT_FILES),$(LAYOUT_VERSION))

$(OUT)/3_place.inputs: $(OUT)/2_floorplan.odb FORCE
	$(call inputs,$< $(SDC) $(FLOW_SCRIPTS) $(TOOL_FILES) $(KIT_FILES),$(LAYOUT_VERSION))

$(OUT)/1_synth.v: $(OUT)/1_synth.inputs
	BLOCK=$(CELL) MACRO_LEF='$(SYNTH_MACRO_LEF)' MACRO_LIB_SLOW='$(SYNTH_MACRO_LIB)' $(call synth_stage,$(OUT)/1_synth)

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

# clock tree, routing and finish
# Every stage from the tree on times the slow and the fast corner together.
LATE_KIT_FILES := $(KIT_FILES) $(CELL_LIB_FAST) $(MACRO_LIB_FAST) $(RCX_RULES)
LATE_FILES := $(SDC) $(FLOW_SCRIPTS) $(TOOL_FILES) $(HOOK_FILES) $(LATE_KIT_FILES)

cts: $(OUT)/4_cts.odb
grt: $(OUT)/5_1_grt.odb
route: $(OUT)/5_2_route.odb
fill: $(OUT)/5_3_fill.odb
final: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds
netlist: $(OUT)/6_final.v
spef: $(OUT)/6_final.spef
lef: $(OUT)/6_final.lef
liberty: $(OUT)/6_final_slow.lib $(OUT)/6_final_typ.lib $(OUT)/6_final_fast.lib
handoff-sdc: $(OUT)/6_final.func.sdc $(OUT)/6_final.shift.sdc
views: gds lef liberty netlist spef handoff-sdc
routed-picture: $(OUT)/routed.png

$(OUT)/4_cts.inputs: $(OUT)/3_place.odb $(BALANCE_VIEWS) FORCE
	$(call inputs,$< $(LATE_FILES) $(BALANCE_VIEWS),$(LAYOUT_VERSION))

$(OUT)/5_1_grt.inputs: $(OUT)/4_cts.odb FORCE
	$(call inputs,$< $(LATE_FILES),$(LAYOUT_VERSION))

$(OUT)/5_2_route.inputs: $(OUT)/5_1_grt.odb FORCE
	$(call inputs,$< $(LATE_FILES),$(LAYOUT_VERSION))

ifeq ($(VARIANT),)
$(OUT)/5_3_fill.inputs: $(OUT)/5_2_route.odb FORCE
	$(call inputs,$< $(LATE_FILES),$(LAYOUT_VERSION))
else
# The ECO starts from release 1.1's routed top, as its own flow builds it,
# and stands in for fill.
ECO_START := build/$(BLOCK)$(SUFFIX)/6_final.odb
ECO_DIR_clear := history_clear
ECO_SCRIPT := eco/$(or $(ECO_DIR_$(VARIANT)),$(VARIANT))/eco.tcl

$(ECO_START): FORCE
	$(MAKE) BLOCK=$(BLOCK) VARIANT= GRADE=$(GRADE) DERIVATIVE=$(DERIVATIVE) $@

$(OUT)/5_3_fill.inputs: $(ECO_START) FORCE
	$(call inputs,$< $(ECO_SCRIPT) $(LATE_FILES),$(LAYOUT_VERSION))
endif

$(OUT)/6_final.inputs: $(OUT)/5_3_fill.odb FORCE
	$(call inputs,$< $(LATE_FILES),$(LAYOUT_VERSION))

$(OUT)/4_cts.odb: $(OUT)/4_cts.inputs
	CORNERS='slow fast' $(if $(BALANCE_VIEWS),MACRO_LIB_SLOW='$(word 1,$(BALANCE_VIEWS))' MACRO_LIB_FAST='$(word 2,$(BALANCE_VIEWS))') \
	  $(call layout_stage,flow/lib/cts.tcl,$(OUT)/3_place.odb,$(OUT)/4_cts)

$(OUT)/5_1_grt.odb: $(OUT)/5_1_grt.inputs
	CORNERS='slow fast' $(call layout_stage,flow/lib/grt.tcl,$(OUT)/4_cts.odb,$(OUT)/5_1_grt)

# The top's router runs on eight threads, every other step on THREADS.
ROUTE_THREADS_irf_top := 8
$(OUT)/5_2_route.odb: private THREADS := $(or $(ROUTE_THREADS_$(BLOCK)),$(THREADS))
$(OUT)/5_2_route.odb: $(OUT)/5_2_route.inputs
	CORNERS='slow fast' $(call layout_stage,flow/lib/route.tcl,$(OUT)/5_1_grt.odb,$(OUT)/5_2_route)

ifeq ($(VARIANT),)
$(OUT)/5_3_fill.odb: $(OUT)/5_3_fill.inputs
	CORNERS=slow $(call layout_stage,flow/lib/fill.tcl,$(OUT)/5_2_route.odb,$(OUT)/5_3_fill)
else
$(OUT)/5_3_fill.odb: private THREADS := $(or $(ROUTE_THREADS_$(BLOCK)),$(THREADS))
$(OUT)/5_3_fill.odb: $(OUT)/5_3_fill.inputs
	CORNERS='slow fast' $(call layout_stage,$(ECO_SCRIPT),$(ECO_START),$(OUT)/5_3_fill)
endif

$(OUT)/6_final.odb: $(OUT)/6_final.inputs
	CORNERS='slow fast' $(call layout_stage,flow/lib/finish.tcl,$(OUT)/5_3_fill.odb,$(OUT)/6_final)

$(OUT)/6_final.def $(OUT)/6_final.v $(OUT)/6_final.spef: $(OUT)/6_final.odb

# GDS
# KLayout finds the LEF files relative to the DEF's folder, so the
# technology file is written there. IHP's SRAM views hold empty cells, and
# the DEF's blockages, obstructions and regions have no layer in the stream.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(OUT)/6_final.gds.inputs: $(OUT)/6_final.def FORCE
	$(call inputs,$< $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(CELL_GDS) $(MACRO_GDS) $(PLATFORM_DIR)/sg13g2.lyt,$(shell klayout -v))

$(OUT)/6_final.gds: $(OUT)/6_final.gds.inputs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(OUT)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
	  --reference-dir $(OUT) --map-files $(PLATFORM_DIR)/sg13g2.map
	# the block's own abstracts lie beside the DEF, so only the listed LEFs are read
	sed -i 's|<read-lef-with-def>true</read-lef-with-def>|<read-lef-with-def>false</read-lef-with-def>|' $(OUT)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(CELL) -rd in_def=$(OUT)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(MACRO_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(OUT)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/6_final.gds.log 2>&1 \
	  || { tail -n 20 $(OUT)/6_final.gds.log; exit 1; }
	! grep -E '^(\[ERROR\]|Warning)' $(OUT)/6_final.gds.log | grep -v -E "purpose '(BLOCKAGE|BLK|REGION)'"

# partition views
# Each Liberty view comes from a session with its corner alone, and from
# constraints without the input driving cell, which the model would
# otherwise count into every arc. The placed block's views have ideal clocks
# and estimated wires, and serve the top's synthesis.
$(OUT)/%.views.sdc: $(SDC)
	grep -v '^set_driving_cell' $< > $@

$(OUT)/6_final_%.inputs: $(OUT)/6_final.odb $(OUT)/6_final.views.sdc FORCE
	$(call inputs,$(OUT)/6_final.odb $(OUT)/6_final.spef $(OUT)/6_final.views.sdc $(LATE_FILES) $(CELL_LIB_TYP) $(MACRO_LIB_TYP),$(LAYOUT_VERSION))

$(OUT)/6_final_%.lib: $(OUT)/6_final_%.inputs
	SDC=$(OUT)/6_final.views.sdc CORNERS=$* VIEW_SPEF=$(OUT)/6_final.spef \
	  $(call layout_stage,flow/lib/views.tcl,$(OUT)/6_final.odb,$(OUT)/6_final_$*)

# a balance view comes with its corner's view, where the block has one
$(OUT)/6_final_balance_slow.lib $(OUT)/6_final_balance_fast.lib: $(OUT)/6_final_balance_%.lib: $(OUT)/6_final_%.lib
	@[ -f $@ ] || { echo "$@: the view of $* wrote no balance view"; exit 1; }

$(OUT)/3_place_%.inputs: $(OUT)/3_place.odb $(OUT)/3_place.views.sdc FORCE
	$(call inputs,$(OUT)/3_place.odb $(OUT)/3_place.views.sdc $(LATE_FILES) $(CELL_LIB_TYP) $(MACRO_LIB_TYP),$(LAYOUT_VERSION))

$(OUT)/3_place_%.lib: $(OUT)/3_place_%.inputs
	SDC=$(OUT)/3_place.views.sdc CORNERS=$* $(call layout_stage,flow/lib/views.tcl,$(OUT)/3_place.odb,$(OUT)/3_place_$*)

# hand-off constraints
# One SDC a mode, with the port budgets that the sign-off's SDC procedures
# count from the clock tree resolved against the finished layout.
$(OUT)/6_final.%.sdc.inputs: $(OUT)/6_final.odb FORCE
	$(call inputs,$(OUT)/6_final.odb $(OUT)/6_final.spef $(LATE_FILES) flow/lib/handoff_sdc.tcl,$(LAYOUT_VERSION) $*)

$(OUT)/6_final.func.sdc $(OUT)/6_final.shift.sdc: $(OUT)/6_final.%.sdc: $(OUT)/6_final.%.sdc.inputs
	SIGNOFF_MODE=$* CORNERS=slow VIEW_SPEF=$(OUT)/6_final.spef \
	  $(call layout_stage,flow/lib/handoff_sdc.tcl,$(OUT)/6_final.odb,$(OUT)/6_final.$*)

$(OUT)/3_place.lef.inputs $(OUT)/6_final.lef.inputs: $(OUT)/%.lef.inputs: $(OUT)/%.odb FORCE
	$(call inputs,$< flow/lib/abstract.tcl $(TOOL_FILES),$(LAYOUT_VERSION))

$(OUT)/3_place.lef $(OUT)/6_final.lef: $(OUT)/%.lef: $(OUT)/%.lef.inputs
	ABSTRACT_LEF=$@ $(call layout_stage,flow/lib/abstract.tcl,$(OUT)/$*.odb,$(OUT)/$*_lef)

# pictures and checks on the placed DEF, in the open tools
$(OUT)/placed.inputs: $(OUT)/3_place.def FORCE
	$(call inputs,$< flow/lib/picture.tcl,)

$(OUT)/placed.png: $(OUT)/placed.inputs
	DEF=$(OUT)/3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(OUT)/picture.log 2>&1 \
	  || { tail -n 20 $(OUT)/picture.log; exit 1; }

$(OUT)/routed.inputs: $(OUT)/6_final.def FORCE
	$(call inputs,$< flow/lib/picture.tcl,)

$(OUT)/routed.png: $(OUT)/routed.inputs
	DEF=$(OUT)/6_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(OUT)/routed-picture.log 2>&1 \
	  || { tail -n 20 $(OUT)/routed-picture.log; exit 1; }

# clock nets over the placement after the tree, the whole die and the west
# top, for the run records; the picture needs the viewer's own session
CLOCK_PICTURES := $(OUT)/clock.png $(OUT)/clock-west.png
.PHONY: clock-picture
clock-picture: $(OUT)/4_cts.def
	DEF=$< IMAGE=$(OUT)/clock.png RESOLUTION=4 CLOCK_PORT=clk_video QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui scripts/clock_picture.tcl > $(OUT)/clock-picture.log 2>&1
	DEF=$< IMAGE=$(OUT)/clock-west.png AREA="0 0 760 1535" RESOLUTION=2 CLOCK_PORT=clk_video QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui scripts/clock_picture.tcl >> $(OUT)/clock-picture.log 2>&1
	@for image in $(CLOCK_PICTURES); do [ -s $$image ] || { tail -n 20 $(OUT)/clock-picture.log; exit 1; }; done

# the top's clock trunk, its taps, pads and partition branches, routed
.PHONY: trunk-picture
trunk-picture: $(OUT)/6_final.def
	DEF=$< IMAGE=$(OUT)/trunk.png RESOLUTION=4 TRUNK_RULE=clock_trunk QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui scripts/trunk_picture.tcl > $(OUT)/trunk-picture.log 2>&1 \
	  || { tail -n 20 $(OUT)/trunk-picture.log; exit 1; }
	@[ -s $(OUT)/trunk.png ] || { tail -n 20 $(OUT)/trunk-picture.log; exit 1; }

# the cells that the release 1.2 ECO added, over the whole die, the west
# top's configuration registers and the east end, for the run records
ECO_PICTURE_DIR := build/irf_top_sum_mask
ECO_PICTURE_AREAS := die: west:480,700,780,1200 east:6950,350,7361,1250
.PHONY: eco-picture
eco-picture: export MACRO_LEF := $(MACRO_LEF_irf_top)
eco-picture: build/irf_top_sum_mask/6_final.def build/irf_top/6_final.def
	@for view in $(ECO_PICTURE_AREAS); do \
	  name=$${view%%:*}; area=$$(echo $${view#*:} | tr , ' '); \
	  DEF=$(ECO_PICTURE_DIR)/6_final.def START_DEF=build/irf_top/6_final.def IMAGE=$(ECO_PICTURE_DIR)/eco-$$name.png \
	    AREA="$$area" RESOLUTION=$$( [ -z "$$area" ] && echo 2 || echo 0.5) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui scripts/eco_picture.tcl > $(ECO_PICTURE_DIR)/eco-picture.log 2>&1; \
	  [ -s $(ECO_PICTURE_DIR)/eco-$$name.png ] || { tail -n 20 $(ECO_PICTURE_DIR)/eco-picture.log; exit 1; }; \
	done; grep '^added cells' $(ECO_PICTURE_DIR)/eco-picture.log

CHECK_DEF ?= $(OUT)/3_place.def
CHECK_SCRIPT_irf_top := scripts/check_top_floorplan.tcl
CHECK_SCRIPT := $(or $(CHECK_SCRIPT_$(BLOCK)),scripts/check_floorplan.tcl)
CHECK_STAGE ?= $(if $(findstring 3_place,$(CHECK_DEF)),placed,routed)
check-floorplan: $(OUT)/3_place.odb
	DEF=$(CHECK_DEF) CHECK_STAGE=$(CHECK_STAGE) FLOORPLAN_PENDING=signoff/pending \
	  openroad -no_init -no_splash -exit $(CHECK_SCRIPT)

# spare cells of the 108 MHz grade: mix, ties, area and reach
SPARE_LAYOUT ?= $(OUT)/3_place.odb
SPARE_LOG ?= $(basename $(SPARE_LAYOUT)).spares.log
.PHONY: check-spares check-spares-bad
check-spares: export SPARE_PENDING := signoff/pending
check-spares: export SPARE_LAYOUT := $(SPARE_LAYOUT)
check-spares:
	@$(call need,$(SPARE_LAYOUT))
	@status=0; $(call layout_check,scripts/check_spares.tcl,$(SPARE_LOG)) || status=1; \
	  grep -E '^(pass|FAIL|OPEN|info|note|spare check)' $(SPARE_LOG) || tail -n 20 $(SPARE_LOG); exit $$status

# The damaged copy moves one group of the placed partition 300 um west, which
# leaves the band's cells beside it out of reach.
check-spares-bad: export IRF_GRADE := 108
check-spares-bad: export SPARE_PENDING :=
check-spares-bad: build/irf_carrier_108/3_place.def
	@mkdir -p $(CASES_DIR)
	python3 -c 'import re, sys; print(re.sub(r"(- spare_5_\w+ \S+ \+ (?:FIRM|FIXED) \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) - 300000), open(sys.argv[1]).read()), end="")' \
	  $< > $(CASES_DIR)/spares_moved.def
	@if SPARE_LAYOUT=$(CASES_DIR)/spares_moved.def BLOCK=irf_carrier MACRO_LEF=$(MACRO_LEF_irf_carrier) \
	    $(call layout_check,scripts/check_spares.tcl,$(CASES_DIR)/spares_moved.log); then \
	  echo "check-spares-bad: the moved group passed"; exit 1; \
	fi
	@grep -q '^FAIL reach' $(CASES_DIR)/spares_moved.log || { echo "check-spares-bad: failed, but not on reach"; exit 1; }
	@echo "check-spares-bad: $$(grep -m 1 '^FAIL reach' $(CASES_DIR)/spares_moved.log)"

# The checker takes the level's cell name from BLOCK.
equiv: $(OUT)/3_place.odb
	BLOCK=$(CELL) $(call equiv_check,$(OUT)/3_place.v,$(OUT)/1_synth.stages,$(OUT)/equiv)

equiv-final: $(OUT)/6_final.v
	BLOCK=$(CELL) $(call equiv_check,$(OUT)/6_final.v,$(OUT)/1_synth.stages,$(OUT)/equiv_final)

# The ECO's netlist against the RTL of release 1.1 must fail, with the mask
# registers unmatched.
RELEASE_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(BLOCK).json)

.PHONY: equiv-unpatched
equiv-unpatched: export RTL_FILES := $(RELEASE_RTL_FILES)
equiv-unpatched: $(OUT)/6_final.v
	$(call equiv_differs,$(OUT)/6_final.v,build/$(BLOCK)/1_synth.stages,$(OUT)/equiv_unpatched,sum_exclude)
	@echo "equiv-unpatched: $(OUT)/6_final.v is not proved equal to the release 1.1 RTL, as it must not be"

# CI places the partition alone, so the top is judged on its synthesized
# netlist, with the placed partition's views.
EARLY_IN_irf_top := $(OUT)/1_synth.v
EARLY_VARS_irf_top := -D views=build/irf_carrier$(SUFFIX)/3_place
early: $(or $(EARLY_IN_$(BLOCK)),$(OUT)/3_place.def) $(PLACED_VIEWS_$(BLOCK))
	signoff run signoff/$(DESIGN).toml --early $< $(EARLY_VARS_$(BLOCK))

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
XPROP_DIR ?= build/irf_top/xprop

# the top's chains run through the partitions, so both netlists are read
SCAN_NETLIST_irf_top := build/irf_top/3_place.v build/irf_carrier/3_place.v
SCAN_NETLIST ?= $(or $(SCAN_NETLIST_$(BLOCK)),$(OUT)/3_place.v)
SCAN_STITCH_LOG ?= $(OUT)/3_place.log

.PHONY: xprop scan-sim formal formal-2k

xprop:
	sh scripts/xprop.sh $(XPROP_DIR) $(XPROP_NETLIST)

scan-sim:
	sh scripts/scan_sim.sh $(BLOCK) $(OUT)/scan $(SCAN_STITCH_LOG) $(SCAN_NETLIST)

# proofs that the surviving mutants change nothing at the ports
formal: $(PATCHED_sum_mask)
	FORMAL_BUILD=$(abspath build/formal) bash formal/run.sh

# the same proofs on the short-range derivative's RTL, with its variants and
# the proofs of its own draw's survivors
formal-2k: $(PATCHED_short_range)
	FORMAL_BUILD=$(abspath build/formal_2k) FORMAL_DESIGN=irf_top_2k bash formal/run.sh

# hierarchical checks
# Flat timing, idle power and the bus plan judge the routed databases of both
# levels as they stand, and never rebuild them. A missing routed input fails.
# Until the top is routed, HIER_TOP=build/irf_top/3_place HIER_ESTIMATE=1
# runs them on the placed top with parasitics estimated from its placement,
# and every figure that rests on them says so.
HIER_TOP ?= build/irf_top/6_final
HIER_PARTITION ?= build/irf_carrier/6_final
HIER_OUT ?= build/hier
HIER_ESTIMATE ?= 0
HIER_PARTITIONS := u_carrier0 u_carrier1 u_carrier2 u_carrier3
HIER_SDC := constraints/irf_top.sdc
HIER_DESIGN ?= designs/irf_top.json

ifeq ($(HIER_ESTIMATE),1)
HIER_TOP_SPEF := $(HIER_OUT)/top_estimated.spef
HIER_PARASITICS := estimated
HIER_ESTIMATE_STEP := $(HIER_TOP_SPEF)
else
HIER_TOP_SPEF := $(HIER_TOP).spef
HIER_PARASITICS := extracted
HIER_ESTIMATE_STEP :=
endif

# $(call need,FILES): fails on the first file that is missing
need = for file in $(1); do [ -f $$file ] || { echo "$@: FAIL, missing input $$file"; exit 1; }; done

.PHONY: flat-timing idle-power bus-plan

$(HIER_OUT)/top_estimated.spef: FORCE
	@$(call need,$(HIER_TOP).odb)
	@mkdir -p $(@D)
	@ESTIMATE_DB=$(HIER_TOP).odb ESTIMATE_SPEF=$@ $(call layout_check,scripts/estimate_parasitics.tcl,$(HIER_OUT)/top_estimated.log) \
	  || { tail -n 20 $(HIER_OUT)/top_estimated.log; exit 1; }
	@echo "top parasitics estimated from the placement of $(HIER_TOP).odb"

# flat timing
# Each level is extracted once with the kit's nominal rules. The slow corner
# takes capacitance 12% above them and the fast corner 12% below, the spread
# of the kit's max and min rule sets, as sign-off does.
FLAT_RUNS := func.slow func.fast shift.slow shift.fast

flat-timing: export SDC := $(HIER_SDC)
flat-timing: export FLAT_TOP_NETLIST := $(HIER_TOP).v
flat-timing: export FLAT_TOP_SPEF := $(HIER_TOP_SPEF)
flat-timing: export FLAT_PARASITICS := $(HIER_PARASITICS)
flat-timing: export FLAT_PARTITION_NETLIST := $(HIER_PARTITION).v
flat-timing: export FLAT_PARTITION_SPEF := $(HIER_PARTITION).spef
flat-timing: export FLAT_PARTITIONS := $(HIER_PARTITIONS)
flat-timing: export FLAT_SRAM_LIB_SLOW := $(SRAM_LIB_SLOW)
flat-timing: export FLAT_SRAM_LIB_FAST := $(SRAM_LIB_FAST)
flat-timing: export FLAT_RC_SLOW := 1.12
flat-timing: export FLAT_RC_FAST := 0.88
flat-timing: export FLAT_WORK := $(HIER_OUT)/flat_timing
flat-timing: $(HIER_ESTIMATE_STEP)
	@$(call need,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF))
	@mkdir -p $(FLAT_WORK)
	@failed=0; for run in $(FLAT_RUNS); do \
	  log=$(FLAT_WORK)/$$run.log; \
	  SIGNOFF_MODE=$${run%.*} FLAT_CORNER=$${run#*.} FLAT_REPORT=$(FLAT_WORK)/$$run.rpt \
	    $(call layout_check,scripts/flat_timing.tcl,$$log) || failed=1; \
	  grep -E '^(flat|  )' $$log || tail -n 20 $$log; \
	done; exit $$failed

# idle power
# The requirement holds standard-cell power with no sweep active to 15% of
# the sustained run's. The activity must cover 90% of the pins.
idle-power: export SDC := $(HIER_SDC)
idle-power: export POWER_DIR := $(HIER_OUT)/idle_power
idle-power: export POWER_TOP_NETLIST := $(HIER_TOP).v
idle-power: export POWER_TOP_SPEF := $(HIER_TOP_SPEF)
idle-power: export POWER_PARASITICS := $(HIER_PARASITICS)
idle-power: export POWER_PARTITION_NETLIST := $(HIER_PARTITION).v
idle-power: export POWER_PARTITION_SPEF := $(HIER_PARTITION).spef
idle-power: export POWER_PARTITIONS := $(HIER_PARTITIONS)
idle-power: export POWER_SRAM_LIB_TYP := $(SRAM_LIB_TYP)
idle-power: export POWER_SCOPE := irf_tb dut
idle-power: export POWER_DESIGN := $(HIER_DESIGN)
idle-power: export POWER_CELLS ?=
idle-power: export POWER_PLUSARGS ?=
idle-power: export POWER_IDLE_LIMIT := 0.15
idle-power: export POWER_ANNOTATED_MIN := 0.90
idle-power: $(HIER_ESTIMATE_STEP)
	@$(call need,$(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) $(POWER_PARTITION_NETLIST) $(POWER_PARTITION_SPEF))
	@sh scripts/idle_power.sh $(POWER_DIR) $(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST)
	@status=0; $(call layout_check,scripts/idle_power.tcl,$(POWER_DIR)/power.log) || status=1; \
	  grep '^idle power' $(POWER_DIR)/power.log || tail -n 20 $(POWER_DIR)/power.log; exit $$status

# bus plan
# The netlist step traces the partition's feedthrough registers, and the
# layout step reads the top's wires and writes the document.
BUS_PLAN_DOC ?= doc/bus_plan.rst

bus-plan: export BUS_PLAN_DIR := $(HIER_OUT)/bus_plan
bus-plan: export BUS_PLAN_PARTITIONS := $(HIER_PARTITIONS)
bus-plan: export BUS_PLAN_TOP_DEF := $(HIER_TOP).def
bus-plan: export BUS_PLAN_PARTITION_LEF := $(HIER_PARTITION).lef
bus-plan: export BUS_PLAN_PARTITION_NETLIST := $(HIER_PARTITION).v
bus-plan: export BUS_PLAN_SPEC := doc/specification.rst
bus-plan: export BUS_PLAN_LIBS := $(CELL_LIB_TYP) $(SRAM_LIB_TYP)
bus-plan: export BUS_PLAN_DOC := $(BUS_PLAN_DOC)
bus-plan: export BUS_PLAN_TITLE ?=
bus-plan:
	@$(call need,$(BUS_PLAN_TOP_DEF) $(BUS_PLAN_PARTITION_LEF) $(BUS_PLAN_PARTITION_NETLIST))
	@mkdir -p $(BUS_PLAN_DIR)
	@BUS_PLAN_STEP=netlist BUS_PLAN_INPUTS="$(BUS_PLAN_PARTITION_NETLIST) $(BUS_PLAN_LIBS)" \
	  $(call layout_check,scripts/bus_plan.tcl,$(BUS_PLAN_DIR)/netlist.log) \
	  || { grep '^bus plan' $(BUS_PLAN_DIR)/netlist.log || tail -n 20 $(BUS_PLAN_DIR)/netlist.log; exit 1; }
	@status=0; BUS_PLAN_STEP=layout BUS_PLAN_INPUTS="$(BUS_PLAN_TOP_DEF) $(BUS_PLAN_PARTITION_LEF) $(BUS_PLAN_SPEC)" \
	  $(call layout_check,scripts/bus_plan.tcl,$(BUS_PLAN_DIR)/layout.log) || status=1; \
	  grep '^bus plan' $(BUS_PLAN_DIR)/layout.log || tail -n 20 $(BUS_PLAN_DIR)/layout.log; exit $$status

# hand-off view checks
# The abstract LEF against its DEF, and each Liberty view's port-to-register
# figures against the block's own timing at that corner.
VIEW_CORNERS := slow typ fast

.PHONY: view-checks
VIEWS_irf_carrier ?= build/irf_carrier
VIEWS_irf_top ?= build/irf_top

view-checks: export CLOCK_PERIOD := $(if $(GRADE),9.259,11.574)
view-checks:
	@status=0; for level in irf_carrier irf_top; do \
	  views=$$(case $$level in irf_top) echo $(VIEWS_irf_top);; *) echo $(VIEWS_irf_carrier);; esac); \
	  python3 scripts/check_lef.py $$views/6_final.lef $$views/6_final.def | tail -n 1 || status=1; \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(HIER_OUT)/views/$$level.$$corner.log; mkdir -p $(HIER_OUT)/views; \
	    BLOCK=$$level CORNER=$$corner WORK_DIR=$(HIER_OUT)/views/$$level.$$corner VIEWS_DIR=$$views \
	      PARTITION_VIEWS=$(VIEWS_irf_carrier) MACRO_LEF= MACRO_LIB_SLOW= MACRO_LIB_TYP= MACRO_LIB_FAST= \
	      openroad -exit -no_init -no_splash scripts/check_liberty.tcl > $$log 2>&1 || status=1; \
	    grep '^liberty:' $$log || { tail -n 5 $$log; status=1; }; \
	  done; \
	done; exit $$status

# strict antennas
# The kit's deck counts a driver's diffusion for every metal of its net. The
# strict copy counts it only from the metal that joins it, which shows the
# nets into and out of the partitions, whose abstracts carry no antenna
# figures for the top's own checker.
ANTENNA_GDS ?= build/irf_top/6_final.gds
ANTENNA_TOP ?= irf_top
ANTENNA_DIR ?= $(HIER_OUT)/antenna

.PHONY: antenna-strict
antenna-strict:
	@THREADS=$(SIGNOFF_CORES) sh scripts/antenna_strict.sh $(ANTENNA_GDS) $(ANTENNA_TOP) $(ANTENNA_DIR)

# clock tree metrics
# The top's own clock network against the limits of its clock plan, at each
# corner in a session of its own, since one session with both corners mixes
# their delays. With CLOCK_METRICS_SPEF empty, a database before routing is
# judged on parasitics estimated from its placement.
CLOCK_METRICS_DB ?= build/irf_top/6_final.odb
CLOCK_METRICS_SPEF ?= $(basename $(CLOCK_METRICS_DB)).spef
CLOCK_METRICS_DIR ?= $(HIER_OUT)/clock_metrics
CLOCK_CORNERS := slow fast

.PHONY: clock-metrics clock-metrics-bad
clock-metrics clock-metrics-bad: export SDC := $(HIER_SDC)
clock-metrics clock-metrics-bad: export MACRO_LIB_SLOW := $(MACRO_LIB_SLOW_irf_top)
clock-metrics clock-metrics-bad: export MACRO_LIB_FAST := $(MACRO_LIB_FAST_irf_top)
clock-metrics clock-metrics-bad: export CLOCK_MAX_BUFFERS := 1400
clock-metrics clock-metrics-bad: export CLOCK_MAX_LEVELS := 10
clock-metrics clock-metrics-bad: export CLOCK_MAX_SKEW := 0.1
clock-metrics clock-metrics-bad: export HOLD_MAX_CELLS := 1000

clock-metrics: export CLOCK_PENDING := signoff/pending
clock-metrics:
	@$(call need,$(CLOCK_METRICS_DB) $(CLOCK_METRICS_SPEF))
	@mkdir -p $(CLOCK_METRICS_DIR)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DB=$(CLOCK_METRICS_DB) CLOCK_SPEF=$(CLOCK_METRICS_SPEF) CLOCK_CORNER=$$corner \
	    CLOCK_REPORT=$(CLOCK_METRICS_DIR)/$$corner.rpt \
	    $(call layout_check,scripts/clock_metrics.tcl,$(CLOCK_METRICS_DIR)/$$corner.log) || status=1; \
	  cat $(CLOCK_METRICS_DIR)/$$corner.rpt 2> /dev/null || tail -n 20 $(CLOCK_METRICS_DIR)/$$corner.log; \
	done; exit $$status

# The damaged copy puts one register a level over the limit, behind a chain
# of buffers that keeps its clock arrival. The check must fail on levels and
# name that register. The copy is not routed, so no SPEF is read.
CLOCK_BAD_DIR := $(CLOCK_METRICS_DIR)/bad
clock-metrics-bad: export CLOCK_PENDING :=
clock-metrics-bad:
	@$(call need,$(CLOCK_METRICS_DB))
	@mkdir -p $(CLOCK_BAD_DIR)
	@CLOCK_DB=$(CLOCK_METRICS_DB) CLOCK_BAD_DB=$(CLOCK_BAD_DIR)/deep.odb \
	  $(call layout_check,tests/cases/clock/deep_register.tcl,$(CLOCK_BAD_DIR)/deep.log) \
	  || { tail -n 20 $(CLOCK_BAD_DIR)/deep.log; exit 1; }
	@grep '^deep register' $(CLOCK_BAD_DIR)/deep.log
	@register=$$(sed -n 's/^deep register: \([^,]*\),.*/\1/p' $(CLOCK_BAD_DIR)/deep.log); \
	status=0; for corner in $(CLOCK_CORNERS); do \
	  report=$(CLOCK_BAD_DIR)/$$corner.rpt; \
	  CLOCK_DB=$(CLOCK_BAD_DIR)/deep.odb CLOCK_SPEF= CLOCK_CORNER=$$corner CLOCK_REPORT=$$report \
	    $(call layout_check,scripts/clock_metrics.tcl,$(CLOCK_BAD_DIR)/$$corner.log) && status=1; \
	  grep -q '^clock levels: .*FAIL$$' $$report && grep -qF "  deepest register: $$register (" $$report || status=1; \
	  tail -n 1 $$report; \
	done; \
	[ $$status -eq 0 ] && echo "clock metrics: the $$register damage is found at every corner"; exit $$status

# directed runs on the netlists
# The sum mask's directed runs on the routed netlists of release 1.2, which
# the sign-off's gate-level simulation leaves out, and on release 1.1's top,
# where they must fail on the sum. exclude_standby stays out of the
# sign-off's extra bench, which gates and mutants repeat many times, so it
# runs here and in RTL by directed-runs, at both grades' periods.
GATE_RUNS ?= +test=exclude +test=exclude_timing +test=exclude_standby
GATE_RUNS_TOP ?= build/irf_top_sum_mask/6_final.v
GATE_RUNS_PARTITION ?= build/irf_carrier/6_final.v

.PHONY: gate-runs gate-runs-bad
gate-runs: $(PATCHED_sum_mask)
	@sh scripts/gate_runs.sh $(HIER_OUT)/gate_runs designs/irf_top_sum_mask.json $(GATE_RUNS_TOP) \
	  $(GATE_RUNS_PARTITION) $(GATE_RUNS)

DIRECTED_RUNS := +test=exclude_standby '+test=exclude_standby +period_ns=9.259' \
  '+test=exclude_standby +offset=1'

# release 1.2's runs, then release 1.4's
.PHONY: directed-runs
directed-runs: $(PATCHED_sum_mask)
	@sh scripts/gate_runs.sh $(HIER_OUT)/directed_runs designs/irf_top_sum_mask.json \
	  "$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/irf_top_sum_mask.json)" \
	  "" $(DIRECTED_RUNS)
	@$(MAKE) -s clear-runs

# Release 1.4's history clear, in RTL at both grades' periods, on the ECO's
# routed top, and on the routed base, which has no clear and must fail.
CLEAR_RUNS := +test=clear +test=clear_header +test=clear_reset +test=clear_traffic +test=clear_standby \
  +test=clear_bin0_only
CLEAR_FAST_RUNS := '+test=clear +period_ns=9.259' '+test=clear_header +period_ns=9.259' \
  '+test=clear_reset +period_ns=9.259' '+test=clear_traffic +period_ns=9.259' \
  '+test=clear_standby +period_ns=9.259' '+test=clear_bin0_only +period_ns=9.259'
CLEAR_DIRECTED_RUNS := $(CLEAR_RUNS) $(CLEAR_FAST_RUNS) '+test=clear_standby +offset=1'
CLEAR_TOP ?= build/irf_top_108_clear/6_final.v
CLEAR_BASE ?= build/irf_top_108/6_final.v
CLEAR_PARTITION ?= build/irf_carrier_108/6_final.v

.PHONY: clear-runs clear-gate-runs clear-gate-runs-bad
clear-runs: $(PATCHED_history_clear)
	@sh scripts/gate_runs.sh $(HIER_OUT)/clear_runs designs/irf_top_108_clear.json \
	  "$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/irf_top_108_clear.json)" \
	  "" $(CLEAR_DIRECTED_RUNS)

clear-gate-runs: $(PATCHED_history_clear)
	@sh scripts/gate_runs.sh $(HIER_OUT)/clear_gate_runs designs/irf_top_108_clear.json $(CLEAR_TOP) \
	  $(CLEAR_PARTITION) $(CLEAR_FAST_RUNS)

# every clear run must fail on the base
clear-gate-runs-bad: $(PATCHED_history_clear)
	@mkdir -p $(CASES_DIR)
	@status=0; for run in $(CLEAR_RUNS); do \
	  if sh scripts/gate_runs.sh $(CASES_DIR)/clear_base designs/irf_top_108_clear.json $(CLEAR_BASE) \
	      $(CLEAR_PARTITION) "$$run +period_ns=9.259" > $(CASES_DIR)/clear_base.log 2>&1; then \
	    echo "clear-gate-runs-bad: the base passed $$run"; status=1; \
	  else \
	    echo "clear-gate-runs-bad: the base fails $$run: $$(grep -m 1 '^MISMATCH\|^BENCH FAIL' $(CASES_DIR)/clear_base.log | cut -c1-100)"; \
	  fi; \
	done; exit $$status

gate-runs-bad: $(PATCHED_sum_mask)
	@mkdir -p $(CASES_DIR)
	@if sh scripts/gate_runs.sh $(CASES_DIR)/gate_runs designs/irf_top_sum_mask.json build/irf_top/6_final.v \
	    build/irf_carrier/6_final.v +test=exclude > $(CASES_DIR)/gate_runs.log 2>&1; then \
	  echo "gate-runs-bad: release 1.1's top passed the exclusion run"; exit 1; \
	fi
	@grep -q '^MISMATCH exclude: .*data' $(CASES_DIR)/gate_runs/test.exclude.log \
	  || { echo "gate-runs-bad: release 1.1's top failed, but not on the output word"; exit 1; }
	@echo "gate-runs-bad: release 1.1's top fails the exclusion run: $$(grep -m 1 '^MISMATCH' $(CASES_DIR)/gate_runs/test.exclude.log | cut -c1-100)"

# hold margins
# Each endpoint's hold slack on the flow's own extraction of the routed top
# against the sign-off's, from the sign-off's fast-corner table; the repair
# margins in flow/irf_top rest on it.
HOLD_SIGNOFF_DIR ?= build/signoff/irf_top

.PHONY: hold-compare
hold-compare: export MACRO_LIB_FAST := $(MACRO_LIB_FAST_irf_top)
hold-compare: export SDC := constraints/irf_top.sdc
hold-compare:
	@HOLD_DB=build/irf_top/6_final.odb HOLD_SPEF=build/irf_top/6_final.spef \
	  HOLD_SIGNOFF_TSV=$(HOLD_SIGNOFF_DIR)/timing/func/fast_1p32V_m40C/sta.tsv \
	  $(call layout_check,scripts/hold_compare.tcl,$(HIER_OUT)/hold_compare.log) \
	  || { tail -n 5 $(HIER_OUT)/hold_compare.log; exit 1; }
	@grep '^hold compare' $(HIER_OUT)/hold_compare.log

# damaged inputs
# Each of the project's own checks must fail on a damaged copy of its input,
# written by the scripts under tests/cases. Each target passes only when the
# check fails, for the reason that the damage gives.
CASES_DIR := $(HIER_OUT)/cases
LEF_DAMAGES := move layer obs

.PHONY: check-cases view-checks-bad antenna-strict-bad
check-cases: view-checks-bad antenna-strict-bad clock-metrics-bad gate-runs-bad

view-checks-bad:
	@$(call need,build/irf_carrier/6_final.lef build/irf_carrier/6_final.def build/irf_carrier/6_final_slow.lib)
	@mkdir -p $(CASES_DIR)/views
	@status=0; for damage in $(LEF_DAMAGES); do \
	  lef=$(CASES_DIR)/views/$$damage.lef; \
	  python3 tests/cases/views/bad_lef.py build/irf_carrier/6_final.lef $$lef $$damage || status=1; \
	  if python3 scripts/check_lef.py $$lef build/irf_carrier/6_final.def > $$lef.log 2>&1; then \
	    echo "view-checks-bad: the LEF check passed a $$damage damage"; status=1; \
	  else \
	    echo "view-checks-bad: $$damage: $$(tail -n 1 $$lef.log)"; \
	  fi; \
	done; \
	views=$(CASES_DIR)/views/liberty; mkdir -p $$views; \
	for file in 6_final.def 6_final.v 6_final.spef 6_final.lef; do ln -sf $(abspath build/irf_carrier)/$$file $$views/$$file; done; \
	python3 tests/cases/views/bad_liberty.py build/irf_carrier/6_final_slow.lib $$views/6_final_slow.lib || status=1; \
	if BLOCK=irf_carrier CORNER=slow VIEWS_DIR=$$views WORK_DIR=$$views/work \
	    MACRO_LEF= MACRO_LIB_SLOW= MACRO_LIB_TYP= MACRO_LIB_FAST= \
	    openroad -exit -no_init -no_splash scripts/check_liberty.tcl > $$views/check.log 2>&1; then \
	  echo "view-checks-bad: the Liberty check passed a scaled setup arc"; status=1; \
	else \
	  echo "view-checks-bad: liberty: $$(grep '^liberty:' $$views/check.log || tail -n 1 $$views/check.log)"; \
	  grep -q '^liberty: FAIL' $$views/check.log || status=1; \
	fi; exit $$status

antenna-strict-bad:
	@mkdir -p $(CASES_DIR)/antenna
	@python3 tests/cases/antenna/bad_antenna.py $(CASES_DIR)/antenna/bad.gds
	@if THREADS=1 sh scripts/antenna_strict.sh $(CASES_DIR)/antenna/bad.gds antenna_bad $(CASES_DIR)/antenna/work \
	    > $(CASES_DIR)/antenna/check.log 2>&1; then \
	  echo "antenna-strict-bad: the strict deck passed a gate on a long Metal1 strip"; exit 1; \
	fi; \
	echo "antenna-strict-bad: $$(tail -n 1 $(CASES_DIR)/antenna/check.log)"; \
	grep -q 'antenna: FAIL, .*violation' $(CASES_DIR)/antenna/check.log

# sign-off of every level
# Release 1.1 is rebuilt to GDS at both levels from the sources, release 1.2
# by the ECO on its routed top, and the 108 MHz grade (release 1.3) from
# release 1.2's RTL at both levels. The sign-off command judges all five,
# and the project's own checks judge the hierarchies of release 1.2 and of
# the grade. All of them run, whatever fails, and the target fails if any
# did. The two partitions are signed off first, since the tops' level
# checks read their reports, and the three tops then side by side. The
# strict antenna decks and the own checks of each hierarchy run beside the
# sign-off, each with a share of the cores.
SIGNOFF_CORES ?= 5
SIGNOFF_TOP_CORES ?= 3
SIGNOFF_SIDE_CORES ?= 2
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(HIER_OUT)/signoff
ECO_TOP := build/irf_top_sum_mask
FINAL_SCAN_irf_carrier := build/irf_carrier/6_final.v
FINAL_SCAN_irf_top := $(ECO_TOP)/6_final.v build/irf_carrier/6_final.v
ECO_CELLS := u_config_registers.pending_exclude* u_config_registers.header_exclude* \
  u_config_registers.cfg_exclude* u_combiner.sum_exclude* u_combiner.sum_term_* u_combiner.value_present_* \
  eco_fanout_* clkbuf_eco_*
ECO_CHECKS := HIER_TOP=$(ECO_TOP)/6_final HIER_DESIGN=designs/irf_top_sum_mask.json VIEWS_irf_top=$(ECO_TOP) \
  ANTENNA_GDS=$(ECO_TOP)/6_final.gds CLOCK_METRICS_DB=$(ECO_TOP)/6_final.odb XPROP_RTL=$(SUM_MASK_COPY)/rtl \
  POWER_CELLS="$(ECO_CELLS)"
OWN_CHECKS := xprop formal flat-timing idle-power bus-plan view-checks clock-metrics gate-runs check-cases

# the grade's hierarchy, with its own output folder and bus plan
GRADE_TOP := build/irf_top_108
GRADE_PARTITION := build/irf_carrier_108
GRADE_RUNS := '+test=exclude +period_ns=9.259' '+test=exclude_timing +period_ns=9.259' \
  '+test=exclude_standby +period_ns=9.259'
GRADE_CHECKS := GRADE=108 HIER_OUT=build/hier_108 HIER_TOP=$(GRADE_TOP)/6_final \
  HIER_PARTITION=$(GRADE_PARTITION)/6_final HIER_DESIGN=designs/irf_top_108.json \
  VIEWS_irf_top=$(GRADE_TOP) VIEWS_irf_carrier=$(GRADE_PARTITION) ANTENNA_GDS=$(GRADE_TOP)/6_final.gds \
  CLOCK_METRICS_DB=$(GRADE_TOP)/6_final.odb XPROP_RTL=$(SUM_MASK_COPY)/rtl \
  XPROP_NETLIST=$(GRADE_PARTITION)/3_place.v XPROP_DIR=build/hier_108/xprop POWER_PLUSARGS=+period_ns=9.259 \
  GATE_RUNS_TOP=$(GRADE_TOP)/6_final.v GATE_RUNS_PARTITION=$(GRADE_PARTITION)/6_final.v \
  GATE_RUNS="$(GRADE_RUNS)" BUS_PLAN_DOC=doc/bus_plan_108.rst BUS_PLAN_TITLE="Bus plan of the 108 MHz grade as built"
GRADE_OWN_CHECKS := xprop flat-timing idle-power bus-plan view-checks clock-metrics gate-runs

# the history clear's hierarchy (release 1.4): the ECO top over the grade's
# partition. Its bus plan goes to the build folder and is compared with the
# base's.
CLEAR_CHECKS := GRADE=108 HIER_OUT=build/hier_108_clear HIER_TOP=$(CLEAR_TOP:.v=) \
  HIER_PARTITION=$(GRADE_PARTITION)/6_final HIER_DESIGN=designs/irf_top_108_clear.json \
  VIEWS_irf_top=$(dir $(CLEAR_TOP)) VIEWS_irf_carrier=$(GRADE_PARTITION) ANTENNA_GDS=$(CLEAR_TOP:.v=.gds) \
  CLOCK_METRICS_DB=$(CLEAR_TOP:.v=.odb) XPROP_RTL=$(HISTORY_CLEAR_COPY)/rtl \
  XPROP_NETLIST=$(GRADE_PARTITION)/3_place.v XPROP_DIR=build/hier_108_clear/xprop POWER_PLUSARGS=+period_ns=9.259 \
  BUS_PLAN_DOC=build/hier_108_clear/bus_plan_108.rst BUS_PLAN_TITLE="Bus plan of the 108 MHz grade as built"
CLEAR_OWN_CHECKS := xprop flat-timing idle-power bus-plan view-checks clock-metrics

# the short-range derivative's hierarchy (release 1.6), with its own output
# folder and bus plan
SHORT_TOP := build/irf_top_2k
SHORT_PARTITION := build/irf_carrier_2k
SHORT_CHECKS := DERIVATIVE=2k HIER_OUT=build/hier_2k HIER_TOP=$(SHORT_TOP)/6_final \
  HIER_PARTITION=$(SHORT_PARTITION)/6_final HIER_DESIGN=designs/irf_top_2k.json \
  VIEWS_irf_top=$(SHORT_TOP) VIEWS_irf_carrier=$(SHORT_PARTITION) ANTENNA_GDS=$(SHORT_TOP)/6_final.gds \
  ANTENNA_TOP=irf_top_2k CLOCK_METRICS_DB=$(SHORT_TOP)/6_final.odb XPROP_RTL=$(SHORT_RANGE_COPY)/rtl \
  XPROP_NETLIST=$(SHORT_PARTITION)/3_place.v XPROP_DIR=build/hier_2k/xprop XPROP_DESIGN=designs/irf_top_2k.json \
  BUS_PLAN_DOC=doc/bus_plan_2k.rst BUS_PLAN_TITLE="Bus plan of the short-range derivative as built"
SHORT_OWN_CHECKS := xprop flat-timing idle-power bus-plan view-checks clock-metrics

# The ECO's netlist against release 1.2's RTL must fail, with the clear's
# registers unmatched.
.PHONY: equiv-clear-unpatched bus-plan-compare gds-xor gds-xor-bad
equiv-clear-unpatched: export RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/irf_top_108.json)
equiv-clear-unpatched: $(PATCHED_sum_mask)
	@mkdir -p build/hier_108_clear
	$(call equiv_differs,$(CLEAR_TOP),$(GRADE_TOP)/1_synth.stages,build/hier_108_clear/equiv_unpatched,spare_)
	$(call equiv_traced,build/hier_108_clear/equiv_unpatched,eco_clear)
	@echo "equiv-clear-unpatched: $(CLEAR_TOP) is not proved equal to release 1.2's RTL, as it must not be"

# The generated header names the input layouts, which differ, so the plans
# are compared from their title on.
bus-plan-compare:
	@$(call need,doc/bus_plan_108.rst build/hier_108_clear/bus_plan_108.rst)
	@sed '1,/^$$/d' doc/bus_plan_108.rst > build/hier_108_clear/bus_plan_base.rst
	@sed '1,/^$$/d' build/hier_108_clear/bus_plan_108.rst > build/hier_108_clear/bus_plan_eco.rst
	@if diff build/hier_108_clear/bus_plan_base.rst build/hier_108_clear/bus_plan_eco.rst > build/hier_108_clear/bus_plan.diff; then \
	  echo "bus-plan-compare: the ECO's bus plan equals the base's"; \
	else \
	  echo "bus-plan-compare: the ECO's bus plan differs from the base's:"; cat build/hier_108_clear/bus_plan.diff; \
	fi

# the spare groups of both levels and the spares that the ECO uses, for the
# run records
.PHONY: spare-picture
spare-picture:
	@$(call need,$(GRADE_PARTITION)/6_final.def $(CLEAR_TOP:.v=.def))
	DEF=$(GRADE_PARTITION)/6_final.def IMAGE=$(GRADE_PARTITION)/spares.png MACRO_LEF=$(SRAM_LEF) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui scripts/spare_picture.tcl > $(GRADE_PARTITION)/spare-picture.log 2>&1
	DEF=$(CLEAR_TOP:.v=.def) IMAGE=$(dir $(CLEAR_TOP))spares-die.png MACRO_LEF=$(GRADE_PARTITION)/6_final.lef \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui scripts/spare_picture.tcl > $(dir $(CLEAR_TOP))spare-picture.log 2>&1
	DEF=$(CLEAR_TOP:.v=.def) IMAGE=$(dir $(CLEAR_TOP))spares-west.png MACRO_LEF=$(GRADE_PARTITION)/6_final.lef \
	  AREA="300 700 800 1300" QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui scripts/spare_picture.tcl \
	  >> $(dir $(CLEAR_TOP))spare-picture.log 2>&1
	@grep '^spare cells drawn' $(GRADE_PARTITION)/spare-picture.log $(dir $(CLEAR_TOP))spare-picture.log

# the masks that the ECO changed; the release 1.2 ECO, which added cells,
# must fail the same allow list
GDS_XOR_ALLOW := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
gds-xor:
	@$(call need,$(GRADE_TOP)/6_final.gds $(CLEAR_TOP:.v=.gds))
	$$PYTHON_EXE scripts/gds_xor.py $(GRADE_TOP)/6_final.gds $(CLEAR_TOP:.v=.gds) --top irf_top \
	  --allow $(GDS_XOR_ALLOW) --threads 4 --report build/hier_108_clear/gds_xor.rpt

gds-xor-bad:
	@$(call need,build/irf_top/6_final.gds build/irf_top_sum_mask/6_final.gds)
	@mkdir -p $(CASES_DIR)
	@if $$PYTHON_EXE scripts/gds_xor.py build/irf_top/6_final.gds build/irf_top_sum_mask/6_final.gds --top irf_top \
	    --allow $(GDS_XOR_ALLOW) --threads 4 > $(CASES_DIR)/gds_xor.log 2>&1; then \
	  echo "gds-xor-bad: release 1.2's ECO passed the metal-only allow list"; exit 1; \
	fi
	@grep -q 'gds-xor: FAIL' $(CASES_DIR)/gds_xor.log || { tail -n 5 $(CASES_DIR)/gds_xor.log; exit 1; }
	@echo "gds-xor-bad: $$(grep -m 1 'gds-xor: FAIL' $(CASES_DIR)/gds_xor.log | cut -c1-160)"

.PHONY: signoff own-checks own-checks-108 own-checks-108-clear own-checks-2k
signoff:
	$(MAKE) BLOCK=irf_carrier views routed-picture
	$(MAKE) BLOCK=irf_top views routed-picture
	$(MAKE) BLOCK=irf_top VARIANT=sum_mask patched synth views routed-picture
	$(MAKE) BLOCK=irf_carrier GRADE=108 views routed-picture
	$(MAKE) BLOCK=irf_top GRADE=108 views routed-picture
	$(MAKE) BLOCK=irf_top GRADE=108 VARIANT=clear patched synth views routed-picture
	$(MAKE) BLOCK=irf_carrier DERIVATIVE=2k patched views routed-picture
	$(MAKE) BLOCK=irf_top DERIVATIVE=2k views routed-picture
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) antenna-strict $(ECO_CHECKS) SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES) > $(SIGNOFF_LOGS)/antenna-strict.log 2>&1 & \
	antenna=$$!; \
	$(MAKE) antenna-strict $(GRADE_CHECKS) SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES) > $(SIGNOFF_LOGS)/antenna-strict-108.log 2>&1 & \
	antenna_grade=$$!; \
	signoff run signoff/irf_carrier_108.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/irf_carrier_108.log 2>&1 & \
	partition_grade=$$!; \
	signoff run signoff/irf_carrier_2k.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/irf_carrier_2k.log 2>&1 & \
	partition_short=$$!; \
	signoff run signoff/irf_carrier.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	wait $$partition_grade || status=1; \
	cat $(SIGNOFF_LOGS)/irf_carrier_108.log; \
	wait $$partition_short || status=1; \
	cat $(SIGNOFF_LOGS)/irf_carrier_2k.log; \
	$(MAKE) antenna-strict $(SHORT_CHECKS) SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES) > $(SIGNOFF_LOGS)/antenna-strict-2k.log 2>&1 & \
	antenna_short=$$!; \
	signoff run signoff/irf_top_2k.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/irf_top_2k.log 2>&1 & \
	top_short=$$!; \
	$(MAKE) own-checks-2k > $(SIGNOFF_LOGS)/own-checks-2k.log 2>&1 & \
	own_short=$$!; \
	signoff run signoff/irf_top.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/irf_top.log 2>&1 & \
	top=$$!; \
	signoff run signoff/irf_top_108.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/irf_top_108.log 2>&1 & \
	top_grade=$$!; \
	signoff run signoff/irf_top_108_clear.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/irf_top_108_clear.log 2>&1 & \
	top_clear=$$!; \
	{ $(MAKE) own-checks-108; grade_status=$$?; $(MAKE) own-checks-108-clear && exit $$grade_status; } \
	  > $(SIGNOFF_LOGS)/own-checks-108.log 2>&1 & \
	own_grade=$$!; \
	signoff run signoff/irf_top_sum_mask.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) || status=1; \
	wait $$top || status=1; \
	cat $(SIGNOFF_LOGS)/irf_top.log; \
	$(MAKE) own-checks || status=1; \
	wait $$top_grade || status=1; \
	cat $(SIGNOFF_LOGS)/irf_top_108.log; \
	wait $$top_clear || status=1; \
	cat $(SIGNOFF_LOGS)/irf_top_108_clear.log; \
	wait $$own_grade || status=1; \
	cat $(SIGNOFF_LOGS)/own-checks-108.log; \
	wait $$antenna || status=1; \
	cat $(SIGNOFF_LOGS)/antenna-strict.log; \
	wait $$antenna_grade || status=1; \
	cat $(SIGNOFF_LOGS)/antenna-strict-108.log; \
	wait $$top_short || status=1; \
	cat $(SIGNOFF_LOGS)/irf_top_2k.log; \
	wait $$own_short || status=1; \
	cat $(SIGNOFF_LOGS)/own-checks-2k.log; \
	wait $$antenna_short || status=1; \
	cat $(SIGNOFF_LOGS)/antenna-strict-2k.log; \
	exit $$status

# the own checks of release 1.2's hierarchy; the shift simulation runs on
# the routed netlists of both tops, with their trees
own-checks:
	@status=0; \
	$(MAKE) BLOCK=irf_carrier check-floorplan CHECK_DEF=build/irf_carrier/6_final.def || status=1; \
	$(MAKE) BLOCK=irf_top check-floorplan CHECK_DEF=$(ECO_TOP)/6_final.def || status=1; \
	$(MAKE) BLOCK=irf_carrier scan-sim SCAN_NETLIST="$(FINAL_SCAN_irf_carrier)" || status=1; \
	$(MAKE) BLOCK=irf_top scan-sim SCAN_NETLIST="build/irf_top/6_final.v build/irf_carrier/6_final.v" \
	  SCAN_STITCH_LOG=build/irf_top/3_place.log || status=1; \
	$(MAKE) BLOCK=irf_top scan-sim SCAN_NETLIST="$(FINAL_SCAN_irf_top)" SCAN_STITCH_LOG=$(ECO_TOP)/5_3_fill.log || status=1; \
	$(MAKE) BLOCK=irf_top VARIANT=sum_mask equiv-final equiv-unpatched || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check $(ECO_CHECKS) || status=1; \
	done; \
	exit $$status

# the own checks of the grade's hierarchy
own-checks-108:
	@status=0; \
	$(MAKE) BLOCK=irf_carrier GRADE=108 check-floorplan CHECK_DEF=$(GRADE_PARTITION)/6_final.def || status=1; \
	$(MAKE) BLOCK=irf_top GRADE=108 check-floorplan CHECK_DEF=$(GRADE_TOP)/6_final.def || status=1; \
	$(MAKE) BLOCK=irf_carrier GRADE=108 scan-sim SCAN_NETLIST="$(GRADE_PARTITION)/6_final.v" || status=1; \
	$(MAKE) BLOCK=irf_top GRADE=108 scan-sim SCAN_NETLIST="$(GRADE_TOP)/6_final.v $(GRADE_PARTITION)/6_final.v" || status=1; \
	$(MAKE) BLOCK=irf_carrier GRADE=108 equiv-final || status=1; \
	$(MAKE) BLOCK=irf_top GRADE=108 equiv-final || status=1; \
	$(MAKE) BLOCK=irf_carrier GRADE=108 check-spares SPARE_LAYOUT=$(GRADE_PARTITION)/6_final.odb || status=1; \
	$(MAKE) BLOCK=irf_top GRADE=108 check-spares SPARE_LAYOUT=$(GRADE_TOP)/6_final.odb || status=1; \
	$(MAKE) check-spares-bad || status=1; \
	for check in $(GRADE_OWN_CHECKS); do \
	  $(MAKE) $$check $(GRADE_CHECKS) || status=1; \
	done; \
	exit $$status

# the own checks of the history clear's hierarchy, after those of the base
own-checks-108-clear:
	@status=0; \
	$(MAKE) BLOCK=irf_top GRADE=108 check-floorplan CHECK_DEF=$(CLEAR_TOP:.v=.def) || status=1; \
	$(MAKE) BLOCK=irf_top GRADE=108 scan-sim SCAN_NETLIST="$(CLEAR_TOP) $(GRADE_PARTITION)/6_final.v" \
	  SCAN_STITCH_LOG=$(GRADE_TOP)/3_place.log || status=1; \
	$(MAKE) BLOCK=irf_top GRADE=108 VARIANT=clear equiv-final || status=1; \
	$(MAKE) BLOCK=irf_top GRADE=108 equiv-clear-unpatched || status=1; \
	$(MAKE) BLOCK=irf_top GRADE=108 check-spares SPARE_LAYOUT=$(CLEAR_TOP:.v=.odb) || status=1; \
	$(MAKE) clear-gate-runs clear-gate-runs-bad || status=1; \
	$(MAKE) gds-xor gds-xor-bad || status=1; \
	for check in $(CLEAR_OWN_CHECKS); do \
	  $(MAKE) $$check $(CLEAR_CHECKS) || status=1; \
	done; \
	$(MAKE) bus-plan-compare || status=1; \
	cmp $(GRADE_TOP)/6_final.lef $(CLEAR_TOP:.v=.lef) && echo "lef: the ECO's LEF equals the base's" || status=1; \
	exit $$status

# the own checks of the short-range derivative's hierarchy
own-checks-2k:
	@status=0; \
	$(MAKE) BLOCK=irf_carrier DERIVATIVE=2k check-floorplan CHECK_DEF=$(SHORT_PARTITION)/6_final.def || status=1; \
	$(MAKE) BLOCK=irf_top DERIVATIVE=2k check-floorplan CHECK_DEF=$(SHORT_TOP)/6_final.def || status=1; \
	$(MAKE) BLOCK=irf_carrier DERIVATIVE=2k scan-sim SCAN_NETLIST="$(SHORT_PARTITION)/6_final.v" || status=1; \
	$(MAKE) BLOCK=irf_top DERIVATIVE=2k scan-sim SCAN_NETLIST="$(SHORT_TOP)/6_final.v $(SHORT_PARTITION)/6_final.v" || status=1; \
	$(MAKE) BLOCK=irf_carrier DERIVATIVE=2k equiv-final || status=1; \
	$(MAKE) BLOCK=irf_top DERIVATIVE=2k equiv-final || status=1; \
	$(MAKE) BLOCK=irf_carrier DERIVATIVE=2k check-spares SPARE_LAYOUT=$(SHORT_PARTITION)/6_final.odb || status=1; \
	$(MAKE) BLOCK=irf_top DERIVATIVE=2k check-spares SPARE_LAYOUT=$(SHORT_TOP)/6_final.odb || status=1; \
	$(MAKE) formal-2k || status=1; \
	for check in $(SHORT_OWN_CHECKS); do \
	  $(MAKE) $$check $(SHORT_CHECKS) || status=1; \
	done; \
	exit $$status
