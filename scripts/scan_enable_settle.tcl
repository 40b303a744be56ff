# Settle time of scan_enable

set failed {}
set lines {}

proc note {text} {
  global lines
  puts "settle: $text"
  lappend lines $text
}

proc finish {} {
  global failed lines
  set result [expr {[llength $failed] ? "FAIL [join $failed {, }]" : "PASS"}]
  note $result
  if {[info exists ::env(SETTLE_REPORT)] && $::env(SETTLE_REPORT) ne ""} {
    file mkdir [file dirname $::env(SETTLE_REPORT)]
    set out [open $::env(SETTLE_REPORT) w]
    puts $out "Settle time of scan_enable\n"
    puts $out [join $lines \n]
    close $out
  }
  exit [expr {[llength $failed] ? 1 : 0}]
}

proc stop {reason} {
  global failed
  note "FAIL could not run: $reason"
  lappend failed run
  finish
}

# inputs
foreach name {SETTLE_CORNER SETTLE_LIBS SETTLE_TOP SETTLE_NETLISTS SETTLE_TOP_SPEF SETTLE_TILE_SPEF SETTLE_LIMIT_NS SETTLE_PERIOD_NS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [concat $::env(SETTLE_LIBS) $::env(SETTLE_NETLISTS) $::env(SETTLE_TOP_SPEF)] {
  if {![file exists $path]} {
    stop "no file $path"
  }
}
if {$::env(SETTLE_TILE_SPEF) ne "none" && ![file exists $::env(SETTLE_TILE_SPEF)]} {
  stop "no file $::env(SETTLE_TILE_SPEF)"
}
set limit $::env(SETTLE_LIMIT_NS)
set period $::env(SETTLE_PERIOD_NS)

# read the netlists, one corner
note "corner $::env(SETTLE_CORNER), design $::env(SETTLE_TOP), netlists $::env(SETTLE_NETLISTS)"
foreach library $::env(SETTLE_LIBS) {
  read_liberty $library
}
foreach netlist $::env(SETTLE_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SETTLE_TOP)
set_cmd_units -time ns

# parasitics, the top and then each tile copy
read_spef $::env(SETTLE_TOP_SPEF)
set tiles [lmap cell [get_cells -quiet -filter "ref_name == tau_tile" *] {get_full_name $cell}]
if {[llength $tiles] > 0} {
  if {$::env(SETTLE_TILE_SPEF) eq "none"} {
    stop "the design holds [llength $tiles] tiles and no tile SPEF is given"
  }
  foreach tile $tiles {
    read_spef -path $tile $::env(SETTLE_TILE_SPEF)
  }
}
note "parasitics from $::env(SETTLE_TOP_SPEF) and [llength $tiles] tile copies"

# clocks at the shift period, scan_enable switched at a clock edge at the pin
# Neither mode of sign-off times scan_enable, since both hold it constant. Here it is a
# plain input, launched at the edge of each clock with no delay outside the macro.
set clocks {}
foreach port {clk axi_clk} {
  if {[llength [get_ports -quiet $port]] == 1} {
    create_clock -name $port -period $period [get_ports $port]
    lappend clocks $port
  }
}
if {[llength $clocks] == 0} {
  stop "no clock port"
}
set_propagated_clock [all_clocks]
set first 1
foreach clock $clocks {
  if {$first} {
    set_input_delay 0 -clock $clock [get_ports scan_enable]
  } else {
    set_input_delay 0 -clock $clock -add_delay [get_ports scan_enable]
  }
  set first 0
}

# every scan flop's and clock gate's scan enable must be reached
set enable_pins [get_pins -hierarchical -quiet -filter "direction == input" */SE]
set reached [find_timing_paths -from [get_ports scan_enable] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1]
set reached_names [lsort -unique [lmap path $reached {get_full_name [get_property $path endpoint]}]]
set missed 0
set example ""
foreach pin $enable_pins {
  set name [get_full_name $pin]
  if {[lsearch -sorted $reached_names $name] < 0} {
    incr missed
    if {$example eq ""} {
      set example $name
    }
  }
}
note "[llength $enable_pins] scan enable pins, [expr {[llength $enable_pins] - $missed}] reached from scan_enable"
if {[llength $enable_pins] == 0} {
  stop "no scan enable pin found"
}
if {$missed > 0} {
  lappend failed reach
  note "FAIL $missed scan enable pins not reached from scan_enable, for example $example"
}

# setup: the latest the pin may switch ahead of the next edge
set paths [find_timing_paths -from [get_ports scan_enable] -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  stop "no setup path from scan_enable"
}
set path [lindex $paths 0]
set setup_slack [get_property $path slack]
set settle [expr {$period - $setup_slack}]
note [format "setup: switch scan_enable at least %.3f ns before the next clock edge at the pins (worst endpoint %s)" \
  $settle [get_full_name [get_property $path endpoint]]]
if {$settle > $limit} {
  lappend failed settle
  note [format "FAIL settle time %.3f ns over the %.3f ns that the integration notes give" $settle $limit]
}

# hold: the earliest the pin may switch after an edge
set paths [find_timing_paths -from [get_ports scan_enable] -path_delay min -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  stop "no hold path from scan_enable"
}
set path [lindex $paths 0]
set hold_slack [get_property $path slack]
set after [expr {max(0.0, -$hold_slack)}]
note [format "hold: switch scan_enable at least %.3f ns after a clock edge at the pins (worst endpoint %s)" \
  $after [get_full_name [get_property $path endpoint]]]
if {$after > $limit} {
  lappend failed hold
  note [format "FAIL hold time %.3f ns over the %.3f ns that the integration notes give" $after $limit]
}

finish
