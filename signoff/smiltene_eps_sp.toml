include = ["signoff/smiltene_eps_sp.limits.toml", "signoff/block.toml"]
name = "smiltene_eps_sp"
design = "designs/smiltene_eps_sp.json"

# Single-port derivative (release 1.6): the same function, ports and budgets as the 120 MHz grade, with two
# RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs in an outline of its own, built by the flow from the RTL (make GRADE=sp)

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Power of the workload run, at most release 1.5's 120 MHz figure (specification, section Single-port derivative)
[[goal]]
figure = "power_mw"
max = 55.99

# Outline, frozen at the derivative's RTL freeze (53.01% starting utilization, aspect 2.006), within 0.01 um
# for rounding: 1.2518 mm2, 22.9% below the grades' 1.6241 mm2
[[goal]]
figure = "die_area_um2"
min = 1251770
max = 1251772

[[goal]]
figure = "die_width_um"
min = 1584.47
max = 1584.49

[[goal]]
figure = "die_height_um"
min = 790.01
max = 790.03

[[goal]]
figure = "core_width_um"
min = 1564.31
max = 1564.33

[[goal]]
figure = "core_height_um"
min = 767.33
max = 767.35

[files]
synth = "build/sp/flow/results/ihp-sg13g2/smiltene_eps/sp/1_2_yosys.v"
def = "build/sp/flow/results/ihp-sg13g2/smiltene_eps/sp/6_final.def"
gds = "build/sp/flow/results/ihp-sg13g2/smiltene_eps/sp/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Hand-off views, committed in views/sp, against the ones that make GRADE=sp views builds from the layout
[[rebuilt]]
committed = "views/sp/smiltene_eps_sp.lef"
built = "build/sp/views/smiltene_eps_sp.lef"

[[rebuilt]]
committed = "views/sp/smiltene_eps_sp_[fs]*.lib"
built = "build/sp/views/smiltene_eps_sp_[fs]*.lib"

[[rebuilt]]
committed = "views/sp/smiltene_eps_sp_[fs]*.sdc"
built = "build/sp/views/smiltene_eps_sp_[fs]*.sdc"

[[rebuilt]]
committed = "views/sp/smiltene_eps_sp_spares.txt"
built = "build/sp/views/smiltene_eps_sp_spares.txt"
