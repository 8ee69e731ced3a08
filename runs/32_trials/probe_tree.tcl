# Diagnostic of record 32, not part of the flow: prints, at three points of the tree stage, the
# clk_core sinks by the nearest clock gate above them and the paths to the five latest sinks.
# It was sourced by a copy of flow/cts.tcl (cts_probe.tcl, made by inserting "probe_tree before",
# "probe_tree after" and "probe_tree balanced" lines before the trunk sizing of early branches, before its last summary line and after the
# balancing's summary on global routes) and run on
# the placed database of 4bbcce2 and of d2b6130 (the latter with the tree stage of d2b6130 and of
# 86026a6), four threads.
proc path_up {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend cells $inst
    set input [tree_input $inst]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $cells
}
proc probe_tree {label root_net {resized {}}} {
  set ::arrivals [dict create]
  set sinks {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [net_loads $net] {
      set output [tree_output [$iterm getInst]]
      if {$output ne "NULL"} {
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[is_sink $iterm]} {
        lappend sinks [list [arrival $iterm] $iterm]
      }
    }
  }
  set sinks [lsort -real -decreasing -index 0 $sinks]
  puts "probe $label: [llength $sinks] sinks, latest [lindex $sinks 0 0], earliest [lindex $sinks end 0]"
  # by unit gate: the nearest gate above each sink
  set gates [dict create]
  set natural -1e9
  foreach entry $sinks {
    lassign $entry time iterm
    set path [path_up $iterm]
    set gate top
    foreach inst $path {
      if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { set gate [$inst getName]; break }
    }
    set down 0
    foreach inst $path { if {[lsearch -exact $resized $inst] >= 0} { incr down } }
    if {!$down} { set natural [expr {max($natural, $time)}] }
    if {![dict exists $gates $gate]} { dict set gates $gate [list 0 $time 1e9 $down [llength $path]] }
    lassign [dict get $gates $gate] n hi lo d depth
    dict set gates $gate [list [incr n] $hi [expr {min($lo,$time)}] [expr {max($d,$down)}] $depth]
  }
  puts "probe $label: latest sink with no resized buffer above it $natural"
  set rows [lsort -real -decreasing -index 2 [lmap {g v} $gates {list $g {*}$v}]]
  foreach row [lrange $rows 0 14] {
    lassign $row g n hi lo d depth
    puts [format "probe $label gate %-40s sinks %4d  %.3f..%.3f  resized above %d  depth %d" $g $n $lo $hi $d $depth]
  }
  foreach entry [lrange $sinks 0 4] {
    lassign $entry time iterm
    set desc {}
    foreach inst [lreverse [path_up $iterm]] {
      lassign [$inst getLocation] x y
      lappend desc "[$inst getName]([string map {sg13g2_ {}} [[$inst getMaster] getName]])@[expr {$x/1000}],[expr {$y/1000}]:[format %.3f [arrival [tree_input $inst]]]"
    }
    puts "probe $label sink [[$iterm getInst] getName] [format %.3f $time]: [join $desc { > }]"
  }
}
