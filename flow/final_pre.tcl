# the platform gives M8 and M9 no resistance, which stops the final report's drop analysis;
# these are the extraction rules' values in ohms a square
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the placement blockages are needed only until the last legalization; left in, the final DEF
# carries them and the GDS merge writes them on a layer outside the kit's table
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
