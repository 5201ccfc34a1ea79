# Pin sides, as flow/floorplan.py drew them
source $::env(MARFIK_PLAN)/pins.tcl
