set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [odb::dbIntProperty_find $blockage hold_strip] != "NULL" } {
    odb::dbBlockage_destroy $blockage
  }
}
