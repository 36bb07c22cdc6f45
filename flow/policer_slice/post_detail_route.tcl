foreach blockage $::pin_blockages {
  odb::dbObstruction_destroy $blockage
}
utl::info FLW 942 "removed [llength $::pin_blockages] M5 blockages over macro pins"
