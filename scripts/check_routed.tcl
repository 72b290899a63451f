# Routed-design targets of prach_engine that the sign-off command does not judge
#
# Run as: openroad -no_init -exit scripts/check_routed.tcl, with FINAL_ODB
# (default build/flow/6_final.odb), SPEF_SLOW naming the slow-corner SPEF that
# the sign-off run extracted, SDC_FUNC, and LIB_SLOW as the Makefile exports it.

set final_odb [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "build/flow/6_final.odb"}]
set slvt_limit_pct 32.0
set loop_slack_min_ps 100.0
# Registers of the hypothesis loop, as in the flow: every path into them
set loop_patterns {*hyp_table.g_entry*.u_entry.*_reg *hyp_table.det_*_reg *hyp_table.use_*_reg
  *hyp_table.took*_reg *hyp_table.first_free_q*_reg *hyp_table.second_free_q*_reg
  *hyp_table.allocated_q_reg *hyp_table.store_*_reg}
set failures 0

proc verdict {ok item detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc finish {} {
  global failures
  puts [expr {$failures ? "check_routed: FAIL ($failures)" : "check_routed: PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

foreach {name path} [list database $final_odb parasitics [expr {[info exists ::env(SPEF_SLOW)] ? $::env(SPEF_SLOW) : ""}] \
    constraints [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : ""}]] {
  if {$path eq "" || ![file exists $path]} {
    verdict 0 $name "missing: '$path'"
    finish
  }
}
if {![info exists ::env(LIB_SLOW)] || [llength $::env(LIB_SLOW)] == 0} {
  verdict 0 libraries "LIB_SLOW is not set"
  finish
}

foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_db $final_odb
set block [ord::get_db_block]

# Vt mix
#
# Cells are the standard cells with logic: macros, taps, fillers and decaps
# are left out.
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || [string match *WELLTAP* $type] || [string match *SPACER* $type] \
      || [string match ENDCAP* $type] || [string match DECAP* [$master getName]]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$total == 0} {
  verdict 0 "SLVT share" "no standard cells found"
  finish
}
set share [expr {100.0 * $slvt / $total}]
verdict [expr {$share <= $slvt_limit_pct}] "SLVT share" \
  [format "%.1f%% (%d of %d cells), limit %.0f%%" $share $slvt $total $slvt_limit_pct]

# Hypothesis loop at SS on the extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(SPEF_SLOW)
set_propagated_clock [all_clocks]
set registers [get_cells -quiet $loop_patterns]
if {[llength $registers] == 0} {
  verdict 0 "loop slack" "no flops match $loop_patterns"
  finish
}
set paths [find_timing_paths -to $registers -path_delay max]
if {[llength $paths] == 0} {
  verdict 0 "loop slack" "no timed path into the [llength $registers] loop registers"
  finish
}
set path [lindex $paths 0]
set slack [get_property $path slack]
verdict [expr {$slack >= $loop_slack_min_ps}] "loop slack" \
  [format "%+.1f ps at SS (%s to %s), at least %+.0f ps" $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $loop_slack_min_ps]
finish
