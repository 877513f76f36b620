# The partial blockage at the notch corner only steers global placement. The
# legalizer would take it for a blockage over the fixed tap cells there.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# port buffers
# Each switching port keeps the buffer that global placement left on it.
# Repair after placement otherwise folds an input's buffer into the logic
# behind it.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [$bterm getName] in {core_clk fabric_clk}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
