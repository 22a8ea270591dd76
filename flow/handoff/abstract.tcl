# ============================================================================
# abstract.tcl : abstract LEF of the routed top
# ============================================================================

read_db $::env(HANDOFF_LAYOUT)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The top's grid has no supply terminals, because the bumps land on its M8
# and M9 straps. Each strap becomes a pin of its net here, in this session
# only, so that the abstract offers the straps that the bumps touch.
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no supply net $name" }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
  $bterm setSigType $type
  $bterm setIoType INOUT

  set straps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getName] ni $::env(HANDOFF_SUPPLY_LAYERS)} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps == 0} { error "no $name straps on $::env(HANDOFF_SUPPLY_LAYERS)" }
  puts "supply pins: $name $straps straps on $::env(HANDOFF_SUPPLY_LAYERS)"
}

# ----------------------------------------------------------------------------
# Signal pins by side
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set gaps [list \
        west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
      dict incr sides "$side [[$box getTechLayer] getName]"
    }
  }
}
foreach key [lsort [dict keys $sides]] { puts "pins $key [dict get $sides $key]" }

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

puts "HANDOFF ABSTRACT FINISHED"
