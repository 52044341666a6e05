# the temporary M8 and M9 blockage over the reserved opening goes, and the opening stays
foreach blockage [[ord::get_db_block] getObstructions] {
  if {[[[$blockage getBBox] getTechLayer] getName] in {M8 M9}} {
    odb::dbObstruction_destroy $blockage
  }
}
