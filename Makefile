# Ulua-FHR: builds, checks and hand-off views. `make ci` is the landing check.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include mk/flow.mk
include mk/top_flow.mk
include mk/scan.mk

SIGNOFF_JOBS ?= 8

.PHONY: help ci model early signoff signoff-port signoff-top xcheck

help:
	@echo "make ci                 landing checks (function, model, partition flow to global placement, equivalence, early constraints)"
	@echo "make synth-all          synthesis of both partition variants and the top"
	@echo "make place DESIGN=...   partition layout through detailed placement (fhr_port_south, fhr_port_west)"
	@echo "make top-place          top layout through detailed placement"
	@echo "make early DESIGN=...   sign-off of constraints and taps before routing"
	@echo "make xcheck             four-state run: no control output unknown after reset"
	@echo "make model              protocol models (outside CI)"
	@echo "make signoff            every level, then the sign-off command on each"

ci:
	scripts/ci.sh

# Four-state run: no control output unknown after reset
xcheck:
	tools/xcheck.sh

# Protocol models, outside CI
model:
	bash model/murphi/run.sh

# Early sign-off: the placed database where this flow has one, else the synthesized netlist
EARLY_INPUT_fhr_port_south = $(BUILD_ROOT)/fhr_port_south/3_2_scan_stitch.def
EARLY_INPUT_fhr_port_west = $(BUILD_ROOT)/fhr_port_west/1_synth.v
EARLY_INPUT_fhr_top = $(BUILD_ROOT)/fhr_top/1_synth.v
EARLY_CONFIG_fhr_port_south = signoff/fhr_port.toml -D variant=south
EARLY_CONFIG_fhr_port_west = signoff/fhr_port.toml -D variant=west
EARLY_CONFIG_fhr_top = signoff/fhr_top.toml

early: $(EARLY_INPUT_$(DESIGN))
	signoff run $(EARLY_CONFIG_$(DESIGN)) -j $(SIGNOFF_JOBS) --early $< --out $(BUILD_ROOT)/signoff_early/$(DESIGN)

$(BUILD_ROOT)/fhr_port_south/3_2_scan_stitch.def: $(BUILD_ROOT)/fhr_port_south/3_2_scan_stitch.odb

# Whole sign-off of every level, partitions first
signoff: signoff-port signoff-top

signoff-port:
	$(MAKE) place DESIGN=fhr_port_south
	$(MAKE) place DESIGN=fhr_port_west
	signoff run signoff/fhr_port.toml -D variant=south -j $(SIGNOFF_JOBS)
	signoff run signoff/fhr_port.toml -D variant=west -j $(SIGNOFF_JOBS)

signoff-top: signoff-port
	$(MAKE) top-place
	signoff run signoff/fhr_top.toml -j $(SIGNOFF_JOBS)

# Layout picture of the top for the README, from its latest placed DEF
PICTURE_DEF ?= $(TOP_DIR)/3_4_place_detail.def
PICTURE_PNG ?= doc/images/fhr_top_placement.png
.PHONY: picture
picture: $(PICTURE_DEF)
	@mkdir -p $(dir $(PICTURE_PNG))
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(PICTURE_DEF) \
	PICTURE_PNG=$(abspath $(PICTURE_PNG)) PICTURE_WIDTH=2000 openroad -no_splash -exit scripts/layout_picture.tcl
