# STAGE TIMING AT SS
# Every stage reads both corners. These reports load the slow one only, as
# sign-off does. REPORT_STAGE names the database (3_place, 4_cts, 5_1_grt or
# 6_final); parasitics follow the stage.
source $::env(SCRIPTS_DIR)/util.tcl
set report_dir $::env(BUILD_ROOT)/$::env(DESIGN_NICKNAME)
set results $::env(RESULTS_DIR)
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
set prefix [expr {[info exists ::env(REPORT_NAME)] ? $::env(REPORT_NAME) : [dict get {3_place place 4_cts cts 5_1_grt grt 6_final final} $stage]}]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set libraries [expr {[info exists ::env(SLOW_LIB_FILES)] ? $::env(SLOW_LIB_FILES) : $::env(LIB_FILES)}]
foreach lib $libraries {
  read_liberty $lib
}
read_db $results/$stage.odb
# Port budgets count from the mean clock arrival once the tree is built.
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {$stage eq "3_place"} {
  estimate_parasitics -placement
} elseif {$stage eq "6_final"} {
  read_spef $results/6_final.spef
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

set timing $report_dir/${prefix}_timing.rpt
report_wns -digits 1 > $timing
report_tns -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -min -digits 1 >> $timing
set report [open $timing a]

# The flow leaves scan_en free; the mission mode holds it low.
set_case_analysis 0 [get_ports scan_en]
puts $report [format "mission wns max %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "mission worst slack min %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/${prefix}_mission_paths.rpt
unset_case_analysis [get_ports scan_en]
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/${prefix}_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $report_dir/${prefix}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${prefix}_electrical.rpt
check_setup -verbose > $report_dir/${prefix}_check_setup.rpt
if {$stage ne "3_place"} {
  report_clock_skew -digits 1 > $report_dir/${prefix}_clock.rpt
  report_clock_latency -digits 1 >> $report_dir/${prefix}_clock.rpt
}

# LAYOUT PICTURE
# Cells and macros without the supply straps, which would hide them.
set picture [list \
  {gui::set_display_controls "Layers/*" visible false} \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Misc/Instances/names" visible false} \
  {gui::fit} \
  "save_image -resolution 0.1 $report_dir/$prefix.png"]
if {$stage in {5_1_grt 6_final}} {
  set picture [linsert $picture 1 {gui::set_display_controls "Layers/*" visible true}]
}
gui::show [join $picture "; "] false
