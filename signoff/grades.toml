# Sign-off settings that both two-port speed grades share: their SRAM and their outline

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Outline, frozen at RTL freeze, within 0.01 um for rounding
[[goal]]
figure = "die_width_um"
min = 1805.27
max = 1805.29

[[goal]]
figure = "die_height_um"
min = 899.63
max = 899.65

[[goal]]
figure = "core_width_um"
min = 1785.11
max = 1785.13

[[goal]]
figure = "core_height_um"
min = 876.95
max = 876.97
