# Scan flop swap

# Replace each DFFHQN by the SDFH of the same drive and keep the instance name, because
# the slice placement and the checks find registers by name. SE joins scan_enable. The
# chains are stitched by location after global placement; until then each SI is tied to
# its own QN, so no scan input floats and shifting holds every flop at a defined value.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_enable]
if {$enable_port eq "NULL"} {
  utl::error FLW 901 "scan swap: the design has no scan_enable port"
}
set enable_net [$enable_port getNet]

# find every plain flop
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend plain [list $inst $drive $vt]
  }
}
puts "scan swap: [llength $plain] flops to replace"

# swap each flop for its scan twin
set swapped 0
foreach entry $plain {
  lassign $entry inst drive vt
  set name [$inst getName]
  set master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$master eq "NULL"} {
    utl::error FLW 902 "scan swap: no SDFHx${drive}_ASAP7_75t_${vt} for $name"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    # Give an unloaded QN a net of its own, because SI is tied to it.
    set output_net [odb::dbNet_create $block "${name}_qn"]
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $master $name]
  [$scan findITerm CLK] connect $clock_net
  [$scan findITerm D] connect $data_net
  [$scan findITerm QN] connect $output_net
  [$scan findITerm SI] connect $output_net
  [$scan findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  incr swapped
}

# report what is left
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    puts "scan swap: $master [$inst getName] has no scan twin"
    incr left
  }
}
if {$left > 0} {
  utl::error FLW 903 "scan swap: $left registers are not scan flops"
}
puts "scan swap: $swapped flops replaced by SDFH"
