# Bump feed points, as the floorplan generator writes them.
include = ["signoff/placer_dhr.limits.toml", "signoff/placer_dhr_sources.toml", "signoff/placer_dhr_common.toml"]
design = "design.json"

# The timing ECO's result stands as the variant eco (-D variant=eco).
[vars]
partition_views = "build/orfs/results/asap7"
variant = "base"

[files]
synth = "build/orfs/results/asap7/placer_dhr/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/placer_dhr/$variant/6_final.odb"
gds = "build/orfs/results/asap7/placer_dhr/$variant/6_final.gds"

[[macro]]
name = "forward_unit"
lef = "$partition_views/forward_unit/eco/forward_unit.lef"
gds = "$partition_views/forward_unit/eco/6_final.gds"
lib = { slow = "$partition_views/forward_unit/eco/forward_unit_slow.lib", typical = "$partition_views/forward_unit/eco/forward_unit_typ.lib", fast = "$partition_views/forward_unit/eco/forward_unit_fast.lib" }
