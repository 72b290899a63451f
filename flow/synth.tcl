# Synthesis of prach_engine to ASAP7 standard cells
yosys -import

set top $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Libraries
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_DFF_LIB)] {
  read_liberty -lib -ignore_miss_func $lib
}

# Elaborate
read_slang --top $top -G LANES=$::env(LANES) --ignore-assertions \
  --blackboxed-module clock_gate {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Clock gates as ICG cells
techmap -map $::env(CLOCK_GATE_MAP)
hierarchy -top $top

# Register copies
# Registers declared with a keep attribute are copies made for fan-out, and
# synthesis would merge them back into one flop. Their cells keep it too.
yosys proc
yosys setattr -set keep 1 a:keep %ci1 t:\$*dff* %i

# Generic synthesis
# Adders are left to ABC rather than mapped to FAx1 cells, and carries use a
# Kogge-Stone tree, to keep the 32-bit accumulate and the compares of the
# hypothesis loop within one cycle.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# Register names
# Every flop is named after its register bit, so that equivalence can pair
# registers by name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt_clean -purge

# Flops
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt

# Logic
setundef -zero
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(SYNTH_DRIVER)"
puts $file "set_load $::env(SYNTH_LOAD_FF)"
close $file

set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}

# ABC maps for delay with 'map' and then buffers and sizes against the clock.
# On this design that gave about 150 ps more slack at synthesis than the
# default &nf script, for 13% more cells.
set period $::env(SYNTH_CLOCK_PS)
abc {*}$liberty {*}$dont_use -constr $constraints -D $period \
  -script "+strash;dch;map,-B,0.9,-D,$period;topo;stime,-c;buffer,-c;upsize,-c,-D,$period;dnsize,-c,-D,$period"

# Netlist cleanup
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)
check -assert -mapped

# Reports
set stat_libs {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_DFF_LIB) $::env(MACRO_LIBS)] {
  lappend stat_libs -liberty $lib
}
tee -q -o $report_dir/synth_check.txt check
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_libs

proc count_and_area {libs selection} {
  set text [tee -q -s result.string stat {*}$libs {*}$selection]
  set cells 0
  set area 0.0
  regexp {(\d+)\s+\S+\s+cells\n} $text -> cells
  regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $text -> area
  return [list $cells $area]
}

set rows {}
lappend rows [list "standard cells" {*}[count_and_area $stat_libs {t:fake* %n}]]
lappend rows [list "without buffers and ties" {*}[count_and_area $stat_libs {t:fake* t:BUF* t:HB* t:TIE* %u %u %u %n}]]
lappend rows [list "buffers" {*}[count_and_area $stat_libs {t:BUF* t:HB* %u}]]
lappend rows [list "flops" {*}[count_and_area $stat_libs {t:DFF* t:SDF* %u}]]
lappend rows [list "clock gates" {*}[count_and_area $stat_libs {t:ICG*}]]
lappend rows [list "RVT cells" {*}[count_and_area $stat_libs {t:*_R}]]
lappend rows [list "LVT cells" {*}[count_and_area $stat_libs {t:*_L}]]
lappend rows [list "macros" {*}[count_and_area $stat_libs {t:fake*}]]

set file [open $report_dir/synth_area.txt w]
puts $file "# $top, LANES=$::env(LANES), SS libraries, areas in um2"
puts $file [format "%-28s %8s %12s" group cells area]
foreach row $rows {
  puts $file [format "%-28s %8d %12.1f" {*}$row]
}
close $file

# Netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
