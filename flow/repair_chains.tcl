# Chained repair buffers, for the tree stage's timing repair (cts_repair.tcl).
# Setup repair can string rebuffer* cells in series on a side branch, each with one load. On run 29
# the repair after the tree strung 19 sg13g2_buf_2 (2.1 ns at the slow corner, each net under
# 0.008 pF) in front of u_fir.u_mac.product_qq[11], which held that register at -0.066 ns through to
# sign-off with 1.5 ns of hold slack to spare, and the placement stage's repair had strung 25 in
# front of u_fir.u_mac.product_ii[8]. A rebuffer* cell is taken out when its input net has it as its
# only load and is driven by another rebuffer* cell; the head of each chain goes too. On run 29's
# placed database all 26 such cells sat on nets of 2 to 25 um. remove_buffers gets the names written
# out, since with no names it would take every buffer, the clock tree too.
proc remove_repair_chains {} {
  set block [ord::get_db_block]
  set chain [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set loads 0
    set source ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [[$iterm getInst] getName]
      } else {
        incr loads
      }
    }
    if {$loads == 1 && [string match rebuffer* $source]} {
      dict set chain $name 1
      dict set chain $source 1
    }
  }
  set names [dict keys $chain]
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "repair chains: [llength $names] chained repair buffers taken out"
  return [llength $names]
}
