# ============================================================================
# scan_swap.tcl : replace plain flops with their scan flops
# ============================================================================

# Each DFFHQNxN becomes SDFHxN of the same threshold voltage. Both hold the
# complement of D on QN, so the function is unchanged while SE is low. The
# library cell has more pins than the plain flop, so swapMaster refuses it,
# and the instance is made anew under its own name with its nets.
# SE and SI stay open here and are joined by the stitch after placement.
# A level may name flops to keep, such as synchronizer stages, in
# ::scan_keep_pattern (a regular expression on the instance name).

set db    [ord::get_db]
set block [ord::get_db_block]

if {![info exists ::scan_keep_pattern]} {
  set ::scan_keep_pattern {^$}
}

set swapped 0
set kept    0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    continue
  }
  set name [$inst getName]
  if {[regexp -- $::scan_keep_pattern $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "scan swap: no SDFHx${drive}_$suffix for $name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if {$net ne "NULL" && $type ne "POWER" && $type ne "GROUND"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops, $kept kept"
