# LIBRARIES
# LIBRARY_LIST names a file with one line per corner: the corner's name, then its Liberty files.
# The typical corner is read only when it is asked for by name: the stages time and repair at
# slow and fast, and only the hand-off views are also written at typical.
proc read_corners {{only {}}} {
  set handle [open $::env(LIBRARY_LIST)]
  set corners {}
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] < 2} {
      continue
    }
    set corner [lindex $line 0]
    if {($only eq "" && $corner ne "typical") || $corner in $only} {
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
    read_checked_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
  }
}

# CHECKS
# A constraint that names nothing only draws a warning from read_sdc, so it is made an error.
proc read_checked_sdc {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $text]
  if {$unmatched} {
    error "$sdc: $unmatched constraints name nothing"
  }
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {[string trim $text] ne ""} {
    error "check_setup found unclocked registers, unconstrained endpoints or loops"
  }
}

proc check_supplies {block} {
  set loose {}
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins unconnected, first [lindex $loose 0]"
  }
}

proc save_stage {db} {
  file mkdir [file dirname $db]
  write_db $db.tmp
  file rename -force $db.tmp $db
}
