include = ["signoff/smiltene_eps_140.limits.toml", "signoff/block.toml"]
design = "designs/smiltene_eps_140.json"

[files]
# Release 1.3's layout: release 1.2's with spare cells put in (flow/spare.mk); synth is the RTL's
# synthesis, with which the equivalence check compares the final netlist.
synth = "build/140/spare/results/ihp-sg13g2/smiltene_eps/140/1_2_yosys.v"
def = "build/140/spare/results/ihp-sg13g2/smiltene_eps/140/6_final.def"
gds = "build/140/spare/results/ihp-sg13g2/smiltene_eps/140/6_final.gds"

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

[[rebuilt]]
committed = "views/smiltene_eps_140_spares.txt"
built = "build/140/views/smiltene_eps_140_spares.txt"

# The spare cells go into release 1.2's layout, rebuilt from its own commit and held to its digest.
# Spares drive nothing, so the logic stays as it was.
[frozen]
start = "build/start12/src/build/140/eco/results/ihp-sg13g2/smiltene_eps/140/6_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "logic"]
except = [
  # the 85 spare flops, new sinks of existing nets of the clock tree, which gains no cell
  "spare_*_flop0",
]
reason = "release 1.3 puts spare cells into release 1.2's layout, and each spare flop's clock pin joins the tree"
