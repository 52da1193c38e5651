# Deliberately damaged copy of the placed bank, for seeing check_floorplan.py fail.
read_db build/spm_bank/placed.odb
set block [ord::get_db_block]

# SRAM data1 turned to MX
set ram [$block findInst u_sram_data1/u_macro]
$ram setPlacementStatus PLACED
$ram setOrient MX

# clk pin moved to the north edge
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer 75000 [expr {$top - 144}] 75024 $top

# one chain cut at its thousandth scan flop
set count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr count
    if {$count == 1000} {
      [$inst findITerm SI] disconnect
      break
    }
  }
}

file mkdir build/spm_bank/check_fault
write_db build/spm_bank/check_fault/damaged.odb
