set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set output $::env(FLAT_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file delete -force $output.txt

# INPUTS
# The top reads each partition copy as one cell of the partition's timing model, one corner per
# session, as in the top's sign-off. The flat session of the same mode and corner lists the
# paths to time again.
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set bank_lib $::env(FLAT_BANK_LIB)
set crossing $::env(FLAT_CROSSING)
set sdc constraints/ceiba_spm/$mode.sdc
set missing {}
foreach file [list $top_netlist $top_spef $bank_lib $crossing $sdc] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "missing [join $missing {, }]"
}

# LIBRARIES
set tag [dict get {slow SS fast FF} $corner]
suppress_msg 1212
foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {R L} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_${release}.lib*]
  }
}
read_liberty $bank_lib

# NETLIST AND PARASITICS
read_verilog $top_netlist
link_design ceiba_spm
set copies [get_cells -filter "ref_name == spm_bank" *]
if {[llength $copies] != 8} {
  error "[llength $copies] partition copies in $top_netlist, 8 expected"
}
read_spef $top_spef

# CONSTRAINTS
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  error $message
}
set unmatched [regexp -all -line {^Warning \d+: .* not found\.$} $text]
if {$unmatched} {
  error "$sdc: $unmatched constraints name nothing"
}
set_propagated_clock [all_clocks]

# PATHS
# A path that ends inside a copy ends at the copy's input pin here, where the model holds the
# check. A path that starts inside a copy starts at the copy's clock pin, so it is found through
# the copy's output pin. Either way the worst path between the same ends is taken.
proc find_object {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet $name]
  }
  if {[llength $found] != 1} {
    error "[llength $found] objects named $name"
  }
  return $found
}
set lines {}
set handle [open $crossing]
set listed [split [string trim [read $handle]] "\n"]
close $handle
foreach line $listed {
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    error "$crossing: unread line '$line'"
  }
  lassign $fields check flat startpoint endpoint crossed
  set pins [split $crossed ,]
  set side [dict get {setup max hold min} $check]

  set options {}
  if {![regexp {^u_bank\d+/} $startpoint]} {
    set start [find_object $startpoint]
    if {[get_ports -quiet $startpoint] eq ""} {
      set start [get_cells -of_objects $start]
    }
    lappend options -from $start
  }
  if {[regexp {^u_bank\d+/} $endpoint]} {
    set through [lrange $pins 0 end-1]
    set to [lindex $pins end]
  } else {
    set through $pins
    set to $endpoint
  }
  foreach pin $through {
    lappend options -through [find_object $pin]
  }
  lappend options -to [find_object $to]

  set worst ""
  foreach end [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < $worst} {
      set worst [$end slack]
    }
  }
  if {$worst eq ""} {
    error "no $check path in the views session from $startpoint through $crossed to $endpoint"
  }
  lappend lines [join [list $check $flat [format %.1f [expr {$worst * 1e12}]] $startpoint $endpoint $crossed] "\t"]
}

# RESULT
# Written last, so that a session which stops early leaves no result.
set handle [open $output.txt w]
puts $handle [join $lines "\n"]
close $handle
