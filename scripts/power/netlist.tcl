read_db $::env(POWER_DB)

# NAME CLASHES
# Verilator refuses a net named like an instance, as the top's clock trunk buffers and their
# output nets are. Such nets are renamed in this session only.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# NETLIST
# Physical-only cells have no model and no signal pins.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(POWER_NETLIST)

# PIN LIST
# One line per instance with signal pins: name, cell or macro, then pin=net for each signal pin
# (the net left empty where the pin is open).
set handle [open $::env(POWER_PINS) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set pins {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {SIGNAL CLOCK}} {
      set net [$term getNet]
      lappend pins "[[$term getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]"
    }
  }
  puts $handle "[$inst getName] [expr {[$master isBlock] ? "macro" : "cell"}] [join $pins]"
}
close $handle
