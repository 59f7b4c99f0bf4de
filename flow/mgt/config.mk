# Moissac-MGT top level

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(TOP_FLOW)/../..)
FLOW_SCRIPTS := $(PROJECT)/flow/scripts

# Design
export DESIGN_NAME = mgt
export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang
TOP_MODULES = mgt bank_arbiter clock_gate config_decoder group_bank init_sequencer link_status_sync \
	load_quantizer lookup_ingress mask_output request_crossbar reset_sync return_crossbar sync_bit
export VERILOG_FILES = $(PROJECT)/rtl/mgt_pkg.sv $(TOP_MODULES:%=$(PROJECT)/rtl/%.sv)
export SDC_FILE = $(PROJECT)/constraints/mgt.func.sdc
export FLOW_SDC = $(SDC_FILE)

# Partition views
# The partition's flow writes its LEF and one Liberty view a corner. Synthesis takes the
# partition from its Liberty, so none of its RTL is read here.
PARTITION_VIEWS ?= $(PROJECT)/build/resolver_partition/views
PARTITION_LEF ?= $(PARTITION_VIEWS)/resolver_partition.lef
export PARTITION_SLOW_LIB ?= $(PARTITION_VIEWS)/resolver_partition_slow.lib
PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/resolver_partition_fast.lib
PARTITION_TYP_LIB ?= $(PARTITION_VIEWS)/resolver_partition_typ.lib
BANK_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PARTITION_LEF)
PARTITION_GDS ?= $(PROJECT)/build/resolver_partition/results/asap7/resolver_partition/base/6_final.gds
export ADDITIONAL_GDS = $(PARTITION_GDS)
export ADDITIONAL_LIBS = $(BANK_LIB) $(PARTITION_SLOW_LIB)

# Corners and threshold voltages
# Synthesis maps at the slow corner, and every later stage times slow and fast.
# The bank SRAM has a typical view only, so both corners read it.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB) $(PARTITION_FAST_LIB)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_LIB) $(PARTITION_TYP_LIB)
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Floorplan
# The outline was fixed at RTL freeze from the routed top of run mgt-route-4: four partitions and
# three 12 um channels on the 581 um south edge, over a strip 76 um tall, which the east-west
# track count at the bank row sets.
export DIE_AREA = 0 0 581.120 263.022
export CORE_AREA = 0.540 0.540 580.580 262.482
export STRIP_HEIGHT = 76
export CHANNEL_WIDTH = 12
export DIE_EDGE = 1.152
export BANK_CHANNEL = 10
export BANK_GAP = 2
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_check.tcl
# The banks stand on the pitch of the strip's M5 supply columns, so both scripts read it.
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 0.3
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_V = M5
export IO_PLACER_H = M4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan
# Chains 0 to 35 run through the partitions, nine each. The top stitches its own six core chains and one link chain.
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = core_clk 36 6 link_clk 42 1
export SCAN_CHAIN_LIMIT = 600
export SCAN_NO_CHAIN_END = *first_stage*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/partition_registers.tcl

# Clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export CLOCK_LEAF_TCL = $(TOP_FLOW)/clock_leaves.tcl
# A leaf buffer reaches its registers within this distance, in um, about half the tree builder's cluster diameter.
export CLOCK_LEAF_REACH = 30
export SKIP_CTS_REPAIR_TIMING = 1
# The flow drops CTS_BUF_LIST after the tree, so the buffer that the scripts add is named apart.
export CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUF_LIST = $(CLOCK_BUFFER)
export SRAM_CLOCK_PIN = clk
export PARTITION_CLOCK_PIN = core_clk
export PARTITION_CLOCK_TCL = $(TOP_FLOW)/partition_clock.tcl
export HOLD_SLACK_MARGIN = 10
# Sign-off's clock slew limit at the typical corner, in ps, which the clock tree stage reports against
export CLOCK_SLEW_LIMIT = 60

# Repair margins
# The routed top came out 240 ps worse than at global route and 194 pins over the slew limit,
# so the repairs aim past both limits. With a slew margin of 10%, 16 pins of mgt-signoff-5 still
# ended up to 362 ps against 320, most behind OR4x1 drivers of the return crossbar, which have
# no faster threshold voltage for the Vt repair.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
# An SLVT driver above this slew on the global routes, in ps, is sized up, because pins that met
# the limit on the global routes of mgt-grt-11 ended up to 362 ps against 320 ps when routed.
export UPSIZE_SLEW = 200

# Keep the placer's buffers in timing repair
# At global route the repair removed the buffer that split a row_data bit toward partitions 0 and 1,
# which left one inverter driving 345 um of wire (1.58 ns of slew at partition 0).
export SKIP_BUFFER_REMOVAL = 1

# Repair on the routed wires by threshold voltage, in ps
export VT_SETUP_MARGIN = 5
export VT_HOLD_MARGIN = 3

# Repair on the routed wires with new cells, in ps
# The hold margin covers the 5.4 ps by which this flow's slow-corner session read the worst port
# path's hold better than sign-off did on the same routed database.
export ECO_SLEW_MARGIN = 0
export ECO_HOLD_MARGIN = 5
export ECO_DELAY_CELL = HB1xp67_ASAP7_75t_R
# Cells within this distance of a new or changed cell, in um, have their nets routed again too
export ECO_NEIGHBOUR_REACH = 0.5
# Edits on the routed top route every net again along its guides (flow/scripts/eco_route.tcl)
# Routed incrementally, the touched nets and their neighbours' stopped with DRT-1231 on a scan
# enable pin that no new cell stood beside, in each of four tries of mgt-route-10's repair (40 to
# 90 minutes a try). A new global route before it took new detours: mgt-route-8 met setup on the
# first route's wires after its Vt repair (+6.4 ps) and read -133.7 ps once all 22,991 nets had
# been routed again on new guides, so the guides now stay.
export ECO_FULL_ROUTE = 1

# Clock trim on the routed wires, in ps at the slow corner
# A clock buffer whose loads see more slew than this is sized up; a leaf of registers or a partition
# more than the window before the registers' mean arrival is delayed by stages of about the stage
# delay (a BUFx12 beside its load, about 15 ps when its new net is not yet extracted), and a partition after it loses one of its delay stages.
# Off: in mgt-trim-5 the trimmed top's routed registers spread further about their mean than before
# (probe on its extraction: 603 to 818 ps about 664 ps, 448 registers beyond 45 ps, against 329 of
# mgt-signoff-6's port registers), because the new and edited clock nets, unextracted when the
# rounds judged them, came out up to 100 ps slower when routed (pipe 2's mask leaves, the spare
# gates' leaves). The script stays for a trim that extracts between rounds.
export CLOCK_TRIM = 0
export CLOCK_TRIM_CLOCK = core_clk
export CLOCK_TRIM_SLEW = 250
# A clock net whose farthest load sees more wire delay than this gets a buffer beside its far loads.
export CLOCK_TRIM_WIRE = 60
export CLOCK_TRIM_WINDOW = 20
export CLOCK_TRIM_STAGE = 15
# A leaf that no edit can advance may stay this far after the target, which rises to keep it there.
export CLOCK_TRIM_LATE = 30

# Port register balance on the global routes, in ps at the slow corner: a leaf of port registers more
# than the window from their mean gets stages of about the stage delay (a BUFx12 at SS) ahead of
# its driver, or loses a delay buffer of the tree builder above it (flow/mgt/leaf_balance.tcl)
export LEAF_BALANCE_CLOCK = core_clk
export LEAF_BALANCE_WINDOW = 15
export LEAF_BALANCE_STAGE = 25
export LEAF_BALANCE_ROUNDS = 5
export LEAF_BALANCE_LIMIT = 45.45
export LEAF_BALANCE_SKIP_PORTS = ^(core_clk|link_clk|core_rst_n|link_rst_n|scan_en|scan_in|scan_out)

# Global route
# The hook balances the partitions against the top's tree on the global routes before it
# repairs, so the stock repairs are skipped and the hook runs them after the balance.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export GLOBAL_ROUTE_HOOK_TCL = $(TOP_FLOW)/congestion.tcl
export CONGESTION_TCL = $(TOP_FLOW)/congestion.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl

# Hand-off views
# Input slew budget of the top's Liberty views, in ps, as for the partition's.
export VIEW_INPUT_SLEW = 200
