source flow/config.tcl
set out_dir $::env(ECO_DIR)
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $out_dir/spliced.def
set stream [open $out_dir/sequential_masters.txt]
foreach name [split [string trim [read $stream]] \n] {
  [[ord::get_db] findMaster $name] setSequential 1
}
close $stream
write_db $out_dir/metal.odb
