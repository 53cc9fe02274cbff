include = "signoff/aubisque.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/aubisque/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/aubisque/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/aubisque/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/aubisque.sdc"]

[[mode]]
name = "scan"
sdc = ["flow/constraints/aubisque.sdc"]
