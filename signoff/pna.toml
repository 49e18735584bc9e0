include = "signoff/pna.limits.toml"
design = "design.json"

[files]
synth = "build/pna/synth.v"
def = "build/pna/final.def"
gds = "build/pna/final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
