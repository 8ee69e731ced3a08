# slow and fast corners for the stages from the clock tree on
set corner_libs [dict create \
  slow [list $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}[lmap macro $sram_macros {string cat $sram_dir/lib/ ${macro}_slow_1p08V_125C.lib}]] \
  fast [list $stdcell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib {*}[lmap macro $sram_macros {string cat $sram_dir/lib/ ${macro}_fast_1p32V_m55C.lib}]]]

# constraints of the stages from the clock tree on
set sdc_file flow/implementation.sdc

proc load_corners {database} {
  read_db $::build_dir/$database.odb
  define_corners {*}[dict keys $::corner_libs]
  dict for {corner libs} $::corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  read_sdc $::sdc_file
}


