# Macros and their keep-outs, as flow/floorplan.py drew them
source $::env(MARFIK_PLAN)/macros.tcl

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
