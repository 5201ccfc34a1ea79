# Clock arrival per group of sinks at one corner: each clock gate's registers,
# the ungated registers of each clock, the SRAM clock pins and the registers
# that the ports reach. Run from the repository root as
#   MARFIK_ODB=X.odb MARFIK_LIBS="..." [MARFIK_SPEF=X.spef] openroad -exit scripts/clock_tree_report.tcl
# With no SPEF the wires are estimated from the placement.

foreach lib $::env(MARFIK_LIBS) {
  read_liberty $lib
}
read_db $::env(MARFIK_ODB)
set ::clock_tree_built 1
read_sdc constraints/marfik_cpi.func.sdc
if {[info exists ::env(MARFIK_SPEF)] && $::env(MARFIK_SPEF) ne ""} {
  read_spef $::env(MARFIK_SPEF)
} else {
  source tech/layer_rc.tcl
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# latest arrival of a rising clock edge at a pin, and its clock
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || $time > [lindex $found 1]} {
      set found [list $clock $time]
    }
  }
  $paths finish
  return $found
}

# the clock gate or port at the top of the buffers that drive a clock pin
proc clock_group {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return "port [$port getName]"
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      return "gate [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "undriven"
}

set block [ord::get_db_block]
set groups {}
set port_registers {}
set limit 100000
foreach path [find_timing_paths -from [all_inputs] -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count $limit -endpoint_path_count $limit] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}

foreach pin [all_registers -clock_pins] {
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  lassign $arrival clock time
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set group "SRAM clock pins"
  } else {
    set group "$clock [clock_group $iterm]"
  }
  dict lappend groups $group $time
  if {[dict exists $port_registers $inst_name]} {
    dict lappend groups "$clock port registers" $time
  }
}

puts [format "%-58s %6s %8s %8s %8s %8s" group sinks min_ns mean_ns max_ns skew_ns]
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  set min [tcl::mathfunc::min {*}$times]
  set max [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-58s %6d %8.3f %8.3f %8.3f %8.3f" $group [llength $times] $min $mean $max [expr {$max - $min}]]
}
