# After the tree: the SRAM clock pins go onto the tree net whose arrival lies
# closest to the register mean less the SRAM lead. Then the constraints are
# read again, so that the port budgets count from the mean arrival of the built
# tree, and timing is repaired.

set ::clock_tree_built 1
source $::env(MARFIK_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set lead [expr {$::env(MARFIK_SRAM_CLOCK_LEAD)}]
set search_um [expr {$::env(MARFIK_SRAM_CLOCK_SEARCH)}]
set tolerance 0.1
set max_fanout 8
set dbu [$block getDbUnitsPerMicron]

# Tree nets above Liberty's fanout limit: the tree builder can leave a root
# buffer driving every cluster of a small tree (run G1: apb_pclk's root at 16).
# The loads are halved along their longer spread until each half is within the
# limit, and each group gets a buffer of the driver's cell at its centre.
set ::clock_split_count 0

proc split_loads {loads max_fanout} {
  if {[llength $loads] <= $max_fanout} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign $load iterm x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $max_fanout] \
                 [split_loads [lrange $sorted $half end] $max_fanout]]
}

# a buffer of the given cell at the centre of a group of loads, which it then drives
proc buffer_group {block master net group} {
  set name "clknet_split_[incr ::clock_split_count]"
  set buffer [odb::dbInst_create $block $master "${name}_buf"]
  set child [odb::dbNet_create $block $name]
  $child setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach load $group {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $child
    incr sum_x $x
    incr sum_y $y
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $child
  set count [llength $group]
  $buffer setOrient R0
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc split_clock_net {block net max_fanout} {
  set driver "NULL"
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] + [llength [$net getBTerms]] - ($driver eq "NULL" ? 1 : 0) <= $max_fanout} {
    return 0
  }
  if {$driver eq "NULL"} {
    error "clock fanout: [$net getName] has [llength $loads] loads and no cell driver"
  }
  set master [[$driver getInst] getMaster]
  if {![regexp {^sg13g2_buf_} [$master getName]]} {
    error "clock fanout: [$net getName] has [llength $loads] loads behind [$master getName]"
  }
  foreach group [split_loads $loads $max_fanout] {
    set buffer [buffer_group $block $master $net $group]
    puts "clock fanout: [$net getName] group of [llength $group] loads on [$buffer getName]"
  }
  # the net now drives the group buffers, which may themselves be too many
  split_clock_net $block $net $max_fanout
  return 1
}

set split 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr split [split_clock_net $block $net $max_fanout]
  }
}
if {$split} {
  global_connect
  estimate_parasitics -placement
}
puts "clock fanout: $split tree nets split"

# The tree builder leaves some registers on trunk nets, behind long wires. In
# run G2 two of them reached 222 ps of clock slew at the typical corner, where
# the limit is 150 ps. Each trunk net's registers get buffers of their own, in
# groups of at most 8 near them, which also brings their arrival to the leaves'.
# Delay-buffer nets are left as built, since their delay is the point.
set buffered 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver "NULL"
  set trunk 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      # a buffer that drives nothing is the tree builder's dummy load
      set output [[[$iterm getInst] findITerm [expr {[string match sg13g2_inv_* [$master getName]] ? "Y" : "X"}]] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        set trunk 1
      }
    } elseif {![$master isBlock] && ![regexp {gcp} [$master getName]]} {
      lassign [$iterm getAvgXY] ok x y
      lappend registers [list $iterm $x $y]
    }
  }
  if {!$trunk || ![llength $registers] || $driver eq "NULL"} {
    continue
  }
  if {[string match delaybuf_* [[$driver getInst] getName]]} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {![regexp {^sg13g2_buf_} [$master getName]]} {
    continue
  }
  foreach group [split_loads $registers $max_fanout] {
    set buffer [buffer_group $block $master $net $group]
    incr buffered [llength $group]
    puts "trunk registers: [llength $group] of [$net getName] on [$buffer getName]"
  }
}
if {$buffered} {
  global_connect
  estimate_parasitics -placement
}
puts "trunk registers: $buffered registers buffered"

# late arrival of the rising core_clk at a pin, at the slow corner, in ns
proc late_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ core_clk \^ \(clock prop} [$path tag]]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  $paths finish
  return $arrival
}

# port that drives a net through clock buffers and inverters only, or "" behind a gate
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set mean [mean_clock_arrival core_clk slow]
set target [expr {$mean - $lead}]
puts [format "SRAM clock: register mean %.3f ns, target %.3f ns" $mean $target]

# candidate nets: the ungated tree below the port, with room for one more load
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$driver eq "NULL" || $loads >= $max_fanout} {
    continue
  }
  if {![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[ungated_root $net] ne "core_clk"} {
    continue
  }
  set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  set arrival [late_arrival $name]
  if {$arrival eq ""} {
    continue
  }
  lassign [$driver getAvgXY] ok x y
  lappend candidates [list $net $name $arrival $x $y]
}

# one SRAM a net, so that no clock wire runs from macro to macro
set taken {}
foreach entry $::marfik_sram_clocks {
  lassign $entry inst_name net_name
  if {$net_name ne "core_clk"} {
    error "SRAM clock: $inst_name was on $net_name, not on the core_clk port"
  }
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm A_CLK]
  lassign [$clock_pin getAvgXY] ok pin_x pin_y
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net name arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $search_um} {
      continue
    }
    # 0.1 ns for a millimetre of wire, to rank the nets before they are measured
    lappend ranked [list [expr {abs($arrival + 1e-4 * $distance - $target)}] $net $name]
  }
  if {![llength $ranked]} {
    error "SRAM clock: no tree net within $search_um um of $inst_name"
  }

  # The added wire and load move the arrival, so the best few nets are tried
  # and measured, and the closest is kept.
  set best {}
  set tries 0
  foreach try [lsort -real -index 0 $ranked] {
    lassign $try cost net name
    if {[llength [$net getITerms]] > $max_fanout || $net in $taken || [incr tries] > 4} {
      continue
    }
    $clock_pin connect $net
    estimate_parasitics -placement
    set error [expr {abs([late_arrival "$inst_name/A_CLK"] - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $name]
    }
    $clock_pin disconnect
    if {$error < $tolerance} {
      break
    }
  }
  lassign $best error net name
  $clock_pin connect $net
  lappend taken $net
  puts [format "SRAM clock: %s on %s (driver %s), %.3f ns from the target" $inst_name [$net getName] $name $error]
}

# the macros' clock arrivals against the register mean, for the record
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/4_sram_clock.rpt w]
puts $report [format "register mean arrival core_clk slow %.3f ns" $mean]
foreach entry $::marfik_sram_clocks {
  set inst_name [lindex $entry 0]
  set arrival [late_arrival "$inst_name/A_CLK"]
  puts $report [format "%s A_CLK %.3f ns, %.3f ns ahead" $inst_name $arrival [expr {$mean - $arrival}]]
}
close $report

repair_timing_helper -setup_margin $::env(MARFIK_CTS_SETUP_MARGIN)
detailed_placement
check_placement -verbose
