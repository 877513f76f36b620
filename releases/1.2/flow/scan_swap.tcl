set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
  utl::error FLW 911 "port scan_en drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    utl::error FLW 912 "[$inst getName] ($name) has no scan twin"
  }
  set twin [$db findMaster SDFH$drive$suffix]
  if {$twin == "NULL"} {
    utl::error FLW 913 "scan twin SDFH$drive$suffix of [$inst getName] not found"
  }

  # The twin has two more pins, so the flop is replaced by a new instance of
  # the same name rather than swapped in place.
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Scan inputs stay open until the chains are stitched after global placement,
# and the enable is kept from repair until its tree is built there by location.
$scan_enable setDoNotTouch 1
utl::info FLW 914 "swapped $swapped flops to scan flops"

# The constraints name the receiving registers' pins, which went with the
# flops that were replaced, so they are read again onto the scan flops.
read_sdc $::env(FUNC_SDC_FILE)
