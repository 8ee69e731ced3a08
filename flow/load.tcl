source flow/config.tcl
set_thread_count $threads

proc load_design {database} {
  read_db $::build_dir/$database.odb
  read_liberty $::stdcell_slow_lib
  foreach lib $::sram_slow_libs {
    read_liberty $lib
  }
  read_sdc $::sdc_file
}
