# Full scan: every flip-flop becomes its scan twin, with SCE on scan_en and SCD
# on its own Q until the chains are stitched after placement. This runs before
# the power grid, because scan_replace crashes on IHP once the grid is built,
# and it keeps every register's name.

proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 701 "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc scan_output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# An exception that names a replaced flop's pins loses them and then covers the
# whole clock. Keep a copy of the constraints, and read it back into a cleared
# timer once the flops are replaced.
set constraints $::env(OBJECTS_DIR)/scan_swap.sdc
write_sdc -no_timestamp $constraints

set db [ord::get_db]
set block [ord::get_db_block]
set enable [scan_port_net $block scan_en]
set replaced 0

foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_dfrbp(q?)_(\d+)$} [[$inst getMaster] getName] -> only_q size]} {
    continue
  }
  set twin [$db findMaster "sg13g2_sdfrbp${only_q}_$size"]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  [$scan findITerm SCE] connect $enable
  [$scan findITerm SCD] connect [scan_output_net $block $scan Q]
  incr replaced
}

utl::info FLW 702 "scan: $replaced flip-flops replaced by scan flip-flops"

sta::clear_sta
read_sdc $constraints
