# the temporary M8 and M9 blockages over the keep-out go, and the opening in the mesh stays
foreach blockage [[ord::get_db_block] getObstructions] {
  if {[[[$blockage getBBox] getTechLayer] getName] in {M8 M9}} {
    odb::dbObstruction_destroy $blockage
  }
}
