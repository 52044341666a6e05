# openroad picture of the ECO's region: PICTURE_DEF in, PICTURE_PNG out, the ECO's cells highlighted
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# cells only, since the wires and straps would hide them
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list "Layers/[$layer getName]" 0]
  }
}

foreach pattern $::env(PICTURE_CELLS) {
  select -type Inst -name $pattern -highlight 0
}
save_image -area $::env(PICTURE_AREA) -resolution 0.02 {*}$options $::env(PICTURE_PNG)
exit
