# Mirror buffer sign-off, one flat level in two revisions
include = "signoff/mirror_buffer.limits.toml"
name = "mirror_buffer-$variant"
design = "designs/$variant.json"

[vars]
variant = "base"

[files]
synth = "build/flow/$variant/results/ihp-sg13g2/mirror_buffer/$variant/1_2_yosys.v"
odb = "build/flow/$variant/results/ihp-sg13g2/mirror_buffer/$variant/6_final.odb"
gds = "build/flow/$variant/results/ihp-sg13g2/mirror_buffer/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
