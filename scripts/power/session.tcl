source [file join [file dirname [info script]] stage.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES AT SS
# Every threshold flavour is read, so that a cell of any flavour is timed. The SRAM views are
# typical only (0.7 V, 25 C), and the partition's view is the slow one that its flow wrote.
proc read_slow_libraries {level} {
  set nldm $::platform/lib/NLDM
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    foreach flavour {RVT LVT SLVT} {
      set found [glob -nocomplain $nldm/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]
      if {[llength $found] != 1} {
        error "expected one $family $flavour SS Liberty in $nldm, found [llength $found]"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach ram {fakeram_256x64 fakeram7_256x32} {
    read_liberty $nldm/$ram.lib
  }
  if {$level eq "ceiba_spm"} {
    read_liberty build/spm_bank/views/spm_bank_slow.lib
  }
  source $::platform/liberty_suppressions.tcl
}

# PARASITICS
# A routed database is extracted with the platform's rules. Before routing the wires are estimated
# from placement with the platform's layer values.
proc load_parasitics {database} {
  source $::platform/setRC.tcl
  if {[stage_name $database] in {final routed}} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    set spef [file rootname $::env(RESULT)].spef
    write_spef $spef
    read_spef $spef
    return "extracted from the routed wires"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}

# ACTIVITY
# Lines of the activity files: pin, transitions per ns, duty. Each pin must be found.
proc apply_activity {file} {
  set handle [open $file]
  set count 0
  set lost {}
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line " "] name density duty
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend lost $name
      continue
    }
    sta::set_power_pin_activity $pin [expr {$density * 1e9}] $duty
    incr count
  }
  close $handle
  if {[llength $lost]} {
    error "$file: [llength $lost] pins not in the database, first [lindex $lost 0]"
  }
  if {$count == 0} {
    error "$file: no activity"
  }
  return $count
}
