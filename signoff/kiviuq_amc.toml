# Feed points of the supplies, generated from the final database by scripts/power_sources.tcl
include = ["signoff/kiviuq_amc.limits.toml", "signoff/kiviuq_amc.power.toml", "signoff/kiviuq_amc.common.toml"]
design = "design.json"
# The block is large: every tool gets three times its default time.
patience = 3

# Sign-off judges the timing ECO's result of the base variant. Another variant, or a database from an
# earlier stage, is judged with -D.
[vars]
variant = "base_eco"
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/kiviuq_amc/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/kiviuq_amc/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/kiviuq_amc/$variant/6_final.gds"
