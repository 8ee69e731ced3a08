yosys -import
source flow/config.tcl
file mkdir $build_dir

# cells and macros
read_liberty -lib $stdcell_slow_lib
foreach lib $sram_slow_libs {
  read_liberty -lib $lib
}

# elaboration
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# generic synthesis, hierarchy kept
# Adders take a Kogge-Stone carry tree, since the default ripple carry misses 120 MHz in the MACs.
synth -top $design -noabc -booth -extra-map +/choices/kogge-stone.v

chformal -remove
delete t:\$print

# Registers take the name of the wire that they drive, so that equivalence can pair them with the RTL.
yosys rename -wire t:\$_*DFF*

# mapping
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $stdcell_slow_lib {*}$dont_use_args
opt
setundef -zero

# The script maps for delay with ABC's map, since the default mapping left the multipliers about
# 2 ns short of the period at the slow corner.
abc -liberty $stdcell_slow_lib -script flow/abc.script {*}$dont_use_args
opt_clean -purge

# cells per module
tee -o $build_dir/synth_modules.txt stat -liberty $stdcell_slow_lib -top $design

# cells per unit
# Elaboration gives every instance a module of its own, named after its path below the top.
package require json
tee -q -o $build_dir/synth_modules.json stat -json
set stat_file [open $build_dir/synth_modules.json]
set modules [dict get [json::json2dict [read $stat_file]] modules]
close $stat_file

set unit_cells [dict create]
dict for {module counts} $modules {
  set path [split [lindex [split $module \$] end] .]
  set instance [expr {[llength $path] > 1 ? [lindex $path 1] : "top"}]
  dict for {type count} [dict get $counts num_cells_by_type] {
    if {[string match sg13g2_* $type]} {
      dict incr unit_cells $instance $count
    }
  }
}

set report [open $build_dir/synth_units.txt w]
puts $report [format "%-14s %8s %8s %6s  %s" unit cells estimate ratio instances]
set total 0
foreach {unit instances estimate} $unit_estimates {
  set cells 0
  dict for {instance count} $unit_cells {
    foreach pattern $instances {
      if {[string match $pattern $instance]} {
        incr cells $count
        dict unset unit_cells $instance
      }
    }
  }
  incr total $cells
  puts $report [format "%-14s %8d %8d %6.2f  %s" $unit $cells $estimate [expr {double($cells) / $estimate}] $instances]
}
dict for {instance count} $unit_cells {
  incr total $count
  puts $report [format "%-14s %8d" $instance $count]
}
puts $report [format "%-14s %8d %8d %6.2f" total $total 31000 [expr {double($total) / 31000}]]
close $report

# flat netlist
# Mapped cells get public names before flattening, so that every cell keeps its unit's path as
# a prefix and the floorplan can group cells by unit.
yosys rename -enumerate -pattern g% t:*
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

tee -o $build_dir/synth_stat.txt stat -liberty $stdcell_slow_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
