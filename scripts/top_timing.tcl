# Placed top timing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Read the functional constraints as sign-off does, with scan_enable held low.
unset -nocomplain ::env(TOP_FLOW_SCAN_FREE)
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# name a register by its unit and RTL stage
proc top_stage_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^g_tile\\?\[([0-9]+)\\?\]\.u_tile/([a-z_]+)} $name -> tile port]} {
    return "tile $port"
  }
  if {[regexp {^u_event_buffer\.g_sram\\?\[[0-9]+\\?\]\.u_sram\.u_macro/([a-z_]+)} $name -> port]} {
    return "sram $port"
  }
  if {[regexp {^(u_[a-z_]+)\.(?:g_[a-z_]+\\?\[[0-9]+\\?\]\.)*([A-Za-z0-9_]+?)(?:_q)?(?:\\?\[|\$|/|\.)} $name -> unit register]} {
    return "$unit $register"
  }
  if {[regexp {^u_[a-z_]+} $name unit]} {
    return $unit
  }
  return [regsub {\\?\[.*$} $name {}]
}

# worst paths at the slow corner
puts "timing: slow corner, placement parasitics, functional mode"
report_worst_slack -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1

# total negative slack and failing endpoints by stage
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200000 \
  -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set total 0.0
set worst ""
array unset by_stage
foreach path $paths {
  set slack [get_property $path slack]
  set total [expr {$total + $slack}]
  if {$worst eq ""} {
    set worst $slack
  }
  set key "[top_stage_of [get_property $path startpoint]] -> [top_stage_of [get_property $path endpoint]]"
  if {![info exists by_stage($key)]} {
    set by_stage($key) [list 0 $slack]
  }
  lassign $by_stage($key) count least
  set by_stage($key) [list [incr count] [expr {min($least, $slack)}]]
}
puts [format "timing: slow WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  [expr {$worst eq "" ? 0.0 : $worst}] $total [llength $paths]]

# worst hold at the fast corner
# Clocks are still ideal, and the flow repairs hold only after the tree is built.
set hold_path [lindex [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -sort_by_slack] 0]
puts [format "timing: fast worst hold slack %.1f ps with ideal clocks, at %s" \
  [get_property $hold_path slack] [get_full_name [get_property $hold_path endpoint]]]
set rows {}
foreach key [array names by_stage] {
  lappend rows [concat [list $key] $by_stage($key)]
}
foreach row [lsort -real -index 2 $rows] {
  puts [format "timing: %-64s %6d endpoints, worst %7.1f ps" {*}$row]
}

# cells, area and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "timing: %d cells, %.1f um2 of cells with taps, %.1f um2 of macros, core %.1f um2" \
  $cells $cell_area $macro_area $core_area]
puts [format "timing: utilization %.1f%% of the core with macros, %.1f%% of the area left to cells, SLVT %.1f%% of cells" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}] [expr {100.0 * $slvt / $cells}]]
