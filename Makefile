# flow
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD_DIR ?= build/sanok_csi

# RTL from design.json when it exists, else every file under rtl/
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("sim/")))')
else
RTL_FILES ?= $(wildcard rtl/*.v)
endif

# The platform overwrites DONT_USE_CELLS in its own config, so it is set here.
# DFFHQx4 has no scan twin, and SDF cells stay usable for sizing after the swap.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

RESULTS = $(BUILD_DIR)/results/asap7/sanok_csi/base
REPORTS = $(BUILD_DIR)/reports/asap7/sanok_csi/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(BUILD_DIR)) \
	PROJECT_ROOT=$(CURDIR) \
	RTL_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	NUM_CORES=$(NUM_CORES)

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place flow-ci checks early check-floorplan check-floorplan-fails image clean-flow

synth:
	$(ORFS) synth
	awk '/=== design hierarchy ===/ {hierarchy = 1} hierarchy && $$NF == "sanok_csi" {print "cells", $$1; hierarchy = 0} \
		/Chip area for top module/ {print "area_um2", $$NF}' $(REPORTS)/synth_stat.txt > $(BUILD_DIR)/synth_cells.txt
	cat $(BUILD_DIR)/synth_cells.txt

floorplan: synth
	$(ORFS) floorplan

# placement ends with a setup repair on the legal placement (3_6)
REPAIRED = $(RESULTS)/3_6_place_repair_timing.odb
place: floorplan
	$(ORFS) place
	$(ORFS) place_repair_timing
	$(MAKE) --no-print-directory checks check-floorplan report-paths PLACED=$(REPAIRED) LEGAL=1

# global placement, then the checks that CI holds the flow to
GLOBAL_PLACED = $(RESULTS)/3_3_place_gp.odb
flow-ci: floorplan
	$(ORFS) $(abspath $(GLOBAL_PLACED))
	$(MAKE) --no-print-directory checks check-floorplan early PLACED=$(GLOBAL_PLACED) LEGAL=0

# checks on a placed database
PLACED ?= $(REPAIRED)
LEGAL ?= 1
checks:
	for mode in func shift; do \
		CHECK_MODE=$$mode CHECK_ODB=$(PLACED) CHECK_LEGAL=$(LEGAL) CHECK_DIR=$(BUILD_DIR) \
		$(OPENROAD) -log $(BUILD_DIR)/checks_$$mode.log flow/checks.tcl || exit 1; \
	done

check-floorplan:
	openroad -python -no_splash -exit scripts/check_floorplan.py --odb $(PLACED) --config flow/config.mk --legal $(LEGAL)

# The floorplan check must fail on a rotated memory and on a square outline.
check-floorplan-fails:
	printf '%s\n' 'import odb' 'db = odb.dbDatabase.create()' 'odb.read_db(db, "$(PLACED)")' \
		'memory = db.getChip().getBlock().findInst("u_est_hi/u_macro")' \
		'memory.setPlacementStatus("PLACED")' 'memory.setOrient("R90")' 'memory.setPlacementStatus("FIRM")' \
		'odb.write_db(db, "$(BUILD_DIR)/rotated_memory.odb")' > $(BUILD_DIR)/rotate_memory.py
	openroad -python -no_splash -exit $(BUILD_DIR)/rotate_memory.py
	! openroad -python -no_splash -exit scripts/check_floorplan.py --odb $(BUILD_DIR)/rotated_memory.odb --config flow/config.mk --legal $(LEGAL)
	sed 's/^export CORE_ASPECT_RATIO.*/export CORE_ASPECT_RATIO = 1.0/' flow/config.mk > $(BUILD_DIR)/square.mk
	! openroad -python -no_splash -exit scripts/check_floorplan.py --odb $(PLACED) --config $(BUILD_DIR)/square.mk --legal $(LEGAL)

early:
	signoff run signoff/sanok_csi.toml --early $(PLACED)

# placement picture by KLayout, from a DEF of the database
IMAGE ?= runs/placement.png
image:
	IMAGE_ODB=$(PLACED) IMAGE_DEF=$(BUILD_DIR)/image.def $(OPENROAD) flow/image.tcl
	klayout -zz -r flow/image.py -rd def_file=$(BUILD_DIR)/image.def -rd png_file=$(IMAGE)

clean-flow:
	rm -rf $(BUILD_DIR)
include project.mk
