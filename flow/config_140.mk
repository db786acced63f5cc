# Smiltene-EPS layout settings of the 140 MHz grade, over those of the 120 MHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The SRAM read takes 7.33 ns of the 7.142 ns period at the slow corner before any wire, so the SRAM
# clock pins join the tree at least 0.5 ns ahead of their capture flops, which leaves 0.1 ns for the
# routed tree to differ from its estimate. The SRAM inputs pay for the lead, and with up to 1.2 ns of
# it they keep about 2 ns of setup slack (specification, section Speed grade 140 MHz).
export CTS_SRAM_CLOCK_LEAD = 0.5 1.2

# The platform estimates clock wires at 2.49 ohm and 0.145 fF per um, close to Metal2. The routed
# tree of this block lies 30% on Metal2, 26% on Metal3 and 44% on Metal4 and Metal5, which gives
# 1.45 ohm and 0.154 fF per um. With the platform's figure the core_clk tree came out 0.11 ns faster
# routed than estimated, and the axi_clk tree, balanced to the estimate, 0.15 ns late.
export CTS_CLOCK_WIRE_RC = 1.45E-03 1.54E-04
