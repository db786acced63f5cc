include = ["signoff/smiltene_eps.limits.toml", "signoff/block.toml"]
design = "design.json"

[files]
# Release 1.3's layout: release 1.2's with spare cells put in (flow/spare.mk); synth is the RTL's
# synthesis, with which the equivalence check compares the final netlist.
synth = "build/spare/results/ihp-sg13g2/smiltene_eps/base/1_2_yosys.v"
def = "build/spare/results/ihp-sg13g2/smiltene_eps/base/6_final.def"
gds = "build/spare/results/ihp-sg13g2/smiltene_eps/base/6_final.gds"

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

[[rebuilt]]
committed = "views/smiltene_eps_spares.txt"
built = "build/views/smiltene_eps_spares.txt"

# The spare cells go into release 1.2's layout, rebuilt from its own commit and held to its digest.
# Spares drive nothing, so the logic stays as it was.
[frozen]
start = "build/start12/src/build/eco/results/ihp-sg13g2/smiltene_eps/base/6_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "logic"]
except = [
  # the 85 spare flops, new sinks of existing nets of the clock tree, which gains no cell
  "spare_*_flop0",
]
reason = "release 1.3 puts spare cells into release 1.2's layout, and each spare flop's clock pin joins the tree"
