# Bump feed points, as the floorplan generator writes them.
include = ["signoff/placer_dhr.limits.toml", "signoff/placer_dhr_sources.toml", "signoff/placer_dhr_common.toml"]
name = "placer_dhr-pixel_ready"
design = "designs/placer_dhr_pixel_ready.json"

# ECO pixel_ready changes the forward unit alone: the top's layout is its
# timing ECO's, and the forward unit stands as its ECO layout and views.
[vars]
partition_views = "build/orfs/results/asap7"

[files]
synth = "build/orfs/results/asap7/placer_dhr/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/placer_dhr/pixel_ready/6_final.odb"
gds = "build/orfs/results/asap7/placer_dhr/pixel_ready/6_final.gds"

[frozen]
start = "build/orfs/results/asap7/placer_dhr/eco/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[macro]]
name = "forward_unit"
lef = "$partition_views/forward_unit/pixel_ready/forward_unit.lef"
gds = "$partition_views/forward_unit/pixel_ready/6_final.gds"
lib = { slow = "$partition_views/forward_unit/pixel_ready/forward_unit_slow.lib", typical = "$partition_views/forward_unit/pixel_ready/forward_unit_typ.lib", fast = "$partition_views/forward_unit/pixel_ready/forward_unit_fast.lib" }

[[goal]]
figure = "cells_added"
max = 0
