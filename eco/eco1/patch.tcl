source flow/config.tcl
set base $::env(ECO_BASE)
set out_dir $::env(ECO_DIR)
read_db $base
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc base_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco1: no net $name in the base"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco1: net [$net getName] has no driving pin"
}

# Repair may have split a net behind buffers, so a function is taken over at the net that its
# logic gate drives, ahead of every buffer.
proc logic_root {net} {
  while 1 {
    set driver [driver_of $net]
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# input buffer of a port
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco1: no port $name"
  }
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    error "eco1: port $name drives [llength $buffers] buffers"
  }
  return [[[lindex $buffers 0] findITerm X] getNet]
}

proc register_d {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no register $name"
  }
  return [$inst findITerm D]
}

# changed nets, for routing
set changed [dict create]
proc touch {net} {
  dict set ::changed [$net getName] 1
}

# free spares
# A spare is free while every input is still on a tie net of its group.
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_*_tie_* [$inst getName]]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_low_* [[$iterm getNet] getName]])} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Each gate takes the free spare of its cell nearest to the pins that it joins: the drivers of its
# inputs and, for a net of the base, the loads of its output.
set nets [dict create]
set taken {}
proc place_gate {name master inputs output} {
  set points {}
  foreach {pin net_name} $inputs {
    if {[dict exists $::nets $net_name]} {
      set net [dict get $::nets $net_name]
    } else {
      set net [base_net $net_name]
    }
    lappend points [pin_xy [driver_of $net]]
  }
  if {[dict exists $::nets $output] && [llength [[dict get $::nets $output] getITerms]] > 0} {
    foreach iterm [[dict get $::nets $output] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [pin_xy $iterm]
      }
    }
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]

  if {![dict exists $::free $master] || [llength [dict get $::free $master]] == 0} {
    error "eco1: no free $master for $name"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $::free $master] {
    lassign [pin_xy [lindex [$inst getITerms] 0]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set remaining [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  dict set ::free $master $remaining

  # spares and their tie nets are held from repair, and free again only while they are rewired
  $best setDoNotTouch 0
  foreach {pin net_name} $inputs {
    set iterm [$best findITerm $pin]
    set tie [$iterm getNet]
    touch $tie
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    if {[dict exists $::nets $net_name]} {
      set net [dict get $::nets $net_name]
    } else {
      set net [base_net $net_name]
    }
    $iterm connect $net
    touch $net
  }
  if {![dict exists $::nets $output]} {
    dict set ::nets $output [odb::dbNet_create [ord::get_db_block] $output]
  }
  set output_pin [expr {[$best findITerm Y] ne "NULL" ? "Y" : "X"}]
  [$best findITerm $output_pin] connect [dict get $::nets $output]
  $best setDoNotTouch 1
  touch [dict get $::nets $output]
  lappend ::taken [list $name [$best getName] $master [expr {double($best_distance) / [$::block getDbUnitsPerMicron]}]]
}

# legality
# The reserved channel indices are 0, 1, 23 to 25, 77 and 78. Above 78 the base already reads
# illegal, so the decode may take any value there: reserved = !c5 & (c6 ? c3&c2&(c1|c0) :
# c4 ? (c3 ? !c2&!c1 : c2&c1&c0) : !c3&!c2&!c1), and the new legal flag is the old one and not
# reserved. The old flag's gate is moved to a net of its own, and the last spare drives the old
# net, so every load behind repair buffers takes the new flag.
set legal [logic_root [base_net u_control.head_legal]]
set legal_driver [driver_of $legal]
touch $legal
$legal_driver disconnect
dict set nets eco1_legal_base [odb::dbNet_create $block eco1_legal_base]
$legal_driver connect [dict get $nets eco1_legal_base]
dict set nets [$legal getName] $legal
for {set bit 0} {$bit < 7} {incr bit} {
  set channel_net($bit) [format {u_control.head_channel\[%d\]} $bit]
}

place_gate legal_u sg13g2_nor2_1 [list A $channel_net(2) B $channel_net(1)] eco1_legal_u
place_gate legal_nu sg13g2_inv_1 [list A eco1_legal_u] eco1_legal_nu
place_gate legal_a sg13g2_nor2_1 [list A eco1_legal_nu B $channel_net(3)] eco1_legal_a
place_gate legal_w sg13g2_nand2_1 [list A $channel_net(2) B $channel_net(1)] eco1_legal_w
place_gate legal_nc0 sg13g2_inv_1 [list A $channel_net(0)] eco1_legal_nc0
place_gate legal_v sg13g2_nor2_1 [list A eco1_legal_w B eco1_legal_nc0] eco1_legal_v
place_gate legal_b sg13g2_mux2_1 [list A0 eco1_legal_v A1 eco1_legal_u S $channel_net(3)] eco1_legal_b
place_gate legal_p sg13g2_nand2_1 [list A $channel_net(3) B $channel_net(2)] eco1_legal_p
place_gate legal_q sg13g2_nor2_1 [list A $channel_net(1) B $channel_net(0)] eco1_legal_q
place_gate legal_c sg13g2_nor2_1 [list A eco1_legal_p B eco1_legal_q] eco1_legal_c
place_gate legal_m1 sg13g2_mux2_1 [list A0 eco1_legal_a A1 eco1_legal_b S $channel_net(4)] eco1_legal_m1
place_gate legal_m2 sg13g2_mux2_1 [list A0 eco1_legal_m1 A1 eco1_legal_c S $channel_net(6)] eco1_legal_m2
place_gate legal_nc5 sg13g2_inv_1 [list A $channel_net(5)] eco1_legal_nc5
place_gate legal_nl sg13g2_inv_1 [list A eco1_legal_base] eco1_legal_nl
place_gate legal_out sg13g2_a21oi_1 [list A1 eco1_legal_nc5 A2 eco1_legal_m2 B1 eco1_legal_nl] [$legal getName]

# identification
# ID reads 0x52545402 in place of 0x52545401. The read-data registers load their D in the
# acknowledge cycle of a read, and at word 0 that is bit 0 set and bit 1 clear, so bit 0 is
# cleared and bit 1 set where the word address is 0: D0' = D0 & !word0, D1' = D1 | (D0 & word0).
for {set bit 2} {$bit < 16} {incr bit} {
  set address_net($bit) [[port_net "reg_addr\[$bit\]"] getName]
}
set d0 [register_d {u_regs.reg_rdata\[0\]$_DFF_PN0_}]
set d1 [register_d {u_regs.reg_rdata\[1\]$_DFF_PN0_}]
set d0_net [[$d0 getNet] getName]
set d1_net [[$d1 getNet] getName]
touch [$d0 getNet]
touch [$d1 getNet]

place_gate id_z1 sg13g2_nor2_1 [list A $address_net(2) B $address_net(3)] eco1_id_z1
place_gate id_z2 sg13g2_nor2_1 [list A $address_net(4) B $address_net(5)] eco1_id_z2
place_gate id_z3 sg13g2_nor2_1 [list A $address_net(6) B $address_net(7)] eco1_id_z3
place_gate id_z4 sg13g2_nor2_1 [list A $address_net(8) B $address_net(9)] eco1_id_z4
place_gate id_z5 sg13g2_nor2_1 [list A $address_net(10) B $address_net(11)] eco1_id_z5
place_gate id_z6 sg13g2_nor2_1 [list A $address_net(12) B $address_net(13)] eco1_id_z6
place_gate id_z7 sg13g2_nor2_1 [list A $address_net(14) B $address_net(15)] eco1_id_z7
place_gate id_p1 sg13g2_nand2_1 [list A eco1_id_z1 B eco1_id_z2] eco1_id_p1
place_gate id_p2 sg13g2_nand2_1 [list A eco1_id_z3 B eco1_id_z4] eco1_id_p2
place_gate id_p3 sg13g2_nand2_1 [list A eco1_id_z5 B eco1_id_z6] eco1_id_p3
place_gate id_q1 sg13g2_nor2_1 [list A eco1_id_p1 B eco1_id_p2] eco1_id_q1
place_gate id_r sg13g2_nand2_1 [list A eco1_id_q1 B eco1_id_z7] eco1_id_r
place_gate id_word0 sg13g2_nor2_1 [list A eco1_id_r B eco1_id_p3] eco1_id_word0
# the mux's A1 stays on its tie net for the 0
place_gate id_d0 sg13g2_mux2_1 [list A0 $d0_net S eco1_id_word0] eco1_id_d0
place_gate id_e sg13g2_a21oi_1 [list A1 $d0_net A2 eco1_id_word0 B1 $d1_net] eco1_id_e
place_gate id_d1 sg13g2_inv_1 [list A eco1_id_e] eco1_id_d1
$d0 disconnect
$d0 connect [dict get $nets eco1_id_d0]
$d1 disconnect
$d1 connect [dict get $nets eco1_id_d1]

# wires of every changed net
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set record [open $out_dir/changed_nets.txt w]
puts $record [join [lsort [dict keys $changed]] \n]
close $record
set record [open $out_dir/spares_taken.txt w]
foreach entry $taken {
  puts $record [format "%-12s %-22s %-16s %7.1f um" {*}$entry]
}
close $record
puts "eco1: [llength $taken] spares taken, [dict size $changed] nets changed"
puts [exec cat $out_dir/spares_taken.txt]

# DEF carries no master's sequential flag, which the checks read, so the merge sets it again
set record [open $out_dir/sequential_masters.txt w]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isSequential]} {
      puts $record [$master getName]
    }
  }
}
close $record

write_db $out_dir/patched.odb
write_def $out_dir/patched.def
