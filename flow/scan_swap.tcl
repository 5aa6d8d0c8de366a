set block [ord::get_db_block]
set db [ord::get_db]

# SWAP TO SCAN FLOPS
# SDFHxN keeps D, CLK and QN of DFFHQNxN at the same polarity. The pin counts
# differ, so each flop is made again under its own name with its nets. SI and
# SE are connected when the chains are stitched.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt] } {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if { $scan_master == "NULL" } {
      utl::error FLW 931 "No scan master for $master."
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach { pin net } $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
  } elseif { [regexp {^(DFF|DHL|DLL)} $master] } {
    lappend left "[$inst getName] ($master)"
  }
}

if { [llength $left] > 0 } {
  utl::error FLW 933 "[llength $left] registers have no scan twin, first [lindex $left 0]."
}
utl::info FLW 934 "Swapped $swapped flops to scan flops."
