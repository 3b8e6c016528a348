# hand-off views for the modem top
BUILD_DIR ?= build/sanok_csi
RESULTS ?= $(BUILD_DIR)/results/asap7/sanok_csi/base
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD ?= openroad -no_init -no_splash -threads $(NUM_CORES) -exit

VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_SCAN_DEF ?= $(or $(SCAN_DIR),build/scan)/sanok_csi_scan.def
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_WORK ?= $(BUILD_DIR)/views_work

# The timing views take propagated clocks and the extracted SPEF of the routed
# database. VIEWS_STAGE=placed takes ideal clocks and placement estimates
# instead, for trials on a placed database.
VIEWS_STAGE ?= final

VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) VIEWS_ODB=$(VIEWS_ODB) VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_WORK=$(VIEWS_WORK)
VIEWS_SPEF = $(VIEWS_DIR)/sanok_csi.spef

views_need = @test -s $(1) || { echo "views: $(1) is missing, $(2)" >&2; exit 1; }
views_need_odb = $(call views_need,$(VIEWS_ODB),give the routed database as VIEWS_ODB)

# read-back checks, each on the file given
views_check_lef = $(VIEWS_ENV) VIEWS_LEF=$(1) \
	$(OPENROAD) -log $(VIEWS_WORK)/check_$(notdir $(1)).log flow/views/check_lef.tcl
views_check_lib = $(VIEWS_ENV) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_LIB=$(1) \
	$(OPENROAD) -log $(VIEWS_WORK)/check_$(notdir $(1)).log flow/views/check_liberty.tcl
views_check_spef = $(VIEWS_ENV) VIEWS_CORNER=SS VIEWS_SPEF=$(1) \
	$(OPENROAD) -log $(VIEWS_WORK)/check_$(notdir $(1)).log flow/views/check_spef.tcl
views_check_netlist = $(VIEWS_ENV) VIEWS_CORNER=SS VIEWS_NETLIST=$(1) VIEWS_NETLIST_KIND=$(2) \
	$(OPENROAD) -log $(VIEWS_WORK)/check_$(notdir $(1)).log flow/views/check_netlist.tcl
views_compare = VIEWS_FLAT_CSV=$(1) VIEWS_WRAPPER_CSV=$(2) VIEWS_CORNER=$(3) VIEWS_COMPARISON=$(4) \
	$(OPENROAD) -log $(VIEWS_WORK)/compare_$(3).log flow/views/compare_ports.tcl
views_check_pins = $(VIEWS_ENV) VIEWS_PIN_DEF=$(1) VIEWS_PIN_TABLE=$(2) \
	$(OPENROAD) -log $(VIEWS_WORK)/check_$(notdir $(2)).log flow/views/check_pins.tcl

.PHONY: views views-gds views-lef views-lib views-netlist views-spef \
	views-sdc views-pins views-scan-def views-check views-check-fails \
	views-wrapper $(VIEWS_LIB_TARGETS) $(VIEWS_WRAPPER_TARGETS)

views: views-gds views-lef views-lib views-wrapper views-netlist views-spef views-sdc views-pins views-scan-def

views-gds:
	$(call views_need,$(VIEWS_GDS),the flow writes it in its final stage)
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/sanok_csi.gds

views-lef:
	$(views_need_odb)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_LEF=$(VIEWS_DIR)/sanok_csi.lef $(OPENROAD) -log $(VIEWS_WORK)/lef.log flow/views/lef.tcl
	$(call views_check_lef,$(VIEWS_DIR)/sanok_csi.lef)

views-spef:
	$(views_need_odb)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_SPEF=$(VIEWS_SPEF) $(OPENROAD) -log $(VIEWS_WORK)/spef.log flow/views/spef.tcl
	$(call views_check_spef,$(VIEWS_SPEF))

# The timing views are written from copies of the constraints of both modes,
# made by the rule below in the work folder, without set_driving_cell, because
# write_timing_model would count the clock port's driver into every arc.
VIEWS_MODES = func shift
VIEWS_CORNERS = ss ff
views_sdc = $(VIEWS_WORK)/sanok_csi_$(1)_views.sdc
$(call views_sdc,%): constraints/sanok_csi_%.sdc
	mkdir -p $(VIEWS_WORK)
	@grep -q '^\s*set_driving_cell' $< || { echo "views: $< has no set_driving_cell to drop" >&2; exit 1; }
	{ echo "# made by views.mk from $<, without the port drivers"; grep -v '^\s*set_driving_cell' $<; } > $@

# one library a mode and corner, each written in a session of its own
VIEWS_LIB_TARGETS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),views-lib-$(mode)-$(corner)))
views_upper = $(subst ss,SS,$(subst ff,FF,$(1)))
views-lib: $(VIEWS_LIB_TARGETS)

$(VIEWS_LIB_TARGETS): views-lib-%: $(call views_sdc,func) $(call views_sdc,shift) $(if $(filter final,$(VIEWS_STAGE)),views-spef)
	$(views_need_odb)
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) VIEWS_MODE=$(word 1,$(subst -, ,$*)) VIEWS_CORNER=$(call views_upper,$(word 2,$(subst -, ,$*))) \
		VIEWS_SDC=$(call views_sdc,$(word 1,$(subst -, ,$*))) VIEWS_SPEF=$(VIEWS_SPEF) \
		VIEWS_LIB=$(VIEWS_DIR)/sanok_csi_$(subst -,_,$*).lib $(OPENROAD) -log $(VIEWS_WORK)/lib_$*.log flow/views/liberty.tcl
	$(call views_check_lib,$(VIEWS_DIR)/sanok_csi_$(subst -,_,$*).lib,$(word 1,$(subst -, ,$*)),$(call views_upper,$(word 2,$(subst -, ,$*))))

# The func library in a wrapper netlist at the port budgets, against the flat
# block's timing of the same ports, port by port, at each corner.
VIEWS_WRAPPER_TARGETS = $(foreach corner,$(VIEWS_CORNERS),views-wrapper-$(corner))
views-wrapper: $(VIEWS_WRAPPER_TARGETS)
$(VIEWS_WRAPPER_TARGETS): views-wrapper-%: views-lib-func-% views-lef
	$(VIEWS_ENV) VIEWS_SIDE=flat VIEWS_CORNER=$(call views_upper,$*) VIEWS_SDC=$(call views_sdc,func) VIEWS_SPEF=$(VIEWS_SPEF) \
		$(OPENROAD) -log $(VIEWS_WORK)/port_timing_flat_$*.log flow/views/port_timing.tcl
	$(VIEWS_ENV) VIEWS_SIDE=wrapper VIEWS_CORNER=$(call views_upper,$*) VIEWS_SDC=$(call views_sdc,func) \
		VIEWS_LIB=$(VIEWS_DIR)/sanok_csi_func_$*.lib VIEWS_LEF=$(VIEWS_DIR)/sanok_csi.lef \
		$(OPENROAD) -log $(VIEWS_WORK)/port_timing_wrapper_$*.log flow/views/port_timing.tcl
	$(call views_compare,$(VIEWS_WORK)/port_timing_flat_$(call views_upper,$*).csv,$(VIEWS_WORK)/port_timing_wrapper_$(call views_upper,$*).csv,$(call views_upper,$*),$(VIEWS_DIR)/sanok_csi_wrapper_vs_flat_$*.csv)

views-netlist:
	$(views_need_odb)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_NETLIST=$(VIEWS_DIR)/sanok_csi.v VIEWS_PHYSICAL_NETLIST=$(VIEWS_DIR)/sanok_csi_physical.v \
		$(OPENROAD) -log $(VIEWS_WORK)/netlist.log flow/views/netlist.tcl
	$(call views_check_netlist,$(VIEWS_DIR)/sanok_csi.v,logical)
	$(call views_check_netlist,$(VIEWS_DIR)/sanok_csi_physical.v,physical)

views-sdc:
	mkdir -p $(VIEWS_DIR)
	cp constraints/sanok_csi_func.sdc constraints/sanok_csi_shift.sdc $(VIEWS_DIR)

views-pins:
	$(views_need_odb)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_PIN_DEF=$(VIEWS_DIR)/sanok_csi_pins.def VIEWS_PIN_TABLE=$(VIEWS_DIR)/sanok_csi_pins.csv \
		$(OPENROAD) -log $(VIEWS_WORK)/pins.log flow/views/pins.tcl
	$(call views_check_pins,$(VIEWS_DIR)/sanok_csi_pins.def,$(VIEWS_DIR)/sanok_csi_pins.csv)

views-scan-def:
	$(views_need_odb)
	$(MAKE) --no-print-directory scan-def SCAN_ODB=$(VIEWS_ODB)
	$(call views_need,$(VIEWS_SCAN_DEF),make scan-def writes it)
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_SCAN_DEF) $(VIEWS_DIR)/sanok_csi_scan.def

# every read-back check again, on the views as they stand
VIEWS_LIBS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),sanok_csi_$(mode)_$(corner).lib))
VIEWS_READ_BACK = sanok_csi.lef $(VIEWS_LIBS) sanok_csi.spef sanok_csi.v sanok_csi_physical.v \
	sanok_csi_pins.def sanok_csi_pins.csv
views-check:
	$(views_need_odb)
	@for file in $(VIEWS_READ_BACK); do \
		test -s $(VIEWS_DIR)/$$file || { echo "views: $(VIEWS_DIR)/$$file is missing, make views writes it" >&2; exit 1; }; \
	done
	mkdir -p $(VIEWS_WORK)
	$(call views_check_lef,$(VIEWS_DIR)/sanok_csi.lef)
	$(call views_check_lib,$(VIEWS_DIR)/sanok_csi_func_ss.lib,func,SS)
	$(call views_check_lib,$(VIEWS_DIR)/sanok_csi_func_ff.lib,func,FF)
	$(call views_check_lib,$(VIEWS_DIR)/sanok_csi_shift_ss.lib,shift,SS)
	$(call views_check_lib,$(VIEWS_DIR)/sanok_csi_shift_ff.lib,shift,FF)
	$(call views_check_spef,$(VIEWS_SPEF))
	$(call views_check_netlist,$(VIEWS_DIR)/sanok_csi.v,logical)
	$(call views_check_netlist,$(VIEWS_DIR)/sanok_csi_physical.v,physical)
	$(call views_check_pins,$(VIEWS_DIR)/sanok_csi_pins.def,$(VIEWS_DIR)/sanok_csi_pins.csv)

# Each read-back check must fail on a view with a planted fault, for that fault.
VIEWS_FAULTS = $(VIEWS_WORK)/faults
views-check-fails:
	$(views_need_odb)
	@for file in sanok_csi.lef sanok_csi_func_ff.lib sanok_csi.v sanok_csi_pins.def sanok_csi_pins.csv; do \
		test -s $(VIEWS_DIR)/$$file || { echo "views: $(VIEWS_DIR)/$$file is missing, make views writes it" >&2; exit 1; }; \
	done
	mkdir -p $(VIEWS_FAULTS)
	awk '/^  PIN clk$$/ {skip = 1} !skip; /^  END clk$$/ {skip = 0}' $(VIEWS_DIR)/sanok_csi.lef > $(VIEWS_FAULTS)/no_clk.lef
	! $(call views_check_lef,$(VIEWS_FAULTS)/no_clk.lef) > $(VIEWS_FAULTS)/no_clk.out 2>&1
	grep -q 'FAIL lef: no pin clk' $(VIEWS_FAULTS)/no_clk.out
	sed '/LAYER M7 ;/{n;s/.*/     RECT  0 0 100 100 ;/}' $(VIEWS_DIR)/sanok_csi.lef > $(VIEWS_FAULTS)/open_m7.lef
	! $(call views_check_lef,$(VIEWS_FAULTS)/open_m7.lef) > $(VIEWS_FAULTS)/open_m7.out 2>&1
	grep -q 'FAIL lef: M7 is not closed' $(VIEWS_FAULTS)/open_m7.out
	sed 's/^library (sanok_csi_func_ff)/library (sanok_csi_func_ss)/' $(VIEWS_DIR)/sanok_csi_func_ff.lib > $(VIEWS_FAULTS)/fast_as_slow.lib
	! $(call views_check_lib,$(VIEWS_FAULTS)/fast_as_slow.lib,func,SS) > $(VIEWS_FAULTS)/fast_as_slow.out 2>&1
	grep -q 'FAIL liberty: nominal voltage is not 0.63 V' $(VIEWS_FAULTS)/fast_as_slow.out
	head -c 100000 $(VIEWS_DIR)/sanok_csi_func_ff.lib > $(VIEWS_FAULTS)/cut.lib
	! $(call views_check_lib,$(VIEWS_FAULTS)/cut.lib,func,FF) > $(VIEWS_FAULTS)/cut.out 2>&1
	grep -q 'cut.lib line [0-9]*, syntax error' $(VIEWS_FAULTS)/cut.out
	sed 's/^library (sanok_csi_func_ff)/library (sanok_csi_shift_ff)/' $(VIEWS_DIR)/sanok_csi_func_ff.lib > $(VIEWS_FAULTS)/func_as_shift.lib
	! $(call views_check_lib,$(VIEWS_FAULTS)/func_as_shift.lib,shift,FF) > $(VIEWS_FAULTS)/func_as_shift.out 2>&1
	grep -q 'FAIL liberty: no setup_rising arc from scan_en to clk in the shift mode' $(VIEWS_FAULTS)/func_as_shift.out
	test -s $(VIEWS_WORK)/port_timing_flat_FF.csv -a -s $(VIEWS_WORK)/port_timing_wrapper_FF.csv || \
		{ echo "views: the port timing tables are missing, make views-wrapper writes them" >&2; exit 1; }
	sed '2d' $(VIEWS_WORK)/port_timing_wrapper_FF.csv > $(VIEWS_FAULTS)/port_less.csv
	! $(call views_compare,$(VIEWS_WORK)/port_timing_flat_FF.csv,$(VIEWS_FAULTS)/port_less.csv,FF,$(VIEWS_FAULTS)/port_less_comparison.csv) \
		> $(VIEWS_FAULTS)/port_less.out 2>&1
	grep -q 'FAIL wrapper comparison: .* is timed flat but missing from the wrapper' $(VIEWS_FAULTS)/port_less.out
	printf '%s\n' '*SPEF "IEEE 1481-1998"' '*DESIGN "sanok_csi"' '*DATE "0"' '*VENDOR "none"' '*PROGRAM "none"' \
		'*VERSION "0"' '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER []' \
		'*T_UNIT 1 PS' '*C_UNIT 1 FF' '*R_UNIT 1 KOHM' '*L_UNIT 1 UH' \
		'*D_NET rst_n 1.0' '*CONN' '*P rst_n I' '*CAP' '1 rst_n 1.0' '*END' > $(VIEWS_FAULTS)/one_net.spef
	! $(call views_check_spef,$(VIEWS_FAULTS)/one_net.spef) > $(VIEWS_FAULTS)/one_net.out 2>&1
	grep -q 'FAIL spef: [0-9]* unannotated drivers' $(VIEWS_FAULTS)/one_net.out
	awk '!done && /^ [A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ / {skip = 1; done = 1} !skip; skip && /;$$/ {skip = 0}' \
		$(VIEWS_DIR)/sanok_csi.v > $(VIEWS_FAULTS)/one_cell_less.v
	! $(call views_check_netlist,$(VIEWS_FAULTS)/one_cell_less.v,logical) > $(VIEWS_FAULTS)/one_cell_less.out 2>&1
	grep -q 'FAIL netlist: .*, the database has' $(VIEWS_FAULTS)/one_cell_less.out
	awk -F, -v OFS=, 'NR == 2 {$$5 += 1} 1' $(VIEWS_DIR)/sanok_csi_pins.csv > $(VIEWS_FAULTS)/moved.csv
	! $(call views_check_pins,$(VIEWS_DIR)/sanok_csi_pins.def,$(VIEWS_FAULTS)/moved.csv) > $(VIEWS_FAULTS)/moved.out 2>&1
	grep -q 'FAIL pins: row of .* differs from the DEF' $(VIEWS_FAULTS)/moved.out
	@echo "views-check-fails: every planted fault was caught"
