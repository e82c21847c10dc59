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

# Cells under paths go into the region, but those that drive a net with a sink
# under one of the free paths, which stay with the logic they feed.
proc fence { name box type paths {free {}} } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[to_dbu $box [$block getDbUnitsPerMicron]]
  $region setRegionType $type
  set group [odb::dbGroup_create $region $name]
  set members 0
  set left 0
  foreach path $paths {
    set matched 0
    foreach inst [$block getInsts] {
      if { ![string match "$path/*" [$inst getName]] } continue
      incr matched
      if { [drives_under $inst $free] } {
        incr left
        continue
      }
      $group addInst $inst
      incr members
    }
    if { $matched == 0 } {
      utl::warn FLW 911 "no instance lies under $path"
    }
  }
  if { $members == 0 } {
    utl::error FLW 913 "the $name region is empty"
  }
  utl::info FLW 912 "$name region holds $members instances, $left left free"
}

proc drives_under { inst paths } {
  foreach term [$inst getITerms] {
    if { ![$term isOutputSignal] || [$term getNet] eq "NULL" } continue
    foreach sink [[$term getNet] getITerms] {
      foreach path $paths {
        if { [string match "$path/*" [[$sink getInst] getName]] } {
          return 1
        }
      }
    }
  }
  return 0
}

# RECEIVE LOGIC
# Capture registers and the receive FIFO sit beside the PHY's core-side pins.
fence receive $plan_receive EXCLUSIVE $::env(RECEIVE_LOGIC)

# RECEIVE SLICE
# The slice sits with the parser. Its FIFO-side take stays free, so that it
# can sit beside the FIFO and the FIFO's take does not cross the die twice.
# With only the registers held (R15), the slice's input muxes settled along
# the channel towards the FIFO and doubled the head word's wires in the
# channel that the spectrum write also takes, and global routing did not
# converge there (R16). Other cells may share the region: the channel also
# carries the spectrum write path, and an exclusive region left a cell of it
# stranded, where detailed placement could not legalize it.
fence slice $plan_slice INCLUSIVE $::env(SLICE_LOGIC) $::env(RECEIVE_LOGIC)
