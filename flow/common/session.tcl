# LIBRARIES
# LIBRARY_LIST names a file with one line per corner: the corner's name, then its Liberty files.
proc read_corners {{only {}}} {
  set handle [open $::env(LIBRARY_LIST)]
  set corners {}
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] < 2} {
      continue
    }
    set corner [lindex $line 0]
    if {$only eq "" || $corner in $only} {
      dict set corners $corner [lrange $line 1 end]
    }
  }
  close $handle
  if {![dict size $corners]} {
    error "no corner [join $only] in $::env(LIBRARY_LIST)"
  }

  define_corners {*}[dict keys $corners]
  dict for {corner files} $corners {
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
  if {[file exists $::env(PLATFORM_DIR)/liberty_suppressions.tcl]} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  }
}

# STAGE SESSION
proc open_stage {db sdc_files {only {}}} {
  read_corners $only
  read_db $db
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
  }
}

proc save_stage {db} {
  file mkdir [file dirname $db]
  write_db $db.tmp
  file rename -force $db.tmp $db
}
