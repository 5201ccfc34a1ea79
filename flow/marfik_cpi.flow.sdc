# Constraints of the implementation flow: the functional mode

source constraints/marfik_cpi.func.sdc

# The flow leaves the scan enable free, so that repair also sees the shift paths
# from each scan flop to the next; sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# It leaves the test mode free too. Held at 0, the scan_mode net is a constant
# that repair does not buffer: in run G1 it reached every clock gate and SRAM
# enable at fanout in the hundreds, with a 3.44 ns slew at the slow corner.
unset_case_analysis [get_ports scan_mode]
