include = ["signoff/smiltene_eps_140.limits.toml", "signoff/block.toml"]
design = "designs/smiltene_eps_140.json"

[files]
# Release 1.2's layout: the functional ECO on release 1.1's (flow/eco.mk); synth is the new RTL's
# synthesis, with which the equivalence check compares the final netlist.
synth = "build/140/eco/results/ihp-sg13g2/smiltene_eps/140/1_2_yosys.v"
def = "build/140/eco/results/ihp-sg13g2/smiltene_eps/140/6_final.def"
gds = "build/140/eco/results/ihp-sg13g2/smiltene_eps/140/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_140.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Hand-off views, committed, against the ones that make views builds from the final layout
[[rebuilt]]
committed = "views/smiltene_eps_140.lef"
built = "build/140/views/smiltene_eps_140.lef"

[[rebuilt]]
committed = "views/smiltene_eps_140_[fs]*.lib"
built = "build/140/views/smiltene_eps_140_[fs]*.lib"

[[rebuilt]]
committed = "views/smiltene_eps_140_[fs]*.sdc"
built = "build/140/views/smiltene_eps_140_[fs]*.sdc"

# The ECO keeps release 1.1's layout, rebuilt from its own commit and held to its digest
[frozen]
start = "build/start/src/build/140/flow/results/ihp-sg13g2/smiltene_eps/140/6_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  # cells of the released next-state cones of the three AXI response and read data bits that the
  # CONTROL change alters, removed by the ECO once the new cones (from the new synthesis) drove them no more
  "_25727_",  # sg13g2_o21ai_1, u_axi_regs.s_axi_rresp[1]
  "_25726_",  # sg13g2_a22oi_1, u_axi_regs.s_axi_rresp[1]
  "_25724_",  # sg13g2_or4_1, u_axi_regs.s_axi_rresp[1]
  "hold10580",  # sg13g2_buf_1, u_axi_regs.s_axi_rdata[0]
  "hold10548",  # sg13g2_buf_1, u_axi_regs.s_axi_rdata[0]
  "_25750_",  # sg13g2_nand3_1, u_axi_regs.s_axi_rdata[0]
  "_25740_",  # sg13g2_nand2b_1, u_axi_regs.s_axi_rdata[0]
  "_25749_",  # sg13g2_a22oi_1, u_axi_regs.s_axi_rdata[0]
  "_25747_",  # sg13g2_a22oi_1, u_axi_regs.s_axi_rdata[0]
  "_25736_",  # sg13g2_a21oi_1, u_axi_regs.s_axi_bresp[1]
  "_25735_",  # sg13g2_o21ai_1, u_axi_regs.s_axi_bresp[1]
  "_25729_",  # sg13g2_inv_1, u_axi_regs.s_axi_bresp[1]
  "_25733_",  # sg13g2_a21oi_1, u_axi_regs.s_axi_bresp[1]
  "_25732_",  # sg13g2_nand2b_1, u_axi_regs.s_axi_bresp[1]
  # the four new flops (CONTROL, the framer shadow, the E1 marker, the output stage copy), new sinks of
  # existing leaf nets of the clock tree, which gains no cell
  "u_axi_regs.bypass$_DFFE_PP0P_",
  "u_datapath.u_output_stage.bypass$_DFFE_PP_",
  "u_framer.bypass_shadow$_DFF_PP0_",
  "u_framer.marker_bypass$_DFF_PP0_",
]
reason = "release 1.2 adds CONTROL by a functional ECO on release 1.1's layout"
