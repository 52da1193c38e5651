set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set output $::env(FLAT_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file delete -force $output.txt $output.paths.rpt $output.unannotated.txt $output.crossing.txt

# INPUTS
# ceiba_spm is timed with every partition copy in place, spm_bank alone for comparison with
# its own sign-off. A missing file stops the session before anything is read.
set bank_netlist $::env(FLAT_BANK_NETLIST)
set bank_spef $::env(FLAT_BANK_SPEF)
if {$level eq "ceiba_spm"} {
  set top_netlist $::env(FLAT_TOP_NETLIST)
  set top_spef $::env(FLAT_TOP_SPEF)
  set netlists [list $bank_netlist $top_netlist]
  set spefs [list $top_spef $bank_spef]
  set sdc_files [list constraints/ceiba_spm/$mode.sdc]
} elseif {$level eq "spm_bank"} {
  set netlists [list $bank_netlist]
  set spefs [list $bank_spef]
  set sdc_files [list constraints/spm_bank/$mode.sdc constraints/spm_bank/interface.sdc]
} else {
  error "unknown level $level"
}
set tag [dict get {slow SS fast FF} $corner]
set missing {}
foreach file [concat $netlists $spefs $sdc_files] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "missing [join $missing {, }]"
}

# LIBRARIES
# The kit's cells at the corner, in the flavours that the flow maps to, and the SRAMs, which
# have a typical view only.
suppress_msg 1212
foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {R L} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# NETLISTS
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $level
if {$level eq "ceiba_spm"} {
  set copies {}
  foreach copy [get_cells -filter "ref_name == spm_bank" *] {
    lappend copies [get_full_name $copy]
  }
  if {[llength $copies] != 8} {
    error "[llength $copies] partition copies in $top_netlist, 8 expected"
  }
}

# PARASITICS
# The top's SPEF goes first. A copy's SPEF read after it joins each port net to the top's
# part of that net, but a top SPEF read after the copies replaces those nets and drops the
# partition's side of them.
read_spef [lindex $spefs 0]
if {$level eq "ceiba_spm"} {
  foreach copy $copies {
    read_spef -path $copy $bank_spef
  }
}

# CONSTRAINTS
# The SDC measures port delays from the built tree's mean clock arrival, so it is read after
# the parasitics. The SRAMs take 10% on their cell arcs in place of the SDC's 5%, as in the
# partition's own sign-off, since their Liberty is typical only. The top's SDC leaves that to
# the partition's.
set ::clock_tree_built 1
foreach sdc $sdc_files {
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
}
set_propagated_clock [all_clocks]
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# ANNOTATION
# A driver whose net has no load, such as a clock tree's dummy load cell, has nothing to
# annotate and is not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $output.unannotated.txt w]
puts -nonewline $handle $annotation
close $handle
if {![regexp {Found \d+ unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
        -> listed partial]} {
  error "report_parasitic_annotation gave no count"
}
proc has_load {net} {
  set pins [$net connected_pin_iterator]
  set loaded 0
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      set loaded 1
    }
  }
  $pins finish
  return $loaded
}
set unannotated 0
set unloaded 0
foreach name [split [string trim $listed] "\n"] {
  set name [string trim $name]
  set driver [get_pins -quiet $name]
  set net [expr {$driver ne "" ? [$driver net] : [get_nets -quiet $name]}]
  if {$net ni {"" NULL} && [has_load $net]} {
    incr unannotated
  } else {
    incr unloaded
  }
}

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]

# WORST PATHS
sta::redirect_file_begin $output.paths.rpt
puts "$level $mode $corner: worst setup paths"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
puts "$level $mode $corner: worst hold paths"
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
sta::redirect_file_end

# RESULT
# Written last, so that a session which stops early leaves no result.
set handle [open $output.txt w]
puts $handle "level $level"
puts $handle "mode $mode"
puts $handle "corner $corner"
puts $handle "unannotated $unannotated"
puts $handle "unloaded $unloaded"
puts $handle "partially_unannotated $partial"
puts $handle [format "setup_ps %.1f" $setup]
puts $handle [format "setup_tns_ps %.1f" $setup_tns]
puts $handle "setup_failing $setup_failing"
puts $handle [format "hold_ps %.1f" $hold]
puts $handle [format "hold_tns_ps %.1f" $hold_tns]
puts $handle "hold_failing $hold_failing"
close $handle

# PATHS THROUGH PARTITION PINS
# The worst endpoints whose path enters or leaves a partition, one path each, with the partition
# pins that its data path crosses, for the session that reads the partition's views. The clock
# path is left out of the pins. The mode's SDC cuts the core clock into the partitions' scan_in
# pins, which a flat session cannot apply at a hierarchical pin, so those pins are named in
# FLAT_CROSSING_SKIP and no path through them is chosen.
set check [expr {[info exists ::env(FLAT_CROSSING_CHECK)] ? $::env(FLAT_CROSSING_CHECK) : ""}]
if {$level eq "ceiba_spm" && $check ne ""} {
  set count $::env(FLAT_CROSSING_COUNT)
  set through {}
  foreach pin [get_pins -of_objects [get_cells $copies]] {
    set skipped 0
    foreach pattern $::env(FLAT_CROSSING_SKIP) {
      if {[string match $pattern [get_property $pin name]]} {
        set skipped 1
      }
    }
    if {!$skipped} {
      lappend through $pin
    }
  }
  set side [dict get {setup max hold min} $check]
  set ends [find_timing_paths -through $through -path_delay $side -group_path_count $count \
              -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set ranked {}
  foreach end $ends {
    lappend ranked [list [$end slack] $end]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]
  if {[llength $ranked] < $count} {
    error "[llength $ranked] $check paths through partition pins, $count wanted"
  }

  set lines {}
  foreach entry $ranked {
    set end [lindex $entry 1]
    set startpoint [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [$end pin]]
    set pins [lreverse [[$end path] pins]]
    set names {}
    foreach pin $pins {
      lappend names [get_full_name $pin]
    }
    set first [lsearch -exact $names $startpoint]
    if {$first < 0 || [lindex $names end] ne $endpoint} {
      error "path to $endpoint: startpoint $startpoint is not on its pin list"
    }

    # A leaf pin inside a copy sits on the copy's port net, which has the port's name.
    set crossed {}
    set previous ""
    foreach pin [lrange $pins $first end] {
      set copy [expr {[regexp {^(u_bank\d+)/} [get_full_name $pin] -> found] ? $found : ""}]
      if {$previous ne "" && $copy ne $outside} {
        set inner {}
        if {$outside ne ""} {
          lappend inner $previous
        }
        if {$copy ne ""} {
          lappend inner $pin
        }
        foreach leaf $inner {
          set port [get_full_name [get_nets -of_objects $leaf]]
          if {[get_pins -quiet $port] eq ""} {
            error "path to $endpoint: no partition pin on net $port"
          }
          lappend crossed $port
        }
      }
      set outside $copy
      set previous $pin
    }
    if {![llength $crossed]} {
      error "path to $endpoint crosses no partition pin"
    }
    lappend lines [join [list $check [format %.1f [expr {[lindex $entry 0] * 1e12}]] $startpoint $endpoint \
                           [join $crossed ,]] "\t"]
  }
  set handle [open $output.crossing.txt w]
  puts $handle [join $lines "\n"]
  close $handle
}
