include = ["signoff/smiltene_eps.limits.toml", "signoff/block.toml", "signoff/grades.toml"]
name = "smiltene_eps-rtl"
design = "design.json"

# Release 1.5 and the layout from the RTL (make LAYOUT=rtl): the whole flow, from the current RTL's synthesis
# through placement, the clock tree with its SRAM clock branch, routing and fill. Release 1.4 and earlier were an
# ECO chain on release 1.1's base; this layout is a new base, not a change of one, so it has no [frozen]
# section. Every other check applies, with its own record rows and committed views (views/rtl, written by
# make LAYOUT=rtl views and copied there).

# Power of the workload run, at most 85% of release 1.4's 71.838 mW (specification, section Power recovery)
[[goal]]
figure = "power_mw"
max = 61.06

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

# Hand-off views of the layout from the RTL, committed, against the ones that make views builds from it
[[rebuilt]]
committed = "views/rtl/smiltene_eps.lef"
built = "build/views_rtl/smiltene_eps.lef"

[[rebuilt]]
committed = "views/rtl/smiltene_eps_[fs]*.lib"
built = "build/views_rtl/smiltene_eps_[fs]*.lib"

[[rebuilt]]
committed = "views/rtl/smiltene_eps_[fs]*.sdc"
built = "build/views_rtl/smiltene_eps_[fs]*.sdc"

[[rebuilt]]
committed = "views/rtl/smiltene_eps_spares.txt"
built = "build/views_rtl/smiltene_eps_spares.txt"
