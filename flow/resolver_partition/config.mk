# Resolver partition

PARTITION_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(PARTITION_FLOW)/../..)
FLOW_SCRIPTS := $(PROJECT)/flow/scripts

# Design
export DESIGN_NAME = resolver_partition
export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT)/rtl/mgt_pkg.sv $(filter-out %/mgt_pkg.sv,$(wildcard $(PROJECT)/rtl/*.sv))
export VERILOG_TOP_PARAMS = $(if $(RESOLVERS),RESOLVERS $(RESOLVERS))
export SDC_FILE = $(PROJECT)/constraints/resolver_partition.func.sdc
export FLOW_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners and threshold voltages
# Synthesis maps at the slow corner, and every later stage times slow and fast.
# The typical corner serves only the views for the top. The SRAM has a typical view only, so every corner reads it.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# The stock adder map and the ABC pass inside synth give slow logic on this kit.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Floorplan
# The outline was fixed at RTL freeze from the routed partition of run route-8 (45.1% utilization),
# so that a later change of the logic moves neither the partition nor the top's floorplan.
export DIE_AREA = 0 0 135.704 185.870
export CORE_AREA = 1.000 1.000 134.704 184.870
export OUTLINE_UTILIZATION = 0.46
# The south strip holds 48 rows below the SRAM columns.
export SOUTH_STRIP_ROWS = 48
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PARTITION_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = core_clk 0 9
export SCAN_CHAIN_LIMIT = 600
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(PARTITION_FLOW)/pins.tcl
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl

# Clock tree
# The SRAMs stay on the tree builder's own macro tree. Hung on a register branch instead, the north
# SRAMs, over 90 um from any register, slowed their branch and left hold 107 ps short.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
# Sign-off's clock slew limit at the typical corner, in ps, which the clock tree stage reports against
export CLOCK_SLEW_LIMIT = 60

# Repair margins
# The routed partition came out 17 ps short of setup where global route had met it, and 14 pins
# were 6 ps over the slew limit, so the repairs aim past both limits.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 10

# Repair on the routed wires with new cells, in ps
export ECO_SLEW_MARGIN = 0
export ECO_HOLD_MARGIN = 0
export ECO_DELAY_CELL = HB1xp67_ASAP7_75t_R
# Cells within this distance of a new or changed cell, in um, have their nets routed again too
export ECO_NEIGHBOUR_REACH = 0.5

# Global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl

# Views for the top
# Input slew budget of the views, in ps. Setup is written at it and hold at no slew, and the top keeps
# every partition input within it. The top drives every input from a register at the partition's
# pins, so a short wire keeps it well within 100 ps.
export VIEW_INPUT_SLEW = 100
