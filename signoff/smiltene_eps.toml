include = ["signoff/smiltene_eps.limits.toml", "signoff/block.toml", "signoff/grades.toml"]
design = "design.json"

[files]
# Release 1.4's layout: release 1.3's with the HOLD register put in by a metal-only change on the spares
# (flow/hold.mk); synth is the new RTL's synthesis, with which the equivalence check compares the final
# netlist.
synth = "build/hold/results/ihp-sg13g2/smiltene_eps/base/1_2_yosys.v"
def = "build/hold/results/ihp-sg13g2/smiltene_eps/base/6_final.def"
gds = "build/hold/results/ihp-sg13g2/smiltene_eps/base/6_final.gds"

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

# The HOLD register goes into release 1.3's layout, rebuilt from its own commit and held to its digest, by
# metal alone: no cell is added, removed, resized or moved, and the held layers keep every shape.
[frozen]
start = "build/start13/src/build/spare/results/ihp-sg13g2/smiltene_eps/base/6_final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "release 1.4 joins spare cells to the logic in Metal1 to Metal4 and Via1 to Via3 only"
