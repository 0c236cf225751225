# Ulua-FHR: builds, checks and hand-off views. `make ci` is the landing check.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include mk/flow.mk
include mk/top_flow.mk
include mk/scan.mk
include mk/checks.mk
include mk/targets.mk
include mk/readback.mk

SIGNOFF_JOBS ?= 8

.PHONY: help ci model early signoff xcheck bench-short-tails bench-drop-tails bench-commit-hold bench-drop-short bench-drop-written \
  bench-short-whole bench-desc-burst bench-store-release bench-long-ends bench-equal-rounds bench-buffer-shortage bench-frame-ends \
  bench-overflow-reach

help:
	@echo "make ci                 landing checks (function, model, partition flow to global placement, equivalence, early constraints)"
	@echo "make synth-all          synthesis of both partition variants and the top"
	@echo "make place DESIGN=...   partition layout through detailed placement (fhr_port_south, fhr_port_west)"
	@echo "make top-place          top layout through detailed placement"
	@echo "make early DESIGN=...   sign-off of constraints and taps before routing"
	@echo "make xcheck             four-state run: no control output unknown after reset"
	@echo "make model              protocol models (outside CI)"
	@echo "make handoff            every level to GDS, with the hand-off views"
	@echo "make signoff            the hand-off, the sign-off command on each level, and the own checks"
	@echo "make release            the same with the release bars (nothing may stay open)"
	@echo "make drc-draws          DRC on further draws of windows (DRC_SEEDS, DRC_LEVELS)"

ci:
	scripts/ci.sh

# Four-state run: no control output unknown after reset
xcheck:
	tools/xcheck.sh

# Sign-off runs that hold the line-rate phases, alone: cut frames with every frame end in a
# 12-byte XGEM frame and with frame ends of 4 to 64 bytes (fragments run), late long sections
# closing on all eight ports (errors run), and frame-end bursts at the shortest HOLD of each
# slot length and below it (tod_step run)
bench-short-tails:
	tools/bench_run.sh short_tails +test=fragments +seed=1

bench-drop-tails:
	tools/bench_run.sh drop_tails +test=errors +seed=1

bench-commit-hold:
	tools/bench_run.sh commit_hold +test=tod_step +seed=1

# Late short sections, 25 a port of 3 or 4 pages with no written descriptor, closed in the
# shortest XGEM frames on all eight ports at once, with short frames behind them, a listed miss
# of the design (signoff/pending, bench_drop_short). DROP_SHORT_COUNT sets the late sections a
# port and DROP_SHORT_FOLLOWERS the short frames behind them (2 and 2 lose no word).
DROP_SHORT_SEED ?= 1
DROP_SHORT_COUNT ?= 25
DROP_SHORT_FOLLOWERS ?= 4

bench-drop-short:
	tools/bench_run.sh drop_short_$(DROP_SHORT_COUNT)_f$(DROP_SHORT_FOLLOWERS)_s$(DROP_SHORT_SEED) +test=drop_tails \
	  +seed=$(DROP_SHORT_SEED) +drop_count=$(DROP_SHORT_COUNT) +drop_min=257 +drop_max=512 \
	  +drop_followers=$(DROP_SHORT_FOLLOWERS)

# Late 9-page sections with D0 written, 6 a port with four short frames behind them, closed in the
# shortest XGEM frames on all eight ports at once: each drop sends a FREE of D0 for the reclaim
# set, which takes one mark a cycle, and a FREE of its last page. DROP_WRITTEN_COUNT and
# DROP_WRITTEN_FOLLOWERS set the sections a port and the short frames behind them.
DROP_WRITTEN_SEED ?= 1
DROP_WRITTEN_COUNT ?= 6
DROP_WRITTEN_FOLLOWERS ?= 4

bench-drop-written:
	tools/bench_run.sh drop_written_$(DROP_WRITTEN_COUNT)_f$(DROP_WRITTEN_FOLLOWERS)_s$(DROP_WRITTEN_SEED) +test=drop_tails \
	  +seed=$(DROP_WRITTEN_SEED) +drop_count=$(DROP_WRITTEN_COUNT) +drop_min=1025 +drop_max=1152 \
	  +drop_followers=$(DROP_WRITTEN_FOLLOWERS)

# The commit_hold probe at HOLD 7 with 64 ns slots, with whole 60-byte frames at line rate ahead of
# the 25 shortest frame ends on all eight ports, so that the sections still waiting for release
# hold descriptors when the frame ends need theirs (design review, release 1.1's link, F4).
# DESC_BURST_FRAMES sets the frames a port.
DESC_BURST_SEED ?= 2
DESC_BURST_FRAMES ?= 31

bench-desc-burst:
	tools/bench_run.sh desc_burst_$(DESC_BURST_FRAMES)_s$(DESC_BURST_SEED) +test=commit_hold \
	  +seed=$(DESC_BURST_SEED) +hold_slots=7 +hold_slot_shift=6 +hold_stream_frames=$(DESC_BURST_FRAMES)

# The same probe with a held release backlog of 2-beat sections that streams while the frame ends
# write their descriptors, so that the release engine reads the descriptor store every other
# cycle (F5). The tod_step run holds the same case at 12 frames; STORE_RELEASE_FRAMES sets the
# backlog frames a port.
STORE_RELEASE_SEED ?= 1
STORE_RELEASE_FRAMES ?= 12

bench-store-release:
	tools/bench_run.sh store_release_$(STORE_RELEASE_FRAMES)_s$(STORE_RELEASE_SEED) +test=commit_hold \
	  +seed=$(STORE_RELEASE_SEED) +hold_slots=7 +hold_slot_shift=6 +hold_release_backlog=$(STORE_RELEASE_FRAMES)

# The commit_hold probe at HOLD 7 with 64 ns slots with the first LONG_ENDS_FRAMES of each port's 25
# frame ends closing sections of 513 to 640 bytes (5 pages, a descriptor with both halves), so that
# the descriptor store writes one such descriptor a cycle (design review of the store, F8).
# LONG_ENDS_BACKLOG adds a release backlog of that many frames a port.
LONG_ENDS_SEED ?= 1
LONG_ENDS_FRAMES ?= 13
LONG_ENDS_BACKLOG ?= 0

bench-long-ends:
	tools/bench_run.sh long_ends_$(LONG_ENDS_FRAMES)_b$(LONG_ENDS_BACKLOG)_s$(LONG_ENDS_SEED) +test=commit_hold \
	  +seed=$(LONG_ENDS_SEED) +hold_slots=7 +hold_slot_shift=6 +hold_long_frames=$(LONG_ENDS_FRAMES) \
	  +hold_release_backlog=$(LONG_ENDS_BACKLOG) +link_monitor=1

# The fragments run with whole 2-page frames behind the 25 shortest frame ends of every
# cut-frame burst on all eight ports at once, with the link monitor, a listed miss of the design
# (signoff/pending, bench_short_whole). SHORT_WHOLE_FRAMES sets the whole frames a burst.
SHORT_WHOLE_SEED ?= 1
SHORT_WHOLE_FRAMES ?= 3

bench-short-whole:
	tools/bench_run.sh short_whole_$(SHORT_WHOLE_FRAMES)_s$(SHORT_WHOLE_SEED) +test=fragments \
	  +seed=$(SHORT_WHOLE_SEED) +tail_whole_frames=$(SHORT_WHOLE_FRAMES) +link_monitor=1

# The workload run's rounds of equal traffic on every port at about 80% of line rate, at full
# length: 45 rounds of 1.5 us from the run's fixed start after a core reset, with the forwarded
# clocks in one phase (the sign-off's run has six). EQUAL_ROUNDS sets the rounds.
EQUAL_ROUNDS_SEED ?= 1
EQUAL_ROUNDS ?= 45

bench-equal-rounds:
	tools/bench_run.sh equal_rounds_$(EQUAL_ROUNDS)_s$(EQUAL_ROUNDS_SEED) +test=workload \
	  +seed=$(EQUAL_ROUNDS_SEED) +equal_rounds=$(EQUAL_ROUNDS) +watchdog_ns=200000

# The workload run's line rate with the descriptor pool run out, at full length: 15 us of short
# frames on all eight ports at 1,024 ns slots and HOLD 2 (the sign-off's run has 2.5 us).
# BUFFER_SHORTAGE_NS sets the length.
BUFFER_SHORTAGE_SEED ?= 1
BUFFER_SHORTAGE_NS ?= 15000

bench-buffer-shortage:
	tools/bench_run.sh buffer_shortage_$(BUFFER_SHORTAGE_NS)_s$(BUFFER_SHORTAGE_SEED) +test=workload \
	  +seed=$(BUFFER_SHORTAGE_SEED) +buffer_shortage_ns=$(BUFFER_SHORTAGE_NS) +watchdog_ns=200000

# Frame ends right behind whole short frames in their mildest form: four rounds, 6 whole
# frames a port in a burst of their own, the 25 frame ends as soon as the first of them streams.
# The tod_step run holds the variant with 24 whole frames leading the closing burst.
# FRAME_ENDS_WHOLE sets the whole frames a port.
FRAME_ENDS_SEED ?= 1
FRAME_ENDS_WHOLE ?= 6

bench-frame-ends:
	tools/bench_run.sh frame_ends_$(FRAME_ENDS_WHOLE)_s$(FRAME_ENDS_SEED) +test=frame_ends \
	  +seed=$(FRAME_ENDS_SEED) +end_whole_frames=$(FRAME_ENDS_WHOLE)

# The errors run with the guard that its overflow phase lost a word on every port (a listed
# miss: no known input loses a receive FIFO word)
OVERFLOW_REACH_SEED ?= 1

bench-overflow-reach:
	tools/bench_run.sh overflow_reach_s$(OVERFLOW_REACH_SEED) +test=errors \
	  +seed=$(OVERFLOW_REACH_SEED) +overflow_required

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

# Hand-off views: GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of the top, and the
# partitions' own GDS, LEF and Liberty
.PHONY: handoff
handoff: top-gds top-views views-all $(BUILD_ROOT)/fhr_port_south/final/fhr_port_south.gds $(BUILD_ROOT)/fhr_port_west/final/fhr_port_west.gds
	@ls -l $(TOP_DIR)/final/fhr_top.gds $(TOP_DIR)/final/fhr_top.v $(TOP_DIR)/final/fhr_top.spef \
	  $(TOP_DIR)/final/fhr_top.sdc $(TOP_VIEWS) $(call view_files,fhr_port_south) $(call view_files,fhr_port_west)

# Whole sign-off of every level: both partition variants side by side, then the top, whose
# levels check needs the partitions' passed runs, with the project's own checks beside it.
# Each step runs even after a miss, and the target fails if any step failed. SIGNOFF_FLAGS
# takes --release and --record; each level's output goes to its own log.
SIGNOFF_OUT ?= $(BUILD_ROOT)/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_PARTITION_JOBS ?= 7
SIGNOFF_TOP_JOBS ?= 11
SIGNOFF_LEVELS := fhr_port-south fhr_port-west fhr_top
SIGNOFF_CONFIG_fhr_port-south = signoff/fhr_port.toml -D variant=south
SIGNOFF_CONFIG_fhr_port-west = signoff/fhr_port.toml -D variant=west
SIGNOFF_CONFIG_fhr_top = signoff/fhr_top.toml

# $(call signoff_level,LEVEL,JOBS): one level's run, its verdict printed from its log
signoff_level = signoff run $(SIGNOFF_CONFIG_$1) -j $2 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$1 \
  > $(SIGNOFF_OUT)/$1.log 2>&1; code=$$?; echo "$1: `tail -1 $(SIGNOFF_OUT)/$1.log` (exit $$code)"; exit $$code

.PHONY: signoff release own-checks
signoff: handoff
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	( $(call signoff_level,fhr_port-south,$(SIGNOFF_PARTITION_JOBS)) ) & south=$$!; \
	( $(call signoff_level,fhr_port-west,$(SIGNOFF_PARTITION_JOBS)) ) & west=$$!; \
	wait $$south || status=1; \
	wait $$west || status=1; \
	( $(call signoff_level,fhr_top,$(SIGNOFF_TOP_JOBS)) ) & top=$$!; \
	$(MAKE) --no-print-directory own-checks > $(SIGNOFF_OUT)/own_checks.log 2>&1 || status=1; \
	grep -E '^(own check|check-|flat|lane|scan-sim|xcheck|bench-)' $(SIGNOFF_OUT)/own_checks.log | tail -40; \
	wait $$top || status=1; \
	$(MAKE) --no-print-directory check-targets-final >> $(SIGNOFF_OUT)/own_checks.log 2>&1 || status=1; \
	tail -25 $(SIGNOFF_OUT)/own_checks.log; \
	exit $$status

# The sign-off with the release bars, at which nothing may stay open
release:
	$(MAKE) signoff SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)"

# The project's own checks on the routed levels. The IR drop per rail also reads the
# levels' sign-off reports, so the signoff target runs check-targets-final once the top is done.
own-checks:
	@status=0; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) lane-report || status=1; \
	for design in fhr_port_south fhr_port_west; do \
	  $(MAKE) check-floorplan DESIGN=$$design || status=1; \
	done; \
	$(MAKE) top-check-floorplan || status=1; \
	for design in fhr_port_south fhr_port_west fhr_top; do \
	  $(MAKE) scan-sim DESIGN=$$design SCAN_NETLIST='$(BUILD_ROOT)/%/final/%.v' || status=1; \
	done; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) readback READBACK_ROOT=$(abspath $(BUILD_ROOT)) || status=1; \
	echo "own checks: exit $$status"; \
	exit $$status

# DRC on further draws of windows, each seed in its own folder, after the closing layout
DRC_SEEDS ?= 2
DRC_JOBS ?= 4
DRC_OUT ?= $(BUILD_ROOT)/signoff_drc
.PHONY: drc-draws
drc-draws:
	@mkdir -p $(DRC_OUT)
	@status=0; \
	$(foreach seed,$(DRC_SEEDS),$(foreach level,$(DRC_LEVELS),\
	signoff run $(SIGNOFF_CONFIG_$(level)) -j $(DRC_JOBS) --only drc --seed $(seed) --out $(DRC_OUT)/$(level)-seed$(seed) \
	  > $(DRC_OUT)/$(level)-seed$(seed).log 2>&1 || status=1; \
	echo "$(level) seed $(seed): `tail -1 $(DRC_OUT)/$(level)-seed$(seed).log`"; )) \
	exit $$status
DRC_LEVELS ?= $(SIGNOFF_LEVELS)

# Bump feed points of the top's grid for its sign-off: make power-sources after a grid change
.PHONY: power-sources
power-sources: $(BUILD_ROOT)/fhr_top/2_4_pdn.odb
	cp $(BUILD_ROOT)/fhr_top/2_4_pdn.sources.toml signoff/fhr_top_power.toml

# Lane report for hand-off, committed from the closing run: make lane-handoff RUN=r010
LANE_HANDOFF ?= runs/lane_report.txt
.PHONY: lane-handoff
lane-handoff: lane-report
	python3 scripts/lane_handoff.py --run $(RUN) --commit `git rev-parse --short HEAD` \
	  --output $(LANE_HANDOFF) $(LANE_REPORTS)

# Layout picture of the top for the README, from its routed DEF
PICTURE_DEF ?= $(TOP_DIR)/final/fhr_top.def
PICTURE_PNG ?= doc/images/fhr_top_routed.png
PICTURE_WIDTH ?= 1000
.PHONY: picture
picture: $(PICTURE_DEF)
	@mkdir -p $(dir $(PICTURE_PNG))
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(PICTURE_DEF) \
	PICTURE_PNG=$(abspath $(PICTURE_PNG)) PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -no_splash -exit scripts/layout_picture.tcl
