# Placed tile timing

# Read the committed functional constraints, as sign-off does, rather than the flow's
# copy, in which the scan enable is left free.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# name a register by its RTL stage
proc stage_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {g_lane\[([0-9]+)\]\.u_lane/(stage[0-9]+)_} $name -> lane stage]} {
    return "lane $stage"
  }
  if {[regexp {^(u_[a-z]+)/([A-Za-z0-9_]+?)(_q)?[\[$/]} $name -> unit register]} {
    return "$unit $register"
  }
  if {[regexp {^u_[a-z]+} $name unit]} {
    return $unit
  }
  return [regsub {\[.*$} $name {}]
}

# worst paths at the slow corner
puts "timing: slow corner, placement parasitics"
report_worst_slack -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1

# total negative slack and failing endpoints by stage
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200000 \
  -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set total 0.0
array unset by_stage
foreach path $paths {
  set slack [get_property $path slack]
  set total [expr {$total + $slack}]
  set key "[stage_of [get_property $path startpoint]] -> [stage_of [get_property $path endpoint]]"
  if {![info exists by_stage($key)]} {
    set by_stage($key) [list 0 $slack]
  }
  lassign $by_stage($key) count least
  set by_stage($key) [list [incr count] [expr {min($least, $slack)}]]
}
set worst [get_property [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -scenes fast -group_path_count 1] 0] slack]
puts [format "timing: slow worst setup slack %.1f ps, TNS %.1f ps, %d failing endpoints" $worst $total [llength $paths]]
puts [format "timing: fast worst hold slack %.1f ps with ideal clocks" $hold]
set rows {}
foreach key [array names by_stage] {
  lappend rows [concat [list $key] $by_stage($key)]
}
foreach row [lsort -real -index 2 $rows] {
  puts [format "timing: %-60s %6d endpoints, worst %7.1f ps" {*}$row]
}

# area and cells
set block [ord::get_db_block]
set area 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "timing: %d cells, %.1f um2 with taps, utilization %.2f%%, SLVT %.1f%% of cells" \
  $cells [expr {$area / double($dbu) / $dbu}] [expr {100.0 * $area / $core_area}] [expr {100.0 * $slvt / $cells}]]
