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
