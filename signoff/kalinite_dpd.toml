# Kalinite-DPD sign-off configuration

include = ["signoff/kalinite_dpd.limits.toml", "signoff/kalinite_dpd.design.toml"]

# The database that layout checks read; -D stage=3_place judges the placed one while working
[vars]
stage = "6_final"
variant = "base"

[files]
synth = "build/kalinite_dpd/results/asap7/kalinite_dpd/base/1_2_yosys.v"
odb = "build/kalinite_dpd/results/asap7/kalinite_dpd/$variant/$stage.odb"
gds = "build/kalinite_dpd/results/asap7/kalinite_dpd/$variant/6_final.gds"
