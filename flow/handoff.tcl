# Hand-off views of the routed block at one corner: a timing model, and at the
# slow corner the abstract LEF. One session a corner, because with several
# corners loaded the fast model takes the slow clock-to-output and hides hold
# misses at the top.

set corner $::env(MARFIK_CORNER)
foreach lib $::env(MARFIK_LIBS) {
  read_liberty $lib
}
read_db $::env(MARFIK_ODB)
read_spef $::env(MARFIK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/marfik_cpi.func.sdc

# The top's own drivers stand at the ports, so the model must not count ours.
set_input_transition 0.0 [all_inputs]

write_timing_model -library_name marfik_cpi_$corner $::env(MARFIK_OUT)/marfik_cpi_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(MARFIK_OUT)/marfik_cpi.lef
}
