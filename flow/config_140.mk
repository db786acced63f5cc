# Smiltene-EPS layout settings of the 140 MHz grade, over those of the 120 MHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The SRAM read takes 7.33 ns of the 7.142 ns period at the slow corner before any wire, so the SRAM
# clock pins join the tree at least 0.5 ns ahead of their capture flops, which leaves 0.1 ns for the
# routed tree to differ from its estimate. The SRAM inputs pay for the lead, and with up to 1.2 ns of
# it they keep about 2 ns of setup slack (specification, section Speed grade 140 MHz).
export CTS_SRAM_CLOCK_LEAD = 0.5 1.2
# With two root stages the gate's own net gave the SRAMs at most 0.491 ns of lead on one netlist,
# so a third may go in.
export CTS_SRAM_CLOCK_ROOT_STAGES = 3

# Spare cells
# With every spare flop on core_clk the spares drew 0.57 mW, over their 0.5 mW bar; each flop moved to
# axi_clk saves about 3 uW, so 28 of them go there (run record Spare cells).
export SPARE_AXI_FLOPS = 28
# Sign-off's extraction reads every tie net of this grade's first route whole.
export SPARE_REROUTE_NETS =

# ECO on the routed layout
# Setup repair toward the grade's target of +0.3 ns at the slow corner, with a guard of 0.05 ns
export ECO_SETUP_MARGIN = 0.35
