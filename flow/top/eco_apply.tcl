# Top ECO swaps

# apply the flavor swaps that eco.tcl chose to the routed database as it was read
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill_pre_eco.odb 6_1_fill_pre_eco.sdc
set block [ord::get_db_block]
set file [open $::env(OBJECTS_DIR)/6_eco_swaps.txt]
set count 0
foreach line [split [read $file] \n] {
  if {[llength $line] != 2} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 980 "eco apply: no cell $name or master $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "eco apply: $count cells swapped"

# write the result in place of the fill step's database
write_db $::env(RESULTS_DIR)/6_1_fill_eco.odb
file rename -force $::env(RESULTS_DIR)/6_1_fill_eco.odb $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
