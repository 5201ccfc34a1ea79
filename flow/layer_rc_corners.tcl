# Layer RC of the technology set-up at each corner of the flow

# Sign-off extracts with a capacitance spread between corners (its slow and
# fast parasitics carry C_UNIT 1.12 and 0.88 PF against 1 PF at typical), so
# the estimates take the same spread. Resistance is the same at every corner.
set table [open [file join [file dirname [info script]] .. tech layer_rc.tcl]]
set lines [split [read $table] "\n"]
close $table

foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $lines {
    if {![regexp {^(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    set words [regexp -inline -all {\S+} $line]
    set index [lsearch -exact $words -capacitance]
    if {$index >= 0} {
      lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $scale}]
    }
    {*}$words -corner $corner
  }
}
