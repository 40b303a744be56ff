# Flat timing of the top with its tiles

set failed {}
set lines {}

proc note {text} {
  global lines
  puts "flat: $text"
  lappend lines $text
}

proc verdict {name ok detail} {
  global failed
  if {!$ok} {
    lappend failed $name
  }
  note [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {} {
  global failed lines
  set result [expr {[llength $failed] ? "FAIL [join $failed {, }]" : "PASS"}]
  note $result
  if {[info exists ::env(FLAT_REPORT)] && $::env(FLAT_REPORT) ne ""} {
    file mkdir [file dirname $::env(FLAT_REPORT)]
    set out [open $::env(FLAT_REPORT) w]
    puts $out "Flat timing of tau_top with its tiles\n"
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

# worst path of a set, as slack and endpoint
proc worst_path {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# inputs
foreach name {FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_SDC FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
if {$corner ni {SS FF}} {
  stop "corner $corner is neither SS nor FF"
}
set parasitics [expr {$::env(FLAT_TOP_SPEF) ne "none" || $::env(FLAT_TILE_SPEF) ne "none"}]
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) $::env(FLAT_SDC)]
if {$parasitics} {
  lappend inputs $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF)
}
foreach path $inputs {
  if {![file exists $path]} {
    stop "no file $path"
  }
}

# read the netlists, one corner
note "corner $corner, top $::env(FLAT_TOP_NETLIST), tile $::env(FLAT_TILE_NETLIST)"
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design tau_top
set tiles [lsort [lmap cell [get_cells -filter "ref_name == tau_tile" *] {get_full_name $cell}]]
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]
if {[llength $tiles] != 8 || [llength $srams] != 5} {
  stop "found [llength $tiles] tiles and [llength $srams] SRAMs, not 8 and 5"
}
set pattern "[regsub -all {[][]} [lindex $tiles 0] {\\&}]/*"
if {[llength [get_cells -filter "ref_name =~ SDFH*" $pattern]] == 0} {
  stop "tile [lindex $tiles 0] has no registers: the tile netlist did not link"
}

# port reference registers
# The SDC copy names the top's register at the mean clock arrival of each clock (see
# scripts/flat_reference.tcl); each must be one register pin outside the tiles.
set in [open $::env(FLAT_SDC)]
set sdc_text [read $in]
close $in
set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} $sdc_text]]
if {[regexp {\[at_mean_arrival } $sdc_text]} {
  stop "$::env(FLAT_SDC) still calls at_mean_arrival, which on the flat netlist takes the tiles' registers into the mean"
}
if {[llength $references] == 0} {
  stop "$::env(FLAT_SDC) names no port reference register"
}
foreach reference $references {
  regexp {\{([^\}]*)\}} $reference -> name
  set found [get_pins -quiet $name]
  if {[llength $found] != 1} {
    stop "port reference $name matches [llength $found] pins"
  }
  foreach tile $tiles {
    if {[string first "$tile/" $name] == 0} {
      stop "port reference $name lies inside $tile"
    }
  }
  note "port reference register $name"
}

# parasitics, top then each tile copy
if {$parasitics} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
  note "parasitics from $::env(FLAT_TOP_SPEF) and, for each of [llength $tiles] tiles, $::env(FLAT_TILE_SPEF)"
  set ::clock_tree_built 1
} else {
  note "no parasitics and ideal clocks: these figures are not sign-off figures"
}

# constraints
read_sdc $::env(FLAT_SDC)
if {$parasitics} {
  set_propagated_clock [all_clocks]
}

# whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
note [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
note [format "hold  WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# hold at the tiles' row inputs and every tile input
set row_pins {}
set tile_pins {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects [get_cells $tile] -filter "direction == input"] {
    set name [get_property $pin name]
    if {$name in {clk scan_enable}} {
      continue
    }
    lappend tile_pins $pin
    if {[string match row_* $name]} {
      lappend row_pins $pin
    }
  }
}
set sram_pins {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[get_property $pin name] ne "clk"} {
    lappend sram_pins $pin
  }
}
set table [list [format "%-16s %6s %10s  %s" group pins "hold ps" "worst path"]]
array unset worst
foreach {group pins where} [list "tile row inputs" $row_pins -through "tile inputs" $tile_pins -through \
  "SRAM inputs" $sram_pins -to] {
  set found [worst_path min $where $pins]
  if {$found eq ""} {
    set worst($group) ""
    lappend table [format "%-16s %6d %10s  %s" $group [llength $pins] - "no timed path"]
    continue
  }
  lassign $found slack from to
  set worst($group) $slack
  lappend table [format "%-16s %6d %10.1f  %s to %s" $group [llength $pins] $slack $from $to]
}
foreach row $table {
  note $row
}

# judge
set margin [expr {[info exists ::env(FLAT_SLACK_MARGIN_PS)] ? $::env(FLAT_SLACK_MARGIN_PS) : 0.0}]
if {$corner eq "SS"} {
  verdict "setup at SS" [expr {$setup_wns >= $margin}] [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
}
verdict "hold at $corner" [expr {$hold_wns >= $margin}] [format "WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
foreach group {"tile row inputs" "SRAM inputs"} {
  verdict "hold $group" [expr {$worst($group) ne "" && $worst($group) >= $margin}] \
    [expr {$worst($group) eq "" ? "no timed path" : [format "%.1f ps at %s" $worst($group) $corner]}]
}
finish
