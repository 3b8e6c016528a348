# sources, bench and continuous integration
SIGNOFF_CONFIG = signoff/sanok_csi.toml
TEST_CHECKS ?= lock,design,bench,mutants

include model.mk

.PHONY: lint bench test ci

lint:
	scripts/lint.sh

bench:
	scripts/run_bench.sh

# the test command of the README
test:
	signoff run $(SIGNOFF_CONFIG) --only $(TEST_CHECKS) --out build/signoff/test

ci:
	$(MAKE) --no-print-directory test
	$(MAKE) --no-print-directory fourstate fourstate-fails
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory check-floorplan-fails PLACED=$(GLOBAL_PLACED) LEGAL=0

.PHONY: fourstate fourstate-fails

fourstate:
	scripts/fourstate.sh

# The check must fail on an output stage that is not cleared at power-up.
fourstate-fails:
	mkdir -p build/fourstate
	sed 's/wire clear_all = rst & ring_rst;/wire clear_all = 1'"'"'b0;/' rtl/csi_report.v > build/fourstate/csi_report.v
	! cmp -s rtl/csi_report.v build/fourstate/csi_report.v
	! scripts/fourstate.sh build/fourstate/csi_report.v

# placement picture coloured by unit
.PHONY: unit-map
UNIT_MAP ?= runs/placement_units.png
unit-map:
	MAP_ODB=$(PLACED) MAP_PNG=$(UNIT_MAP) openroad -python -no_splash -exit flow/unit_map.py

# worst setup slack overall, through the stall decoders and through the broadcast registers
.PHONY: report-paths
report-paths:
	REPORT_ODB=$(PLACED) $(OPENROAD) -log $(BUILD_DIR)/report_paths.log flow/report_paths.tcl
	grep -E "^(worst slack|tns|stall|broadcast)" $(BUILD_DIR)/report_paths.log | tee $(BUILD_DIR)/report_paths.txt

# global route ahead of the clock tree: congestion and the LLR middle leg's layers
.PHONY: route-probe
route-probe:
	mkdir -p $(BUILD_DIR)/route_probe
	PROBE_ODB=$(PLACED) PROBE_DIR=$(BUILD_DIR)/route_probe $(OPENROAD) -log $(BUILD_DIR)/route_probe/route.log flow/route_probe.tcl
	python3 flow/llr_layers.py $(BUILD_DIR)/route_probe/route.guide $(BUILD_DIR)/route_probe/llr_nets.txt | tee $(BUILD_DIR)/route_probe/llr_layers.txt

# SLVT share of the placed cells, at most 28% (the modem's leakage budget)
.PHONY: vt-share vt-share-fails
vt-share:
	openroad -python -no_splash -exit scripts/vt_share.py --odb $(PLACED)

# The check must fail when the limit is below the share.
vt-share-fails:
	! openroad -python -no_splash -exit scripts/vt_share.py --odb $(PLACED) --limit 1
