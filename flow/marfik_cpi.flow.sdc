# Constraints of the implementation flow: the functional mode

source constraints/marfik_cpi.func.sdc

# The flow leaves the scan enable free, so that repair also sees the shift paths
# from each scan flop to the next; sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
