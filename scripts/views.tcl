# timing view of one corner, and the abstract at the slow one
# a session holds one corner only, since with several loaded the fast view takes the slow
# clock-to-output and hides hold at the level above
set corner [string tolower $env(VIEW_CORNER)]
set platform $env(FLOW_HOME)/platforms/asap7

foreach library $env(VIEW_LIBS) {
    read_liberty $library
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $env(VIEW_DEF)
read_spef $env(VIEW_SPEF)

# the constraints as after the clock tree, without the port drivers, which the timing model
# would otherwise count into every arc
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name mle_$corner -cell_name mle $env(VIEW_OUT)/mle_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $env(VIEW_OUT)/mle.lef
}
