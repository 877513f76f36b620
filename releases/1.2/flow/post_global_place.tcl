# The partial blockage at the notch corner only steers global placement. The
# legalizer would take it for a blockage over the fixed tap cells there.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]
