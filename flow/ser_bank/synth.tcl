# Bank synthesis, hierarchical, at the slow corner
yosys -import
source flow/common/platform.tcl

set top ser_bank
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# Cells and macros
set slow_libs [cell_libs slow]
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

read_slang -j $::env(THREADS) -D SYNTHESIS --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Generic synthesis
# The units keep their module boundaries, so every cell carries its unit's name.
# Adders become a Kogge-Stone carry tree for ABC to map, in place of the stock
# full and half adder cells, which were slow at this clock.
synth -top $top -noabc -extra-map +/choices/kogge-stone.v
yosys rename -wire -suffix _reg {t:$_*DFF*}
setundef -zero

# Clock gates from register enables
# Groups under eight flops keep their enable mux. The test enable is tied low here
# and joined to scan_en by the scan step.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# Flops and logic
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [flop_lib slow] {*}$dont_use_args
opt -purge

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $buffer_cell"
# about four buffer inputs (fF)
puts $handle "set_load 3.9"
close $handle

set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
abc -D $::env(ABC_DELAY_PS) -constr $constraints {*}$lib_args {*}$dont_use_args

# Netlist clean-up
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
splitnets
insbuf -buf $buffer_cell A Y
opt_clean -purge
check -assert -mapped

set stat_args {}
foreach lib [concat $slow_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $reports/synth_stat.rpt stat -top $top {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Cells by threshold flavour and by unit
# Counted on a flattened copy, so a unit that is used twice counts twice.
flatten
set count_file [open $reports/synth_cells.rpt w]
set total 0
foreach flavor $vt_flavors {
  set count [llength [tee -q -s result.string select -list t:*_ASAP7_75t_$flavor]]
  set counts($flavor) $count
  incr total $count
}
puts $count_file [format "%-24s %8s %7s" flavour cells share]
foreach flavor $vt_flavors {
  puts $count_file [format "%-24s %8d %6.1f%%" [dict get $vt_files $flavor] $counts($flavor) \
    [expr {100.0 * $counts($flavor) / $total}]]
}
puts $count_file [format "%-24s %8d" total $total]
puts $count_file ""

set units {}
foreach name [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_*]] "\n"] {
  set path [string range $name [expr {[string first / $name] + 1}] end]
  regsub {^\$flatten\\} $path {} path
  set unit (top)
  if {![string match {$*} $path] && [string first . $path] > 0} {
    set unit [lindex [split $path .] 0]
  }
  dict incr units $unit
}
puts $count_file [format "%-24s %8s" unit cells]
foreach unit [lsort [dict keys $units]] {
  puts $count_file [format "%-24s %8d" $unit [dict get $units $unit]]
}
close $count_file
