# flow
FLOW_HOME ?= /opt/orfs/flow
# Stages before the route run on 12 threads, the route and the ECO round on
# ROUTE_CORES; CI pins 8.
NUM_CORES ?= 12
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

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(BUILD_DIR)) \
	PROJECT_ROOT=$(CURDIR) \
	RTL_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	NUM_CORES=$(NUM_CORES) $(ORFS_SETTINGS)

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place cts grt route eco finish gds flow-ci checks early check-floorplan check-floorplan-fails image clean-flow FORCE

# Every stage's own inputs are summed. A sum file is rewritten only when the
# sum changes, so a kept build folder under a fresh checkout redoes a stage
# when the content of its inputs changes, not their dates.
SUMS = $(BUILD_DIR)/sums
define stage_sum
	@mkdir -p $(SUMS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(SUMS)/synth.sum: FORCE
	$(call stage_sum,$(RTL_FILES) flow/config.mk constraints/sanok_csi_func.sdc,$(DONT_USE_CELLS))
$(SUMS)/floorplan.sum: FORCE
	$(call stage_sum,flow/config.mk flow/setup.tcl flow/pins.tcl flow/scan.tcl flow/floorplan.tcl flow/pdn.tcl)
$(SUMS)/place.sum: FORCE
	$(call stage_sum,flow/config.mk flow/connect.tcl)
$(SUMS)/cts.sum: FORCE
	$(call stage_sum,flow/config.mk flow/backend.mk flow/cts_pre.tcl flow/cts_post.tcl flow/leaf_split.tcl flow/clock_trunk.tcl flow/clock_trim.tcl flow/stitch.tcl flow/setup.tcl flow/repair.sdc constraints/sanok_csi_func.sdc)
$(SUMS)/route.sum: FORCE
	$(call stage_sum,flow/config.mk flow/backend.mk flow/route_layers.tcl flow/grt_pre.tcl flow/grt_post.tcl flow/clock_balance.tcl)
$(SUMS)/drt.sum: FORCE
	$(call stage_sum,flow/config.mk flow/backend.mk flow/route.mk,$(ROUTE_CORES) $(JEMALLOC))
$(SUMS)/eco.sum: FORCE
	$(call stage_sum,flow/config.mk flow/backend.mk flow/route.mk flow/eco.tcl flow/eco_edits.tcl flow/clock_balance.tcl flow/clock_slew.tcl flow/libraries.tcl flow/timed_database.tcl constraints/sanok_csi_func.sdc flow/extract.tcl flow/repair.sdc,$(ROUTE_CORES) $(JEMALLOC))
$(SUMS)/finish.sum: FORCE
	$(call stage_sum,flow/config.mk flow/backend.mk flow/final_pre.tcl flow/extract.tcl)

SYNTHESIZED = $(RESULTS)/1_synth.odb
synth: $(SYNTHESIZED)
$(SYNTHESIZED): $(SUMS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	awk '/=== design hierarchy ===/ {hierarchy = 1} hierarchy && $$NF == "sanok_csi" {print "cells", $$1; hierarchy = 0} \
		/Chip area for top module/ {print "area_um2", $$NF}' $(REPORTS)/synth_stat.txt > $(BUILD_DIR)/synth_cells.txt
	cat $(BUILD_DIR)/synth_cells.txt

FLOORPLANNED = $(RESULTS)/2_floorplan.odb
floorplan: $(FLOORPLANNED)
$(FLOORPLANNED): $(SYNTHESIZED) $(SUMS)/floorplan.sum
	$(ORFS) do-floorplan

# placement ends with a setup repair on the legal placement (3_6)
GLOBAL_PLACED = $(RESULTS)/3_3_place_gp.odb
DETAIL_PLACED = $(RESULTS)/3_5_place_dp.odb
REPAIRED = $(RESULTS)/3_6_place_repair_timing.odb
$(GLOBAL_PLACED): $(FLOORPLANNED) $(SUMS)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
$(DETAIL_PLACED): $(GLOBAL_PLACED)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
$(REPAIRED): $(DETAIL_PLACED)
	$(ORFS) do-3_6_place_repair_timing
place: $(REPAIRED)
	$(MAKE) --no-print-directory checks check-floorplan report-paths PLACED=$(REPAIRED) LEGAL=1

# back-end stages, with the settings of flow/backend.mk
ORFS_BACK_END = $(ORFS) BACK_END=1

# The clock tree starts from the repaired placement, and the scan chains are
# stitched once it is built (flow/cts_post.tcl).
CLOCKED = $(RESULTS)/4_cts.odb
SCAN_ORDER = $(RESULTS)/scan_order.txt
cts: $(CLOCKED)
$(CLOCKED): $(REPAIRED) $(SUMS)/cts.sum
	cp $(REPAIRED) $(RESULTS)/3_place.odb
	$(ORFS_BACK_END) SCAN_ORDER_FILE=$(abspath $(SCAN_ORDER)) do-4_1_cts do-4_cts

GLOBAL_ROUTED = $(RESULTS)/5_1_grt.odb
grt: $(GLOBAL_ROUTED)
$(GLOBAL_ROUTED): $(CLOCKED) $(SUMS)/route.sum
	$(ORFS_BACK_END) do-5_1_grt

# The detailed router runs with jemalloc in place of the C library's
# allocator, so that its resident size falls back between its batches of
# workers instead of only growing (runs/route_memory.rst). Its peak is set
# by the live data of one batch, which hardly follows the thread count. The
# router takes 12 of the 15 cores, which leaves room for a clock tree trial
# beside it.
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_CORES ?= 12
ROUTED = $(RESULTS)/5_route.odb
route: $(ROUTED)
$(ROUTED): $(GLOBAL_ROUTED) $(SUMS)/drt.sum
	@test -f $(JEMALLOC) || { echo "$(JEMALLOC) is missing (Debian package libjemalloc2)"; exit 1; }
	$(ORFS_BACK_END) NUM_CORES=$(ROUTE_CORES) LD_PRELOAD=$(JEMALLOC) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO round on the routed database runs in the density-fill step and
# writes its result as 6_1_fill. Its detailed route takes the route's threads
# and runs in a process of its own, which alone gets jemalloc: the round's
# own session, which swaps cells and times them, stopped on signal 11 under
# jemalloc at 12 threads in four sessions of four on one database, and ran
# through without it at 12 and at 6 threads (runs/release_run_11.rst).
ECO_DONE = $(RESULTS)/6_1_fill.odb
eco: $(ECO_DONE)
$(ECO_DONE): $(ROUTED) $(SUMS)/eco.sum
	@test -f $(JEMALLOC) || { echo "$(JEMALLOC) is missing (Debian package libjemalloc2)"; exit 1; }
	$(ORFS_BACK_END) NUM_CORES=$(ROUTE_CORES) ECO_ROUTE_PRELOAD=$(JEMALLOC) POST_DENSITY_FILL_TCL=$(CURDIR)/flow/eco.tcl do-6_1_fill do-6_1_fill.sdc

FINAL = $(RESULTS)/6_final.odb
finish: $(FINAL)
$(FINAL): $(ECO_DONE) $(SUMS)/finish.sum
	$(ORFS_BACK_END) do-6_final.sdc do-6_report

GDS = $(RESULTS)/6_final.gds
gds: $(GDS)
$(GDS): $(FINAL)
	$(ORFS_BACK_END) do-gds

# global placement, then the checks that CI holds the flow to
flow-ci: $(GLOBAL_PLACED)
	$(MAKE) --no-print-directory checks check-floorplan early PLACED=$(GLOBAL_PLACED) LEGAL=0

# checks on a placed database
PLACED ?= $(REPAIRED)
LEGAL ?= 1
checks:
	for mode in func shift; do \
		CHECK_MODE=$$mode CHECK_ODB=$(PLACED) CHECK_LEGAL=$(LEGAL) CHECK_DIR=$(BUILD_DIR) \
		$(OPENROAD) -log $(BUILD_DIR)/checks_$$mode.log flow/checks.tcl || exit 1; \
	done

SYNTH_AREA = $(shell awk '$$1 == "area_um2" {print $$2}' $(BUILD_DIR)/synth_cells.txt 2>/dev/null)
CHECK_FLOORPLAN = openroad -python -no_splash -exit scripts/check_floorplan.py --legal $(LEGAL)

check-floorplan:
	$(CHECK_FLOORPLAN) --odb $(PLACED) --config flow/config.mk --synth-area "$(SYNTH_AREA)"

# The floorplan check must fail on a rotated memory, on a square outline and
# on an outline too small for the synthesized area.
check-floorplan-fails:
	printf '%s\n' 'import odb' 'db = odb.dbDatabase.create()' 'odb.read_db(db, "$(PLACED)")' \
		'memory = db.getChip().getBlock().findInst("u_est_hi/u_macro")' \
		'memory.setPlacementStatus("PLACED")' 'memory.setOrient("R90")' 'memory.setPlacementStatus("FIRM")' \
		'odb.write_db(db, "$(BUILD_DIR)/rotated_memory.odb")' > $(BUILD_DIR)/rotate_memory.py
	openroad -python -no_splash -exit $(BUILD_DIR)/rotate_memory.py
	! $(CHECK_FLOORPLAN) --odb $(BUILD_DIR)/rotated_memory.odb --config flow/config.mk --synth-area "$(SYNTH_AREA)"
	sed 's/^export DIE_AREA.*/export DIE_AREA = 0 0 216.3 216.3/' flow/config.mk > $(BUILD_DIR)/square.mk
	! $(CHECK_FLOORPLAN) --odb $(PLACED) --config $(BUILD_DIR)/square.mk --synth-area "$(SYNTH_AREA)"
	! $(CHECK_FLOORPLAN) --odb $(PLACED) --config flow/config.mk --synth-area 24000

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
