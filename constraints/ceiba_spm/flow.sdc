source constraints/ceiba_spm/func.sdc

# The flow times both modes in one session, with test_mode and scan_en free, so
# that shift paths get hold repair. The case values of func.sdc are taken back
# before shift.sdc measures the scan clocks, and those that shift.sdc puts on
# the clock muxes and scan flops after it.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
source constraints/ceiba_spm/shift.sdc
unset_case_analysis $clock_selects
unset_case_analysis $scan_enables

# Functional and scan clocks meet only at the clock muxes of the clock root.
set_clock_groups -logically_exclusive \
  -group {clk_core clk_link clk_ahb} \
  -group {scan_clk0 scan_clk1 scan_clk2 scan_clk3}

# The partition views carry no transition limit on their input pins, so the
# repair steps would leave the last segment of a spine net unbuffered. The
# kit's own limit is set on the whole design to cover those pins.
set_max_transition 320 [current_design]

# Hold at the partition entry latches needs about 175 ps of delay behind scan_in at SS, since
# the latches hang on the partitions' clock pin nets, a trunk later than the registers that
# the port budgets count from. With that delay the latches borrow in the functional mode, and
# the repair, which reads a latch's setup slack without borrowing (+40 ps), would not add it.
# The sign-off modes time these paths in full, borrowing included, and the latches' outputs
# reach only the partitions' scan inputs, which the functional mode cuts.
set entry_latches [get_cells -quiet scan_entry_*]
if {[llength $entry_latches]} {
  set_false_path -setup -from [get_clocks clk_core] -to $entry_latches
}
