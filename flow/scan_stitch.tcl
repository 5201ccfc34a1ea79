# Scan chains by location, after global placement without pins and before the
# pins are placed: chains 0 to 6 share the core_clk flops, chain 7 takes the
# apb_pclk flops. Each chain runs east and west through bands of ten rows from
# north to south, and no chain ends on a synchronizer's first stage.

set core_chains 7
set band_um [expr {10 * 3.78}]

# port that clocks a pin, through buffers, inverters and clock gates
proc scan_clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_\d+$} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# serpentine order: bands from north to south, alternately east and west
proc scan_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {-int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_stitch {block flops index} {
  # a first stage must not drive the scan output
  if {[llength $flops] > 1 && [string match *u_first [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }

  set port [$block findBTerm "scan_in\[$index\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $previous
  }
  foreach inst $flops {
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $previous
    set previous [scan_net $block $inst Q]
  }

  # the scan output was tied low until now
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL"} {
    foreach pin [$tied getITerms] {
      set inst [$pin getInst]
      if {[regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1
          && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous
  return $flops
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  set source [scan_clock_source [$inst findITerm CLK]]
  switch -- $source {
    core_clk { lappend core_flops $inst }
    apb_pclk { lappend apb_flops $inst }
    default { utl::error FLW 711 "scan: [$inst getName] is clocked from '$source'" }
  }
}
if {[llength $core_flops] < $core_chains || [llength $apb_flops] == 0} {
  utl::error FLW 712 "scan: [llength $core_flops] core_clk and [llength $apb_flops] apb_pclk flip-flops"
}

set core_flops [scan_order $core_flops [expr {$band_um * $dbu}]]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set members [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  scan_stitch $block $members $chain
  utl::info FLW 713 "scan: chain $chain, [llength $members] core_clk flip-flops"
}
scan_stitch $block [scan_order $apb_flops [expr {$band_um * $dbu}]] $core_chains
utl::info FLW 713 "scan: chain $core_chains, [llength $apb_flops] apb_pclk flip-flops"
