export DESIGN_NAME     = sanok_csi
export DESIGN_NICKNAME = sanok_csi
export PLATFORM        = asap7

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/sanok_csi_func.sdc

# synthesis
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS   = -noabc

# Hierarchical synthesis keeps the wrappers and the per-region stall copies
# as separate modules, so Yosys can't merge equal registers across regions.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# memories, black boxes from their LEF and Liberty
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# The outline is fixed, so that an RTL change moves no pin. It is the 2:1
# outline at 52% of the synthesized area. Margins of 2.16 um put the core
# edge on both the row grid and the M4 track grid, so memories snapped to
# their pin tracks stay flush with the south edge. Twice that at the sides
# keeps die and core both at 2:1.
export DIE_AREA  = 0 0 305.892 152.946
export CORE_AREA = 4.32 2.16 301.572 150.786

# Setup repair is left to the stages after placement, where wire loads are
# known. The stock repair at the floorplan ran for many minutes without them.
export REMOVE_ABC_BUFFERS = 1

export FOOTPRINT_TCL     = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MACRO_PLACE_HALO    = 10 2
export MACRO_ROWS_HALO_X   = 10
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
# Routability mode is off, because the cells already fill the core at the
# placer's uniform density (0.61). The mode could pay for its cell inflation
# only by raising the target density to 0.89, which packed the estimator's sum
# registers to 0.8 to 1.0 in the north-west corner, where a third of the
# detailed route's violations lay.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/connect.tcl
export POST_RESIZE_TCL       = $(PROJECT_ROOT)/flow/connect.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/connect.tcl

# routing: signals up to M7, M8 and M9 carry the supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7


# Settings from the clock tree on live in their own file, read only by the
# back-end stages, so that the earlier stages' results stand unchanged.
ifeq ($(BACK_END),1)
include $(PROJECT_ROOT)/flow/backend.mk
endif
