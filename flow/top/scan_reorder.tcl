# Scan chain order by local clock tree

# The chains were stitched by location before the clock tree existed, so a scan hop
# often joins registers of two local trees, whose clock paths part at their tap. The
# 5% derate on both chains and trees then costs the hop hold delay. Each chain of the
# top's own registers is reordered here so that its registers of one local tree follow
# each other: the local trees take their turn in the order in which the chain first
# reached them. Within a tree the registers go by clock leaf, from the latest leaf to
# the earliest (reorder_by_leaf), which took the leaf changes along the chains from
# 2,756 to 706 and the hold cells after the tree from 1,291 to 1,129 (run record
# Release 1.1).

set block [ord::get_db_block]

# the cell that starts a register's local tree
proc reorder_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [$driver getName]
    if {[string match ICG* [[$driver getMaster] getName]] || [regexp {^(clk|axi)_branch} $name]} {
      return $name
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# the scan flop whose SI a net drives, directly or through buffers that repair added
proc reorder_next {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return $inst
      }
      if {[string match BUF* $master] && ![string match scan_out_buffer* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# the scan_out buffer that a net drives, directly or through buffers
proc reorder_tail {net chain} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getName] eq "scan_out_buffer_$chain"} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# order a local tree's registers by clock leaf, latest leaf first
# Within one local tree the leaves' arrivals spread by some tens of ps. A hop from a
# later leaf to an earlier one is captured before it launches, which leaves its hold
# the clock-to-output delay; the other way round the difference has to be made up with
# hold cells. So the leaves take their turn from the latest to the earliest arrival (SS,
# placement parasitics), and each keeps the stitched order of its registers, so that
# most hops stay on one leaf. A synchronizer's second stage stays behind its first.
proc reorder_by_leaf {members} {
  set units {}
  set follower 0
  foreach inst $members {
    if {$follower} {
      lset units end [concat [lindex $units end] [list $inst]]
    } else {
      lappend units [list $inst]
    }
    set follower [string match "*stage1_q*" [$inst getName]]
  }
  set leaves {}
  foreach unit $units {
    set pin [[lindex $unit 0] findITerm CLK]
    dict lappend leaves [[$pin getNet] getName] $unit
  }
  set ranked {}
  set index 0
  dict for {leaf leaf_units} $leaves {
    set arrivals {}
    foreach unit $leaf_units {
      set name "[[lindex $unit 0] getName]/CLK"
      set value [get_property [get_pins $name] arrival_max_rise]
      if {$value eq "" || abs($value) > 1e6} {
        utl::error FLW 973 "scan reorder: no clock arrival at $name"
      }
      lappend arrivals $value
    }
    lappend ranked [list [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] $index $leaf_units]
    incr index
  }
  set ordered {}
  foreach entry [lsort -real -decreasing -index 0 [lsort -integer -index 1 $ranked]] {
    foreach unit [lindex $entry 2] {
      lappend ordered {*}$unit
    }
  }
  return $ordered
}

estimate_parasitics -placement
set chains 0
set leaf_hops_before 0
set leaf_hops_after 0
set hops_before 0
set hops_after 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  set head [$block findNet "scan_in_buffered_$chain"]
  if {$head eq "NULL" || [reorder_next $head] eq ""} continue

  # walk the chain as stitched
  set order {}
  set net $head
  while {[set inst [reorder_next $net]] ne ""} {
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  set tail [reorder_tail $net $chain]
  if {$tail eq ""} {
    utl::error FLW 970 "scan reorder: chain $chain does not end on its scan_out buffer"
  }

  # group the registers by local tree
  # A synchronizer's second stage follows its first as stitched and goes with it.
  set trees {}
  set previous ""
  set follower 0
  set previous_leaf ""
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf} {
      incr leaf_hops_before
    }
    set previous_leaf $leaf
    set tree [reorder_tree $inst]
    if {$tree eq ""} {
      utl::error FLW 971 "scan reorder: [$inst getName] hangs on no local tree"
    }
    if {$tree ne $previous} {
      incr hops_before
    }
    set previous $tree
    if {$follower} {
      set tree $leader
    }
    dict lappend trees $tree $inst
    set follower [string match "*stage1_q*" [$inst getName]]
    set leader $tree
  }
  if {$follower} {
    utl::error FLW 972 "scan reorder: chain $chain ends on a synchronizer's first stage"
  }
  set new {}
  dict for {tree members} $trees {
    lappend new {*}[reorder_by_leaf $members]
  }
  set previous ""
  set previous_leaf ""
  foreach inst $new {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf} {
      incr leaf_hops_after
    }
    set previous_leaf $leaf
    set tree [reorder_tree $inst]
    if {$tree ne $previous} {
      incr hops_after
    }
    set previous $tree
  }

  # stitch again in the new order
  set net $head
  foreach inst $new {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set pin [$tail findITerm A]
  $pin disconnect
  $pin connect $net
  incr chains
}

# remove buffers that fed only a scan input and now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [llength [$out getBTerms]] > 0 || [llength [$out getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
    set found 1
  }
}
puts "scan reorder: $chains chains, local tree changes along them from $hops_before to $hops_after,\
 leaf changes from $leaf_hops_before to $leaf_hops_after, $removed unloaded buffers removed"
