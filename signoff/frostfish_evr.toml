include = "signoff/frostfish_evr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/frostfish_evr/1_synth.v"
odb = "build/frostfish_evr/6_final.odb"
gds = "build/frostfish_evr/6_final.gds"

# MODES
[[mode]]
name = "func_high"
sdc = ["constraints/frostfish_evr.sdc"]

[[mode]]
name = "func_low"
sdc = ["constraints/frostfish_evr.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/frostfish_evr.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
