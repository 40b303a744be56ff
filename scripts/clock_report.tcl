# Clock arrival and skew

set failed {}
set lines {}

proc note {text} {
  global lines
  puts "clock: $text"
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
  if {[info exists ::env(CLOCK_REPORT)]} {
    file mkdir [file dirname $::env(CLOCK_REPORT)]
    set out [open $::env(CLOCK_REPORT) w]
    puts $out "Clock arrival and skew\n"
    puts $out [join $lines \n]
    close $out
  }
  exit [expr {[llength $failed] ? 1 : 0}]
}

proc stats {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean]
}

# inputs
foreach name {CLOCK_DB CLOCK_CORNER CLOCK_LIBS CLOCK_SDC CLOCK_SPEF CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock: FAIL could not run: $name is not set"
    lappend failed inputs
    finish
  }
}
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT_PS)] ? $::env(CLOCK_SKEW_LIMIT_PS) : 90}]
set offset_limit [expr {[info exists ::env(CLOCK_OFFSET_LIMIT_PS)] ? $::env(CLOCK_OFFSET_LIMIT_PS) : 30}]
set mean_limit [expr {[info exists ::env(CLOCK_MEAN_LIMIT_PS)] ? $::env(CLOCK_MEAN_LIMIT_PS) : 44.55}]
set tile_derate [expr {[info exists ::env(CLOCK_TILE_DERATE)] ? $::env(CLOCK_TILE_DERATE) : 1.05}]
set allow_no_tree [expr {[info exists ::env(CLOCK_ALLOW_NO_TREE)] && $::env(CLOCK_ALLOW_NO_TREE) == 1}]
foreach path [concat $::env(CLOCK_DB) $::env(CLOCK_LIBS) $::env(CLOCK_SDC)] {
  if {![file exists $path]} {
    puts "clock: FAIL could not run: no file $path"
    lappend failed inputs
    finish
  }
}

# load one corner
note "database $::env(CLOCK_DB), corner $::env(CLOCK_CORNER)"
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# find the clock tree
# Without a tree the clock nets are timed unbuffered, which the check reports as a
# failure unless CLOCK_ALLOW_NO_TREE is 1.
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree
  }
}
if {$tree > 0} {
  set ::clock_tree_built 1
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) eq "estimate"} {
  source $::env(CLOCK_RC_TCL)
  estimate_parasitics -placement
  note "parasitics estimated from placement"
} elseif {[file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  note "parasitics from $::env(CLOCK_SPEF)"
} else {
  puts "clock: FAIL could not run: no parasitics at $::env(CLOCK_SPEF)"
  lappend failed parasitics
  finish
}
verdict "clock tree" [expr {$tree > 0 || $allow_no_tree}] [expr {$tree > 0 ? "$tree clkbuf_* cells" : \
  "no clkbuf_* cell, the clock nets are timed unbuffered[expr {$allow_no_tree ? " as CLOCK_ALLOW_NO_TREE asks" : ""}]"}]

# arrivals at register and macro clock pins
# Late rising arrivals are used, with the SDC's derates, and skew is their spread over
# the registers of one clock. Clock gate pins are left out.
set table [list [format "%-10s %-9s %7s %9s %9s %9s %9s" clock pins count "min ps" "max ps" "mean ps" "skew ps"]]
array unset arrival
array unset clock_of
set macro_rows {}
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set registers {}
  set macros {}
  set missing 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || abs($value) > 1e6} {
      incr missing
      continue
    }
    set instance [get_full_name $cell]
    if {$ref in {tau_tile fakeram_256x128}} {
      lappend macros [list $instance $ref $value]
    } else {
      lappend registers $value
      set arrival($instance) $value
      set clock_of($instance) $name
    }
  }
  verdict "$name arrivals" [expr {[llength $registers] > 0 && $missing == 0}] \
    "[llength $registers] register clock pins, $missing without an arrival"
  if {[llength $registers] == 0} {
    continue
  }
  lassign [stats $registers] low high mean
  set skew [expr {$high - $low}]
  lappend table [format "%-10s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $name registers [llength $registers] $low $high $mean $skew]
  verdict "$name skew" [expr {$skew <= $skew_limit}] [format "%.1f ps at registers, limit %.1f" $skew $skew_limit]
  verdict "$name spread" [expr {$high - $mean <= $mean_limit && $mean - $low <= $mean_limit}] \
    [format "registers %+.1f to %+.1f ps from their mean, limit %.2f" [expr {$low - $mean}] [expr {$high - $mean}] $mean_limit]

  # registers inside the tiles
  # A tile's registers are clocked at its pin's arrival plus the insertion delay that
  # its view gives, the middle of its least and greatest rising arrival. The SDC's
  # late derate of 5% is put on it, as on the top's own clock cells.
  set tile_pins {}
  foreach entry $macros {
    if {[lindex $entry 1] eq "tau_tile"} {
      lappend tile_pins $entry
    }
  }
  if {[llength $tile_pins] > 0} {
    set tile_lib [lsearch -inline -glob $::env(CLOCK_LIBS) *tau_tile_*.lib]
    if {$tile_lib eq ""} {
      verdict "$name tiles" 0 "no tile view among the libraries, so the tiles' registers cannot be placed"
    } else {
      set file [open $tile_lib]
      set text [read $file]
      close $file
      set insertion {}
      foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {[regexp $pattern $text -> value]} {
          lappend insertion $value
        }
      }
      if {[llength $insertion] != 2} {
        verdict "$name tiles" 0 "no clock tree path in $tile_lib"
      } else {
        set delay [expr {[lindex [stats $insertion] 2] * $tile_derate}]
        set offsets {}
        foreach entry $tile_pins {
          lappend offsets [expr {[lindex $entry 2] + $delay - $mean}]
        }
        lassign [stats $offsets] off_low off_high
        note [format "%-10s tiles' registers at their pins plus %.1f ps, %+.1f to %+.1f ps from the registers' mean" \
          $name $delay $off_low $off_high]
        verdict "$name tiles" [expr {abs($off_low) <= $mean_limit && abs($off_high) <= $mean_limit}] \
          [format "tiles' registers %+.1f to %+.1f ps from the top's mean, limit %.2f" $off_low $off_high $mean_limit]
      }
    }
  }
  foreach kind {fakeram_256x128 tau_tile} {
    set values {}
    foreach entry $macros {
      if {[lindex $entry 1] eq $kind} {
        lappend values [lindex $entry 2]
      }
    }
    if {[llength $values] == 0} {
      continue
    }
    lassign [stats $values] low high mean
    lappend table [format "%-10s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $name [expr {$kind eq "tau_tile" ? "tiles" : "SRAMs"}] \
      [llength $values] $low $high $mean [expr {$high - $low}]]
  }
  foreach entry [lsort -index 0 $macros] {
    lassign $entry instance ref value
    lappend macro_rows [format "%-10s %-48s %9.1f ps, %+.1f against the registers' mean" $name $instance $value [expr {$value - $mean}]]
  }
}
foreach row $table {
  note $row
}
foreach row $macro_rows {
  note $row
}

# crossings between the two clocks, both directions
# Each path pairs a launching and a capturing register, and the offset is the capture
# clock's arrival minus the launch clock's, so a positive offset eats hold margin.
set clocks [lmap clock [get_clocks *] {get_full_name $clock}]
if {"clk" in $clocks && "axi_clk" in $clocks} {
  foreach {from to} {axi_clk clk clk axi_clk} {
    array unset pairs
    foreach delay {max min} {
      foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1] {
        set launch [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        set capture [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        if {[info exists arrival($launch)] && [info exists arrival($capture)]} {
          set pairs($launch,$capture) [expr {$arrival($capture) - $arrival($launch)}]
        }
      }
    }
    set offsets {}
    set launch_values {}
    set capture_values {}
    foreach key [array names pairs] {
      lassign [split $key ,] launch capture
      lappend offsets $pairs($key)
      lappend launch_values $arrival($launch)
      lappend capture_values $arrival($capture)
    }
    if {[llength $offsets] == 0} {
      verdict "$from to $to" 0 "no register pair found"
      continue
    }
    lassign [stats $offsets] low high mean
    lassign [stats $launch_values] - - launch_mean
    lassign [stats $capture_values] - - capture_mean
    set shift [expr {$capture_mean - $launch_mean}]
    note [format "%-7s to %-7s %4d register pairs, offset min %.1f max %.1f mean %.1f ps, %s mean %.1f ps, %s mean %.1f ps" \
      $from $to [llength $offsets] $low $high $mean $from $launch_mean $to $capture_mean]
    verdict "$from to $to" [expr {abs($shift) <= $offset_limit}] \
      [format "%s registers clocked %+.1f ps against %s ones, limit %.1f" $to $shift $from $offset_limit]
  }
}

finish
