# SRAM pins buffered at the macro's pin edge, ahead of placement repair.
# Inputs get a buffer at the pin and their source registers two rows further
# out; each data output drives only a buffer at the pin, since the resizer
# does not repair a net that a macro drives: in run G7 lane 1's A_DOUT[31]
# reached its read register over 234 um and loaded the pin with 64.45 fF
# against the macro's 64 fF.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [expr {round(3.78 * $dbu)}]
set keepout [expr {round($::env(MARFIK_MACRO_KEEPOUT) * $dbu)}]
set pin_buffer [[ord::get_db] findMaster sg13g2_buf_2]

proc sram_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# the combinational cell that feeds only this register's data input, or NULL
proc sram_data_cell {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    return "NULL"
  }
  set driver [sram_driver $net]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
    return "NULL"
  }
  return [$driver getInst]
}

# Cells are packed along rows parallel to the pin edge, each as close to its
# x target as the cells before it allow.
proc pack_rows {entries x_min x_max first_y step rows} {
  set cursor [lrepeat $rows $x_min]
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry x cells
    set width 0
    foreach cell $cells {
      incr width [[$cell getMaster] getWidth]
    }
    set x [expr {max($x_min, min($x - $width / 2, $x_max - $width))}]
    set index 0
    while {$index < $rows - 1 && [lindex $cursor $index] > $x} {
      incr index
    }
    set x [expr {max($x, [lindex $cursor $index])}]
    foreach cell $cells {
      $cell setLocation $x [expr {$first_y + $index * $step}]
      $cell setPlacementStatus PLACED
      incr x [[$cell getMaster] getWidth]
    }
    lset cursor $index $x
  }
}

set buffered 0
set buffered_outputs 0
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]

  # driven inputs, and the cell behind any buffers on their nets
  set pins {}
  set sources [dict create]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [sram_driver $net]
    if {$driver eq "NULL" || [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set chain {}
    set cell [$driver getInst]
    while {[regexp {^sg13g2_buf_} [[$cell getMaster] getName]] && [llength $chain] < 8} {
      set before [sram_driver [[$cell findITerm A] getNet]]
      if {$before eq "NULL"} {
        break
      }
      lappend chain $cell
      set cell [$before getInst]
    }
    lassign [$iterm getAvgXY] ok x y
    lappend pins [list $iterm $x $y]
    set name [$cell getName]
    if {![dict exists $sources $name]} {
      dict set sources $name [dict create xs {} cells {}]
    }
    dict with sources $name {
      lappend xs $x
      foreach buffer $chain {
        if {$buffer ni $cells} {
          lappend cells $buffer
        }
      }
    }
  }
  # data outputs with loads
  set outputs {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    lappend outputs [list $iterm $x $y]
  }
  if {![llength $pins] && ![llength $outputs]} {
    continue
  }

  # the pins stand on the edge that faces the core
  set ys [lmap pin [concat $pins $outputs] {lindex $pin 2}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  if {abs($mean_y - [$box yMin]) < abs($mean_y - [$box yMax])} {
    set step [expr {-$row}]
    set first_y [expr {[$box yMin] - $keepout - $row}]
  } else {
    set step $row
    set first_y [expr {[$box yMax] + $keepout}]
  }

  # A buffer at each pin, in the row next to the keep-out. Synthesis merges
  # equal registers, so one write register can feed data pins 250 um apart, or
  # a mask register twenty mask pins: their wires then end at the buffers.
  set entries {}
  foreach pin $pins {
    lassign $pin iterm x y
    set name "sram_pin_[incr buffered]"
    set buffer [odb::dbInst_create $block $pin_buffer "${name}_buf"]
    set net [odb::dbNet_create $block $name]
    set source_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm X] connect $net
    lappend entries [list $x [list $buffer]]
  }
  # A buffer at each data output, in the same rows: the pin then drives a
  # short wire, and the buffer the net to its loads, which repair can size.
  foreach pin $outputs {
    lassign $pin iterm x y
    set name "sram_pin_[incr buffered]"
    set buffer [odb::dbInst_create $block $pin_buffer "${name}_buf"]
    set net [odb::dbNet_create $block $name]
    set load_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $load_net
    lappend entries [list $x [list $buffer]]
    incr buffered_outputs
  }
  pack_rows $entries [$box xMin] [$box xMax] $first_y $step 2

  # the source registers, their data-input cells and buffers, two rows further out
  set entries {}
  dict for {name source} $sources {
    set inst [$block findInst $name]
    set cells [list $inst]
    if {[[$inst getMaster] isSequential] && [set data_cell [sram_data_cell $inst]] ne "NULL"} {
      set cells [list $data_cell $inst]
    }
    lappend cells {*}[dict get $source cells]
    set xs [dict get $source xs]
    lappend entries [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $cells]
    incr moved [llength $cells]
  }
  pack_rows $entries [$box xMin] [$box xMax] [expr {$first_y + 2 * $step}] $step 10
  puts "SRAM pins: [$macro getName], [llength $pins] inputs and [llength $outputs] outputs buffered,\
    [dict size $sources] sources moved"
}
global_connect
puts "SRAM pins: $buffered pin buffers ($buffered_outputs at outputs), $moved cells moved to the pin edges"
