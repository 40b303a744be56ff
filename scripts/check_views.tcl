# Hand-off view check

set script [file normalize [info script]]
set part [expr {[info exists ::env(VIEWS_PART)] ? $::env(VIEWS_PART) : "main"}]
set failures 0

proc note {text} {
  puts "views: $text"
  flush stdout
}

proc fail {text} {
  global failures
  incr failures
  note "FAIL $text"
}

proc microns {value dbu} {
  return [format %.4f [expr {double($value) / $dbu}]]
}

# group bus bits by name, as {base {width high low}}
proc buses {names} {
  set found [dict create]
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend found $base $index
    }
  }
  return [dict map {base indices} $found {
    list [llength $indices] [tcl::mathfunc::max {*}$indices] [tcl::mathfunc::min {*}$indices]
  }]
}

# compare the buses of a view with the database's
proc compare_buses {source names} {
  global database_buses
  dict for {base bits} [buses $names] {
    if {![dict exists $database_buses $base]} {
      fail "ports: bus $base of the $source is not in the database"
    } elseif {$bits ne [dict get $database_buses $base]} {
      fail "ports: bus $base is [lindex $bits 0] bits \[[lindex $bits 1]:[lindex $bits 2]\] in the $source"
    }
  }
}

# find the worst path of a port at one transition, or none
proc worst_path {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  return [lindex $paths 0]
}

# read the clocks, loads and modes of the functional constraints
# The port budgets are left out. A Liberty arc counts from the edge at the clock pin, so
# every compared port is timed from an ideal edge with no delay outside. The views hold
# no OCV derate or clock uncertainty, so neither is applied here.
proc read_clocks {} {
  set input [open $::env(VIEWS_DIR)/tau_top_func.sdc r]
  set lines [split [read $input] \n]
  close $input
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^(create_clock|set_load|set_case_analysis)\s} $line]} {
      eval $line
    }
  }
  set_propagated_clock [all_clocks]
}

# write the figures of the compared ports, one line each
proc measure {corner} {
  set file $::env(VIEWS_OUT)/$::env(VIEWS_PART)_$corner.txt
  set output [open $file w]
  set ports {}
  foreach entry $::env(VIEWS_ARCS) {
    lassign [split $entry :] clock_name port_name
    set clock [get_clocks -quiet $clock_name]
    set port [get_ports -quiet $port_name]
    if {$clock eq "" || $port eq ""} {
      note "$::env(VIEWS_PART) $corner: no clock $clock_name or port $port_name"
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
    lappend ports [list $clock_name $port_name]
  }
  foreach entry $ports {
    lassign $entry clock_name port_name
    set port [get_ports $port_name]
    set period [get_property [get_clocks $clock_name] period]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach edge {rise fall} {
      if {$input} {
        set arcs [list setup max -${edge}_from hold min -${edge}_from]
      } else {
        set arcs [list late max -${edge}_to early min -${edge}_to]
      }
      foreach {arc delay option} $arcs {
        set path [worst_path $delay $option $port]
        if {$path eq ""} {
          note "$::env(VIEWS_PART) $corner: no $arc path at $port_name ($edge)"
          continue
        }
        set captured [get_name [get_property $path endpoint_clock]]
        if {$captured ne $clock_name} {
          note "$::env(VIEWS_PART) $corner: the $arc path at $port_name ends on $captured, not $clock_name"
          continue
        }
        set slack [get_property $path slack]
        set value [dict get [list setup [expr {$period - $slack}] hold [expr {-$slack}] \
          late [expr {$period - $slack}] early $slack] $arc]
        puts $output [list figure $port_name "$arc $edge" [format %.3f $value]]
      }
    }
  }
  close $output
  note "$::env(VIEWS_PART) $corner: figures of [llength $ports] ports in $file"
}

# read a figure file into {port arc} -> value
proc read_figures {file} {
  set figures [dict create]
  if {![file exists $file]} {
    return $figures
  }
  set input [open $file r]
  foreach line [split [read $input] \n] {
    if {[lindex $line 0] eq "figure"} {
      dict set figures [list [lindex $line 1] [lindex $line 2]] [lindex $line 3]
    }
  }
  close $input
  return $figures
}

# run one part of the check in a session of its own
proc session {name corner} {
  global script
  set ::env(VIEWS_PART) $name
  set ::env(VIEWS_CORNER) $corner
  set status [catch {exec [info nameofexecutable] -no_splash -exit -threads $::env(VIEWS_THREADS) $script \
    >@ stdout 2>@ stderr} message]
  unset ::env(VIEWS_PART) ::env(VIEWS_CORNER)
  if {$status} {
    fail "the $name session [expr {$corner eq "" ? "" : "at $corner "}]stopped: [lindex [split $message \n] 0]"
  }
  return [expr {!$status}]
}

# write the routed top's terminals and die (database session)
if {$part eq "database"} {
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set output [open $::env(VIEWS_OUT)/database.txt w]
  puts $output [list die [microns [$die dx] $dbu] [microns [$die dy] $dbu]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    puts $output [list port $name [$bterm getIoType] [$bterm getSigType]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $output [list shape $name [[$box getTechLayer] getName] \
          [microns [expr {[$box xMin] - [$die xMin]}] $dbu] [microns [expr {[$box yMin] - [$die yMin]}] $dbu] \
          [microns [expr {[$box xMax] - [$die xMin]}] $dbu] [microns [expr {[$box yMax] - [$die yMin]}] $dbu]]
      }
    }
  }
  close $output
  note "database: [llength [$block getBTerms]] block terminals, die [microns [$die dx] $dbu] x [microns [$die dy] $dbu] um"
  exit 0
}

# time the Liberty view of one corner, instantiated alone (model session)
if {$part eq "model"} {
  set corner $::env(VIEWS_CORNER)
  read_lef $::env(VIEWS_TECH_LEF)
  read_lef $::env(VIEWS_DIR)/tau_top.lef
  read_liberty $::env(VIEWS_DIR)/tau_top_$corner.lib
  set cell [get_lib_cells */tau_top]

  # write a wrapper with one instance of the view
  set ports {}
  set declarations {}
  set connections {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {\[\d+\]$} $name] || $name in {VDD VSS}} {
      continue
    }
    set range ""
    if {[$pin is_bus]} {
      set indices {}
      set members [$pin member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    set direction [dict get {input input output output bidirect inout tristate output} [get_property $pin direction]]
    lappend ports $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper $::env(VIEWS_OUT)/views_wrapper_$corner.v
  set output [open $wrapper w]
  puts $output "module views_wrapper ([join $ports {, }]);"
  puts $output [join $declarations \n]
  puts $output "  tau_top u_top (\n[join $connections ,\n]\n  );"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design views_wrapper

  read_clocks
  measure $corner
  exit 0
}

# time the routed top with its extracted parasitics at one corner (flat session)
if {$part eq "flat"} {
  set corner $::env(VIEWS_CORNER)
  suppress_message STA 1212
  foreach library [concat $::env(VIEWS_[string toupper $corner]_LIBS) $::env(VIEWS_DIR)/tile/tau_tile_$corner.lib] {
    read_liberty $library
  }
  read_db $::env(VIEWS_DB)
  read_spef $::env(VIEWS_DIR)/tau_top.spef
  read_clocks
  measure $corner
  exit 0
}

# check the inputs
set views $::env(VIEWS_DIR)
set out $::env(VIEWS_OUT)
file mkdir $out
foreach file [glob -nocomplain $out/*.txt] {
  file delete $file
}
note "hand-off folder $views"
set inputs [list $views/MANIFEST $views/tau_top.lef $views/tau_top_slow.lib $views/tau_top_fast.lib \
  $views/tau_top.spef $views/tau_top_func.sdc $views/tile/tau_tile_slow.lib $views/tile/tau_tile_fast.lib \
  $::env(VIEWS_DB) $::env(VIEWS_TECH_LEF) {*}$::env(VIEWS_CELL_LEFS) {*}$::env(VIEWS_SLOW_LIBS) {*}$::env(VIEWS_FAST_LIBS)]
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {$failures} {
  note "FAIL ($failures failed)"
  exit 1
}

# hold the folder to its manifest
set input [open $views/MANIFEST r]
set entries [lsearch -all -inline -not [split [read $input] \n] {}]
close $input
set matched 0
foreach entry $entries {
  lassign $entry sum name
  if {![file readable $views/$name]} {
    fail "manifest: missing $name"
  } elseif {[lindex [exec sha256sum $views/$name] 0] ne $sum} {
    fail "manifest: $name differs from its sha256"
  } else {
    incr matched
  }
}
note "manifest: $matched of [llength $entries] files match their sha256"

# read the routed database's terminals
note "database: $::env(VIEWS_DB)"
set database [dict create]
set shapes [dict create]
if {[session database ""]} {
  set input [open $out/database.txt r]
  foreach line [split [read $input] \n] {
    switch -- [lindex $line 0] {
      die {
        set die [lrange $line 1 2]
      }
      port {
        dict set database [lindex $line 1] [lrange $line 2 3]
      }
      shape {
        dict lappend shapes [lindex $line 1] [lrange $line 2 end]
      }
    }
  }
  close $input
}

# read the abstract beside the platform
note "abstract: reading the tech LEF, [llength $::env(VIEWS_CELL_LEFS)] cell LEFs and tau_top.lef"
set master NULL
if {[catch {
  read_lef $::env(VIEWS_TECH_LEF)
  foreach lef $::env(VIEWS_CELL_LEFS) {
    read_lef $lef
  }
  read_lef $views/tau_top.lef
  set master [[ord::get_db] findMaster tau_top]
} message]} {
  fail "abstract: cannot read tau_top.lef: $message"
}
set abstract [dict create]
set pin_shapes [dict create]
if {$master eq "NULL"} {
  fail "abstract: no macro tau_top in tau_top.lef"
} else {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set size [list [microns [$master getWidth] $dbu] [microns [$master getHeight] $dbu]]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set abstract $name [list [$mterm getIoType] [$mterm getSigType]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend pin_shapes $name [list [[$box getTechLayer] getName] [microns [$box xMin] $dbu] \
          [microns [$box yMin] $dbu] [microns [$box xMax] $dbu] [microns [$box yMax] $dbu]]
      }
    }
  }
  set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  note "abstract: class [$master getType], size [join $size { x }] um, [dict size $abstract] pins, obstructions on [join $blocked { }]"
  if {[$master getType] ne "BLOCK"} {
    fail "abstract: class [$master getType], not BLOCK"
  }
  if {[llength $blocked] == 0} {
    fail "abstract: no obstructions"
  }
}

# read both Liberty views
set liberty [dict create]
foreach corner {slow fast} {
  set before [get_libs -quiet *]
  if {[catch {read_liberty $views/tau_top_$corner.lib} message]} {
    fail "liberty $corner: cannot read tau_top_$corner.lib: $message"
    continue
  }
  set cells {}
  foreach library [get_libs -quiet *] {
    if {$library ni $before} {
      lappend cells {*}[get_lib_cells -quiet [get_name $library]/tau_top]
    }
  }
  if {[llength $cells] != 1} {
    fail "liberty $corner: tau_top_$corner.lib holds no cell tau_top"
    continue
  }
  set pins [dict create]
  set declared [dict create]
  set clocks {}
  foreach pin [get_lib_pins -of_objects [lindex $cells 0]] {
    set name [get_name $pin]
    if {[$pin is_bus]} {
      set count 0
      set members [$pin member_iterator]
      while {[$members has_next]} {
        $members next
        incr count
      }
      $members finish
      dict set declared $name $count
      continue
    }
    dict set pins $name [get_property $pin direction]
    if {[get_property $pin is_clock]} {
      lappend clocks $name
    }
  }
  dict set liberty $corner $pins
  note "liberty $corner: [dict size $pins] pins, [dict size $declared] buses, clock pins [join $clocks { }]"
  dict for {base width} $declared {
    set listed [buses [dict keys $pins]]
    set bits [expr {[dict exists $listed $base] ? [dict get $listed $base] : 0}]
    if {$width != [lindex $bits 0]} {
      fail "liberty $corner: bus $base declares $width bits and lists [lindex $bits 0]"
    }
  }
}

# compare the abstract's pins with the database's terminals
set supplies [dict keys [dict filter $database script {name type} {expr {[lindex $type 1] in {POWER GROUND}}}]]
set signals [dict keys [dict filter $database script {name type} {expr {[lindex $type 1] ni {POWER GROUND}}}]]
set database_buses [buses $signals]
if {[dict size $database] > 0} {
  note "ports: [llength $signals] signal ports, [dict size $database_buses] of them buses, and supplies [join $supplies { }] in the database"
}
if {[dict size $database] > 0 && [dict size $abstract] > 0} {
  set before $failures
  foreach name [lsort -unique [concat [dict keys $database] [dict keys $abstract]]] {
    if {![dict exists $abstract $name]} {
      fail "ports: $name of the database is not in the abstract"
    } elseif {![dict exists $database $name]} {
      fail "ports: pin $name of the abstract is not in the database"
    } elseif {[dict get $abstract $name] ne [dict get $database $name]} {
      fail "ports: $name is [join [dict get $abstract $name] /] in the abstract and [join [dict get $database $name] /] in the database"
    }
  }
  compare_buses abstract [dict keys $abstract]
  if {$failures == $before} {
    note "ports: the abstract's pins agree with the database in name, direction, use and bus width"
  }

  # compare the outline, pin shapes and edges
  if {$size ne $die} {
    fail "abstract: size [join $size { x }] um, the die is [join $die { x }] um"
  } else {
    note "abstract: size equals the die, [join $die { x }] um"
  }
  lassign $size width height
  set sides [dict create west {} east {} south {} north {}]
  set off_edge {}
  set wrong_shapes {}
  foreach name [dict keys $abstract] {
    set lef_shapes [lsort [expr {[dict exists $pin_shapes $name] ? [dict get $pin_shapes $name] : {}}]]
    set db_shapes [lsort [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : {}}]]
    if {$lef_shapes ne $db_shapes} {
      lappend wrong_shapes $name
    }
    if {$name in $supplies} {
      continue
    }
    if {[llength $lef_shapes] == 0} {
      lappend off_edge $name
    }
    foreach shape $lef_shapes {
      lassign $shape layer x0 y0 x1 y1
      set side [expr {$x0 == 0 ? "west" : $x1 == $width ? "east" : $y0 == 0 ? "south" : $y1 == $height ? "north" : ""}]
      if {$side eq ""} {
        lappend off_edge $name
      } else {
        dict lappend sides $side [regsub {\[\d+\]$} $name {}]
      }
    }
  }
  if {[llength $wrong_shapes]} {
    fail "abstract: [llength $wrong_shapes] pins differ in shape from the database, first [lrange $wrong_shapes 0 4]"
  } else {
    note "abstract: every pin shape equals the database's"
  }
  if {[llength $off_edge]} {
    fail "abstract: [llength [lsort -unique $off_edge]] signal pins off the die edge, first [lrange $off_edge 0 4]"
  } else {
    note "abstract: every signal pin lies on the die edge"
  }
  dict for {side names} $sides {
    note [format "abstract: %-5s %3d pins: %s" $side [llength $names] [join [lsort -unique $names] { }]]
  }

  # find the supply pins on the mesh's top layer
  foreach name $supplies {
    if {![dict exists $pin_shapes $name]} {
      continue
    }
    set layers [lsort -unique [lmap shape [dict get $pin_shapes $name] {lindex $shape 0}]]
    set count [llength [dict get $pin_shapes $name]]
    if {$layers ne [list $::env(VIEWS_SUPPLY_LAYER)]} {
      fail "abstract: $name has shapes on [join $layers { }], not only on $::env(VIEWS_SUPPLY_LAYER)"
    } else {
      note "abstract: $name ([lindex [dict get $abstract $name] 1]) has $count shapes on $::env(VIEWS_SUPPLY_LAYER)"
    }
  }
}

# compare each Liberty view's pins with the database's terminals
# The writer lists VDD and VSS as plain input pins, so supplies are left out here.
set liberty_direction {input INPUT output OUTPUT tristate OUTPUT bidirect INOUT}
dict for {corner pins} [expr {[dict size $database] > 0 ? $liberty : {}}] {
  set before $failures
  foreach name [lsort -unique [concat $signals [dict keys $pins]]] {
    if {$name in $supplies} {
      continue
    }
    if {![dict exists $pins $name]} {
      fail "ports: $name of the database is not in the $corner Liberty"
    } elseif {![dict exists $database $name]} {
      fail "ports: pin $name of the $corner Liberty is not in the database"
    } else {
      set direction [dict get $pins $name]
      set expected [lindex [dict get $database $name] 0]
      if {![dict exists $liberty_direction $direction] || [dict get $liberty_direction $direction] ne $expected} {
        fail "ports: $name is $direction in the $corner Liberty and $expected in the database"
      }
    }
  }
  compare_buses "$corner Liberty" [dict keys $pins]
  if {$failures == $before} {
    note "ports: the $corner Liberty's pins agree with the database in name, direction and bus width"
  }
}

# compare Liberty arcs with flat timing
set limit_ps $::env(VIEWS_TOLERANCE_PS)
set limit_percent $::env(VIEWS_TOLERANCE_PERCENT)
note [format "timing: tolerance %.1f ps plus %.1f%% of the flat figure" $limit_ps $limit_percent]
foreach corner {slow fast} {
  note "timing $corner: Liberty view"
  session model $corner
  note "timing $corner: routed top with its parasitics"
  session flat $corner
  set model [read_figures $out/model_$corner.txt]
  set flat [read_figures $out/flat_$corner.txt]
  note [format "timing %-4s %-6s %-16s %-10s %9s %9s %7s %6s" $corner "" port arc Liberty flat diff limit]
  foreach entry $::env(VIEWS_ARCS) {
    set port [lindex [split $entry :] 1]
    foreach arc {{setup rise} {setup fall} {hold rise} {hold fall} {late rise} {late fall} {early rise} {early fall}} {
      set key [list $port $arc]
      if {![dict exists $model $key] && ![dict exists $flat $key]} {
        continue
      }
      if {![dict exists $model $key] || ![dict exists $flat $key]} {
        fail "timing $corner: $port $arc has a figure in only one of the two timings"
        continue
      }
      set liberty_value [dict get $model $key]
      set flat_value [dict get $flat $key]
      if {![string is double -strict $liberty_value] || ![string is double -strict $flat_value]} {
        fail "timing $corner: $port $arc has no readable figure"
        continue
      }
      set difference [expr {$liberty_value - $flat_value}]
      set limit [expr {$limit_ps + $limit_percent / 100.0 * abs($flat_value)}]
      set verdict [expr {abs($difference) <= $limit ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        incr failures
      }
      note [format "timing %-4s %-6s %-16s %-10s %9.1f %9.1f %7.1f %6.1f" $corner $verdict $port $arc \
        $liberty_value $flat_value $difference $limit]
    }
  }
  foreach entry $::env(VIEWS_ARCS) {
    set port [lindex [split $entry :] 1]
    foreach {name figures} [list Liberty $model flat $flat] {
      if {[lsearch -exact [lmap key [dict keys $figures] {lindex $key 0}] $port] < 0} {
        fail "timing $corner: no $name figure for $port"
      }
    }
  }
}

# give the verdict
if {$failures} {
  note "FAIL ($failures failed)"
  exit 1
}
note "PASS"
exit 0
