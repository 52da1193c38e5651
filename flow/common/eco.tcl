set block [ord::get_db_block]
set routed_spef [file join [file dirname $eco_output] eco_routed.spef]
set eco_spef [file join [file dirname $eco_output] eco.spef]

# NAME CLASHES
# A SPEF reader takes a net named like an instance for that instance, and the top's trunk nets
# are named so. They take the suffix that the final stage gives them, ahead of extraction.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# EXTRACTED TIMING
# The platform's rules hold one model, so one extraction serves both corners. The timer takes
# the extracted wires only from the SPEF read back, once for each corner.
proc time_extracted {spef} {
  global eco_sdc
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  foreach sdc $eco_sdc {
    read_checked_sdc $sdc
  }
  set_propagated_clock [all_clocks]
}

# The router's markers for the violations it left stay in the database.
proc router_violations {} {
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}

proc open_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend found $net
    }
  }
  return $found
}

# CLOCK SLEW
# Sign-off holds every register clock pin to 60 ps of slew at TT, about 85 ps at SS. The tree
# stage sizes its group buffers on placement estimates, and one of them, a BUFx4 with 13 sinks,
# gave 68.7 ps at TT (97.4 ps at SS) once routed (bank-13). A buffer whose register clock pins
# see more than eco_clock_slew at SS is swapped for the next larger one of its threshold.
proc slow_clock_drivers {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::eco_clock_slew} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    if {[regexp {^BUFx} [get_property $cell ref_name]]} {
      dict set found [get_full_name $cell] [get_property $cell ref_name]
    }
  }
  return $found
}

proc eco_figures {} {
  set figures [dict create]
  foreach corner [sta::scenes] {
    dict set figures $corner [list [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures clock_slew [llength [slow_clock_drivers]]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures router [router_violations]
  dict set figures open [llength [open_nets]]
  return $figures
}

proc write_figures {handle title figures} {
  puts $handle $title
  foreach corner [sta::scenes] {
    lassign [dict get $figures $corner] setup setup_total hold hold_total
    puts $handle [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      $setup $setup_total $hold $hold_total]
  }
  puts $handle [format "max slew violations %d, max capacitance violations %d, router violations %d, open nets %d" \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures router] [dict get $figures open]]
  puts $handle [format "clock buffers with a register clock pin over %.0f ps at SS: %d" $::eco_clock_slew \
    [dict get $figures clock_slew]]
}

proc is_clean {figures} {
  foreach corner [sta::scenes] {
    lassign [dict get $figures $corner] setup setup_total hold
    if {$setup < 0 || $hold < 0} {
      return 0
    }
  }
  foreach key {slew clock_slew capacitance router open} {
    if {[dict get $figures $key] > 0} {
      return 0
    }
  }
  return 1
}

# EXTRACTION
# Extraction rewrites the routed wires in the session's database, and a detailed route after it
# in the same session found 402,188 violations at 30% of its first pass, against 3 without it.
# The routed database is therefore extracted in a session of its own, and the ECO's result in
# another after the repair.
file mkdir $eco_reports
if {$eco_step eq "extract"} {
  extract_parasitics -ext_model_file $eco_rules
  write_spef $routed_spef
  return
}

# RELEASED NETS
# A net loses its wires and its driver is connected again, so that the incremental global route
# takes it up. A driver that the tree stage set dont_touch (a tree buffer, a trunk or a pad) is
# released for that alone: in top-19 the round stopped on ODB-0370 at clk_ahb_register_root.
proc release_net {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set inst_held [$inst isDoNotTouch]
      set net_held [$net isDoNotTouch]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $inst_held
      $net setDoNotTouch $net_held
      break
    }
  }
}

proc release_marked {drc_file} {
  set block [ord::get_db_block]
  [$block findMarkerCategory DRC] writeTR $drc_file
  set handle [open $drc_file]
  set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {set name}]]
  close $handle
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      release_net $net
      lappend nets $net
    }
  }
  return $nets
}

# ROUTE IN SESSIONS OF ITS OWN
# The router reads the design once a session and keeps its own copy of the wires across calls.
# In top-20 its first call stopped on DRT-1231 before writing anything back, and the calls after
# it in the same session checked against that copy: 281 of the 284 shorts they reported were
# not in the saved database, and two rounds of rerouting the marked nets left the same markers.
# Where eco_route_sessions is set, the repair step saves its database after the incremental
# global route, and each detailed route is a session of its own (ECO_ATTEMPT 1 to 3). An
# attempt first releases the nets that the markers of the attempt before name. It fails, with
# its database saved, on DRT-1231 (the pins' nets released) or on violations left, and the last
# attempt passes its violations on to the after step and to sign-off.
if {$eco_step eq "route"} {
  set attempt $::env(ECO_ATTEMPT)
  set report [open $eco_reports/eco.rpt a]
  if {$attempt > 1 && [router_violations] > 0} {
    global_route -start_incremental
    set nets [release_marked $eco_reports/eco_drc_left$attempt.rpt]
    global_route -end_incremental {*}$eco_route_options
    puts "eco: attempt $attempt routes again the [llength $nets] nets of the markers left"
    puts $report "attempt $attempt: [llength $nets] nets of the markers left are routed again"
  }
  set_thread_count 8
  set start [clock seconds]
  set failed [catch {detailed_route -output_drc $eco_reports/eco_drc.rpt -verbose 1 \
                       -droute_end_iter $eco_route_iterations} message]
  puts "eco detailed route (attempt $attempt) took [expr {[clock seconds] - $start}] s"
  if {$failed} {
    flush stdout
    set log_handle [open [file readlink /proc/self/fd/1]]
    set pins [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} [read $log_handle]]
    close $log_handle
    if {![llength $pins]} {
      error $message
    }
    global_route -start_incremental
    foreach {match inst_name pin_name} $pins {
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
      puts "eco: $inst_name/$pin_name has no access point, [$net getName] is routed again"
      release_net $net
    }
    global_route -end_incremental {*}$eco_route_options
    puts $report "attempt $attempt: DRT-1231 on [expr {[llength $pins] / 3}] pins, their nets are routed again"
    close $report
    save_stage $eco_output
    error "eco: attempt $attempt stopped on DRT-1231"
  }
  puts $report "attempt $attempt: [router_violations] router violations after detailed route"
  close $report
  check_antennas -report_file $eco_reports/eco_antennas.rpt
  global_connect
  check_supplies $block
  save_stage $eco_output
  if {[router_violations] > 0 && $attempt < 3} {
    error "eco: attempt $attempt left [router_violations] router violations"
  }
  return
}

# AFTER
if {$eco_step eq "after"} {
  extract_parasitics -ext_model_file $eco_rules
  write_spef $eco_spef
  time_extracted $eco_spef
  set after [eco_figures]
  set report [open $eco_reports/eco.rpt a]
  puts $report ""
  write_figures $report "after the ECO" $after
  puts $report [expr {[is_clean $after] ? "clean" : "violations left"}]
  close $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $eco_reports/eco_paths.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $eco_reports/eco_paths.rpt
  report_check_types -max_slew -max_capacitance -violators > $eco_reports/eco_electrical.rpt
  report_cell_shares $eco_reports/eco_cells.rpt
  return
}

# BEFORE
time_extracted $routed_spef
set before [eco_figures]
set report [open $eco_reports/eco.rpt w]
write_figures $report "before ([file tail $eco_input])" $before
write_figures stdout "eco: before" $before
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $eco_reports/eco_before_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $eco_reports/eco_before_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $eco_reports/eco_before_electrical.rpt

# A clean database is passed on as it is, byte for byte.
if {[is_clean $before]} {
  puts $report "\nclean: the ECO database is a copy of [file tail $eco_input]"
  close $report
  file copy -force $eco_input $eco_output
  # The copy keeps the routed database's date, which make would take for out of date.
  file mtime $eco_output [clock seconds]
  puts "eco: [file tail $eco_input] has no violation and is passed on unchanged"
  return
}

# ROUTER VIOLATIONS AND OPENS
# The signal nets that the router's markers name are routed again, and so are nets without
# wires. The markers are written out in the router's own format and read back, since their
# sources can't be listed from Tcl.
set marked [lmap net [open_nets] {$net getName}]
set category [$block findMarkerCategory DRC]
if {$category ne "NULL" && [$category getMarkerCount] > 0} {
  $category writeTR $eco_reports/eco_drc_before.rpt
  set handle [open $eco_reports/eco_drc_before.rpt]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend marked $name
    }
  }
  close $handle
}
set marked [lsort -unique $marked]

# SNAPSHOT
# Cells and net connections as routed, to find what the repair changes.
proc cell_key {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

remove_fillers
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_key $inst]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set connections [$net getName] [net_key $net]
  }
}

# REPAIR
# Repair times every net that it leaves alone on its extracted wires, and the nets that it
# changes without wires (EST-0027), which the margins cover. The ECO's result is extracted and
# timed again below.
global_route -start_incremental
set ladder {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
dict for {name master} [slow_clock_drivers] {
  if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size threshold]} continue
  set next [lindex $ladder [expr {[lsearch $ladder $size] + 1}]]
  if {[lsearch $ladder $size] < 0 || $next eq ""} continue
  puts "eco: clock buffer $name $master to $next$threshold for its sinks' slew"
  replace_cell [get_cells $name] $next$threshold
}
set start [clock seconds]
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
puts "eco repair took [expr {[clock seconds] - $start}] s"

if {[info exists eco_hold_at_load] && $eco_hold_at_load} {
  proc single_load {inst} {
    set output [$inst findITerm Y]
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    return [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
  }
  proc is_new_hold {inst} {
    global cells
    return [expr {[string match hold* [$inst getName]] && ![dict exists $cells [$inst getName]]}]
  }
  # A chain of hold buffers goes beside the first cell after it.
  set moved 0
  foreach inst [$block getInsts] {
    if {![is_new_hold $inst]} continue
    set load [single_load $inst]
    for {set step 0} {$load ne "NULL" && [is_new_hold $load] && $step < 50} {incr step} {
      set load [single_load $load]
    }
    if {$load eq "NULL" || [is_new_hold $load]} continue
    $inst setLocation {*}[$load getLocation]
    incr moved
  }
  puts "eco: $moved hold buffers moved beside their loads"
}

# LEGALIZATION
# Only new and resized cells may move: every other placed cell is locked around legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] &&
      [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $eco_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# A net keeps its wires only if its pins and their cells are as routed. The incremental router
# takes up nets whose connections changed, so each marked net has its driver reconnected.
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_key $inst]} {
    dict set changed_cells $name 1
  }
}
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_key $net]} {
    lappend reroute $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      lappend reroute $net
      break
    }
  }
}
foreach name $marked {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL" && $net ni $reroute} {
    lappend reroute $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}
foreach net $reroute {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $changed_cells] cells added or changed, [llength $reroute] nets rerouted,\
  [llength $marked] of them for router violations or opens"
global_route -end_incremental {*}$eco_route_options -congestion_report_file $eco_reports/eco_congestion.rpt
if {[info exists eco_route_sessions] && $eco_route_sessions} {
  puts $report "\n[dict size $changed_cells] cells added or changed, [llength $reroute] nets rerouted,\
    [llength $marked] of them for router violations or opens"
  close $report
  save_stage $eco_output
  return
}

# DETAILED ROUTE
# The router can stop with DRT-1231 on a pin without an access point, on a net that the ECO did
# not touch. Such a net is released too and the route is run again, up to three times.
proc route_detailed {drc_report} {
  global eco_route_iterations eco_route_options
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1 \
                   -droute_end_iter $eco_route_iterations} message]} {
      return
    }
    # The error names only its code, and the pin stands in the log line before it, which this
    # stage writes to its standard output.
    flush stdout
    set log_handle [open [file readlink /proc/self/fd/1]]
    set pins [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} [read $log_handle]]
    close $log_handle
    if {$attempt == 3 || ![llength $pins]} {
      error $message
    }
    global_route -start_incremental
    foreach {match inst_name pin_name} $pins {
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
      puts "eco: $inst_name/$pin_name has no access point, [$net getName] is routed again"
      release_net $net
    }
    global_route -end_incremental {*}$eco_route_options
  }
}

set thread_count [ord::thread_count]
set_thread_count 8
set start [clock seconds]
route_detailed $eco_reports/eco_drc.rpt

# LEFT VIOLATIONS
# Violations that the router keeps through its last passes (a spacing or a short stuck at one
# spot for 60 passes in bank-12) are not resolved by more passes. The nets that its markers
# name lose their wires and get new guides, and the route runs again, twice at most.
for {set round 1} {$round <= 2 && [router_violations] > 0} {incr round} {
  set drc_file $eco_reports/eco_drc_left$round.rpt
  [$block findMarkerCategory DRC] writeTR $drc_file
  set handle [open $drc_file]
  set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {set name}]]
  close $handle
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  puts "eco: [router_violations] router violations left, [llength $nets] nets routed again (round $round)"
  puts $report "[router_violations] router violations left after detailed route, [llength $nets] nets routed again"
  if {![llength $nets]} break
  global_route -start_incremental
  foreach net $nets {
    release_net $net
  }
  global_route -end_incremental {*}$eco_route_options
  route_detailed $eco_reports/eco_drc.rpt
}
puts "eco detailed route took [expr {[clock seconds] - $start}] s"
set_thread_count $thread_count
check_antennas -report_file $eco_reports/eco_antennas.rpt

# RESULT
global_connect
check_supplies $block
puts $report "\n[dict size $changed_cells] cells added or changed, [llength $reroute] nets rerouted,\
  [llength $marked] of them for router violations or opens"
close $report

save_stage $eco_output
