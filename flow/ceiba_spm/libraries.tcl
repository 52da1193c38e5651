set platform $::env(FLOW_HOME)/platforms/asap7
set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/spm_bank/views"}]

source $platform/liberty_suppressions.tcl

# CORNERS
# Slow is SS at 0.63 V and 100 C, fast is FF at 0.77 V and 25 C. The views are written with one
# corner loaded (TOP_CORNERS), since with both the fast model takes the slow clock-to-output.
set corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {R L} {
    foreach {corner tag} {slow SS fast FF} {
      if {$corner in $corners} {
        read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_${release}.lib*]
      }
    }
  }
}
foreach corner $corners {
  read_liberty -corner $corner $bank_views/spm_bank_$corner.lib
}

