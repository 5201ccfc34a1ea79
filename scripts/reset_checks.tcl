# Recovery and removal slack of one register's asynchronous reset, at one corner

foreach lib $::env(MARFIK_LIBS) {
  read_liberty $lib
}
read_db $::env(MARFIK_ODB)
read_spef $::env(MARFIK_SPEF)
set ::clock_tree_built 1
source constraints/marfik_cpi.func.sdc
sta::set_recovery_removal_checks_enabled 1

set pins [get_pins $::env(MARFIK_REGISTER)/RESET_B]
if {[llength $pins] != 1} {
  error "reset checks: no RESET_B pin on $::env(MARFIK_REGISTER)"
}
foreach {check delay} {recovery max removal min} {
  set paths [find_timing_paths -to $pins -path_delay $delay]
  if {![llength $paths]} {
    error "reset checks: no $check path to $::env(MARFIK_REGISTER)"
  }
  set path [lindex $paths 0]
  puts [format "%s %s slack %.3f ns" $::env(MARFIK_REGISTER) $check [sta::time_sta_ui [$path slack]]]
  report_checks -to $pins -path_delay $delay -format full_clock -digits 3
}
