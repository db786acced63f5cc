include = ["signoff/smiltene_eps.limits.toml", "signoff/block.toml"]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/smiltene_eps/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/smiltene_eps/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/smiltene_eps/base/6_final.gds"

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
