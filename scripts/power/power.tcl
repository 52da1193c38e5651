source [file join [file dirname [info script]] session.tcl]

set level $::env(LEVEL)
set database [level_database $level]
read_slow_libraries $level
read_db $database
set parasitics [load_parasitics $database]

# No clock is defined. OpenSTA gives every pin of a clock network its clock's activity, which
# would overwrite the dumped activity of the gated clocks.

# POWER PER WINDOW AND COPY
set reports {}
foreach {label file} $::env(JOBS) {
  set pins [apply_activity $file]
  set report [file rootname $::env(RESULT)]_$label.json
  report_power -format json -digits 6 > $report
  lappend reports "\"$label\": {\"pins\": $pins, \"report\": \"$report\"}"
}

set handle [open $::env(RESULT) w]
puts $handle "{\"level\": \"$level\", \"database\": \"$database\", \"stage\": \"[stage_name $database]\","
puts $handle " \"parasitics\": \"$parasitics\", \"jobs\": {[join $reports {, }]}}"
close $handle
