# The power grid as built, with the macros and before any cell is placed: each
# supply net in one piece, and every SRAM supply pin on it.

read_db $::env(MARFIK_ODB)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
