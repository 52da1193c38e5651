# FLOP SWAP
# Replace every DFFHQNx<d> by SDFHx<d> of the same flavour. The two masters differ in their pin
# lists, so each flop is rebuilt under its own name rather than swapped. SE goes to scan_enable,
# and SI is left open for stitching. Returns the scan flops.
proc scan_swap_flops {block scan_enable} {
  set db [ord::get_db]
  set top [$block getTopModule]
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan flop SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }

    set name [$inst getName]
    set module [$inst getModule]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    if {$module ne "NULL" && $module ne $top} {
      $module addInst $flop
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    lappend flops $flop
  }
  return $flops
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFHx\d_ASAP7_75t_} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# CHAIN ORDER
# Split the flops by x into one stripe per chain, with equal counts. Each chain runs north up the
# west half of its stripe and back south down the east half, in bands of eight rows, so that it
# starts and ends near the south edge where the scan ports are.
proc scan_order {flops chains} {
  set band 2.16
  set dbu [[ord::get_db_block] getDefUnits]
  set located {}
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend located [list $x $y $flop]
  }
  set located [lsort -real -index 0 $located]

  set count [llength $located]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set stripe [lrange $located $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set up [scan_serpentine [lrange $stripe 0 [expr {$middle - 1}]] $band 0]
    set down [scan_serpentine [lrange $stripe $middle end] $band 1]
    lappend order [concat $up $down]
  }
  return $order
}

proc scan_serpentine {located band downward} {
  set keyed {}
  foreach entry $located {
    lassign $entry x y flop
    set row [expr {int(floor($y / $band))}]
    set across [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $across $flop]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 {*}[expr {$downward ? "-decreasing" : ""}] $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# STITCHING
# SDFH has only QN, so each flop's SI takes the previous flop's QN and every stage inverts.
# A buffer of the given master drives each scan output.
proc scan_stitch {block order buffer_master} {
  set db [ord::get_db]
  set buffer [$db findMaster $buffer_master]
  set chain 0
  foreach flops $order {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port"
    }

    set previous [$scan_in getNet]
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [scan_output_net $block $flop]
    }

    set out_net [$scan_out getNet]
    scan_release_net $block $out_net
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
    incr chain
  }
  return $chain
}

proc scan_output_net {block flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# Disconnect the drivers of a net (the tie or buffer that held a scan output low), and remove
# every cell that is left driving nothing.
proc scan_release_net {block net} {
  set loose {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend loose [$pin getInst]
      $pin disconnect
    }
  }
  while {[llength $loose]} {
    set inst [lindex $loose 0]
    set loose [lrange $loose 1 end]
    if {[scan_drives_anything $inst]} {
      continue
    }
    set nets {}
    foreach pin [$inst getITerms] {
      set attached [$pin getNet]
      if {$attached eq "NULL" || [$attached getSigType] in {POWER GROUND}} {
        continue
      }
      lappend nets $attached
      if {[$pin isInputSignal]} {
        foreach source [$attached getITerms] {
          if {[$source isOutputSignal]} {
            lappend loose [$source getInst]
          }
        }
      }
    }
    odb::dbInst_destroy $inst
    foreach attached $nets {
      if {![llength [$attached getITerms]] && ![llength [$attached getBTerms]]} {
        odb::dbNet_destroy $attached
      }
    }
  }
}

proc scan_drives_anything {inst} {
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

# CHAIN DESCRIPTION
# One header line per chain, then its flops from scan_in to scan_out. A value shifted in reaches
# scan_out after 'length' clocks, inverted when the length is odd. Flop k (from 1) holds the
# scan_in bit inverted k-1 times.
proc scan_write_chains {file order} {
  set handle [open $file w]
  set chain 0
  foreach flops $order {
    puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $flops]"
    foreach flop $flops {
      puts $handle "  [$flop getName]"
    }
    incr chain
  }
  close $handle
}
