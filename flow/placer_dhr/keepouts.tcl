source $::env(TOP_PLAN_DIR)/plan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu { values dbu } {
  set result {}
  foreach value $values {
    lappend result [expr round($value * $dbu)]
  }
  return $result
}

set phy {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rx_phy" } {
    lappend phy $inst
  }
}
set phy_box [[lindex $phy 0] getBBox]

# PHY HALO
# Nothing is placed within 5 um of the PHY, so the tap cell step cuts the rows
# under the halo too. A placement blockage would serve as well, but the global
# placer charges its area to every placement region.
lassign [to_dbu $plan_phy_halo $dbu] halo_x0 halo_y0 halo_x1 halo_y1
[lindex $phy 0] setHalo [expr [$phy_box xMin] - $halo_x0] [expr [$phy_box yMin] - $halo_y0] \
  [expr $halo_x1 - [$phy_box xMax]] [expr $halo_y1 - [$phy_box yMax]] 0

# NO SIGNAL ROUTING OVER THE PHY
# The top blocks M1 to M6 over the PHY's body as well, pulled back 1 um from
# the edges that carry pins. M7 holds the PHY's supply straps, which the grid
# must reach from M8, and the PHY's own obstruction covers the rest of it.
set inset [expr round(1.0 * $dbu)]
foreach level {1 2 3 4 5 6} {
  set layer [$tech findRoutingLayer $level]
  odb::dbObstruction_create $block $layer \
    [expr [$phy_box xMin] + $inset] [$phy_box yMin] [expr [$phy_box xMax] - $inset] [$phy_box yMax]
}

proc fence { name box type paths {masters *} } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[to_dbu $box [$block getDbUnitsPerMicron]]
  $region setRegionType $type
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach path $paths {
    set matched 0
    foreach inst [$block getInsts] {
      if { [string match "$path/*" [$inst getName]] && [string match $masters [[$inst getMaster] getName]] } {
        $group addInst $inst
        incr matched
      }
    }
    if { $matched == 0 } {
      utl::warn FLW 911 "no instance lies under $path"
    }
    incr members $matched
  }
  if { $members == 0 } {
    utl::error FLW 913 "the $name region is empty"
  }
  utl::info FLW 912 "$name region holds $members instances"
}

# RECEIVE LOGIC
# Capture registers and the receive FIFO sit beside the PHY's core-side pins.
fence receive $plan_receive EXCLUSIVE $::env(RECEIVE_LOGIC)

# RECEIVE SLICE
# Only the slice's registers are fenced. Its take gate then stays free to sit
# between the FIFO and the slice, so that the FIFO's own take does not cross
# the die twice. Other cells may share the region: the channel also carries
# the spectrum write path, and an exclusive fence left a cell of it stranded
# in the region, where detailed placement could not legalize it.
fence slice $plan_slice INCLUSIVE $::env(SLICE_LOGIC) SDFH*
