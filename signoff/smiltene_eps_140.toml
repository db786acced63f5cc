include = ["signoff/smiltene_eps_140.limits.toml", "signoff/block.toml"]
design = "designs/smiltene_eps_140.json"

[files]
synth = "build/140/flow/results/ihp-sg13g2/smiltene_eps/140/1_2_yosys.v"
def = "build/140/flow/results/ihp-sg13g2/smiltene_eps/140/6_final.def"
gds = "build/140/flow/results/ihp-sg13g2/smiltene_eps/140/6_final.gds"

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
