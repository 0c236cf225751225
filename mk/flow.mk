# Synthesis of both levels and the partition's layout stages. Included by the top Makefile
# after tools/tools.mk. Each stage keeps its database, DEF and netlist under build/DESIGN/,
# and runs again only when the content of one of its inputs changes.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_ROOT ?= build
DESIGN ?= fhr_port_south

export PLATFORM_DIR

# Kit views: slow corner in every flavour, LVT first
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLAVOURS := LVT RVT SLVT
LIBS_SS := $(foreach vt,$(FLAVOURS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SRAM_LIBS := $(KIT_LIB_DIR)/fakeram7_2048x39.lib $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeram7_256x32.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# RTL; the package comes first
COMMON_RTL ?= rtl/common/fhr_pkg.sv $(filter-out rtl/common/fhr_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PORT_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/port/*.sv))
TOP_RTL ?= $(PORT_RTL) $(sort $(wildcard rtl/top/*.sv))

# Synthesis reads the RTL's cell-level modules in place of their behavioural models
SYNTH_VIEWS := $(wildcard rtl/synthesis/*.sv)
synth_sources = $(foreach file,$1,$(or $(filter %/$(notdir $(file)),$(SYNTH_VIEWS)),$(file)))

# Per design
LEVEL_fhr_port_south := fhr_port
LEVEL_fhr_port_west := fhr_port
LEVEL_fhr_top := fhr_top
RTL_fhr_port_south = $(PORT_RTL)
RTL_fhr_port_west = $(PORT_RTL)
RTL_fhr_top = $(TOP_RTL)
BLACKBOXES_fhr_top := fhr_port_south fhr_port_west
SYNTH_LIBS_fhr_port := $(LIBS_SS)
SYNTH_LIBS_fhr_top := $(LIBS_SS) $(SRAM_LIBS)
LEFS_fhr_port := $(TECH_LEF) $(CELL_LEFS)
LEFS_fhr_top := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)

# Top parameters for synthesis, as NAME=VALUE words; the sizes come from the package
SYNTH_PARAMETERS_fhr_port ?=
SYNTH_PARAMETERS_fhr_top ?=

# Clock wrappers, built apart from the logic around them. The reset bypass is kit cells too,
# but kept apart it slowed every reset path and grew the top past its size limit.
SYNTH_KEEP ?= fhr_clock_mux fhr_clock_gate

# Synthesis times the flow's constraints, in which the test controls are free and scan_clk
# is exclusive with the functional clocks behind the clock muxes
SYNTH_SDC_fhr_port := constraints/fhr_port_flow.sdc
SYNTH_SDC_fhr_top := constraints/fhr_top_flow.sdc

LEVEL = $(LEVEL_$(DESIGN))
DESIGN_DIR = $(BUILD_ROOT)/$(DESIGN)

.PHONY: FORCE synth synth-all floorplan place-global place-ci place cts global-route route final report-place check-floorplan equivalence clean-flow
FORCE:

# Content stamps: $(call stamp,FILE,INPUTS,WORDS) rewrites FILE only when the
# checksums of INPUTS or the WORDS change, so that its time stamp follows content alone.
define stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2 | sed 's/ .*//'; echo '$3'; } > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; else mv $1.new $1; fi
endef

# Synthesis
define synth_rules
$(BUILD_ROOT)/$1/1_synth.stamp: FORCE $$(call synth_sources,$$(RTL_$1))
	$$(call stamp,$$@,$$(call synth_sources,$$(RTL_$1)) tools/synth.tcl $$(wildcard constraints/$(LEVEL_$1)_*.sdc),$(SYNTH_PARAMETERS_$(LEVEL_$1)) $(SYNTH_KEEP) $(SYNTH_THREADS) $$(TOOL_VERSIONS))

$(BUILD_ROOT)/$1/1_synth.v: $(BUILD_ROOT)/$1/1_synth.stamp
	@echo "$1: 1_synth"
	@mkdir -p $$(@D)
	@printf '%s\n' $$(call synth_sources,$$(RTL_$1)) > $$(@D)/1_synth.f
	@SYNTH_TOP=$1 SYNTH_OUT_DIR=$$(@D)/1_synth SYNTH_FILE_LIST=$$(@D)/1_synth.f \
	SYNTH_SDC=$(SYNTH_SDC_$(LEVEL_$1)) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS_$(LEVEL_$1))" SYNTH_LEFS="$(LEFS_$(LEVEL_$1))" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS_$(LEVEL_$1))" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$1)" SYNTH_KEEP="$(SYNTH_KEEP)" \
	$$(SYNTH) > $$(@D)/1_synth.log 2>&1 || { tail -20 $$(@D)/1_synth.log; exit 1; }
	@cp $$(@D)/1_synth/synth.v $$@
	@cat $$(@D)/1_synth/vt.txt
endef
$(foreach design,fhr_port_south fhr_port_west fhr_top,$(eval $(call synth_rules,$(design))))

synth: $(DESIGN_DIR)/1_synth.v
synth-all: $(BUILD_ROOT)/fhr_port_south/1_synth.v $(BUILD_ROOT)/fhr_port_west/1_synth.v $(BUILD_ROOT)/fhr_top/1_synth.v

# Layout stages. A stage script reads STAGE_IN and writes STAGE_OUT.odb, .def and .v.
PORT_STAGES := 2_1_floorplan 2_2_scan_swap 2_3_tapcell 2_4_pdn 2_5_preplace \
               3_1_place_global 3_2_scan_stitch 3_3_repair_timing 3_4_place_detail \
               4_1_cts 5_1_global_route 5_2_detail_route 5_3_route_eco 6_1_final

# $(call stage_rules,DESIGN,STAGE,PREVIOUS OUTPUT)
define stage_rules
$(BUILD_ROOT)/$1/$2.stamp: FORCE $3
	$$(call stamp,$$@,$3 flow/stages/$2.tcl flow/stages/load.tcl $$(wildcard flow/$(LEVEL_$1)/*.tcl) $$(wildcard constraints/$(LEVEL_$1)_*.sdc),$(PNR_THREADS) $$(TOOL_VERSIONS) $$(notdir $$(FAST_LIBS_$(LEVEL_$1))))

$(BUILD_ROOT)/$1/$2.odb: $(BUILD_ROOT)/$1/$2.stamp $3
	@echo "$1: $2"
	@DESIGN=$1 LEVEL=$(LEVEL_$1) STAGE=$2 STAGE_IN=$3 STAGE_OUT=$(BUILD_ROOT)/$1/$2 \
	FLOW_SETTINGS=flow/$(LEVEL_$1)/settings.tcl \
	LIBS="$(SYNTH_LIBS_$(LEVEL_$1))" LIBS_FAST="$$(FAST_LIBS_$(LEVEL_$1))" LEFS="$(LEFS_$(LEVEL_$1))" \
	$$(PNR) -log $(BUILD_ROOT)/$1/$2.log flow/stages/$2.tcl > /dev/null 2>&1 \
	  || { tail -30 $(BUILD_ROOT)/$1/$2.log; exit 1; }
endef

# $(call stage_chain,DESIGN,STAGES,FIRST INPUT)
define stage_chain
$(eval previous := $3)
$(foreach stage,$2,$(eval $(call stage_rules,$1,$(stage),$(previous)))$(eval previous := $(BUILD_ROOT)/$1/$(stage).odb))
endef
$(foreach design,fhr_port_south fhr_port_west,$(eval $(call stage_chain,$(design),$(PORT_STAGES),$(BUILD_ROOT)/$(design)/1_synth.v)))

floorplan: $(DESIGN_DIR)/2_5_preplace.odb
place-global: $(DESIGN_DIR)/3_2_scan_stitch.odb
place: $(DESIGN_DIR)/3_4_place_detail.odb
cts: $(DESIGN_DIR)/4_1_cts.odb
global-route: $(DESIGN_DIR)/5_1_global_route.odb
route: $(DESIGN_DIR)/5_3_route_eco.odb
final: $(DESIGN_DIR)/6_1_final.odb

# Views of a partition for the top, from its finished layout with extracted parasitics: the
# abstract, and a timing view of each corner, each written in a session of its own with only
# that corner's kit loaded.
VIEW_SOURCE ?= 6_1_final
LIBS_TT := $(foreach vt,$(FLAVOURS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz)
LIBS_FF := $(foreach vt,$(FLAVOURS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz)
VIEW_CORNERS := SS TT FF

# Fast corner of each stage, for hold; the SRAMs have one view only
FAST_LIBS_fhr_port = $(LIBS_FF)
FAST_LIBS_fhr_top = $(LIBS_FF) $(SRAM_LIBS)
VIEW_TEST_MODE_fhr_port := test_mode
VIEW_RESETS_fhr_port := core_rst_n rx_rst_n

# $(call view_rules,DESIGN,VIEW,FILE,LIBS)
define view_rules
$(BUILD_ROOT)/$1/views/$3.stamp: FORCE $(BUILD_ROOT)/$1/$(VIEW_SOURCE).odb
	$$(call stamp,$$@,$(BUILD_ROOT)/$1/$(VIEW_SOURCE).odb flow/stages/3_5_views.tcl flow/stages/load.tcl $$(wildcard flow/$(LEVEL_$1)/*.tcl) $$(wildcard constraints/$(LEVEL_$1)_*.sdc) $4,$2 $(VIEW_TEST_MODE_$(LEVEL_$1)) $(VIEW_RESETS_$(LEVEL_$1)) $(PNR_THREADS) $$(TOOL_VERSIONS))

$(BUILD_ROOT)/$1/views/$3: $(BUILD_ROOT)/$1/views/$3.stamp $(BUILD_ROOT)/$1/$(VIEW_SOURCE).odb
	@echo "$1: views/$3"
	@DESIGN=$1 LEVEL=$(LEVEL_$1) STAGE=3_5_views STAGE_IN=$(BUILD_ROOT)/$1/$(VIEW_SOURCE).odb \
	STAGE_OUT=$(BUILD_ROOT)/$1/views/$1 FLOW_SETTINGS=flow/$(LEVEL_$1)/settings.tcl \
	VIEW=$2 VIEW_TEST_MODE="$(VIEW_TEST_MODE_$(LEVEL_$1))" VIEW_RESETS="$(VIEW_RESETS_$(LEVEL_$1))" \
	LIBS="$4" LEFS="$(LEFS_$(LEVEL_$1))" \
	$$(PNR) -log $(BUILD_ROOT)/$1/views/$3.log flow/stages/3_5_views.tcl > /dev/null 2>&1 \
	  || { tail -30 $(BUILD_ROOT)/$1/views/$3.log; exit 1; }
endef
view_files = $(BUILD_ROOT)/$1/views/$1.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD_ROOT)/$1/views/$1_$(corner).lib)
$(foreach design,fhr_port_south fhr_port_west,\
  $(eval $(call view_rules,$(design),abstract,$(design).lef,$(LIBS_SS)))\
  $(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(design),$(corner),$(design)_$(corner).lib,$(LIBS_$(corner))))))

# Finished layout of a partition: netlist, DEF, parasitics, constraints and GDS
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY_fhr_port :=
GDS_EMPTY_fhr_top := fakeram.*

# $(call final_rules,DESIGN,LEFS,GDS FILES)
define final_rules
$(BUILD_ROOT)/$1/final/$1.v: $(BUILD_ROOT)/$1/6_1_final.odb
	@mkdir -p $$(@D)
	@for ext in v def spef sdc; do cp $(BUILD_ROOT)/$1/6_1_final.$$$$ext $$(@D)/$1.$$$$ext.tmp; done
	@for ext in def spef sdc v; do mv $$(@D)/$1.$$$$ext.tmp $$(@D)/$1.$$$$ext; done

$(BUILD_ROOT)/$1/final/$1.gds: $(BUILD_ROOT)/$1/final/$1.v scripts/gds_merge.py $3
	@echo "$1: GDS"
	@QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/gds_merge.py -rd tech=$(KLAYOUT_TECH) \
	  -rd def=$(BUILD_ROOT)/$1/final/$1.def -rd top=$1 -rd lefs="$2" -rd cells="$3" \
	  -rd allow_empty='$(GDS_EMPTY_$(LEVEL_$1))' -rd out=$$(@:.gds=.tmp.gds) > $(BUILD_ROOT)/$1/final/gds.log 2>&1 \
	  || { tail -20 $(BUILD_ROOT)/$1/final/gds.log; exit 1; }
	@mv $$(@:.gds=.tmp.gds) $$@
endef
$(foreach design,fhr_port_south fhr_port_west,$(eval $(call final_rules,$(design),$(LEFS_fhr_port),$(CELL_GDS))))

.PHONY: gds
gds: $(DESIGN_DIR)/final/$(DESIGN).gds

.PHONY: views views-all
views: $(call view_files,$(DESIGN))
views-all: $(call view_files,fhr_port_south) $(call view_files,fhr_port_west)

# Landing run: through global placement with chains stitched, then the structural checks
# Landing run: through global placement with chains stitched. It fails on a constraint that
# matches nothing or does nothing; the stages themselves stop on an unconstrained endpoint
# and an open supply.
STAGE_LOG_FAULTS := \] (port|pin|net|instance|clock|cell|lib cell) '.*' not found|does nothing
place-ci: place-global
	@if grep -E "$(STAGE_LOG_FAULTS)" $(foreach stage,2_1_floorplan 3_2_scan_stitch,$(DESIGN_DIR)/$(stage).log); then \
	  echo "$(DESIGN): constraints do not hold in the layout"; exit 1; fi

# Floorplan and scan targets on the legal placement
CHECK_DEF ?= $(DESIGN_DIR)/3_4_place_detail.def
check-floorplan: place
	python3 scripts/check_floorplan.py --design $(DESIGN) --settings flow/$(LEVEL)/settings.tcl \
	  --limits signoff/$(LEVEL).limits.toml --start $(DESIGN_DIR)/2_5_preplace.def \
	  --placed $(CHECK_DEF) --lef $(TECH_LEF) $(CELL_LEFS)

# Equivalence of the stitched netlist against the RTL
equivalence: place-global
	DESIGN=$(DESIGN) RTL="$(call synth_sources,$(RTL_$(DESIGN)))" LIBS="$(LIBS_SS)" THREADS=$(EQUIV_THREADS) \
	SYNTH_NETLIST=$(DESIGN_DIR)/1_synth.v NETLIST=$(DESIGN_DIR)/3_2_scan_stitch.v \
	STAGES=$(DESIGN_DIR)/1_synth/stages WORK=$(DESIGN_DIR)/equivalence \
	$(EQUIV_SETUP)

clean-flow:
	rm -rf $(DESIGN_DIR)
