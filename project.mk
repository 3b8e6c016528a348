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
	$(MAKE) --no-print-directory check-floorplan-fails PLACED=$(GLOBAL_PLACED)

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
