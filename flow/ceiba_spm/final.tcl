source flow/ceiba_spm/stage.tcl
read_db $build/eco.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# FILL
# Plain fillers only, since decap cells placed after routing can land on signal wires in M1.
# Both flavours are given: the placer fills a gap with the implant of the cells beside it.
set fillers [lsearch -all -inline -regexp $::env(FILL_CELLS) {^FILLER}]
filler_placement $fillers
check_placement -verbose

# Every row must be full: the cells on the rows, fill included, cover the rows' whole area.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {abs($row_area - $cell_area) > 0.5 * $dbu * $dbu} {
  error [format "rows hold %.1f um2 of cells in %.1f um2" [expr {$cell_area / $dbu / $dbu}] \
    [expr {$row_area / $dbu / $dbu}]]
}

# SUPPLIES
global_connect
check_supplies $block

# NAME CLASHES
# The tree stage names its trunk and balance buffers and their output nets alike, and a
# netlist reader refuses a net named like an instance. Those nets take a suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# DATABASE, DEF AND NETLIST
save_stage $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fillers $build/final.v
