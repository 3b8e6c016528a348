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
views_check_lib = $(VIEWS_ENV) VIEWS_CORNER=$(2) VIEWS_LIB=$(1) \
	$(OPENROAD) -log $(VIEWS_WORK)/check_$(notdir $(1)).log flow/views/check_liberty.tcl
views_check_spef = $(VIEWS_ENV) VIEWS_CORNER=SS VIEWS_SPEF=$(1) \
	$(OPENROAD) -log $(VIEWS_WORK)/check_$(notdir $(1)).log flow/views/check_spef.tcl
views_check_netlist = $(VIEWS_ENV) VIEWS_CORNER=SS VIEWS_NETLIST=$(1) VIEWS_NETLIST_KIND=$(2) \
	$(OPENROAD) -log $(VIEWS_WORK)/check_$(notdir $(1)).log flow/views/check_netlist.tcl
views_check_pins = $(VIEWS_ENV) VIEWS_PIN_DEF=$(1) VIEWS_PIN_TABLE=$(2) \
	$(OPENROAD) -log $(VIEWS_WORK)/check_$(notdir $(2)).log flow/views/check_pins.tcl

.PHONY: views views-gds views-lef views-lib views-lib-ss views-lib-ff views-netlist views-spef \
	views-sdc views-pins views-scan-def views-check views-check-fails

views: views-gds views-lef views-lib views-netlist views-spef views-sdc views-pins views-scan-def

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

# The timing views are written from a copy of the func constraints that the
# rule below makes in the work folder, without set_driving_cell, because
# write_timing_model would count the clock port's driver into every arc.
VIEWS_SDC = $(VIEWS_WORK)/sanok_csi_views.sdc
$(VIEWS_SDC): constraints/sanok_csi_func.sdc
	mkdir -p $(VIEWS_WORK)
	@grep -q '^\s*set_driving_cell' $< || { echo "views: $< has no set_driving_cell to drop" >&2; exit 1; }
	{ echo "# made by views.mk from $<, without the port drivers"; grep -v '^\s*set_driving_cell' $<; } > $@

views-lib: views-lib-ss views-lib-ff

views-lib-ss views-lib-ff: views-lib-%: $(VIEWS_SDC) $(if $(filter final,$(VIEWS_STAGE)),views-spef)
	$(views_need_odb)
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) VIEWS_CORNER=$(subst ss,SS,$(subst ff,FF,$*)) VIEWS_SDC=$(VIEWS_SDC) VIEWS_SPEF=$(VIEWS_SPEF) \
		VIEWS_LIB=$(VIEWS_DIR)/sanok_csi_$*.lib $(OPENROAD) -log $(VIEWS_WORK)/lib_$*.log flow/views/liberty.tcl
	$(call views_check_lib,$(VIEWS_DIR)/sanok_csi_$*.lib,$(subst ss,SS,$(subst ff,FF,$*)))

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
VIEWS_READ_BACK = sanok_csi.lef sanok_csi_ss.lib sanok_csi_ff.lib sanok_csi.spef sanok_csi.v sanok_csi_physical.v \
	sanok_csi_pins.def sanok_csi_pins.csv
views-check:
	$(views_need_odb)
	@for file in $(VIEWS_READ_BACK); do \
		test -s $(VIEWS_DIR)/$$file || { echo "views: $(VIEWS_DIR)/$$file is missing, make views writes it" >&2; exit 1; }; \
	done
	mkdir -p $(VIEWS_WORK)
	$(call views_check_lef,$(VIEWS_DIR)/sanok_csi.lef)
	$(call views_check_lib,$(VIEWS_DIR)/sanok_csi_ss.lib,SS)
	$(call views_check_lib,$(VIEWS_DIR)/sanok_csi_ff.lib,FF)
	$(call views_check_spef,$(VIEWS_SPEF))
	$(call views_check_netlist,$(VIEWS_DIR)/sanok_csi.v,logical)
	$(call views_check_netlist,$(VIEWS_DIR)/sanok_csi_physical.v,physical)
	$(call views_check_pins,$(VIEWS_DIR)/sanok_csi_pins.def,$(VIEWS_DIR)/sanok_csi_pins.csv)

# Each read-back check must fail on a view with a planted fault, for that fault.
VIEWS_FAULTS = $(VIEWS_WORK)/faults
views-check-fails:
	$(views_need_odb)
	@for file in sanok_csi.lef sanok_csi_ff.lib sanok_csi.v sanok_csi_pins.def sanok_csi_pins.csv; do \
		test -s $(VIEWS_DIR)/$$file || { echo "views: $(VIEWS_DIR)/$$file is missing, make views writes it" >&2; exit 1; }; \
	done
	mkdir -p $(VIEWS_FAULTS)
	awk '/^  PIN clk$$/ {skip = 1} !skip; /^  END clk$$/ {skip = 0}' $(VIEWS_DIR)/sanok_csi.lef > $(VIEWS_FAULTS)/no_clk.lef
	! $(call views_check_lef,$(VIEWS_FAULTS)/no_clk.lef) > $(VIEWS_FAULTS)/no_clk.out 2>&1
	grep -q 'FAIL lef: no pin clk' $(VIEWS_FAULTS)/no_clk.out
	sed '/LAYER M7 ;/{n;s/.*/     RECT  0 0 100 100 ;/}' $(VIEWS_DIR)/sanok_csi.lef > $(VIEWS_FAULTS)/open_m7.lef
	! $(call views_check_lef,$(VIEWS_FAULTS)/open_m7.lef) > $(VIEWS_FAULTS)/open_m7.out 2>&1
	grep -q 'FAIL lef: M7 is not closed' $(VIEWS_FAULTS)/open_m7.out
	sed 's/^library (sanok_csi_ff)/library (sanok_csi_ss)/' $(VIEWS_DIR)/sanok_csi_ff.lib > $(VIEWS_FAULTS)/fast_as_slow.lib
	! $(call views_check_lib,$(VIEWS_FAULTS)/fast_as_slow.lib,SS) > $(VIEWS_FAULTS)/fast_as_slow.out 2>&1
	grep -q 'FAIL liberty: nominal voltage is not 0.63 V' $(VIEWS_FAULTS)/fast_as_slow.out
	head -c 100000 $(VIEWS_DIR)/sanok_csi_ff.lib > $(VIEWS_FAULTS)/cut.lib
	! $(call views_check_lib,$(VIEWS_FAULTS)/cut.lib,FF) > $(VIEWS_FAULTS)/cut.out 2>&1
	grep -q 'cut.lib line [0-9]*, syntax error' $(VIEWS_FAULTS)/cut.out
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
