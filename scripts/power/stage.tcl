# DATABASE CHOICE
# DB names a database outright. Otherwise the level's final database is taken, or failing that
# the latest stage that exists.
set stage_order {final routed grt cts placed}

proc level_database {level} {
  if {[info exists ::env(DB)] && $::env(DB) ne ""} {
    if {![file exists $::env(DB)]} {
      error "$::env(DB) does not exist"
    }
    return $::env(DB)
  }
  foreach stage $::stage_order {
    set path build/$level/$stage.odb
    if {[file exists $path]} {
      return $path
    }
  }
  error "no database of $level under build/$level (looked for [join $::stage_order {, }])"
}

proc stage_name {database} {
  return [file rootname [file tail $database]]
}

# RESULT FILE
# The last line is the verdict, which the make target reads.
proc write_result {file lines passed} {
  file mkdir [file dirname $file]
  lappend lines [expr {$passed ? "PASS" : "FAIL"}]
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}
