# Bump feed points, as the floorplan generator writes them.
include = ["signoff/placer_dhr.limits.toml", "signoff/placer_dhr_sources.toml", "signoff/placer_dhr_common.toml"]
name = "placer_dhr-pixel_ready"
design = "designs/placer_dhr_pixel_ready.json"

# ECO pixel_ready changes the forward unit alone: the top's database is a
# copy of its timing ECO's, so it has no frozen table (the command refuses one
# whose start is the final layout), and the forward unit stands as its ECO
# layout and views.
[vars]
partition_views = "build/orfs/results/asap7"

[files]
synth = "build/orfs/results/asap7/placer_dhr/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/placer_dhr/pixel_ready/6_final.odb"
gds = "build/orfs/results/asap7/placer_dhr/pixel_ready/6_final.gds"

[[macro]]
name = "forward_unit"
lef = "$partition_views/forward_unit/pixel_ready/forward_unit.lef"
gds = "$partition_views/forward_unit/pixel_ready/6_final.gds"
lib = { slow = "$partition_views/forward_unit/pixel_ready/forward_unit_slow.lib", typical = "$partition_views/forward_unit/pixel_ready/forward_unit_typ.lib", fast = "$partition_views/forward_unit/pixel_ready/forward_unit_fast.lib" }
