source flow/config.tcl
set out_dir $::env(ECO_DIR)
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $out_dir/spliced.def
write_db $out_dir/metal.odb
