# Functional ECO of prach_engine on the base design's final routed database
source [file dirname [info script]]/lib.tcl
source [file dirname [info script]]/clock_lib.tcl
source [file dirname [info script]]/eco_lib.tcl
source [file dirname [info script]]/route_lib.tcl

set base_odb $::env(ECO_BASE_ODB)
set eco_limit $::env(ECO_LIMIT)

# ECO netlist
set netlist_odb $build_dir/7_eco_netlist.odb
exec env ECO_NETLIST_ODB=$netlist_odb openroad -no_init -exit \
  [file dirname [info script]]/eco_netlist.tcl >@ stdout 2>@ stderr
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $netlist_odb
set eco_block [[$eco_db getChip] getBlock]

# Base database
set ::clock_tree_built 1
read_timing_libraries {slow fast}
read_db $base_odb
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$clock_top_layer
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer 0.25

# Cone ends that differ
#
# An end pin keeps its cone when its net has the same structure in both
# netlists or is proved equal to the ECO net. Random words only screen the
# pairs, since a pair that differs on one word is known to differ. Every pin
# that the new registers reach changes.
read_cell_functions [lsearch -all -inline -regexp $::env(LIB_SLOW) {_(AO|OA|SIMPLE|INVBUF)_RVT_SS_}]
array set base_cache {}
array set eco_cache {}
array set base_sim {}
array set eco_sim {}
set base_numbers [dict create]
set base_values [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict lappend base_numbers [net_number $net base_cache] $net
  set value [net_value $net base_sim]
  if {[value_is_telling $value]} {
    dict lappend base_values $value $net
  }
}
set base_ends [dict create]
foreach item [cone_ends $block] {
  lassign $item name term
  dict lappend base_ends [end_base_name $name] $term
}

set changed {}
set new_registers {}
foreach item [cone_ends $eco_block] {
  lassign $item name eco_term
  if {![dict exists $base_ends $name]} {
    if {[string match "port *" $name]} {
      utl::error FLW 70 "ECO adds the output $name"
    }
    lappend new_registers [$eco_term getInst]
  }
}
set new_register_ids [dict create]
foreach inst $new_registers {
  dict set new_register_ids [$inst getId] 1
}
array set reaches_new {}
set structural 0
set candidates {}
foreach item [cone_ends $eco_block] {
  lassign $item name eco_term
  if {![dict exists $base_ends $name]} {
    continue
  }
  set eco_net [$eco_term getNet]
  set reaches [reaches_registers $eco_net $new_register_ids reaches_new]
  foreach term [dict get $base_ends $name] {
    set net [$term getNet]
    if {$reaches || [net_value $net base_sim] ne [net_value $eco_net eco_sim]} {
      lappend changed [list $name $term $eco_net]
    } elseif {[net_number $net base_cache] == [net_number $eco_net eco_cache]} {
      incr structural
    } else {
      lappend candidates [list $name $term $eco_net]
    }
  }
}
set results [prove_pairs [lmap item $candidates {list [[lindex $item 1] getNet] [lindex $item 2] 0}]]
foreach item $candidates proved $results {
  if {!$proved} {
    lappend changed $item
  }
}
puts "ECO: cone ends $structural alike by structure, [expr {[llength $candidates] - [llength [lsearch -all $results 0]]}] of [llength $candidates] proved equal"
set new_registers [lsort -unique $new_registers]
set removed_registers {}
foreach inst [$block getInsts] {
  if {[is_register_master [$inst getMaster]] && ![string match *_clone_* [$inst getName]]
      && [$eco_block findInst [$inst getName]] eq "NULL"} {
    lappend removed_registers [$inst getName]
  }
}
puts "ECO: [llength $changed] cone ends differ, [llength $new_registers] new registers, [llength $removed_registers] registers gone"
foreach item $changed {
  puts "  changed [lindex $item 0]"
}
if {[llength $removed_registers] > 0} {
  utl::error FLW 71 "registers missing from the ECO netlist, such as [lindex $removed_registers 0]"
}

# Loop slack before the ECO, on the base flow's global-route estimate
global_route -start_incremental
estimate_parasitics -global_routing
report_loop_slack 7_eco_base

# Names of the gates on the worst loop paths under the goal, clock tree aside
proc loop_path_cells {goal count {per_endpoint 1}} {
  set names {}
  foreach path_end [find_timing_paths -to [hyp_loop_registers] -path_delay max -group_path_count $count \
      -endpoint_path_count $per_endpoint -slack_max $goal] {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set output [output_of $inst]
      if {[is_combinational $inst] && $output ne "" && [$output getNet] ne "NULL"
          && [[$output getNet] getSigType] ne "CLOCK"} {
        lappend names [$inst getName]
      }
    }
  }
  return [lsort -unique $names]
}

# The gates on the block's own loop paths under the goal may be resized in
# the repair below. On run R5's global route the loop had one such path
# (took[12] to det_weaker[12], +95.4 ps), through a BUFx2 with 18 loads.
set loop_goal_ps 110.0
set base_loop_cells [loop_path_cells $loop_goal_ps 100]

# New registers
#
# Each is the scan twin of its synthesis flop. Its clock comes later from a
# leaf net of the registers that share its clock in the ECO netlist.
set added {}
set clock_leaves [dict create]
set copied [dict create]
set inverted [dict create]
set modified [dict create]
set eco_index 0

proc new_net {} {
  global block eco_index
  return [odb::dbNet_create $block eco_net_[incr eco_index]]
}

foreach eco_inst $new_registers {
  set master_name [[$eco_inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  } else {
    utl::error FLW 72 "new register [$eco_inst getName] is a $master_name, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [$eco_inst getName]]
  lappend added $inst
  set eco_clock [[$eco_inst findITerm CLK] getNet]
  set leaves {}
  foreach sibling [$eco_clock getITerms] {
    set base_sibling [$block findInst [[$sibling getInst] getName]]
    if {[[$sibling getMTerm] getName] eq "CLK" && $base_sibling ne "NULL"
        && [[$base_sibling findITerm CLK] getNet] ne "NULL"} {
      lappend leaves [[$base_sibling findITerm CLK] getNet]
    }
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 73 "no register shares the clock of [$eco_inst getName]"
  }
  dict set clock_leaves [$inst getId] [lsort -unique $leaves]
  set output [$inst findITerm QN]
  set net [new_net]
  $output connect $net
  dict set copied [[[$eco_inst findITerm QN] getNet] getId] $net
}

# Cones
#
# A net of the ECO netlist that the base block has, by structure or by value,
# maps to that block's net, taken before any repair buffer; one with the
# opposite value gets an inverter. Every other net, and every net that a new
# register reaches, is copied with its driver, and so on back to mapped nets.
proc ranked_nets {nets} {
  set ranked {}
  foreach net $nets {
    if {[dict exists $::modified [$net getId]]} {
      continue
    }
    set driver [driver_inst $net]
    if {$driver eq ""} {
      set rank 2
    } elseif {![is_transparent_master [$driver getMaster]]} {
      set rank 0
    } elseif {[llength [[[lindex [inputs_of $driver] 0] getNet] getBTerms]] > 0} {
      set rank 1
    } else {
      set rank 3
    }
    lappend ranked [list $rank $net]
  }
  return [lmap item [lsort -integer -index 0 $ranked] {lindex $item 1}]
}

proc base_net_for {nets} {
  return [lindex [ranked_nets $nets] 0]
}

# The best of a few nets of equal value that is proved to match the ECO net
proc proved_net_for {eco_net nets opposite} {
  set nets [lrange [ranked_nets $nets] 0 3]
  foreach net $nets proved [prove_pairs [lmap net $nets {list $net $eco_net $opposite}]] {
    if {$proved} {
      return $net
    }
  }
  return ""
}

proc add_cell {master_name} {
  global added block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] eco_cell_[llength $added]]
  lappend added $inst
  return $inst
}

proc copy_net {eco_net} {
  global base_numbers base_values copied inverted modified
  if {[dict exists $copied [$eco_net getId]]} {
    set net [dict get $copied [$eco_net getId]]
    if {![dict exists $modified [$net getId]]} {
      return $net
    }
  }
  set number [net_number $eco_net eco_cache]
  set value [net_value $eco_net eco_sim]
  set net ""
  set source ""
  if {[reaches_registers $eco_net $::new_register_ids reaches_new]} {
  } elseif {[dict exists $base_numbers $number]} {
    set net [base_net_for [dict get $base_numbers $number]]
  }
  if {$net eq "" && [dict exists $base_values $value] && ![reaches_registers $eco_net $::new_register_ids reaches_new]} {
    set net [proved_net_for $eco_net [dict get $base_values $value] 0]
  }
  if {$net eq "" && [dict exists $base_values [complement $value]] && ![reaches_registers $eco_net $::new_register_ids reaches_new]} {
    set source [proved_net_for $eco_net [dict get $base_values [complement $value]] 1]
  }
  if {$net ne ""} {
  } elseif {$source ne ""} {
    if {![dict exists $inverted [$source getId]] || [dict exists $modified [[dict get $inverted [$source getId]] getId]]} {
      set inst [add_cell INVx1_ASAP7_75t_R]
      [$inst findITerm A] connect $source
      set net [new_net]
      [$inst findITerm Y] connect $net
      dict set inverted [$source getId] $net
    }
    set net [dict get $inverted [$source getId]]
  } else {
    set driver [driver_inst $eco_net]
    if {$driver eq "" || [is_register_master [$driver getMaster]] || [[$driver getMaster] isBlock]} {
      utl::error FLW 74 "ECO net [$eco_net getName] has no counterpart and no gate to copy"
    }
    if {[is_transparent_master [$driver getMaster]]} {
      set net [copy_net [[lindex [inputs_of $driver] 0] getNet]]
      dict set copied [$eco_net getId] $net
      return $net
    }
    set inst [add_cell [[$driver getMaster] getName]]
    set net [new_net]
    [$inst findITerm [[[output_of $driver] getMTerm] getName]] connect $net
    dict set copied [$eco_net getId] $net
    foreach input [inputs_of $driver] {
      [$inst findITerm [[$input getMTerm] getName]] connect [copy_net [$input getNet]]
    }
  }
  dict set copied [$eco_net getId] $net
  return $net
}

set touched {}
foreach eco_inst $new_registers {
  set inst [$block findInst [$eco_inst getName]]
  foreach input [inputs_of $eco_inst] {
    set pin [[$input getMTerm] getName]
    if {$pin ne "CLK"} {
      [$inst findITerm $pin] connect [copy_net [$input getNet]]
    }
  }
}
# Changed cones
#
# From each changed pin, the two netlists are followed back together through
# gates of the same family that drive nothing else, and the ECO's logic is
# wired in only where they part. The gates that pick up a changed signal then
# stay in place, and the copy holds only the new logic.
proc behind_buffers {net} {
  while 1 {
    set driver [driver_inst $net]
    if {$driver eq "" || ![is_transparent_master [$driver getMaster]]} {
      return $net
    }
    set net [[lindex [inputs_of $driver] 0] getNet]
  }
}

proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_transparent_master [$inst getMaster]]} {
      set loads [concat $loads [load_pins [[output_of $inst] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  return [concat $loads [$net getBTerms]]
}

proc align {term eco_net} {
  global old_nets
  set net [$term getNet]
  if {[net_value $net base_sim] eq [net_value $eco_net eco_sim]
      && ![reaches_registers $eco_net $::new_register_ids reaches_new]
      && ([net_number $net base_cache] == [net_number $eco_net eco_cache]
          || [lindex [prove_pairs [list [list $net $eco_net 0]]] 0])} {
    return
  }
  set base_net [behind_buffers $net]
  set eco_source [behind_buffers $eco_net]
  set driver [driver_inst $base_net]
  set eco_driver [driver_inst $eco_source]
  if {$driver ne "" && $eco_driver ne ""
      && ![is_register_master [$driver getMaster]] && ![[$driver getMaster] isBlock]
      && ![is_register_master [$eco_driver getMaster]] && ![[$eco_driver getMaster] isBlock]
      && [cell_family [$driver getMaster]] eq [cell_family [$eco_driver getMaster]]
      && [load_pins $base_net] eq [list $term]} {
    for {set step $net} {1} {set step [[lindex [inputs_of [driver_inst $step]] 0] getNet]} {
      dict set ::modified [$step getId] 1
      if {$step eq $base_net} {
        break
      }
    }
    foreach eco_input [inputs_of $eco_driver] {
      align [$driver findITerm [[$eco_input getMTerm] getName]] [$eco_input getNet]
    }
    return
  }
  lappend old_nets $net
  set new [copy_net $eco_net]
  $term disconnect
  $term connect $new
  lappend ::touched $new
}

# Each changed pin first looks for one net of the block whose loads can take
# a copy of one ECO net, which mends every pin that the change reaches at
# once. What remains is followed back and copied.
set eco_end_nets [dict create]
foreach item [cone_ends $eco_block] {
  lassign $item name eco_term
  dict set eco_end_nets $name [$eco_term getNet]
}
set old_nets {}
set mended [dict create]
set rectified 0

# A copy made for one pin gives the next pins new nets to rectify at, so the
# two steps take turns pin by pin rather than in separate passes.
proc rectify {term eco_net} {
  global eco_end_nets modified old_nets touched mended rectified base_sim
  foreach found [find_rectification $term $eco_net $eco_end_nets] {
    lassign $found nets eco_candidate opposite cone fixed
    set pairs [lmap pin $fixed {list [[lindex $pin 1] getNet] [dict get $eco_end_nets [lindex $pin 0]] 0}]
    if {![prove_substitution $nets $eco_candidate $opposite $pairs]} {
      continue
    }

    # The copy must not take nets that the change feeds, or it closes a loop.
    foreach id [dict keys $cone] {
      dict set modified $id 1
    }
    set new [copy_net $eco_candidate]
    if {$opposite} {
      set inverter [add_cell INVx1_ASAP7_75t_R]
      [$inverter findITerm A] connect $new
      set new [new_net]
      [$inverter findITerm Y] connect $new
    }
    set forced [dict create]
    set targets [dict create]
    foreach item $nets {
      lassign $item net kind side
      set target $new
      if {$kind ne "same"} {
        set gate [add_cell [dict get {or OR2x2_ASAP7_75t_R and AND2x2_ASAP7_75t_R} $kind]]
        [$gate findITerm A] connect $new
        [$gate findITerm B] connect $side
        set target [new_net]
        [$gate findITerm Y] connect $target
        lappend touched $target
      }
      dict set targets [$net getId] $target
      dict set forced [$net getId] [joined_value $kind $side [net_value $new base_sim]]
    }
    array unset memo
    set values {}
    foreach id [dict keys $cone] {
      if {![dict exists $forced $id]} {
        lappend values $id [forced_value [dict get $cone $id] $cone $forced memo]
      }
    }
    foreach item $nets {
      set net [lindex $item 0]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect [dict get $targets [$net getId]]
        }
      }
      dict set modified [$net getId] 1
      lappend old_nets $net
    }
    foreach {id value} $values {
      set base_sim($id) $value
    }
    lappend touched $new
    foreach pin $fixed {
      dict set mended [lindex $pin 1] 1
    }
    incr rectified
    return "rectified at [join [lmap item $nets {[lindex $item 0] getName}] ", "], [llength $fixed] pins"
  }
  return ""
}

foreach item $changed {
  lassign $item name term eco_net
  if {[string match "port *" $name]} {
    utl::error FLW 75 "ECO changes the output $name, which this script does not rewire"
  }
  if {[dict exists $mended $term]} {
    continue
  }
  set before [llength $added]
  set how [rectify $term $eco_net]
  if {$how eq ""} {
    align $term $eco_net
    set how copied
  }
  if {[info exists ::env(ECO_VERBOSE)]} {
    puts "  $name: [expr {[llength $added] - $before}] cells, $how"
  }
}
puts "ECO: $rectified nets rectified"

# Every changed pin must now be proved equal to its ECO net.
set results [prove_batch [lmap item $changed {list [[lindex $item 1] getNet] [lindex $item 2] 0}]]
set unproved [lsearch -all $results 0]
if {[llength $unproved] > 0} {
  utl::error FLW 82 "[llength $unproved] changed pins are not proved equal after the edit, such as [lindex $changed [lindex $unproved 0] 0]"
}
puts "ECO: all [llength $changed] changed pins proved equal after the edit"

# Dead logic
#
# Gates that drove only the old cones go, back to registers, macros, ports
# and gates that still have other loads.
set removed 0
proc sweep {name} {
  global block removed
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  set driver [driver_inst $net]
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isBlock] || [is_register_master $master]} {
      return
    }
    foreach iterm [inputs_of $driver] {
      if {[$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}
set old_names [lsort -unique [lmap net $old_nets {$net getName}]]
set touched_names [lsort -unique [lmap net $touched {$net getName}]]
foreach name $old_names {
  sweep $name
}
set touched {}
foreach name [concat $old_names $touched_names] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}
puts "ECO cells: [llength $added] added, $removed removed"
if {[llength $added] > $eco_limit} {
  utl::warn FLW 76 "[llength $added] cells added, over the limit of $eco_limit"
}

# Placement
#
# Fillers go, each new cell starts at the centre of the placed cells that it
# connects to, and only new cells may move while the rest are locked.
remove_fillers
set unplaced $added
for {set pass 0} {$pass < 8 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced] && [$net getITermCount] < 40} {
          lassign [inst_centre $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  utl::error FLW 77 "[llength $unplaced] new cells connect to no placed cell"
}

# A cell placed in an early pass saw only the block cells, so a chain of new
# cells trails towards one end. A few rounds at the centre of every
# connected pin, new cells included, pull the chains together.
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] >= 40} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [inst_centre [$other getInst]] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
  }
}

# Only the new cells move, with every other cell locked.
proc place_new_cells {{others {}}} {
  global block added
  set new_ids [dict create]
  foreach inst [concat $added $others] {
    dict set new_ids [$inst getId] 1
  }
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $new_ids [$inst getId]]} {
      dict set statuses [$inst getId] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {id status} $statuses {
    [odb::dbInst_getInst $block $id] setPlacementStatus $status
  }
}

place_new_cells
check_placement -verbose

# Clock and scan enable
#
# Each new register joins the nearest of its leaf nets, by the place of the
# gate or buffer that drives it, so the tree gets no new gate or buffer. A
# leaf takes at most two registers over a clone's count before a farther one
# is used, to keep the gates' clock slew.
dict for {id leaves} $clock_leaves {
  set inst [odb::dbInst_getInst $block $id]
  set here [inst_centre $inst]
  set best ""
  foreach leaf $leaves {
    set over [expr {max(0, [$leaf getITermCount] - 1 - $clock_gate_fanout - 1)}]
    set detour [expr {[distance $here [inst_centre [driver_inst $leaf]]] + $over * 1e9}]
    if {$best eq "" || $detour < $best_detour} {
      set best $leaf
      set best_detour $detour
    }
  }
  [$inst findITerm CLK] connect $best
  lappend touched $best
  puts "ECO register [$inst getName] on clock net [$best getName]"
}

# The scan enable comes from the nearest scan flop's leaf of the enable tree.
set scan_flops [lmap inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $clock_leaves [$inst getId]]} {
    list [inst_centre $inst] [[$inst findITerm SE] getNet]
  } else {
    continue
  }
}]
foreach id [dict keys $clock_leaves] {
  set inst [odb::dbInst_getInst $block $id]
  set here [inst_centre $inst]
  set best ""
  foreach item $scan_flops {
    lassign $item place net
    set detour [distance $here $place]
    if {$best eq "" || $detour < $best_detour} {
      set best $net
      set best_detour $detour
    }
  }
  [$inst findITerm SE] connect $best
  lappend touched $best
}

# Scan
set registers [lmap inst $added {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set inst
  } else {
    continue
  }
}]
set scan_nets [join_scan_chains $block $registers]
lappend touched {*}$scan_nets

# Global route of the touched nets
#
# Only the nets whose pins changed lose their wires and are routed again.
proc touched_nets {{others {}}} {
  global added touched
  foreach inst [concat $added $others] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [$iterm getNet]
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }

    # The router marks a net for the incremental route only when its pins
    # change inside the window. Nets that the repair split before the window
    # kept stale guides (EST-0026 on their new pins), so one pin of each
    # touched net is connected again here.
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

touched_nets
global_connect

# The touched nets cross the crowded hypothesis region, where an incremental
# route cannot move the nets around them and stopped with GRT-0116, so its
# overflow is reported and left to the detailed route. It also stopped once
# with GRT-0183 (heap underflow in the 3D maze) on a scan net that a new
# register had split, and a full global route then plans every net again.
set report $report_dir/7_eco_congestion.rpt
if {[catch {global_route -end_incremental -allow_congestion -congestion_report_file $report} message]} {
  utl::warn FLW 83 "incremental global route failed ($message), routing every net again"
  global_route -allow_congestion -congestion_report_file $report
}
estimate_parasitics -global_routing
report_loop_slack 7_eco_placed
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/7_eco_edit.odb

# Repair of the touched region
#
# The ECO's own cells may be resized and the nets that reach them buffered.
# The block's gates that drive a new cell are free too: the new loads slow
# them (an INVx1 behind allocated_q took 325 ps), and sizing is the only cure
# that does not add a cell. A resized one counts against the limit all the
# same, so the other neighbours stay held unless they sit on a loop path.
set new_ids [dict create]
foreach inst $added {
  dict set new_ids [$inst getId] 1
}
set neighbours [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}
        || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [driver_inst $net]
    if {$driver ne "" && ![dict exists $new_ids [$driver getId]] && [is_combinational $driver]
        && ![$driver isDoNotTouch]} {
      dict set neighbours [$driver getId] [[$driver getMaster] getName]
    }
  }
}

# So may the block's gates on the worst loop paths through the new logic, the
# gates after a rectified net in particular, which keep their old sizes. Any
# resize that the paths turn out not to need is taken back after the repair.
foreach name [concat $base_loop_cells [loop_path_cells $loop_goal_ps 200]] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![dict exists $new_ids [$inst getId]] && ![$inst isDoNotTouch]} {
    dict set neighbours [$inst getId] [[$inst getMaster] getName]
  }
}
puts "ECO: [dict size $neighbours] block gates drive new cells or sit on the block's loop paths under\
  $loop_goal_ps ps, and may be resized"
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_ids [$inst getId]] && ![dict exists $neighbours [$inst getId]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  set free 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_ids [[$iterm getInst] getId]]} {
      set free 1
      break
    }
  }
  if {!$free && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set known [lmap inst [$block getInsts] {$inst getId}]

# The repair runs on placement parasitics. On the global route's it stopped
# with EST-0104 (inconsistent parasitics state) once the route had been
# read from the database, and inside an incremental route with GRT-0183.
# Buffer removal, cloning and pin swaps would connect held nets, so only
# sizing and buffering are used. Sizing goes first, because a buffer costs a
# cell and a new cell's size does not.
set repair_moves {-skip_buffer_removal -skip_gate_cloning -skip_pin_swap}
estimate_parasitics -placement

# New cells on the loop paths take the SL flavour first. They cost nothing
# against the limit, while every block gate that the repair speeds up in
# their place counts (76 in run E6 and 82 in run E7). In run E10 the routed
# fix stage still found eight new cells in R on the worst loop paths, which
# lay outside the 400 worst paths under the goal that this step then took,
# so every loop path up to 90 ps over the goal is taken here, up to four an
# endpoint. The SLVT share stays far under its limit (3.3% in run E10).
proc faster_flavour {inst} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> stem]
      || [$::db findMaster ${stem}_ASAP7_75t_SL] eq "NULL"} {
    return 0
  }
  replace_cell [get_cells -of_objects [sta_pin [output_of $inst]]] [lindex [get_lib_cells */${stem}_ASAP7_75t_SL] 0]
  return 1
}
set fast_cells 0
foreach name [loop_path_cells [expr {$loop_goal_ps + 90.0}] 6000 4] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict exists $new_ids [$inst getId]]} {
    incr fast_cells [faster_flavour $inst]
  }
}
puts "ECO: $fast_cells new cells on loop paths under [expr {$loop_goal_ps + 90.0}] ps take the SL flavour"
estimate_parasitics -placement

# The new cells are sized first, with every block gate held, since their
# sizes are free and a block gate's is not. The Resizer otherwise takes the
# block gate where that gains more: 183 of them in run E10, 77 kept after
# the take-back below.
dict for {id master_name} $neighbours {
  [odb::dbInst_getInst $block $id] setDoNotTouch 1
}
reserve_loop_margin
repair_timing -setup -repair_tns 100 -sequence sizeup -skip_buffering {*}$repair_moves
dict for {id master_name} $neighbours {
  [odb::dbInst_getInst $block $id] setDoNotTouch 0
}
report_loop_slack 7_eco_new_sized
reserve_loop_margin
repair_timing -setup -repair_tns 100 -sequence sizeup -skip_buffering {*}$repair_moves
report_loop_slack 7_eco_sized
reserve_loop_margin
repair_timing -setup -repair_tns 100 -sequence sizeup,buffer {*}$repair_moves
report_loop_slack 7_eco_setup
reserve_loop_margin

# Resized block gates go back to their own masters where every path through
# them still keeps the loop's reserve, since each one counts against the
# limit. No margin is added on top: on the first pass of run R6 the loop read
# +120.9 ps on this placement estimate and +129.9 ps on the global route after
# it, and with 15 ps on top 62 of the 110 gates kept their repair sizes for
# that margin alone (424 cells against the limit of 400).
set revert_margin_ps 0.0

# replace_cell drops the estimate of the nets on the gate's pins, which
# makes the next check optimistic. Those nets alone are estimated again,
# before any timing query, which gives the same slack as estimating the
# whole block (about 9 s a time here).
proc swap_master {inst master_name} {
  replace_cell [get_cells -of_objects [sta_pin [output_of $inst]]] [lindex [get_lib_cells */$master_name] 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      est::estimate_parasitic_net [get_nets -of_objects [sta_pin $iterm]]
    }
  }
}

proc slack_through {inst} {
  set path [lindex [find_timing_paths -through [sta_pin [output_of $inst]] -path_delay max] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

set reverted [dict create]
dict for {id master_name} $neighbours {
  set inst [odb::dbInst_getInst $block $id]
  set master_now [[$inst getMaster] getName]
  if {$master_now eq $master_name} {
    continue
  }
  swap_master $inst $master_name
  if {[slack_through $inst] < $revert_margin_ps} {
    swap_master $inst $master_now
  } else {
    dict set reverted $id $master_now
  }
}

# Check on a fresh estimate of the whole block
#
# A gate that was put back early can lose slack when a later one goes back
# or keeps its repair size, so each is checked again and any short one gets
# its repair master back.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set short {}
  dict for {id master_now} $reverted {
    set inst [odb::dbInst_getInst $block $id]
    if {[slack_through $inst] < $revert_margin_ps} {
      lappend short $id
    }
  }
  puts "ECO: [dict size $reverted] resized block gates taken back, [llength $short] of them short on the full estimate"
  if {[llength $short] == 0} {
    break
  }
  foreach id $short {
    swap_master [odb::dbInst_getInst $block $id] [dict get $reverted $id]
    dict unset reverted $id
  }
}
if {[llength $short] > 0} {
  estimate_parasitics -placement
}
report_loop_slack 7_eco_reverted
reserve_loop_margin

# Block cells that drive new loads or a spliced scan net take the SL flavour
# where a pin of the net comes within 40 ps of the libraries' 320 ps slew
# limit on this estimate. In run E6 the worst such driver read 311 ps here
# and 331 ps routed, and its swap no longer fitted in the limit after the
# route. These swaps count against the limit like any resize.
set slew_guard_ps 280.0
set loaded_nets $scan_nets
foreach inst $added {
  foreach iterm [inputs_of $inst] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK}} {
      lappend loaded_nets [$iterm getNet]
    }
  }
}
set slew_cells 0
foreach net [lsort -unique $loaded_nets] {
  set driver [driver_inst $net]
  if {$driver eq "" || [dict exists $new_ids [$driver getId]] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
  }
  if {$worst < $slew_guard_ps} {
    continue
  }
  set master_name [[$driver getMaster] getName]
  if {[faster_flavour $driver]} {
    if {![dict exists $neighbours [$driver getId]]} {
      dict set neighbours [$driver getId] $master_name
    }
    incr slew_cells
    puts [format "ECO: %s (%s) to SL for %.1f ps of slew on %s" [$driver getName] $master_name $worst [$net getName]]
  } else {
    utl::warn FLW 84 [format "%s (%s) has %.1f ps of slew on %s and no faster flavour" [$driver getName] $master_name $worst [$net getName]]
  }
}
if {$slew_cells > 0} {
  estimate_parasitics -placement
}

# Hold repair buffers only nets whose loads are all new cells. On a net that
# also loads a held cell, such as a new register's QN that feeds the next
# flop of its scan chain, it stops with RSZ-3009 instead of skipping the net.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    continue
  }
  set loads_held [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
      set loads_held 1
      break
    }
  }
  if {$loads_held} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_timing -hold -hold_margin $route_hold_margin_ps -sequence sizeup,buffer {*}$repair_moves
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $route_hold_margin_ps -sequence sizeup,buffer {*}$repair_moves
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

set known_ids [dict create]
foreach id $known {
  dict set known_ids $id 1
}
set repair_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $known_ids [$inst getId]]} {
    lappend added $inst
    incr repair_cells
  }
}
set resized {}
dict for {id master_name} $neighbours {
  set inst [odb::dbInst_getInst $block $id]
  if {[[$inst getMaster] getName] ne $master_name} {
    lappend resized $inst
  }
}
puts "ECO cells: $repair_cells added by repair, [llength $resized] block cells resized"
# The repair's buffers and nets are unknown to an incremental route that
# started from the database's guides, and legalising them inside one stopped
# with signal 11 (GlobalRouter::addDirtyNet). From here on every net is
# routed globally again instead, which takes about a minute.
place_new_cells $resized
check_placement -verbose
touched_nets $resized
global_connect
global_route -allow_congestion -congestion_report_file $report_dir/7_eco_congestion_repair.rpt

# Scan hold
#
# The shift paths into and out of the new registers were left to this step,
# on the routed estimate, since hold turns on the skew between leaf nets. A
# pin short of the hold margin in either mode gets a buffer in front of it,
# up to three in a row, and each round is placed and routed before the next
# check. The buffers are made in the database directly, because
# insert_buffer stopped with signal 11 on the first of them.
set scan_hold_buffer BUFx2_ASAP7_75t_R
set scan_pins {}
foreach net $scan_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_pins $iterm
    }
  }
}
foreach id [dict keys $clock_leaves] {
  set inst [odb::dbInst_getInst $block $id]
  lappend scan_pins [$inst findITerm SI]
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_pins $iterm
    }
  }
}
set scan_buffers {}
for {set round 0} {$round < 3} {incr round} {
  set short {}
  foreach sdc [list $::env(SDC_SHIFT) $::env(SDC_FUNC)] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    foreach iterm $scan_pins {
      set path [lindex [find_timing_paths -to [sta_pin $iterm] -path_delay min] 0]
      if {$path ne "" && [get_property $path slack] < $route_hold_margin_ps} {
        lappend short $iterm
      }
    }
  }
  if {[llength $short] == 0} {
    break
  }
  set round_buffers {}
  foreach iterm [lsort -unique $short] {
    set name [llength $scan_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster $scan_hold_buffer] eco_scan_hold_$name]
    set net [odb::dbNet_create $block eco_scan_net_$name]
    set source [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}[inst_centre [$iterm getInst]]
    $buffer setPlacementStatus PLACED
    lappend scan_buffers $buffer
    lappend round_buffers $buffer
  }
  set added [concat $added $round_buffers]
  place_new_cells $resized
  touched_nets $resized
  global_connect
  global_route -allow_congestion -congestion_report_file $report_dir/7_eco_congestion_scan.rpt
}
puts "ECO: [llength $scan_buffers] scan hold buffers on [llength $scan_pins] shift pins"

# Free flavour swaps on the global route's estimate
#
# The loop reads worse on the global route's estimate than on the placement
# estimate that the repair works on (run E10: +120.4 ps after the repair,
# +100.9 ps here), and the detailed route took 22.4 ps more, which left the
# routed fix stage three cells of the limit for 21.6 ps. Cells that the ECO
# added or resized cost nothing more against the limit, so here they take
# the SL flavour where they sit on the worst loop path, while that path is
# under a goal that allows for the detailed route's loss. A flavour keeps
# the footprint and the pins, so the global route stays valid. The swap is
# made in the database: the Resizer's own swap stopped with signal 11
# outside an incremental route in the routed repair stage. A swap that
# leaves a hold path through the cell under the margin in either mode goes
# back.
set route_loop_goal_ps 125.0
set free_ids [dict create]
foreach inst [concat $added $resized] {
  dict set free_ids [$inst getId] 1
}
proc sl_twin {inst} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> stem]} {
    return "NULL"
  }
  return [$::db findMaster ${stem}_ASAP7_75t_SL]
}
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_loop_slack 7_eco_route_estimate
set route_swaps {}
for {set round 1} {$round <= 40} {incr round} {
  set path_end [lindex [find_timing_paths -to [hyp_loop_registers] -path_delay max] 0]
  set slack [get_property $path_end slack]
  if {$slack >= $route_loop_goal_ps} {
    break
  }
  set count 0
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {![dict exists $free_ids [$inst getId]] || ![is_combinational $inst]} {
      continue
    }
    set output [output_of $inst]
    set twin [sl_twin $inst]
    if {$twin eq "NULL" || $output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
      continue
    }
    lappend route_swaps [list $inst [$inst getMaster]]
    $inst swapMaster $twin
    incr count
  }
  puts [format "ECO route estimate, round %d: loop %.1f ps, %d free cells to SL" $round $slack $count]
  if {$count == 0} {
    break
  }
  estimate_parasitics -global_routing
}
set taken_back 0
foreach sdc [list $::env(SDC_SHIFT) $::env(SDC_FUNC)] {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set round_back 0
  foreach item $route_swaps {
    lassign $item inst master
    if {[[$inst getMaster] getName] eq [$master getName]} {
      continue
    }
    set path_end [lindex [find_timing_paths -through [sta_pin [output_of $inst]] -path_delay min] 0]
    if {$path_end ne "" && [get_property $path_end slack] < $route_hold_margin_ps} {
      $inst swapMaster $master
      incr round_back
    }
  }
  if {$round_back > 0} {
    estimate_parasitics -global_routing
  }
  incr taken_back $round_back
}
puts "ECO: [llength $route_swaps] free cells to SL on the global route's estimate, $taken_back taken back for hold"
puts "ECO cells: [llength $added] added in all, [llength $resized] block cells resized"
if {[llength $added] + [llength $resized] > $eco_limit} {
  utl::warn FLW 81 "[expr {[llength $added] + [llength $resized]}] cells added or resized, over the limit of $eco_limit"
}
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_loop_slack 7_eco
proc report_corner_slack {mode corner delay} {
  set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0]
  puts [format "Worst %s slack (%s, %s): %.1f ps at %s" $delay $mode $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
foreach corner {slow fast} {
  report_corner_slack func $corner max
  report_corner_slack func $corner min
}
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_corner_slack shift $corner min
}
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
write_db $build_dir/7_eco_place.odb
if {[info exists ::env(ECO_PLACE_ONLY)] && $::env(ECO_PLACE_ONLY)} {
  exit
}

# Detailed route
#
# Under make signoff the base revision's sign-off run goes beside this stage,
# and the two do not fit in memory together with the route (45.2 GB of 47 in
# use with the sign-off run at four threads), so the route waits for the
# marker that the sign-off run leaves when it ends.
if {[info exists ::env(ECO_ROUTE_AFTER)] && $::env(ECO_ROUTE_AFTER) ne ""} {
  set waited 0
  while {![file exists $::env(ECO_ROUTE_AFTER)]} {
    if {$waited >= 4 * 3600} {
      utl::error FLW 96 "no $::env(ECO_ROUTE_AFTER) after four hours"
    }
    after 30000
    incr waited 30
  }
  puts "ECO detailed route: waited $waited s for the base sign-off run"
}
puts "ECO nets routed again: [llength $touched]"
route_unrouted_nets $report_dir/7_eco_drc.rpt $build_dir/7_eco_drt.log ECO
check_antennas -report_file $report_dir/7_eco_antennas.rpt

# Fill
filler_placement [concat {*}[lmap vt {R L SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect
write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_verilog $build_dir/7_eco.v

# Layout stream, as the final stage writes it
set lyt $build_dir/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $lyt \
  --lef-files {*}[concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] \
  --reference-dir $build_dir >@ stdout 2>@ stderr
set gds_files [lmap vt {R L SL} {file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds}]
file delete $build_dir/7_eco.gds
exec env GDS_ALLOW_EMPTY=fake.* klayout -zz -rd design_name=$design \
  -rd in_def=$build_dir/7_eco.def -rd in_files=[join $gds_files] -rd seal_file= \
  -rd out_file=$build_dir/7_eco.gds -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $build_dir/7_eco.gds]} {
  utl::error FLW 80 "no layout stream written"
}
