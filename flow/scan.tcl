proc replace_scan_flops {} {
  # The TAP's own state selects the test mode, so its flops stay plain.
  foreach inst [get_cells -quiet $::scan_excluded] {
    set_dont_touch $inst
  }
  scan_replace
  foreach inst [get_cells -quiet $::scan_excluded] {
    unset_dont_touch $inst
  }
}
