include = ["signoff/smiltene_eps.limits.toml", "signoff/block.toml"]
design = "design.json"

[files]
# Release 1.2's layout: the functional ECO on release 1.1's (flow/eco.mk); synth is the new RTL's
# synthesis, with which the equivalence check compares the final netlist.
synth = "build/eco/results/ihp-sg13g2/smiltene_eps/base/1_2_yosys.v"
def = "build/eco/results/ihp-sg13g2/smiltene_eps/base/6_final.def"
gds = "build/eco/results/ihp-sg13g2/smiltene_eps/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Hand-off views, committed, against the ones that make views builds from the final layout
[[rebuilt]]
committed = "views/smiltene_eps.lef"
built = "build/views/smiltene_eps.lef"

[[rebuilt]]
committed = "views/smiltene_eps_[fs]*.lib"
built = "build/views/smiltene_eps_[fs]*.lib"

[[rebuilt]]
committed = "views/smiltene_eps_[fs]*.sdc"
built = "build/views/smiltene_eps_[fs]*.sdc"

# The ECO keeps release 1.1's layout, rebuilt from its own commit and held to its digest
[frozen]
start = "build/start/src/build/flow/results/ihp-sg13g2/smiltene_eps/base/6_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  # cells of the released next-state cones of the three AXI response and read data bits that the
  # CONTROL change alters, removed by the ECO once the new cones (from the new synthesis) drove them no more
  "hold8384",  # sg13g2_buf_1, u_axi_regs.s_axi_rresp[1]
  "_25258_",  # sg13g2_o21ai_1, u_axi_regs.s_axi_rresp[1]
  "_25257_",  # sg13g2_a22oi_1, u_axi_regs.s_axi_rresp[1]
  "rebuffer5503",  # sg13g2_inv_1, u_axi_regs.s_axi_rresp[1]
  "_25278_",  # sg13g2_nand3_1, u_axi_regs.s_axi_rdata[0]
  "_25277_",  # sg13g2_a22oi_1, u_axi_regs.s_axi_rdata[0]
  "_25273_",  # sg13g2_nand2_1, u_axi_regs.s_axi_rdata[0]
  "_25275_",  # sg13g2_a22oi_1, u_axi_regs.s_axi_rdata[0]
  "_25266_",  # sg13g2_nor3_1, u_axi_regs.s_axi_bresp[1]
  "_25264_",  # sg13g2_nor2b_1, u_axi_regs.s_axi_bresp[1]
  "_25261_",  # sg13g2_a221oi_1, u_axi_regs.s_axi_bresp[1]
  # the four new flops (CONTROL, the framer shadow, the E1 marker, the output stage copy), new sinks of
  # existing leaf nets of the clock tree, which gains no cell
  "u_axi_regs.bypass$_DFFE_PP0P_",
  "u_datapath.u_output_stage.bypass$_DFFE_PP_",
  "u_framer.bypass_shadow$_DFF_PP0_",
  "u_framer.marker_bypass$_DFF_PP0_",
]
reason = "release 1.2 adds CONTROL by a functional ECO on release 1.1's layout"
