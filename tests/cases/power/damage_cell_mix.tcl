# Placed bank with a third of its cells turned to SLVT and another third renamed as hold
# buffers, for seeing the cell-mix check fail.
read_db build/spm_bank/placed.odb
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set block [ord::get_db_block]

set count 0
set renamed 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[RL]$} $name -> base]} {
    continue
  }
  incr count
  if {$count % 3 == 0} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  } elseif {$count % 3 == 1} {
    $inst rename hold[incr renamed]
  }
}
puts "renamed $renamed cells"

file mkdir build/power-check/fault
write_db build/power-check/fault/cell_mix.odb
