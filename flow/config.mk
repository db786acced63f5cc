# Smiltene-EPS layout settings for OpenROAD-flow-scripts

export DESIGN_NAME = smiltene_eps
export DESIGN_NICKNAME = smiltene_eps
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
SRAM_NAME = RM_IHPSG13_2P_512x16_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Netlist and constraints
# SYNTH_NETLIST_FILES and SDC_FILE come from the make fragment.
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# Floorplan
# Outline frozen at RTL freeze: scripts/outline.tcl derived it from the netlist at
# FLOORPLAN_UTILIZATION, and the figures are pinned here.
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_ASPECT = 2
export FLOORPLAN_MARGIN_X = 10.08
export FLOORPLAN_MARGIN_Y = 11.34
export DIE_AREA = 0 0 1805.28 899.64
export CORE_AREA = 10.08 11.34 1795.20 888.30
export MAKE_TRACKS = $(FLOW_DIR)tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)fastroute.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.3
export FOOTPRINT_TCL = $(FLOW_DIR)floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)tapcell.tcl
export FLOORPLAN_PIN_HALO = 20
export FLOORPLAN_SIDE_HALO = 5
export FLOORPLAN_MOUTH_BLOCKAGE = 0
export FLOORPLAN_STREAM_PIN_SPAN = 40
export FLOORPLAN_AXI_PIN_SPAN = 300
export FLOORPLAN_HORIZONTAL_PIN_LAYER = Metal3
export FLOORPLAN_VERTICAL_PIN_LAYER = Metal2
# Pins from the table of release 1.0's layout, the same for both grades
export FLOORPLAN_PIN_TABLE = $(FLOW_DIR)pins.txt
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan replacement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_replace.tcl
export SCAN_PLAIN_FLOP = ^sg13g2_dfrbp(q?)_([0-9])$$
export SCAN_TWIN_FLOP = sg13g2_sdfrbp\1_\2

# Power grid
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export PDN_RAIL_WIDTH = 0.44
export PDN_STRAP_WIDTH = 2.2
export PDN_STRAP_SPACING = 2.0
export PDN_STRAP_PITCH = 75.6
export PDN_STRAP_OFFSET = 13.6
export PDN_SRAM_STRAP_WIDTH = 2.0
export PDN_SRAM_STRAP_SPACING = 8.0
export PDN_SRAM_STRAP_PITCH = 20.0
export PDN_SRAM_STRAP_OFFSET = 4.0

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62

# Scan stitching, then the spare clusters (flow/spares.tcl)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)post_global_place.tcl
export SCAN_CHAINS = 8
export SCAN_FIRST_CLOCK = axi_clk
export SCAN_ENABLE_PORT = scan_en
export SCAN_SYNC_PATTERN = *reset_sync*
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_TIE_CELL = sg13g2_tiehi L_HI
export SCAN_PORT_BUFFER = sg13g2_buf_2 A X

# Placement checks
export FANOUT_LIMIT = 16
export FANOUT_GROUPS = window=*u_window.* delay_line=*u_delay_line.* direction=*u_min_select.gen_direction_copy*

# Clock tree
# The timing repair after the tree runs in POST_CTS_TCL, behind the SDC read
# again with the tree built.
export PRE_CTS_TCL = $(FLOW_DIR)cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts_repair.tcl
export CTS_CORE_CLOCK_PORT = core_clk
export CTS_BALANCED_CLOCK_PORT = axi_clk
export CTS_BALANCE_SIZES = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8
# The chain is balanced again after the stage's timing repair, and on the routed layout in the ECO, with the cells
# of ECO_BALANCE_CELLS (flow/axi_balance.tcl)
export AXI_BALANCE_TCL = $(FLOW_DIR)axi_balance.tcl
# The kit's Liberty allows a fanout of 8, on clock nets too.
export CTS_CLUSTER_SIZE = 8
# Buffers only: left to its own choice, the tree builder took inverters for most of the tree of release 1.2's
# netlist and of the 140 MHz grade's current one (run record Flow from RTL), and the clock traces of the
# checks (spare flops on leaves, the axi_clk chain's buffer kind) follow buffers.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# The SRAMs' clock pins get a branch of their own (flow/sram_clock.tcl): a tap on the latest tree level that
# puts them within the lead window ahead of their capture flops (near and far end, ns, slow corner), and a
# buffer by each SRAM's pins, CTS_SRAM_CLOCK_PIN_OFFSET um beyond its edge; delay cells where a lead is too
# long; and up to CTS_SRAM_CLOCK_ROOT_STAGES buffers between the core gate and its tree where no level is early
# enough. At 120 MHz the SRAM read binds setup (specification, section SRAM read), so the window's near end of
# 0.15 ns gives it lead; the first layout from the RTL, at 0.08 ns, led by 0.12 ns and missed +1.0 ns of setup
# on the read (run record Flow from RTL). The far end of 0.6 ns leaves room for the 0.1 ns by which the four
# SRAMs' leads differ on one level and for the smallest delay cell (over 0.15 ns); a lead costs only setup at
# the SRAM inputs, which have about 5 ns to spare, and the clock report still bounds the routed lead at 1.2 ns.
export CTS_SRAM_CLOCK_TCL = $(FLOW_DIR)sram_clock.tcl
export CTS_SRAM_CLOCK_LEAD = 0.15 0.6
export CTS_SRAM_CLOCK_BUFFER = sg13g2_buf_16
export CTS_SRAM_CLOCK_PIN_OFFSET = 25
export CTS_SRAM_CLOCK_ROOT_STAGES = 2
# Sizes that the buffers on the free clock may take (root stages, and the tap's drift below), to keep the free
# clock's registers in place against the gated ones
export CTS_SRAM_CLOCK_FREE_SIZES = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Drift (ns) of the gated registers' mean arrival against the free clock's, from the tap's load, past which the
# free clock's registers follow
export CTS_SRAM_CLOCK_FREE_DRIFT = 0.03
export CTS_SRAM_CLOCK_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0
# Hold into the SRAMs' inputs needs margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)antennas.tcl
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_RATIO_MARGIN = 30
# No decap cells: they break the kit's rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Metal fill
# The abstract blocks Metal1 to TopMetal1 over the whole block, so the chip's fill cannot reach inside
# it and the block carries its own, from Metal1 to TopMetal1, with shapes along each layer's routing
# direction (flow/fill.json, which flow/flow.mk passes to the flow).
export USE_FILL = 1

# ECO on the routed layout
# Cells that the axi_clk root chain may take, to balance it on the routed layout
export ECO_BALANCE_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1
# Setup repair on the routed layout works on every endpoint under this slack (ns): the grade's target of
# +1.0 ns at the slow corner and a guard of 0.05 ns
export ECO_SETUP_MARGIN = 1.05
# Sign-off's wire capacitance at the slow and fast corners, against the nominal extraction
export ECO_CAPACITANCE_FACTORS = slow 1.12 fast 0.88

# Functional ECO (flow/functional_eco.tcl)
# Buffer that takes over one load of a net at the fanout limit, where a new pin must join it
export ECO_SPLIT_BUFFER = sg13g2_buf_1
# Buffer between a new flop's scan input and the start cell that feeds it
export ECO_SCAN_BUFFER = sg13g2_buf_1

# Spare cells (flow/spares.tcl)
# Clusters on a grid over the SRAM channel and the region east of the SRAMs, each of the kinds and
# counts below, every input on a tie-low cell of its cluster, within the Liberty's fanout of 8.
export SPARE_CHANNEL_GRID = 7 3
export SPARE_EAST_GRID = 8 8
export SPARE_CELLS = flop sg13g2_sdfrbpq_1 1 mux sg13g2_mux2_1 2 nand sg13g2_nand2_1 2 nor sg13g2_nor2_1 2 \
  xor sg13g2_xor2_1 1 aoi sg13g2_a21oi_1 1 oai sg13g2_o21ai_1 1 inv sg13g2_inv_1 2 buf sg13g2_buf_2 1
export SPARE_TIE_CELL = sg13g2_tielo L_LO
export SPARE_TIE_FANOUT = 8
export SPARE_MAX_FANOUT = 8
# A cluster's flop takes a leaf of the tree within this reach of its grid point (um), half the pitch,
# or else the nearest net with room one level above the leaves.
export SPARE_LEAF_REACH = 60
# Spare flops put on axi_clk first, which clocks them at half the rate: none at 120 MHz, where the
# spares' power is within its bar without them
export SPARE_AXI_FLOPS = 0
# Tie nets that sign-off's extraction read as open after the first route (run record Spare cells)
export SPARE_REROUTE_NETS = spare_c07r04_low3

# Metal-only change of the HOLD register (flow/hold_route.tcl)
# Nets within this reach (um) of a changed net's cells that lie wholly on Metal1 to Metal4 stay movable in
# the scratch route; every one that moves is routed again as a changed net.
export HOLD_NEIGHBOUR_UM = 20
# Clusters whose gates the change leaves alone: c07r00 lies in the fan-out of the SRAMs' bottom-edge pins,
# where the first routes found no room on Metal1 to Metal4 (run record of release 1.4)
export HOLD_AVOID_CLUSTERS = c07r00
