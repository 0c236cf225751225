# Flat timing across both levels and the port-bus lane report, from the routed results.
# Included after mk/flow.mk.

FLAT_DIR ?= $(BUILD_ROOT)/checks/flat
FLAT_THREADS ?= 4
FLAT_TOP_NETLIST ?= $(BUILD_ROOT)/fhr_top/final/fhr_top.v
FLAT_TOP_SPEF ?= $(BUILD_ROOT)/fhr_top/final/fhr_top.spef
FLAT_BLOCKS ?= $(foreach block,fhr_port_south fhr_port_west,\
  $(block) $(BUILD_ROOT)/$(block)/final/$(block).v $(BUILD_ROOT)/$(block)/final/$(block).spef)
FLAT_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
FLAT_MODES := func shift
FLAT_CORNERS := SS FF

# The kit's SRAM views are typical only, so both corners read the same ones
FLAT_LIBS_SS = $(LIBS_SS) $(SRAM_LIBS)
FLAT_LIBS_FF = $(LIBS_FF) $(SRAM_LIBS)

# The timer: the router by default, or openroad or sta given in FLAT_TOOL
FLAT_TOOL ?= $(PNR)

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(filter-out fhr_port_south fhr_port_west,$(FLAT_BLOCKS))
FLAT_SCRIPTS := scripts/flat_timing.tcl scripts/lane_report.tcl
FLAT_CROSSINGS := constraints/flat_partition_crossings.sdc

# $(call flat_rules,MODE,CORNER): one session a mode and corner; the functional ones also
# write the lane report
define flat_rules
$(FLAT_DIR)/$1_$2.rpt $(if $(filter func,$1),$(FLAT_DIR)/lanes_$2.rpt) &: $(FLAT_SCRIPTS) $(FLAT_CROSSINGS) $(wildcard constraints/fhr_top_*.sdc) $(FLAT_INPUTS)
	@echo "flat timing: $1 $2"
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/$1_$2.rpt $(if $(filter func,$1),$(FLAT_DIR)/lanes_$2.rpt)
	@FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_SDC="constraints/fhr_top_$1.sdc $(FLAT_CROSSINGS)" \
	FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(FLAT_LIBS_$2)" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BLOCKS="$(FLAT_BLOCKS)" \
	FLAT_REPORT=$(FLAT_DIR)/$1_$2.rpt $(if $(filter func,$1),LANE_REPORT=$(FLAT_DIR)/lanes_$2.rpt) \
	$(FLAT_TOOL) scripts/flat_timing.tcl > $(FLAT_DIR)/$1_$2.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/$1_$2.log; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rules,$(mode),$(corner)))))

FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).rpt))
LANE_REPORTS := $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/lanes_$(corner).rpt)

# Thread count of the timer in these sessions
$(FLAT_REPORTS) $(LANE_REPORTS): PNR_THREADS := $(FLAT_THREADS)

.PHONY: flat-timing lane-report
flat-timing: $(FLAT_REPORTS)
	set -o pipefail; python3 scripts/check_flat.py --flat $(FLAT_REPORTS) | tee $(FLAT_DIR)/flat_check.txt

lane-report: $(LANE_REPORTS)
	set -o pipefail; python3 scripts/check_flat.py --lanes $(LANE_REPORTS) | tee $(FLAT_DIR)/lane_check.txt
