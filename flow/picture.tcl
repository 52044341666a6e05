# openroad picture of a layout: PICTURE_DEF in, PICTURE_PNG out
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# every layer, or only those in PICTURE_LAYERS
set options {}
if {[info exists ::env(PICTURE_LAYERS)]} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend options -display_option [list "Layers/[$layer getName]" [expr {[$layer getName] in $::env(PICTURE_LAYERS)}]]
    }
  }
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
