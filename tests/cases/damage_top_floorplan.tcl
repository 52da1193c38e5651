# Deliberately damaged copy of a placed top, for seeing check_floorplan.py --level ceiba_spm fail.
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# u_bank5 turned to R0, u_bank2 moved 2 um east so that its west channel is over 12 um
set bank [$block findInst u_bank5]
$bank setPlacementStatus PLACED
$bank setOrient R0
set bank [$block findInst u_bank2]
$bank setPlacementStatus PLACED
lassign [$bank getLocation] x y
$bank setLocation [expr {$x + 2 * $dbu}] $y

# link_up pin moved to the east edge
set pin [lindex [[$block findBTerm link_up] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
set y [$box yMin]
odb::dbBox_destroy $box
set east [[$block getDieArea] xMax]
odb::dbBox_create $pin $layer [expr {$east - $width}] $y $east [expr {$y + $height}]

# one scan flop's enable cut off
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] disconnect
    break
  }
}

write_db $::env(DAMAGED_DB)
