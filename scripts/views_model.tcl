# timing model of one corner
# A session holds one corner only, because with several loaded the fast model takes the slow
# clock-to-output delays and hides hold misses at the level above.

foreach library $env(VIEW_LIBS) {
    read_liberty $library
}
foreach lef $env(VIEW_LEFS) {
    read_lef $lef
}
read_verilog $env(VIEW_NETLIST)
link_design mle
read_spef $env(VIEW_SPEF)

# The constraints are read as after the clock tree, without the port drivers, because the model
# would otherwise count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]

# the router's timer is set to time the block as the sign-off's timer does
source $env(VIEW_SETTINGS)

report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1

write_timing_model -library_name mle_$env(VIEW_CORNER) -cell_name mle $env(VIEW_MODEL)
