# Smiltene-EPS layout settings of the single-port derivative, over those of the 120 MHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

SRAM_NAME = RM_IHPSG13_1P_256x64_c2_bm_bist

# Floorplan
# Outline frozen at the derivative's RTL freeze: scripts/outline.tcl derived it from the netlist at
# FLOORPLAN_UTILIZATION and FLOORPLAN_ASPECT, 53.01% and 2.006 (run record Single-port derivative).
export DIE_AREA = 0 0 1584.48 790.02
export CORE_AREA = 10.08 11.34 1574.40 778.68
export FOOTPRINT_TCL = $(FLOW_DIR)floorplan_sp.tcl
# The 120 MHz grade's pin table, mapped to this outline by the floorplan script: gaps up to this many um are
# a bus's pitch and stay as they are
export FLOORPLAN_PIN_TABLE = $(FLOW_DIR)pins.txt
export FLOORPLAN_PIN_TABLE_DIE = 1805.28 899.64
export FLOORPLAN_PIN_BUS_GAP = 2.0

# Power grid, with the SRAM straps placed from the SRAMs' own supply pins
export PDN_TCL = $(FLOW_DIR)pdn_sp.tcl
export POST_PDN_TCL = $(FLOW_DIR)pdn_sp_check.tcl

# Spare cells: the channel between the two SRAMs and the region east of them, 70 clusters at about the
# grades' density of one per 18,000 um2 of core. The channel is 490 um tall between the halos, so four rows
# keep every cell within 130 um of each kind, where three left cells 148 um away (run record Single-port
# derivative).
export SPARE_CHANNEL_GRID = 7 4
export SPARE_EAST_GRID = 7 6
export SPARE_REROUTE_NETS =

# Clock tree
# The single-port SRAM gives its read data 5.15 ns after its clock at the slow corner, against the two-port
# SRAM's 6.36 ns, so its read keeps about 2 ns of setup slack without a lead. Its data and mask inputs need
# 1.05 ns of hold at the slow corner (0.41 ns at the fast one) and its address 0.85 ns, against about 0.4 ns
# from a register's clock to the pin, so the lead pays for hold instead, where the inputs' setup (at most
# 0.85 ns) leaves over 5 ns to spare. The tree's earliest level with two root stages gives 0.68 to 0.75 ns
# (run record Single-port derivative), so the window starts at 0.6 ns and hold repair covers the rest; the far
# end keeps to the clock report's 1.2 ns (specification, section Single-port derivative).
export CTS_SRAM_CLOCK_LEAD = 0.6 1.2
# The capture flops and the holding register take the read data through their selects.
export SRAM_CAPTURE_LOGIC = 2
