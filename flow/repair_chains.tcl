# Chained repair buffers, for the stages whose timing repair runs on estimated wires (cts_repair.tcl,
# groute.tcl).
# Setup repair can string rebuffer* cells in series on a side branch, each with one load: after the
# tree stage of run 29 a chain of 19 sg13g2_buf_2 (2.1 ns at the slow corner, each driving under
# 0.008 pF) fed u_fir.u_mac.product_qq[11], and held it at -0.066 ns through to sign-off, with 1.5 ns
# of hold slack to spare. A buffer of a repair is taken out again when its input net has it as its
# only load and is driven by another buffer of that repair; the head of each chain goes too.
# remove_buffers gets the names written out, since with no names it would take every buffer.
proc repair_buffer_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc remove_repair_chains {before} {
  set block [ord::get_db_block]
  set known [dict create]
  foreach name $before {
    dict set known $name 1
  }
  set chain [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name] || [dict exists $known $name]} {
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
    if {$loads == 1 && [string match rebuffer* $source] && ![dict exists $known $source]} {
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
