# Hold buffers on the routed ECO database of prach_engine
#
# The ECO stage checks the shift paths of its new registers on the global
# route's estimate with a 15 ps margin. On the extraction of the routed
# database one of them still missed by 4.7 ps at FF (run E4): the capture
# clock of det_own[13]_reg arrives behind the detection stage's gate, and no
# flavour or size of either register mends it. This stage times the routed
# database on its own extraction and puts buffers in front of each register
# data or scan pin that misses hold at FF or SS, in either mode, until it
# holds the margin below.
# Only the new buffers are placed, with every other cell locked; only the
# nets on their pins lose their wires; the clock tree, the macros and the
# grid stay as they are. Each buffer counts against the ECO's cell limit.
source [file dirname [info script]]/lib.tcl
source [file dirname [info script]]/clock_lib.tcl
source [file dirname [info script]]/eco_lib.tcl
source [file dirname [info script]]/route_lib.tcl

set eco_limit $::env(ECO_LIMIT)
set stage 7_2_eco_hold
set input $build_dir/7_1_eco_fix.odb
set hold_buffer BUFx2_ASAP7_75t_R
set max_in_row 3

# Margin on the extraction before the route. The new nets carry no
# parasitics until they are routed, which makes their buffers faster than
# they will be, so the figure before the route is the lower one. The routed
# result is timed again on a fresh extraction in a session of its own.
set hold_margin_ps 5.0

proc extract {odb spef} {
  exec env VIEWS_CORNER=SS VIEWS_ODB=$odb VIEWS_SPEF=$spef \
    VIEWS_RCX_RULES=$::platform_dir/rcx_patterns.rules \
    openroad -no_init -exit -threads $::env(THREADS) [file dirname [info script]]/views_spef.tcl >@ stdout 2>@ stderr
}

proc read_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc use_mode {mode} {
  read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
  set_propagated_clock [all_clocks]
}

# Worst hold slack of each mode and corner, in ps
proc report_hold {title} {
  set worst {}
  foreach mode {func shift} {
    use_mode $mode
    foreach corner {slow fast} {
      set path [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
      if {$path eq ""} {
        utl::error FLW 90 "no hold path found in mode $mode at $corner"
      }
      set slack [expr {[get_property $path slack]}]
      puts [format "%s: worst hold slack (%s, %s) %.1f ps at %s" $title $mode $corner $slack \
        [get_full_name [get_property $path endpoint]]]
      lappend worst $slack
    }
  }
  use_mode func
  return [tcl::mathfunc::min {*}$worst]
}

proc report_setup {title} {
  use_mode func
  set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0]
  set slack [get_property $path slack]
  puts [format "%s: worst setup slack (func, slow) %.1f ps at %s" $title $slack \
    [get_full_name [get_property $path endpoint]]]
  return $slack
}

# The routed result on its own extraction, in a session of its own
if {[info exists ::env(ECO_HOLD_REPORT)]} {
  set ::clock_tree_built 1
  read_timing_libraries {slow fast}
  read_db $build_dir/$stage.odb
  use_mode func
  source $platform_dir/setRC.tcl
  read_parasitics $build_dir/$stage.spef
  set hold [report_hold "After the route"]
  set setup [report_setup "After the route"]
  report_loop_slack $stage
  report_check_types -max_slew -violators > $report_dir/${stage}_slew_after.rpt
  if {$hold < 0} {
    utl::warn FLW 91 [format "hold still misses by %.1f ps on the routed database" $hold]
  }
  exit
}

# Routed database after the flavour swaps, on its own extraction
set ::clock_tree_built 1
read_timing_libraries {slow fast}
read_db $input
use_mode func
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set spef_before $build_dir/${stage}_input.spef
extract $input $spef_before
read_parasitics $spef_before
set hold_before [report_hold "Before the buffers"]
set setup_before [report_setup "Before the buffers"]
report_loop_slack ${stage}_input

# Pins that miss hold
#
# Only misses take buffers, since the ECO has few cells left under its
# limit. A register's data or scan pin takes buffers; any other endpoint (a macro
# pin, an output port) is reported and left.
set clock_cells [dict create]
foreach cell [clock_tree_cells] {
  dict set clock_cells [$cell getName] 1
}
set short [dict create]
set misses 0
foreach mode {func shift} {
  use_mode $mode
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -sort_by_slack \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$slack >= 0} {
        break
      }
      incr misses
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set cell [get_cells -quiet -of_objects $pin]
      set inst [expr {$cell eq "" ? "NULL" : [sta::sta_to_db_inst $cell]}]
      if {$inst eq "NULL" || [is_macro $inst] || ![is_flop $inst] || [dict exists $clock_cells [$inst getName]]} {
        puts [format "Hold: %s misses by %.1f ps (%s, %s) and is not a register input, left" $name \
          [expr {-$slack}] $mode $corner]
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {![dict exists $short $name] || $slack < [lindex [dict get $short $name] 1]} {
        dict set short $name [list $iterm $slack $mode $corner]
      }
    }
  }
}
use_mode func
if {$hold_before < 0 && $misses == 0} {
  utl::error FLW 97 [format "the worst hold slack is %.1f ps, but no miss was listed" $hold_before]
}
puts "Hold: [dict size $short] register pins miss hold"

# Cells that the ECO changed so far, as the fix stage counts them
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_ODB)
set base_cells [dict create]
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set changed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne [list $master {*}[$inst getLocation]]} {
    incr changed
  }
}
set budget [expr {$eco_limit - $changed}]
puts "ECO cells changed before the buffers: $changed (limit $eco_limit)"

# Buffers
#
# Each buffer goes between the pin and its net, at the pin's cell; a pin
# still short takes another in front of the first, up to three. They are
# made in the database directly, as in the ECO stage. Each path list is
# checked before its first path is read, since get_property on an empty
# list stopped the timer with signal 11 (a mode with no path to the pin).
global_route -start_incremental
set added {}
set touched {}
proc pin_hold_slack {name} {
  set worst {}
  foreach mode {func shift} {
    use_mode $mode
    foreach corner {slow fast} {
      set path [find_timing_paths -to [get_pins $name] -path_delay min -corner $corner]
      if {[llength $path] > 0} {
        lappend worst [get_property [lindex $path 0] slack]
      }
    }
  }
  use_mode func
  if {[llength $worst] == 0} {
    utl::error FLW 92 "no hold path to $name after its buffer"
  }
  return [tcl::mathfunc::min {*}$worst]
}
dict for {name entry} $short {
  lassign $entry iterm slack mode corner
  for {set count 0} {$count < $max_in_row && $slack < $hold_margin_ps} {incr count} {
    if {$budget <= 0} {
      utl::warn FLW 93 "no cell left under the limit for a buffer at $name"
      break
    }
    set index [llength $added]
    set buffer [odb::dbInst_create $block [$db findMaster $hold_buffer] eco_hold_$index]
    set net [odb::dbNet_create $block eco_hold_net_$index]
    set source [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}[inst_centre [$iterm getInst]]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    lappend touched $source $net
    incr budget -1
    global_connect
    set before $slack
    set slack [pin_hold_slack $name]
    puts [format "Hold: %s (%s, %s) %.1f ps, with buffer %d %.1f ps before its route" $name $mode $corner \
      $before [expr {$count + 1}] $slack]
  }
}

# With no buffer the database is the fix stage's, so its stream and
# extraction are taken as they are rather than routed again.
if {[llength $added] == 0} {
  puts "Hold: no buffer needed"
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
  file copy -force $build_dir/7_1_eco_fix.gds $build_dir/$stage.gds
  file copy -force $spef_before $build_dir/$stage.spef
  exec env ECO_HOLD_REPORT=1 openroad -no_init -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
  exit
}

# Placement of the buffers alone
remove_fillers
set statuses [dict create]
set new_ids [dict create]
foreach inst $added {
  dict set new_ids [$inst getId] 1
}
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
check_placement -verbose
foreach inst $added {
  puts "Hold buffer [$inst getName] at [lmap v [$inst getLocation] {um $v}] um"
}

# Route of the touched nets
#
# They lose their wires, and one pin of each is connected again so that the
# incremental global route takes them (as in the ECO stage).
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_connect
set report $report_dir/${stage}_congestion.rpt
if {[catch {global_route -end_incremental -allow_congestion -congestion_report_file $report} message]} {
  utl::warn FLW 94 "incremental global route failed ($message), routing every net again"
  global_route -allow_congestion -congestion_report_file $report
}
puts "ECO nets routed again: [llength [lsort -unique $touched]]"
route_unrouted_nets $report_dir/${stage}_drc.rpt $build_dir/${stage}_drt.log ECO
check_antennas -report_file $report_dir/${stage}_antennas.rpt

# Fill
filler_placement [concat {*}[lmap vt {R L SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect
puts "ECO cells changed after the buffers: [expr {$eco_limit - $budget}] (limit $eco_limit), [llength $added] buffers"
if {$budget < 0} {
  utl::error FLW 95 "[expr {$eco_limit - $budget}] cells changed, over the limit of $eco_limit"
}

# Outputs
write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def
write_verilog $build_dir/$stage.v

# Layout stream, as the ECO stage writes it
set lyt $build_dir/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $lyt \
  --lef-files {*}[concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] \
  --reference-dir $build_dir >@ stdout 2>@ stderr
set gds_files [lmap vt {R L SL} {file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds}]
file delete $build_dir/$stage.gds
exec env GDS_ALLOW_EMPTY=fake.* klayout -zz -rd design_name=$design \
  -rd in_def=$build_dir/$stage.def -rd in_files=[join $gds_files] -rd seal_file= \
  -rd out_file=$build_dir/$stage.gds -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $build_dir/$stage.gds]} {
  utl::error FLW 96 "no layout stream written"
}

# The routed result, timed on its own extraction
extract $build_dir/$stage.odb $build_dir/$stage.spef
exec env ECO_HOLD_REPORT=1 openroad -no_init -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
