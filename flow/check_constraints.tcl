# Constraints of one mode on the placed design, at the slow corner

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(MARFIK_ODB)
source tech/layer_rc.tcl

# every name in the constraints matches something
utl::teeStringBegin
read_sdc constraints/marfik_cpi.$::env(MARFIK_MODE).sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
if {$unmatched} {
  utl::error FLW 721 "$::env(MARFIK_MODE): $unmatched names in the constraints match nothing"
}

# every endpoint constrained, every register clocked, no loop
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  utl::error FLW 722 "$::env(MARFIK_MODE): check_setup found unconstrained or unclocked logic"
}

report_worst_slack -max
report_worst_slack -min
report_tns
