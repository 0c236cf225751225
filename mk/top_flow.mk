# Layout stages of the top, through detailed placement. Included after mk/flow.mk; the
# stages are the generic ones, with the top's own scripts named in flow/fhr_top/settings.tcl.

TOP_DIR ?= $(BUILD_ROOT)/fhr_top
TOP_NETLIST ?= $(BUILD_ROOT)/fhr_top/1_synth.v
TOP_SETTINGS ?= flow/fhr_top/settings.tcl

# Abstracts and timing views of the hardened partitions, as the partitions' own flow writes
# them from their legal placement. Every stage of the top depends on them.
PARTITION_LEFS ?= $(BUILD_ROOT)/fhr_port_south/views/fhr_port_south.lef $(BUILD_ROOT)/fhr_port_west/views/fhr_port_west.lef
PARTITION_LIBS ?= $(BUILD_ROOT)/fhr_port_south/views/fhr_port_south_SS.lib $(BUILD_ROOT)/fhr_port_west/views/fhr_port_west_SS.lib

TOP_LEFS = $(LEFS_fhr_top) $(PARTITION_LEFS)
TOP_LIBS = $(SYNTH_LIBS_fhr_top) $(PARTITION_LIBS)
TOP_FAST_LIBS = $(FAST_LIBS_fhr_top) $(PARTITION_LIBS:_SS.lib=_FF.lib)

TOP_STAGES := 2_1_floorplan 2_2_scan_swap 2_3_tapcell 2_4_pdn 2_5_preplace \
              3_1_place_global 3_2_scan_stitch 3_3_repair_timing 3_4_place_detail \
              4_1_cts 5_1_global_route 5_2_detail_route 5_3_route_eco 5_4_input_eco 5_5_hold_eco 5_6_clock_eco 6_1_final

# $(call top_stage_rules,STAGE,PREVIOUS OUTPUT)
define top_stage_rules
$(TOP_DIR)/$1.stamp: FORCE $2 $(PARTITION_LEFS) $(PARTITION_LIBS) $(PARTITION_LIBS:_SS.lib=_FF.lib)
	$$(call stamp,$$@,$2 flow/stages/$1.tcl flow/stages/load.tcl $$(wildcard flow/fhr_top/*.tcl) $(TOP_SETTINGS) $$(wildcard constraints/fhr_top_*.sdc) $(PARTITION_LEFS) $(PARTITION_LIBS) $(PARTITION_LIBS:_SS.lib=_FF.lib),$(PNR_THREADS) $$(TOOL_VERSIONS) $$(notdir $$(TOP_FAST_LIBS)))

$(TOP_DIR)/$1.odb: $(TOP_DIR)/$1.stamp $2
	@echo "fhr_top: $1"
	@DESIGN=fhr_top LEVEL=fhr_top STAGE=$1 STAGE_IN=$2 STAGE_OUT=$(TOP_DIR)/$1 \
	FLOW_SETTINGS=$(TOP_SETTINGS) LIBS="$(TOP_LIBS)" LIBS_FAST="$(TOP_FAST_LIBS)" LEFS="$(TOP_LEFS)" \
	$$(PNR) -log $(TOP_DIR)/$1.log flow/stages/$1.tcl > /dev/null 2>&1 \
	  || { tail -30 $(TOP_DIR)/$1.log; exit 1; }
endef

top_previous := $(TOP_NETLIST)
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage_rules,$(stage),$(top_previous)))$(eval top_previous := $(TOP_DIR)/$(stage).odb))

# Every corner's view comes from the same partition database as the ones that the top reads
$(TOP_DIR)/3_4_place_detail.odb: | $(call view_files,fhr_port_south) $(call view_files,fhr_port_west)

# Finished top: the partitions' GDS go into its own
PARTITION_GDS := $(BUILD_ROOT)/fhr_port_south/final/fhr_port_south.gds $(BUILD_ROOT)/fhr_port_west/final/fhr_port_west.gds
$(eval $(call final_rules,fhr_top,$(TOP_LEFS),$(CELL_GDS) $(PARTITION_GDS)))

.PHONY: top-floorplan top-place-global top-place top-cts top-global-route top-route top-final top-gds top-check-floorplan
top-floorplan: $(TOP_DIR)/2_5_preplace.odb
top-place-global: $(TOP_DIR)/3_2_scan_stitch.odb
top-place: $(TOP_DIR)/3_4_place_detail.odb
top-cts: $(TOP_DIR)/4_1_cts.odb
top-global-route: $(TOP_DIR)/5_1_global_route.odb
top-route: $(TOP_DIR)/5_6_clock_eco.odb
top-final: $(TOP_DIR)/6_1_final.odb
top-gds: $(TOP_DIR)/final/fhr_top.gds

# Floorplan and scan targets on the stitched placement
TOP_CHECK_DEF ?= $(TOP_DIR)/3_2_scan_stitch.def
top-check-floorplan: top-place-global
	python3 scripts/check_floorplan_top.py --settings flow/fhr_top/settings.tcl \
	  --limits signoff/fhr_top.limits.toml --start $(TOP_DIR)/2_5_preplace.def \
	  --placed $(TOP_CHECK_DEF) --lef $(TOP_LEFS)

# Hand-off views of the top: abstract and a timing view of each corner, from the finished
# layout, as for the partitions
VIEW_TEST_MODE_fhr_top := test_mode
VIEW_RESETS_fhr_top := core_rst_n presetn
TOP_VIEW_LIBS_SS = $(LIBS_SS) $(SRAM_LIBS) $(PARTITION_LIBS)
TOP_VIEW_LIBS_TT = $(LIBS_TT) $(SRAM_LIBS) $(PARTITION_LIBS:_SS.lib=_TT.lib)
TOP_VIEW_LIBS_FF = $(LIBS_FF) $(SRAM_LIBS) $(PARTITION_LIBS:_SS.lib=_FF.lib)

# $(call top_view_rules,VIEW,FILE,LIBS)
define top_view_rules
$(TOP_DIR)/views/$2: $(TOP_DIR)/6_1_final.odb flow/stages/3_5_views.tcl $3
	@echo "fhr_top: views/$2"
	@mkdir -p $(TOP_DIR)/views
	@DESIGN=fhr_top LEVEL=fhr_top STAGE=3_5_views STAGE_IN=$(TOP_DIR)/6_1_final.odb \
	STAGE_OUT=$(TOP_DIR)/views/fhr_top FLOW_SETTINGS=$(TOP_SETTINGS) \
	VIEW=$1 VIEW_TEST_MODE="$(VIEW_TEST_MODE_fhr_top)" VIEW_RESETS="$(VIEW_RESETS_fhr_top)" \
	LIBS="$3" LEFS="$(TOP_LEFS)" \
	$$(PNR) -log $(TOP_DIR)/views/$2.log flow/stages/3_5_views.tcl > /dev/null 2>&1 \
	  || { tail -30 $(TOP_DIR)/views/$2.log; exit 1; }
endef
$(eval $(call top_view_rules,abstract,fhr_top.lef,$(TOP_VIEW_LIBS_SS)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view_rules,$(corner),fhr_top_$(corner).lib,$(TOP_VIEW_LIBS_$(corner)))))
TOP_VIEWS := $(TOP_DIR)/views/fhr_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_DIR)/views/fhr_top_$(corner).lib)

.PHONY: top-views
top-views: $(TOP_VIEWS)
