# channel regions end with global placement
# the regions hold each macro's registers beside its pins while the placer spreads the rest, but
# the cells that come later (tree, hold and repair buffers) belong to no region and the
# legalizer keeps them out of every region's rows, up to 150 um from the registers they serve
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr released
}
puts "regions: $released released after global placement"

source $::env(FLOW_DIR)/scan_stitch.tcl
