# Constraints of the implementation flow: the functional mode

source constraints/marfik_cpi.func.sdc

# The flow leaves the scan enable free, so that repair also sees the shift paths
# from each scan flop to the next; sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# It leaves the test mode free too. Held at 0, the scan_mode net is a constant
# that repair does not buffer: in run G1 it reached every clock gate and SRAM
# enable at fanout in the hundreds, with a 3.44 ns slew at the slow corner.
unset_case_analysis [get_ports scan_mode]

# SRAM clock lead before the tree
# The tree hangs the SRAM clock pins ahead of the registers (cts_post.tcl).
# Until it is built, their ideal clocks carry that lead, so that repair sees
# the write and read paths of the macros as they will be.
set sram_clocks [get_pins -quiet *.u_macro/A_CLK]
set sram_lead [expr {[info exists ::env(MARFIK_SRAM_CLOCK_LEAD)] ? $::env(MARFIK_SRAM_CLOCK_LEAD) : 0.7}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_clock_latency $sram_clocks
} else {
  set_clock_latency [expr {-$sram_lead}] $sram_clocks
}
