# Targets that the sign-off command leaves to the project: cell flavours and the IR drop of
# each rail across the levels, from the finished netlists and the levels' sign-off reports,
# then the floorplan targets of each level. Included after mk/flow.mk and mk/top_flow.mk.

TARGETS_DIR ?= $(BUILD_ROOT)/targets
TARGETS_SIGNOFF ?= $(BUILD_ROOT)/signoff
TARGETS_NETLIST = $(BUILD_ROOT)/$1/final/$1.v

TARGETS_ARGUMENTS = \
  --partition-netlist fhr_port_south=$(call TARGETS_NETLIST,fhr_port_south) \
  --partition-netlist fhr_port_west=$(call TARGETS_NETLIST,fhr_port_west) \
  --top-netlist fhr_top=$(call TARGETS_NETLIST,fhr_top) \
  --partition-report fhr_port_south=$(TARGETS_SIGNOFF)/fhr_port-south/report.json \
  --partition-report fhr_port_west=$(TARGETS_SIGNOFF)/fhr_port-west/report.json \
  --top-report fhr_top=$(TARGETS_SIGNOFF)/fhr_top/report.json \
  --limits signoff/fhr_port.limits.toml signoff/fhr_top.limits.toml

.PHONY: check-targets check-targets-final

# Flavours and rails only, on what the last runs left
check-targets-final:
	@mkdir -p $(TARGETS_DIR)
	set -o pipefail; python3 scripts/check_targets.py $(TARGETS_ARGUMENTS) | tee $(TARGETS_DIR)/targets.txt

# Every level's checks run even after a miss, so that one pass shows all of them
check-targets:
	@status=0; \
	$(MAKE) --no-print-directory check-targets-final || status=1; \
	for design in fhr_port_south fhr_port_west; do \
	  $(MAKE) --no-print-directory check-floorplan DESIGN=$$design || status=1; \
	done; \
	$(MAKE) --no-print-directory top-check-floorplan || status=1; \
	exit $$status
