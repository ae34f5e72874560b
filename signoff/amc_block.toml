include = "signoff/amc_common.toml"
design = "design.json"

# The final database is the ECO stage's (variant eco); the ECO stage reads the base flow's routed
# database as variant base for its parasitics.
[vars]
variant = "eco"
work = "build/flow"

[files]
synth = "$work/results/ihp-sg13g2/amc/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/amc/$variant/6_final.odb"
gds = "$work/results/ihp-sg13g2/amc/$variant/6_final.gds"
