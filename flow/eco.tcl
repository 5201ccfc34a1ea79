# Timing and electrical ECO on the routed block, with extracted parasitics

# corners: slow for setup, slew and load, fast for hold; the kit's own views
define_corners slow fast
foreach lib $::env(MARFIK_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(MARFIK_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(MARFIK_ODB_IN)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set eco_dir [file dirname [file normalize [info script]]]
set report [open $::env(MARFIK_REPORT) w]
set start [clock seconds]

# A database is extracted in a session of its own, because extract_parasitics
# drops the router's patches from the database that it reads: run G4's ECO
# wrote its result after an extraction, and sign-off found 17,585 Metal2
# min-area misses. The capacitance spread that sign-off gives its slow and
# fast corners (C_UNIT 1.12 and 0.88 PF in its parasitics) is applied here.
proc extract {odb spef} {
  set ::env(MARFIK_EXTRACT_ODB) $odb
  set ::env(MARFIK_EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    [file join $::eco_dir eco_extract.tcl] >@ stdout 2>@ stderr
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    set file [open $scaled w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
  }
  read_extracted $spef
}

proc read_extracted {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

# The violation counts of this OpenSTA miss a pin that its worst-slack checks
# find: on run G7's result, max_capacitance_violation_count and
# report_check_types -violators gave none while lane 1's A_DOUT[31] stood
# 0.45 fF over its 64 fF limit, the miss that sign-off reported. The rounds
# therefore go by the worst slew and load slack (ns and pF).
proc figures {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_check_slack]
  set cap [sta::max_capacitance_check_slack]
  set line [format "%-8s setup %.3f ns, hold %.3f ns, worst slew slack %.3f ns, worst load slack %.2f fF\
    (counted misses: slew %d, load %d)" $label [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] \
    $slew [expr {$cap * 1000}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  puts $::report $line
}

proc clean {} {
  expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 &&
    [sta::max_slew_check_slack] >= 0 && [sta::max_capacitance_check_slack] >= 0}
}

# global_route -end_incremental destroys the wires of every net, so the wires
# of the nets that keep them are detached from their nets around it.
proc end_incremental {} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      lappend kept $net $wire
    }
  }
  global_route -end_incremental
  foreach {net wire} $kept {
    $wire attach $net
  }
}

# signal nets with two pins or more and no wires
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc wire_marks {} {
  set marks [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set marks [$net getName] "[$wire getId] [$wire length]"
    }
  }
  return $marks
}

# The touched nets are routed in a session of their own, read from DEF, in
# which every other net is held as special wiring (flow/eco_route.py). Its
# wires are then encoded again here, step by step, so that no other net of
# this database changes. The router cannot move a held wire, so it can leave
# a few spacing misses against one: the nets named in them are added and the
# routing is repeated, with more iterations in the last pass. In run G10 the
# misses went from 76 to 19 to 3 to none in four passes.
proc route_held {nets insts} {
  set work [file rootname $::env(MARFIK_ODB_OUT)]_route
  write_def $work.def
  write_guides $work.guide
  set file [open $work.insts w]
  puts $file [join $insts \n]
  close $file

  set ::env(MARFIK_ROUTE_DEF) $work.def
  set ::env(MARFIK_ROUTE_GUIDES) $work.guide
  set ::env(MARFIK_ROUTE_NETS) $work.nets
  set ::env(MARFIK_ROUTE_INSTS) $work.insts
  set ::env(MARFIK_ROUTE_WIRES) $work.wires
  set passes 6
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set file [open $work.nets w]
    puts $file [join $nets \n]
    close $file
    set ::env(MARFIK_ROUTE_ITERATIONS) [expr {$pass < $passes ? 5 : 64}]
    file delete $work.wires $work.wires.more
    set status [catch {exec openroad -python -no_init -no_splash -exit -threads $::env(NUM_CORES) \
      [file join $::eco_dir eco_route.py] >@ stdout 2>@ stderr} message options]
    if {!$status} {
      break
    }
    if {![file exists $work.wires.more] || $pass == $passes} {
      error "route_held: routing pass $pass failed: $message"
    }
    set file [open $work.wires.more]
    set more [split [string trim [read $file]]]
    close $file
    puts $::report "routing pass $pass: violations left, [llength $more] more nets routed again"
    set nets [lsort -unique [concat $nets $more]]
    # with nothing to add, the next pass would repeat this one: go to the last
    if {![llength $more] && $pass < $passes - 1} {
      set pass [expr {$passes - 1}]
    }
  }
  set routed [apply_wires $work.wires]
  puts $::report "routing pass $pass: [llength $nets] nets asked, [llength $routed] routed with their neighbours"
  return [lsort -unique [concat $nets $routed]]
}

proc apply_wires {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set encoder [odb::dbWireEncoder]
  set routed {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set fields [split [lindex $lines $index]]
    set kind [lindex $fields 0]
    set next [split [lindex $lines [expr {$index + 1}]]]
    set rule NULL
    if {[lindex $next 0] eq "rule"} {
      set rule [[$block findNonDefaultRule [lindex $next 1]] getLayerRule [$tech findLayer [lindex $next 2]]]
    }
    switch $kind {
      net {
        set net [$block findNet [lindex $fields 1]]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $encoder begin [odb::dbWire_create $net]
        set ids [dict create]
      }
      path {
        set layer [$tech findLayer [lindex $fields 1]]
        if {$rule ne "NULL"} {
          $encoder newPath $layer [lindex $fields 2] $rule
        } else {
          $encoder newPath $layer [lindex $fields 2]
        }
      }
      junction {
        set branch [list [dict get $ids [lindex $fields 1]] [lindex $fields 2]]
        if {$rule ne "NULL"} {
          lappend branch $rule
        }
        $encoder newPath {*}$branch
      }
      short - vwire {
        set branch [list [dict get $ids [lindex $fields 1]] [$tech findLayer [lindex $fields 2]] [lindex $fields 3]]
        if {$rule ne "NULL"} {
          lappend branch $rule
        }
        $encoder [expr {$kind eq "short" ? "newPathShort" : "newPathVirtualWire"}] {*}$branch
      }
      point {
        dict set ids [lindex $fields 1] [$encoder addPoint [lindex $fields 2] [lindex $fields 3]]
      }
      point_ext {
        dict set ids [lindex $fields 1] [$encoder addPoint [lindex $fields 2] [lindex $fields 3] [lindex $fields 4]]
      }
      tech_via {
        dict set ids [lindex $fields 1] [$encoder addTechVia [$tech findVia [lindex $fields 2]]]
      }
      via {
        set via [$block findVia [lindex $fields 2]]
        if {$via eq "NULL"} {
          error "apply_wires: via [lindex $fields 2] is not in the database"
        }
        dict set ids [lindex $fields 1] [$encoder addVia $via]
      }
      rect {
        $encoder addRect {*}[lrange $fields 1 4]
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $fields 1]] findITerm [lindex $fields 2]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $fields 1]]
      }
      rule {
      }
      end {
        $encoder end
        lappend routed [$net getName]
      }
      default {
        error "apply_wires: cannot read line [expr {$index + 1}] of $path: [lindex $lines $index]"
      }
    }
  }
  return $routed
}

# before
extract $::env(MARFIK_ODB_IN) $::env(MARFIK_SPEF_TMP)
set ::clock_tree_built 1
read_sdc $::env(MARFIK_SDC_IN)
sta::set_recovery_removal_checks_enabled 1
figures before

# A round repairs, legalizes and routes again, then extracts the result. A
# second round follows only if the first leaves a miss: the repair reads the
# nets that it creates with wire-load models (EST-0027), so a routed result
# can fall short of what the repair saw.
set changed_rounds 0
set all_touched {}
for {set round 1} {$round <= 2} {incr round} {
  # cells and nets before the repairs
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
  }

  # Repairs read the extracted parasitics of the nets that they leave alone and
  # the global router's estimate of the nets that they create or change: the
  # estimate is made for every net first and the extraction then replaces it.
  # Without an estimate the repair read its new nets with wire-load models
  # (EST-0027), and in run G4 its second round put an sg13g2_buf_1 into the
  # worst path that it saw at no wire and that routed at 0.74 ns. On G4's
  # routed block the router's estimate alone read +0.008 ns where extraction
  # reads -0.384 ns, so it does not stand in for the nets that stay.
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_extracted $::env(MARFIK_SPEF_TMP)
  repair_design -slew_margin $::env(MARFIK_ECO_SLEW_MARGIN) -cap_margin $::env(MARFIK_ECO_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(MARFIK_ECO_SETUP_MARGIN) -sequence "sizeup,buffer" \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap
  repair_timing -hold -hold_margin $::env(MARFIK_ECO_HOLD_MARGIN) -allow_setup_violations

  set resized {}
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      lappend added $name
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  if {![llength $resized] && ![llength $added]} {
    puts $report "round $round: no cell resized or added"
    filler_placement $::env(FILL_CELLS)
    global_connect
    break
  }

  # Only new and resized cells may move: the others are locked while the
  # placement is legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name ni $resized && $name ni $added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins changed or moved lose their wires and are routed again.
  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {$inst_name in $resized || $inst_name in $added} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend touched $name
    }
  }
  # Access points for the new and moved pins first: without them the router
  # steps diagonally onto the SRAMs' off-grid pins, which detailed routing
  # refuses (DRT-1010).
  pin_access
  end_incremental

  puts $report "round $round: cells resized [llength $resized], cells added [llength $added], nets rerouted [llength $touched]"
  foreach name $resized {
    puts $report "resized $name [dict get $masters_before $name] -> [[[$block findInst $name] getMaster] getName]"
  }
  foreach name $added {
    puts $report "added $name [[[$block findInst $name] getMaster] getName]"
  }
  flush $report

  # routing of the touched nets, antennas and fillers
  # Nets can lose their wires outside the touched set: run G10's first ECO
  # ended with 57 nets open and 2 with wires drawn from global routes. Every
  # net left without wires is therefore routed as well.
  set open [unrouted_nets]
  puts $report "round $round: nets without wires before routing [llength $open]"
  set touched [lsort -unique [concat $touched $open]]
  set touched [route_held $touched [concat $resized $added]]
  # Antenna repair until the check finds nothing, as one repair left two nets
  # over the ratio in run G4. Only the nets that the repair changes are routed
  # again.
  check_antennas
  for {set repair 1} {$repair <= 3 && [ant::antenna_violation_count] > 0} {incr repair} {
    set pins_before [dict create]
    foreach net [$block getNets] {
      dict set pins_before [$net getName] [llength [$net getITerms]]
    }
    set insts_before [dict create]
    foreach inst [$block getInsts] {
      dict set insts_before [$inst getName] 1
    }
    set marks_before [wire_marks]
    global_route -start_incremental
    repair_antennas
    set repaired {}
    foreach net [$block getNets] {
      set name [$net getName]
      if {[dict exists $pins_before $name] && [dict get $pins_before $name] != [llength [$net getITerms]]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        lappend repaired $name
      }
    }
    end_incremental
    # Every net whose wire is not the one that it had before the repair is
    # routed again, as well as the nets that gained a diode.
    set marks_after [wire_marks]
    dict for {name mark} $marks_before {
      if {![dict exists $marks_after $name] || [dict get $marks_after $name] ne $mark} {
        lappend repaired $name
      }
    }
    dict for {name mark} $marks_after {
      if {![dict exists $marks_before $name]} {
        lappend repaired $name
      }
    }
    set repaired [lsort -unique [concat $repaired [unrouted_nets]]]
    foreach name $repaired {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts $report "round $round: antenna repair $repair, nets rerouted [llength $repaired]"
    set diodes {}
    foreach inst [$block getInsts] {
      if {![dict exists $insts_before [$inst getName]]} {
        lappend diodes [$inst getName]
      }
    }
    set repaired [route_held $repaired $diodes]
    set touched [lsort -unique [concat $touched $repaired]]
    check_antennas
  }
  if {[ant::antenna_violation_count] > 0} {
    error "ECO: [ant::antenna_violation_count] antenna violations left after three repairs"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  set open [unrouted_nets]
  if {[llength $open]} {
    error "ECO: [llength $open] nets without wires after routing: [lrange $open 0 9]"
  }
  incr changed_rounds
  set all_touched [lsort -unique [concat $all_touched $touched]]
  write_db $::env(MARFIK_ODB_OUT)
  extract $::env(MARFIK_ODB_OUT) $::env(MARFIK_SPEF_TMP)
  figures "round $round"
  if {[clean]} {
    break
  }
}

# without a change the routed block is kept as it is
if {!$changed_rounds} {
  file copy -force $::env(MARFIK_ODB_IN) $::env(MARFIK_ODB_OUT)
}
set file [open $::env(MARFIK_TOUCHED) w]
puts $file [join $all_touched \n]
close $file
puts $report [format "stage: nets routed again %d, run time %.1f min" [llength $all_touched] \
  [expr {([clock seconds] - $start) / 60.0}]]
close $report
