# PARTITION TIMING VIEW
# One corner a session: with several corners loaded, the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set library_files [dict get [list slow $::env(SLOW_LIB_FILES) typ $::env(TYP_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $library_files {
  read_liberty $lib
}
read_db $results/6_final.odb
# The view is written from the mission constraints less the input driver,
# which write_timing_model would count into every input arc, the clock's too.
set constraints [open $::env(FLOW_SDC)]
set text [read $constraints]
close $constraints
set view_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set copy [open $view_sdc w]
puts $copy [regsub -all -line {^set_driving_cell .*$} $text ""]
close $copy
read_sdc $view_sdc
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# The top adds its own source latency, so the view holds only the partition's
# own insertion.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $results/$::env(DESIGN_NAME)_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
}
