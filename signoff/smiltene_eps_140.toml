include = ["signoff/smiltene_eps_140.limits.toml", "signoff/block.toml", "signoff/grades.toml"]
design = "designs/smiltene_eps_140.json"

[files]
# Release 1.4's layout: release 1.3's with the HOLD register put in by a metal-only change on the spares
# (flow/hold.mk); synth is the new RTL's synthesis, with which the equivalence check compares the final
# netlist.
synth = "build/140/hold/results/ihp-sg13g2/smiltene_eps/140/1_2_yosys.v"
def = "build/140/hold/results/ihp-sg13g2/smiltene_eps/140/6_final.def"
gds = "build/140/hold/results/ihp-sg13g2/smiltene_eps/140/6_final.gds"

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

# The HOLD register goes into release 1.3's layout, rebuilt from its own commit and held to its digest, by
# metal alone: no cell is added, removed, resized or moved, and the held layers keep every shape.
[frozen]
start = "build/start13/src/build/140/spare/results/ihp-sg13g2/smiltene_eps/140/6_final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "release 1.4 joins spare cells to the logic in Metal1 to Metal4 and Via1 to Via3 only"
