# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# keep-out
# the mesh runs on over the square, since the block's own wiring keeps to M1 to M7 there; only
# a 10.8 um opening at its centre is reserved on M8 and M9 for the monitor's connections.
# pdngen keeps to blockages, so one covers the opening while the grid is built and is
# removed after it
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach blockage [$block getObstructions] {
  if {[[$blockage getBBox] getTechLayer] eq [[ord::get_db_tech] findLayer M7]} {
    set box [$blockage getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set half [expr {round(5.4 * $units)}]
    foreach layer {M8 M9} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]
    }
  }
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 1.712 -pitch 21.6 -offset 1.356
# the mesh carries only supply, and M9 has 0.4 ohm a square, so its straps are wide and dense
# to keep the drop from the feed points small
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 0.849
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east-west, so a stacked via between them would lie along the whole
# strap and close M7 to signals; narrow M7 straps under the M9 straps take the vias instead.
# The cut pitches keep the V6, V7 and V8 arrays at the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# a second set of M5 straps over each macro, tied to its M4 rails. Each SRAM draws several
# milliamperes, more than the M6 straps carry sideways from the core's M7 straps, which miss
# half of the macros; M7 straps of its own join its M6 straps to the M8 mesh above it
define_pdn_grid -name macro -voltage_domains CORE -macro -default -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.38
add_pdn_stripe -grid macro -layer M7 -width 0.288 -spacing 1.712 -pitch 10.8 -offset 1.0
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
add_pdn_connect -grid macro -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macro -layers {M7 M8} -cut_pitch 0.078
