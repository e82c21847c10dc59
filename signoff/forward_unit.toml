include = ["signoff/forward_unit.limits.toml", "signoff/forward_unit_common.toml"]
design = "designs/forward_unit.json"

# The timing ECO's result stands as the variant eco (-D variant=eco).
[vars]
variant = "base"

[files]
synth = "build/orfs/results/asap7/forward_unit/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/forward_unit/$variant/6_final.odb"
gds = "build/orfs/results/asap7/forward_unit/$variant/6_final.gds"
