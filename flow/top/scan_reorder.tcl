# Scan chain order by local clock tree

# The chains were stitched by location before the clock tree existed, so a scan hop
# often joins registers of two local trees, whose clock paths part at their tap. The
# 5% derate on both chains and trees then costs the hop hold delay. Each chain of the
# top's own registers is reordered here so that its registers of one local tree follow
# each other: the local trees take their turn in the order in which the chain first
# reached them, and keep the stitched order among themselves.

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

set chains 0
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
  foreach inst $order {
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
    lappend new {*}$members
  }
  set previous ""
  foreach inst $new {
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
 $removed unloaded buffers removed"
