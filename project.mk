# sources, bench and continuous integration
SIGNOFF_CONFIG = signoff/sanok_csi.toml
TEST_CHECKS ?= lock,design,bench,mutants,coverage

include model.mk

.PHONY: lint bench test ci

lint:
	scripts/lint.sh

bench:
	scripts/run_bench.sh

# The bench again with the checks inside the design that show the states of
# the surviving mutants never occur (runs/mutants.rst). The sign-off's bench
# leaves them out, since they bind into the design.
.PHONY: bench-checks
bench-checks:
	BENCH_BUILD=build/bench_checks BENCH_VERILATOR_FLAGS=+define+SANOK_RTL_CHECKS BENCH_LARGE_O0=1 scripts/run_bench.sh

# the test command of the README
test:
	signoff run $(SIGNOFF_CONFIG) --only $(TEST_CHECKS) --out build/signoff/test

# CI runs the test command and the flow side by side. Its flow goes to a
# build folder of its own, with global placement neither timing- nor
# routability-driven: CI judges constraints, macros and supplies there, not
# placement quality, and the two passes take most of the placement time.
CI_BUILD_DIR = build/ci
CI_FLOW = BUILD_DIR=$(CI_BUILD_DIR) ORFS_SETTINGS="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0"
.PHONY: ci-test ci-flow ci-bench
ci:
	$(MAKE) --no-print-directory -j3 ci-test ci-flow ci-bench

# Each side runs its own steps one at a time. The bench side builds the
# testbench's largest generated file at -O0 (scripts/build_bench.sh).
ci-bench:
	$(MAKE) -j1 --no-print-directory bench-checks
	$(MAKE) -j1 --no-print-directory frozen-bench

ci-test:
	$(MAKE) -j1 --no-print-directory test
	$(MAKE) -j1 --no-print-directory fourstate fourstate-fails

ci-flow:
	$(MAKE) -j1 --no-print-directory flow-ci $(CI_FLOW)
	$(MAKE) -j1 --no-print-directory check-floorplan-fails PLACED=$(CI_BUILD_DIR)/results/asap7/sanok_csi/base/3_3_place_gp.odb LEGAL=0 $(CI_FLOW)

# The bench steps that show the defects mended since the RTL of 0732cec must
# each fail on that RTL, and the same steps on the current RTL must not.
.PHONY: frozen-bench frozen-bench-fails
frozen-bench:
	BENCH_LARGE_O0=1 scripts/frozen_bench.sh 0732cec

frozen-bench-fails:
	$(MAKE) --no-print-directory bench
	! FROZEN_BUILD=build/frozen_current FROZEN_SIM=build/bench/obj/sim scripts/frozen_bench.sh rtl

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

# the routed layout as the flow's final report draws it (with the router's
# violation markers), scaled down for the repository by ImageMagick
.PHONY: route-picture
ROUTE_PICTURE ?= runs/routed.png
route-picture:
	convert $(REPORTS)/final_routing.webp.png -resize 1400x -colors 128 $(ROUTE_PICTURE)

# worst setup slack overall, through the stall decoders and through the broadcast registers
.PHONY: report-paths
report-paths:
	REPORT_ODB=$(PLACED) $(OPENROAD) -log $(BUILD_DIR)/report_paths.log flow/report_paths.tcl; status=$$?; \
	grep -E "^(worst slack|tns|stall|broadcast)" $(BUILD_DIR)/report_paths.log | tee $(BUILD_DIR)/report_paths.txt; \
	exit $$status

# The check must fail at a period that the stall paths can't meet.
.PHONY: report-paths-fails
report-paths-fails:
	sed 's/-period 904.22/-period 300/' constraints/sanok_csi_func.sdc > $(BUILD_DIR)/short_period.sdc
	! REPORT_SDC=$(BUILD_DIR)/short_period.sdc REPORT_ODB=$(PLACED) $(OPENROAD) -log $(BUILD_DIR)/report_paths_fails.log flow/report_paths.tcl

# clock insertion delay and skew at the registers, at SS and FF
.PHONY: clock-report clock-report-fails
clock-report:
	for corner in SS FF; do \
		LIBRARY_CORNER=$$corner CLOCK_ODB=$(PLACED) $(OPENROAD) -log $(BUILD_DIR)/clock_report_$$corner.log flow/clock_report.tcl || exit 1; \
	done

# The check must fail with a skew limit of 1 ps.
clock-report-fails:
	! LIBRARY_CORNER=SS CLOCK_LIMITS="clk {450 1} ring_clk {450 1}" CLOCK_ODB=$(PLACED) \
		$(OPENROAD) -log $(BUILD_DIR)/clock_report_fails.log flow/clock_report.tcl

# clock slew at the register and memory clock pins at TT, in both modes,
# against the sign-off's 60 ps, on the routed database and its SPEF
.PHONY: clock-slew clock-slew-fails
clock-slew:
	for mode in func shift; do \
		LIBRARY_CORNER=TT CLOCK_SLEW_SDC=constraints/sanok_csi_$$mode.sdc CLOCK_ODB=$(PLACED) \
			$(OPENROAD) -log $(BUILD_DIR)/clock_slew_$$mode.log flow/clock_slew.tcl || exit 1; \
	done

# The check must fail with a limit of 20 ps, by its verdict and not by an
# error of another kind.
clock-slew-fails:
	! LIBRARY_CORNER=TT CLOCK_SLEW_LIMIT=20 CLOCK_ODB=$(PLACED) \
		$(OPENROAD) -log $(BUILD_DIR)/clock_slew_fails.log flow/clock_slew.tcl
	grep -q " over 20.0 ps FAIL" $(BUILD_DIR)/clock_slew_fails.log

# every net of the clock tree above its leaves keeps the clock_tree rule
.PHONY: clock-rule clock-rule-fails
clock-rule:
	RULE_ODB=$(PLACED) $(OPENROAD) -log $(BUILD_DIR)/clock_rule.log flow/clock_rule.tcl

# The check must fail once the rule is taken off one tree net.
clock-rule-fails:
	printf '%s\n' 'read_db $(PLACED)' \
		'foreach net [[ord::get_db_block] getNets] { set rule [$$net getNonDefaultRule]; if {$$rule ne "NULL"} { $$net setNonDefaultRule NULL; break } }' \
		'write_db $(BUILD_DIR)/clock_rule_broken.odb' > $(BUILD_DIR)/clock_rule_break.tcl
	$(OPENROAD) $(BUILD_DIR)/clock_rule_break.tcl
	! RULE_ODB=$(BUILD_DIR)/clock_rule_broken.odb $(OPENROAD) -log $(BUILD_DIR)/clock_rule_fails.log flow/clock_rule.tcl

# hold buffers by the kind of pin that they feed and what drives them
.PHONY: hold-buffers
hold-buffers:
	HOLD_ODB=$(PLACED) $(OPENROAD) -log $(BUILD_DIR)/hold_buffers.log flow/hold_buffers.tcl

# power at TT by group with the clock network's share, every clock gate open
# and the timer's default data activity: compares clock trees by one method
.PHONY: clock-power
clock-power:
	POWER_ODB=$(PLACED) $(OPENROAD) -log $(BUILD_DIR)/clock_power.log flow/clock_power.tcl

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

# hand-off views and the scan checks
include views.mk
include scan.mk

# Full sign-off: the flow to GDS from whatever changed, then the sign-off
# command on SIGNOFF_CORES cores and, beside it, the project's own checks on
# the final database. Fails when either fails. RECORD=1 renews
# runs/signoff.csv.
OWN_CHECKS = scan-chains scan-shift fourstate vt-share check-floorplan clock-report clock-slew clock-slew-fails clock-rule clock-rule-fails report-paths
SIGNOFF_CORES ?= 12
.PHONY: signoff own-checks
signoff:
	$(MAKE) --no-print-directory gds
	mkdir -p build/signoff; rm -f build/signoff/full_status; start=$$(date -u +%s); \
	{ signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(if $(RECORD),--record) --out build/signoff/full; \
	  echo $$? > build/signoff/full_status; } & \
	$(MAKE) --no-print-directory own-checks; own=$$?; wait; \
	$(MAKE) --no-print-directory stage-times; \
	echo "sign-off command and own checks: $$(( $$(date -u +%s) - start )) s elapsed"; \
	full=$$(cat build/signoff/full_status); echo "sign-off command exit $$full, own checks exit $$own"; \
	test "$$own" -eq 0 && exit "$$full"; exit "$$own"

# wall time and peak memory of every flow step, from the flow's own logs
.PHONY: stage-times
stage-times:
	python3 $(FLOW_HOME)/util/genElapsedTime.py --logDir $(BUILD_DIR)/logs/asap7/sanok_csi/base

own-checks:
	OWN_CHECK_ARGS="PLACED=$(FINAL) LEGAL=1" scripts/own_checks.sh $(OWN_CHECKS)
