include = ["signoff/smiltene_eps.limits.toml", "signoff/block.toml"]
name = "smiltene_eps-rtl"
design = "design.json"

# The layout from the RTL (make LAYOUT=rtl): the whole flow, from the current RTL's synthesis through
# placement, the clock tree with its SRAM clock branch, routing and fill. It is not the released layout, which
# is an ECO chain on release 1.1's base, and it has no [frozen] section: the frozen check compares a layout
# with the one that it changes, and this layout is a new base, not a change. Every other check applies, with
# its own record rows and committed views (views/rtl, written by make LAYOUT=rtl views and copied there).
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
