# parasitics of the final layout, with the platform's RC rules

foreach lef $env(VIEW_LEFS) {
    read_lef $lef
}
read_def $env(VIEW_DEF)
source $env(VIEW_RC)

# faults of the layout stop the extraction, because a SPEF over shorts would time wires that are
# not there
if {[catch {extract_parasitics -ext_model_file $env(VIEW_RULES)} message]} {
    puts "FAIL: extraction refuses the layout ($message)"
    exit 1
}
write_spef $env(VIEW_SPEF)
