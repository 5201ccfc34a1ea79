# The SRAM clock pins are taken off the clock net here and hung on an earlier
# net of the built tree in cts_post.tcl, so that the macros are clocked ahead
# of their registers. The tree builder would otherwise balance them with the
# flops, and every data and mask pin would need a hold buffer.

set ::marfik_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  set net [$clock_pin getNet]
  lappend ::marfik_sram_clocks [list [$inst getName] [$net getName]]
  $clock_pin disconnect
  puts "SRAM clock: [$inst getName] taken off [$net getName] before the tree"
}
