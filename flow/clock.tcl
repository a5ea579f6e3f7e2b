source flow/libs.tcl
read_db $out/place.odb
source flow/rc.tcl

set_dont_use {*probe* *lpflow* *clkdlybuf* *dlygate* *dlymetal* *sdlclkp* *dlclkp* *edf* *sedf*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
set trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]

# outline
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set centre_y [expr {($core_bottom + $core_top) / 2.0}]
set band_bottom $core_bottom
set band_top $core_top
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[um [$box yMax]] < $centre_y} {
    set band_bottom [expr {max($band_bottom, [um [$box yMax]])}]
  } else {
    set band_top [expr {min($band_top, [um [$box yMin]])}]
  }
}
set band_y [expr {($band_bottom + $band_top) / 2.0}]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

# trunk
# a clkbuf_16 at each node, placed by its centre; the nets are double width and spacing on met3 and met4
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
set trunk_rule [$block findNonDefaultRule clock_trunk]
proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  $inst setLocation [dbu [expr {$x - [um [$::trunk_master getWidth]] / 2}]] [dbu [expr {$y - [um [$::trunk_master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  $net setNonDefaultRule $::trunk_rule
  [$inst findITerm X] connect $net
  return $net
}

# the root stands under the pin and drives the trunk down the channel between the stack and fixed row buffers to the
# middle of the centre band, where it splits into an east and a west half; each half buffer drives the taps of its
# half, so every register tap is three buffers from the pin
set clock_net [$block findNet clk]
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
set root [trunk_buffer clock_trunk_root $pin_x [expr {$core_top - 20.0}] $clock_net]
set pitch [expr {$core_width / 8.0}]
set taps {}
foreach half {0 1} {
  set half_net [trunk_buffer clock_trunk_half$half [expr {$core_left + (4 * $half + 2) * $pitch}] $band_y $root]
  for {set quarter 0} {$quarter < 4} {incr quarter} {
    set tap [expr {4 * $half + $quarter}]
    set x [expr {$core_left + ($tap + 0.5) * $pitch}]
    lappend taps [list $tap $x $band_y [trunk_buffer clock_tap$tap $x $band_y $half_net]]
  }

  # the input and output registers stand along the whole west and east edges, so each strip has a tap above and
  # below the band as well, removed again if no sink is nearest to it
  set x [expr {$core_left + (7 * $half + 0.5) * $pitch}]
  foreach side {0 1} y [list [expr {($band_top + $core_top) / 2.0}] [expr {($core_bottom + $band_bottom) / 2.0}]] {
    set tap [expr {8 + 2 * $half + $side}]
    lappend taps [list $tap $x $y [trunk_buffer clock_tap$tap $x $y $half_net]]
  }
}
set taps [lsort -integer -index 0 $taps]

# die-edge channel taps
# two in each channel, each driving the clk0 pins of two macros; one tap for a whole row left the north row's pins at
# 0.9 ns of slew at the slow corner over its 1,600 um; each pair takes its input from a buffer that the root drives,
# beside the root for the north and in the middle of the band for the south, through the delay that the balancing
# below sets
set channels {}
set north_feed [trunk_buffer clock_trunk_north $pin_x [expr {$core_top - 20.0}] $root]
set south_feed [trunk_buffer clock_trunk_south $pin_x $band_y $root]
foreach {side bottom top feed} [list north $band_top $core_top $north_feed south $core_bottom $band_bottom $south_feed] {
  set pins {}
  foreach macro $macros {
    set box [$macro getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y > $bottom && $y < $top} {
      lassign [[$macro findITerm clk0] getAvgXY] found pin_x_dbu pin_y_dbu
      lappend pins [list $pin_x_dbu [$macro findITerm clk0]]
    }
  }
  set pins [lmap item [lsort -integer -index 0 $pins] {lindex $item 1}]
  foreach part {0 1} {
    set group [lrange $pins [expr {2 * $part}] [expr {2 * $part + 1}]]
    set x 0.0
    foreach pin $group {
      lassign [$pin getAvgXY] found pin_x_dbu pin_y_dbu
      set x [expr {$x + [um $pin_x_dbu] / [llength $group]}]
      set edge_y [um $pin_y_dbu]
    }
    set y [expr {$side eq "north" ? ($edge_y + $core_top) / 2.0 : ($edge_y + $core_bottom) / 2.0}]
    set net [trunk_buffer clock_tap_$side$part $x $y $feed]
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    lappend channels $side$part
  }
}

# register taps
# every register and clock gate on clk goes to its nearest tap
proc nearest_tap {iterm} {
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance 1e30
  foreach tap $::taps {
    lassign $tap index tap_x tap_y net
    set distance [expr {abs([um $x] - $tap_x) + abs([um $y] - $tap_y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return [list [lindex $best 0] $best_distance]
}

# each tap drives its gates and one buffer for its ungated registers, all placed beside it, and every one of these
# branches becomes the root of a tree below
proc branch_location {tap {ring 0}} {
  lassign [lindex $::taps $tap] index x y
  return [list [dbu [expr {$x + 12.0}]] [dbu [expr {$ring ? $y - 30.0 : $y}]]]
}
set register_nets {}
proc register_net {tap} {
  if {![dict exists $::register_nets $tap]} {
    set inst [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__clkbuf_8] clock_tap${tap}_registers]
    $inst setLocation {*}[branch_location $tap]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [lindex [lindex $::taps $tap] 3]
    set net [odb::dbNet_create $::block clock_tap${tap}_registers_clk]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    dict set ::register_nets $tap $net
  }
  return [dict get $::register_nets $tap]
}

# clock gates
# a gate whose registers lie under several taps is cloned, one copy for each tap, and a group of more than 120
# registers under one tap is cut by height between copies, which keeps every gated tree to two levels; every copy
# stands beside its tap and takes its clock from the tap, or from ring_clk for the ring's gates
set farthest 0.0
set clones 0
proc split_gate {inst ring} {
  set gated [[$inst findITerm GCLK] getNet]
  set by_tap {}
  foreach load [$gated getITerms] {
    if {![$load isInputSignal]} continue
    lassign [nearest_tap $load] tap distance
    set ::farthest [expr {max($::farthest, $distance)}]
    lassign [$load getAvgXY] found x y
    dict lappend by_tap $tap [list $y $load]
  }
  set groups {}
  dict for {tap loads} $by_tap {
    set parts [expr {int(ceil([llength $loads] / 120.0))}]
    set loads [lmap item [lsort -integer -index 0 $loads] {lindex $item 1}]
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * [llength $loads] / $parts}]
      set last [expr {($part + 1) * [llength $loads] / $parts - 1}]
      dict set groups [expr {$part ? "${tap}_$part" : $tap}] [lrange $loads $first $last]
    }
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {group loads} $groups {llength $loads}]] 0]
  set clock_pin [$inst findITerm CLK]
  if {!$ring} {
    set clock_net [lindex [lindex $::taps [lindex [split $largest _] 0]] 3]
    $clock_pin disconnect
    $clock_pin connect $clock_net
  }
  dict for {group loads} $groups {
    set tap [lindex [split $group _] 0]
    if {$group eq $largest} {
      $inst setLocation {*}[branch_location $tap $ring]
      continue
    }
    set clone [odb::dbInst_create $::block [$inst getMaster] "[$inst getName]_tap$group"]
    $clone setLocation {*}[branch_location $tap $ring]
    $clone setPlacementStatus PLACED
    foreach pin {GATE SCE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$clone findITerm CLK] connect [expr {$ring ? [$clock_pin getNet] : [lindex [lindex $::taps $tap] 3]}]
    set clone_net [odb::dbNet_create $::block "[$gated getName]_tap$group"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach load $loads {
      $load disconnect
      $load connect $clone_net
    }
    incr ::clones
  }
}

set macro_clocks {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[[$iterm getMTerm] getName] eq "clk1"} {
      $iterm disconnect
      lappend macro_clocks $iterm
    }
  } elseif {[string match *sdlclkp* [$master getName]]} {
    split_gate $inst 0
  } else {
    lassign [nearest_tap $iterm] tap distance
    set farthest [expr {max($farthest, $distance)}]
    $iterm disconnect
    $iterm connect [register_net $tap]
  }
}
foreach iterm [[$block findNet ring_clk] getITerms] {
  if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
    split_gate [$iterm getInst] 1
  }
}

# macro read clocks
# each clk1 pin gets a buffer of its own beside it, fed from the nearest tap, which the balancing below brings to the
# registers' arrival; a leaf of a gated tree would gate the macro with it
set reads 0
foreach pin $macro_clocks {
  lassign [nearest_tap $pin] tap distance
  lassign [$pin getAvgXY] found x y
  set y [expr {$y > [dbu $band_y] ? $y - [dbu 15.0] : $y + [dbu 15.0]}]
  set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_4] clock_read$reads]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [lindex [lindex $taps $tap] 3]
  set net [odb::dbNet_create $block clock_read${reads}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $pin connect $net
  incr reads
}

set used {}
foreach tap $taps {
  lassign $tap index x y net
  if {[llength [$net getITerms]] > 1} {
    lappend used $tap
  } else {
    set buffer [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $buffer
  }
}
set taps $used
global_connect
puts [format "taps: %d, %d clock gates cloned, farthest sink %.0f um from its tap" [llength $taps] $clones $farthest]

# tree below the taps
# the tree builder sees each branch as the root of a clock of its own, so that it builds below the branches only;
# ring_clk gets an ordinary tree from its pin down to its gates
set branches {}
foreach tap $taps {
  lassign $tap index x y net
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set output [[$load getInst] getFirstOutput]
    lappend branches [list [$load getInst] $output]
    create_clock -name clock_branch[llength $branches] -period 12.5 [get_pins [[$load getInst] getName]/[[$output getMTerm] getName]]
  }
}
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# leaves of up to 30 sinks are kept within 80 um, since within 100 um they left 25 clock pins over 150 ps at the
# typical corner
set_max_transition 0.75 [current_design]
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 80 \
  -apply_ndr none
foreach clock [all_clocks] {
  delete_clock $clock
}

# the tree builder puts the root of ring_clk in the middle of the band, and the port's wire to it reached 1.1 ns of
# slew, so a buffer under the pin drives that wire
set ring_box [[$block findBTerm ring_clk] getBBox]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets ring_clk] -buffer_name clock_ring_root \
  -location [list [um [expr {([$ring_box xMin] + [$ring_box xMax]) / 2}]] [expr {$core_top - 20.0}]]

# balance
# every branch, and each channel tap, is brought to the latest branch's mean arrival at its sinks by clock buffers in
# front of it, at the slow corner
set ::clock_tree_built 1
read_sdc flow/sdc/sld_decoder_func.sdc
estimate_parasitics -placement
proc tree_sinks {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match *__sdf* $master]} {
      lappend found "[$inst getName]/[[$load getMTerm] getName]"
    } elseif {[set output [$inst getFirstOutput]] ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[tree_sinks [$output getNet]]
    }
  }
  return $found
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set balanced {}
foreach branch $branches {
  lassign $branch inst output
  set pins [tree_sinks [$output getNet]]
  if {[llength $pins]} {
    dict set balanced [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
}
foreach name $channels {
  dict set balanced clock_tap_$name [list sky130_fd_sc_hd__clkbuf_16 [tree_sinks [$block findNet clock_tap_${name}_clk]]]
}
# a delay buffer adds about 0.25 ns, so a branch within 0.2 ns of the target is left, which keeps the target from creeping up
set stage_delay 0.25
for {set round 0} {$round < 15} {incr round} {
  set means [dict map {name branch} $balanced {mean_arrival [lindex $branch 1]}]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set early [tcl::mathfunc::min {*}[dict values $means]]
  set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $means] 0]
  puts [format "balance round %d: %d branches, mean arrivals %.3f to %.3f ns, latest %s" $round [dict size $means] $early $target $latest]
  set inserted 0
  dict for {name mean} $means {
    set count [expr {int(($target - $mean) / $stage_delay + 0.2)}]
    set input [expr {[string match *sdlclkp* [lindex [dict get $balanced $name] 0]] ? "CLK" : "A"}]
    for {set stage 0} {$stage < $count} {incr stage} {
      lassign [[[$block findInst $name] findITerm $input] getAvgXY] found x y
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins $name/$input] \
        -location [list [um [expr {$x - [dbu 6.0]}]] [um $y]] -buffer_name clock_delay -net_name clock_delay_net
      incr inserted
    }
  }
  if {!$inserted} break
  estimate_parasitics -placement
}

# legalize
detailed_placement
check_placement -verbose
global_connect

# insertion and skew at the slow corner
estimate_parasitics -placement
set latencies {}
dict for {name branch} $balanced {
  foreach pin [lindex $branch 1] {
    lappend latencies [get_property [get_pins $pin] arrival_max_rise]
  }
}
set latencies [lsort -real $latencies]
puts [format "clk insertion %.3f to %.3f ns over %d sinks, skew %.3f ns" \
  [lindex $latencies 0] [lindex $latencies end] [llength $latencies] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
report_clock_skew

write_db $out/clock.odb
