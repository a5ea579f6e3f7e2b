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
# trunk buffers are clkbuf_16 on nets of double width and spacing on met3 and met4; each drives at most 0.11 pF at
# placement, wire and pins, which keeps its edge near 0.19 ns at ss and every stage near 0.3 ns
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_load_pf 0.11
# the extracted trunk nets carried 0.20 to 0.22 fF/um along the band (met3) and 0.16 fF/um up and down (met4);
# the figures here are a little lower, since the band runs' reach sets the number of stages to the far taps
set across_pf_per_um 0.00018
set upright_pf_per_um 0.00015
set pin_pf [dict create sky130_fd_sc_hd__clkbuf_16 0.0075 sky130_fd_sc_hd__clkbuf_8 0.0039 \
  sky130_fd_sc_hd__clkbuf_4 0.0021 sky130_fd_sc_hd__sdlclkp_4 0.0040]

proc clock_buffer {name x y master {input NULL} {rule NULL}} {
  set master [$::db findMaster $master]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu [expr {$y - [um [$master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  [$inst findITerm X] connect $net
  return $inst
}
proc trunk_buffer {name x y {input NULL}} {
  return [clock_buffer $name $x $y sky130_fd_sc_hd__clkbuf_16 $input $::trunk_rule]
}
proc output_net {inst} {
  return [[$inst getFirstOutput] getNet]
}
proc input_pin {inst} {
  foreach pin {A CLK} {
    if {[set iterm [$inst findITerm $pin]] ne "NULL"} {
      return $iterm
    }
  }
}

proc inst_xy {inst} {
  lassign [[input_pin $inst] getAvgXY] found x y
  return [list [um $x] [um $y]]
}
proc pin_cap {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[dict exists $::pin_pf $master] ? [dict get $::pin_pf $master] : 0.004}]
}

# a straight run of the trunk from a driver at (x, y) in the direction (dx, dy); the drops hang on it by their own
# stubs, and a repeater goes in wherever the next drop would take the net over the load
set repeaters 0
proc spine {net x y dx dy drops {budget ""}} {
  set budget [expr {$budget eq "" ? $::trunk_load_pf : $budget}]
  set run_pf [expr {$dx != 0 ? $::across_pf_per_um : $::upright_pf_per_um}]
  set stub_pf [expr {$dx != 0 ? $::upright_pf_per_um : $::across_pf_per_um}]
  set items {}
  foreach inst $drops {
    set iterm [input_pin $inst]
    lassign [$iterm getAvgXY] found px py
    set px [um $px]
    set py [um $py]
    set along [expr {max(0.0, ($px - $x) * $dx + ($py - $y) * $dy)}]
    set across [expr {abs(($px - $x) * $dy) + abs(($py - $y) * $dx)}]
    set cap [pin_cap $inst]
    lappend items [list $along [expr {$across * $stub_pf + $cap}] $iterm]
  }
  set repeater_pf [dict get $::pin_pf sky130_fd_sc_hd__clkbuf_16]
  set start 0.0
  set last 0.0
  set load 0.0
  set items [lsort -real -index 0 $items]
  set remaining [llength $items]
  foreach item $items {
    lassign $item along added iterm
    incr remaining -1
    set reserve [expr {$remaining ? $repeater_pf : 0.0}]
    while {($along - $start) * $run_pf + $load + $added + $reserve > $budget && ($load > 0.0 || $along - $start > 1.0)} {
      set reach [expr {$start + ($budget - $load - $repeater_pf) / $run_pf}]
      set at [expr {max($last, min($along, $reach))}]
      set repeater [trunk_buffer clock_trunk_repeater$::repeaters [expr {$x + $dx * $at}] [expr {$y + $dy * $at}] $net]
      incr ::repeaters
      set net [output_net $repeater]
      set start $at
      set last $at
      set load 0.0
    }
    $iterm connect $net
    set load [expr {$load + $added}]
    set last $along
  }
}

# the trunk along one side of the band from a buffer at (x, y) in the direction dx: a group that the buffer can drive
# hangs on it; otherwise the buffer drives an express buffer as far out as its load allows, for the drops beyond
# it, and up to two local buffers, each at the nearest of the drops that it can drive
set trunk_branches 0
proc span_load {x y insts} {
  set low $x
  set high $x
  set load 0.0
  foreach inst $insts {
    lassign [inst_xy $inst] px py
    set low [expr {min($low, $px)}]
    set high [expr {max($high, $px)}]
    set load [expr {$load + abs($py - $y) * $::upright_pf_per_um + [pin_cap $inst]}]
  }
  return [expr {$load + ($high - $low) * $::across_pf_per_um}]
}
proc band_buffer {net x y} {
  set inst [trunk_buffer clock_trunk_branch$::trunk_branches $x $y $net]
  incr ::trunk_branches
  return $inst
}
proc band_run {net x y dx insts} {
  if {![llength $insts]} return
  if {[span_load $x $y $insts] <= $::trunk_load_pf} {
    foreach inst $insts {
      [input_pin $inst] connect $net
    }
    return
  }
  set items [lsort -real -index 0 [lmap inst $insts {list [expr {abs([lindex [inst_xy $inst] 0] - $x)}] $inst}]]
  set reach [expr {($::trunk_load_pf - 3 * [dict get $::pin_pf sky130_fd_sc_hd__clkbuf_16]) / $::across_pf_per_um}]
  set near {}
  set far {}
  foreach item $items {
    if {[lindex $item 0] <= $reach} {
      lappend near [lindex $item 1]
    } else {
      lappend far [lindex $item 1]
    }
  }
  if {[llength $far]} {
    # with no local buffer beside it, the express buffer goes as far as one pin's load allows
    if {![llength $near]} {
      set reach [expr {($::trunk_load_pf - [dict get $::pin_pf sky130_fd_sc_hd__clkbuf_16]) / $::across_pf_per_um}]
      set reach [expr {min($reach, [lindex $items 0 0])}]
    }
    set express_x [expr {$x + $dx * $reach}]
    band_run [output_net [band_buffer $net $express_x $y]] $express_x $y $dx $far
  }

  # local groups, nearest first, each as large as one buffer at its first drop can drive
  set groups {}
  set group {}
  foreach inst $near {
    set group_x [expr {[llength $group] ? [lindex [inst_xy [lindex $group 0]] 0] : [lindex [inst_xy $inst] 0]}]
    if {[llength $group] && [span_load $group_x $y [concat $group $inst]] > $::trunk_load_pf} {
      lappend groups $group
      set group {}
    }
    lappend group $inst
  }
  if {[llength $group]} {
    lappend groups $group
  }
  set slots [expr {[llength $far] ? 2 : 3}]
  if {[llength $groups] > $slots} {
    set groups [concat [lrange $groups 0 [expr {$slots - 2}]] [list [concat {*}[lrange $groups [expr {$slots - 1}] end]]]]
  }
  # the nearest groups hang on this buffer directly while its load allows, the others get a local buffer
  set buffer_pf [dict get $::pin_pf sky130_fd_sc_hd__clkbuf_16]
  set span [expr {[llength $far] ? abs($express_x - $x) : 0.0}]
  set pins [expr {[llength $far] ? $buffer_pf : 0.0}]
  foreach group $groups {
    set span [expr {max($span, abs([lindex [inst_xy [lindex $group 0]] 0] - $x))}]
    set pins [expr {$pins + $buffer_pf}]
  }
  foreach group $groups {
    set direct_load [expr {[span_load $x $y $group] - abs([lindex [inst_xy [lindex $group end]] 0] - $x) * $::across_pf_per_um}]
    set group_span [expr {abs([lindex [inst_xy [lindex $group end]] 0] - $x)}]
    set trial [expr {max($span, $group_span) * $::across_pf_per_um + $pins - $buffer_pf + $direct_load}]
    if {$trial <= $::trunk_load_pf} {
      foreach inst $group {
        [input_pin $inst] connect $net
      }
      set span [expr {max($span, $group_span)}]
      set pins [expr {$pins - $buffer_pf + $direct_load}]
      continue
    }
    set local_x [lindex [inst_xy [lindex $group 0]] 0]
    band_run [output_net [band_buffer $net $local_x $y]] $local_x $y $dx $group
  }
}

# a clock's trunk: a root below its pin, a run down to a west and an east buffer in the band, a run
# along each side of the band, and a run up or down each strip from the band to the branches of the strip's tap
proc distribute {name port x band_y drops {extra {}}} {
  set root_y [expr {$band_y + $::root_height}]
  set root [trunk_buffer ${name}_root $x $root_y [$::block findNet $port]]
  set west [trunk_buffer ${name}_west [expr {$x - 8.0}] $band_y]
  set east [trunk_buffer ${name}_east [expr {$x + 8.0}] $band_y]
  spine [output_net $root] $x $root_y 0 -1 [list $west $east]
  set items $extra
  dict for {tap insts} $drops {
    if {$tap < 8} {
      lappend items {*}$insts
      continue
    }
    lassign [lindex $::taps $tap] index tap_x tap_y
    set strip [trunk_buffer ${name}_strip$tap $tap_x $band_y]
    spine [output_net $strip] $tap_x $band_y 0 [expr {$tap_y > $band_y ? 1 : -1}] $insts
    lappend items $strip
  }
  set west_items {}
  set east_items {}
  foreach inst $items {
    if {[lindex [inst_xy $inst] 0] < $x} {
      lappend west_items $inst
    } else {
      lappend east_items $inst
    }
  }
  band_run [output_net $west] [expr {$x - 8.0}] $band_y -1 $west_items
  band_run [output_net $east] [expr {$x + 8.0}] $band_y 1 $east_items
}

# tap places
# eight taps along the middle of the centre band, and one above and one below the band in each strip, since the
# input and output registers stand along the whole west and east edges
set pitch [expr {$core_width / 8.0}]
set taps {}
for {set tap 0} {$tap < 8} {incr tap} {
  lappend taps [list $tap [expr {$core_left + ($tap + 0.5) * $pitch}] $band_y]
}
foreach side {0 1} {
  set x [expr {$core_left + (7 * $side + 0.5) * $pitch}]
  lappend taps [list [expr {8 + 2 * $side}] $x [expr {($band_top + $core_top) / 2.0}]]
  lappend taps [list [expr {9 + 2 * $side}] $x [expr {($core_bottom + $band_bottom) / 2.0}]]
}
set taps [lsort -integer -index 0 $taps]

proc nearest_tap {iterm} {
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance 1e30
  foreach tap $::taps {
    lassign $tap index tap_x tap_y
    set distance [expr {abs([um $x] - $tap_x) + abs([um $y] - $tap_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# branches
# the branches of a tap stand beside it in a small grid, the ring's 30 um below the pixel clock's; each one drives
# at most 60 sinks, so that the tree below it is one buffer and one level of leaves
set branch_count {}
proc branch_location {clock tap} {
  lassign [lindex $::taps $tap] index x y
  dict incr ::branch_count $clock,$tap
  set slot [dict get $::branch_count $clock,$tap]
  set column [expr {($slot - 1) % 4}]
  set row [expr {($slot - 1) / 4}]
  set offset [expr {$clock eq "ring_clk" ? -30.0 : 0.0}]
  return [list [dbu [expr {$x + 12.0 + 10.0 * $column}]] [dbu [expr {$y + $offset + 8.0 * $row}]]]
}
proc cut_groups {loads} {
  set parts [expr {int(ceil([llength $loads] / 60.0))}]
  set loads [lmap item [lsort -integer -index 0 $loads] {lindex $item 1}]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $loads] / $parts}]
    set last [expr {($part + 1) * [llength $loads] / $parts - 1}]
    lappend groups [lrange $loads $first $last]
  }
  return $groups
}
set farthest 0.0
set branches {}

# clock gates
# a gate whose registers lie under several taps is cloned, one copy for each tap, and a group of more than 60
# registers under one tap is cut by height between copies; every copy stands beside its tap
set clones 0
proc split_gate {inst clock} {
  set gated [[$inst findITerm GCLK] getNet]
  set by_tap {}
  foreach load [$gated getITerms] {
    if {![$load isInputSignal]} continue
    lassign [nearest_tap $load] tap distance
    set ::farthest [expr {max($::farthest, $distance)}]
    lassign [$load getAvgXY] found x y
    dict lappend by_tap $tap [list $y $load]
  }
  set first 1
  [$inst findITerm CLK] disconnect
  dict for {tap loads} $by_tap {
    set part 0
    foreach group [cut_groups $loads] {
      set suffix [expr {$part ? "tap${tap}_$part" : "tap$tap"}]
      incr part
      if {$first} {
        set first 0
        $inst setLocation {*}[branch_location $clock $tap]
        dict lappend ::branches $clock [list $tap $inst]
        set net $gated
        foreach load [$gated getITerms] {
          if {[$load isInputSignal] && $load ni $group} {
            $load disconnect
          }
        }
        continue
      }
      set clone [odb::dbInst_create $::block [$inst getMaster] "[$inst getName]_$suffix"]
      $clone setLocation {*}[branch_location $clock $tap]
      $clone setPlacementStatus PLACED
      foreach pin {GATE SCE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $::block "[$gated getName]_$suffix"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach load $group {
        $load disconnect
        $load connect $clone_net
      }
      dict lappend ::branches $clock [list $tap $clone]
      incr ::clones
    }
  }
}

# registers without a gate
# each tap's own registers hang on clkbuf_8 branches of up to 60 sinks, cut by height
proc register_branches {clock registers} {
  set by_tap {}
  foreach iterm $registers {
    lassign [nearest_tap $iterm] tap distance
    set ::farthest [expr {max($::farthest, $distance)}]
    lassign [$iterm getAvgXY] found x y
    dict lappend by_tap $tap [list $y $iterm]
  }
  set prefix [expr {$clock eq "ring_clk" ? "clock_ring_tap" : "clock_tap"}]
  dict for {tap loads} $by_tap {
    set part 0
    foreach group [cut_groups $loads] {
      lassign [branch_location $clock $tap] x y
      set inst [clock_buffer ${prefix}${tap}_registers$part [um $x] [um $y] sky130_fd_sc_hd__clkbuf_8]
      foreach load $group {
        $load disconnect
        $load connect [output_net $inst]
      }
      dict lappend ::branches $clock [list $tap $inst]
      incr part
    }
  }
}

foreach clock {clk ring_clk} {
  set registers {}
  set gates {}
  set macro_reads {}
  set macro_writes {}
  foreach iterm [[$block findNet $clock] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      if {[[$iterm getMTerm] getName] eq "clk1"} {
        lappend macro_reads $iterm
      } else {
        lappend macro_writes $iterm
      }
    } elseif {[string match *sdlclkp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend registers $iterm
    }
  }
  foreach inst $gates {
    split_gate $inst $clock
  }
  register_branches $clock $registers
  dict set macro_pins $clock [list $macro_reads $macro_writes]
}
lassign [dict get $macro_pins clk] macro_reads macro_writes

# macro read clocks
# each clk1 pin gets a buffer of its own beside it, and each pair of them, one in each row, a feed from the band;
# a leaf of a gated tree would gate the macro with it
set reads 0
set read_feeds {}
foreach pin $macro_reads {
  $pin disconnect
  lassign [$pin getAvgXY] found x y
  set y [expr {$y > [dbu $band_y] ? $y - [dbu 15.0] : $y + [dbu 15.0]}]
  set inst [clock_buffer clock_read$reads [um $x] [um $y] sky130_fd_sc_hd__clkbuf_4]
  $pin connect [output_net $inst]
  set column [expr {round([um $x] / 50.0)}]
  if {![dict exists $read_feeds $column]} {
    dict set read_feeds $column [trunk_buffer clock_read_feed$column [um $x] [expr {$band_y + 8.0}]]
  }
  [$inst findITerm A] connect [output_net [dict get $read_feeds $column]]
  dict lappend branches clk [list read $inst]
  incr reads
}

# die-edge channel taps
# each macro's clk0 pin gets a clkbuf_8 in the channel beside it, on a run along the channel from the root for the
# north row and from the centre for the south row; two macros on one tap left their pins at 0.37 ns of slew at ss
set channel_taps {north {} south {}}
set channel_y {}
foreach pin $macro_writes {
  $pin disconnect
  lassign [$pin getAvgXY] found x y
  set side [expr {[um $y] > $band_y ? "north" : "south"}]
  set y [expr {$side eq "north" ? ([um $y] + $core_top) / 2.0 : ([um $y] + $core_bottom) / 2.0}]
  dict set channel_y $side $y
  set name clock_tap_${side}[llength [dict get $channel_taps $side]]
  set inst [clock_buffer $name [um $x] $y sky130_fd_sc_hd__clkbuf_8]
  $pin connect [output_net $inst]
  dict lappend channel_taps $side $inst
  dict lappend branches clk [list channel $inst]
}

# tap buffers
# each band tap buffer is a clkbuf_8 and drives at most ten branches, about 0.06 pF; its small input keeps the band
# runs light
set drops {}
set tap_branches {}
foreach item [dict get $branches clk] {
  lassign $item tap inst
  if {[string is integer -strict $tap]} {
    dict lappend tap_branches $tap $inst
  }
}
dict for {tap insts} $tap_branches {
  if {$tap >= 8} {
    dict set drops $tap $insts
    continue
  }
  lassign [lindex $taps $tap] index x y
  set count [expr {int(ceil([llength $insts] / 10.0))}]
  for {set part 0} {$part < $count} {incr part} {
    set tap_buffer [clock_buffer clock_tap${tap}_$part [expr {$x - 10.0 * $part}] [expr {$y - 8.0}] sky130_fd_sc_hd__clkbuf_8]
    foreach inst [lrange $insts [expr {$part * [llength $insts] / $count}] [expr {($part + 1) * [llength $insts] / $count - 1}]] {
      [input_pin $inst] connect [output_net $tap_buffer]
    }
    dict lappend drops $tap $tap_buffer
  }
}

# pixel clock trunk
# the root stands under the pin and runs down the channel between the stack and fixed row buffers to the middle of
# the band; the channel taps, which the balancing delays in any case, are fed from the centre by runs up and down
# the same channel and along the die edges
set clk_box [[$block findBTerm clk] getBBox]
set clk_x [um [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]]
# each root stands 540 um above its band, so that its run to the band is within one buffer's load; at 600 um the
# pixel clock's run carried 0.120 pF once extracted with its neighbours, and its end saw 0.230 ns at ss (run 43)
set root_height 540.0
# the channel runs carry only the early macro clocks, so they are held to 0.10 pF, since at 0.11 pF their routed
# nets reached 0.235 ns at ss (run 27)
set channel_load_pf 0.10
set feeds {}
foreach side {north south} {
  set feed [trunk_buffer clock_trunk_$side [expr {$clk_x + 16.0}] [expr {$band_y + ($side eq "north" ? 8.0 : -8.0)}]]
  set starts {}
  foreach direction {-1 1} {
    set insts {}
    foreach inst [dict get $channel_taps $side] {
      if {([lindex [inst_xy $inst] 0] - $clk_x) * $direction > 0} {
        lappend insts $inst
      }
    }
    if {![llength $insts]} continue
    set start [trunk_buffer clock_trunk_${side}[expr {$direction > 0 ? "_east" : "_west"}] [expr {$clk_x + 8.0 * $direction}] [dict get $channel_y $side]]
    spine [output_net $start] $clk_x [dict get $channel_y $side] $direction 0 $insts $channel_load_pf
    lappend starts $start
  }
  spine [output_net $feed] [expr {$clk_x + 16.0}] $band_y 0 [expr {$side eq "north" ? 1 : -1}] $starts $channel_load_pf
  lappend feeds $feed
}
distribute clock_trunk clk $clk_x $band_y $drops [concat $feeds [dict values $read_feeds]]

# ring clock trunk
# the ring's branches hang on its trunk without tap buffers, since no tap has more than a few of them
set ring_box [[$block findBTerm ring_clk] getBBox]
set ring_drops {}
foreach item [dict get $branches ring_clk] {
  lassign $item tap inst
  dict lappend ring_drops $tap $inst
}
distribute clock_ring ring_clk [um [expr {([$ring_box xMin] + [$ring_box xMax]) / 2}]] [expr {$band_y - 30.0}] $ring_drops
global_connect
puts [format "trunk: %d repeaters, %d band buffers, %d clock gates cloned, %d pixel and %d ring branches, farthest sink %.0f um from its tap" \
  $repeaters $trunk_branches $clones [llength [dict get $branches clk]] [llength [dict get $branches ring_clk]] $farthest]

# tree below the branches
# the tree builder sees each gate and register branch as the root of a clock of its own, so that it builds below
# them only and leaves the trunk alone
set tree_roots 0
foreach clock {clk ring_clk} {
  foreach item [dict get $branches $clock] {
    lassign $item tap inst
    if {![string is integer -strict $tap]} continue
    create_clock -name clock_branch[incr tree_roots] -period 12.5 [get_pins [$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]]
  }
}

set homes {}
foreach clock {clk ring_clk} {
  foreach item [dict get $branches $clock] {
    lassign $item tap inst
    dict set homes [$inst getName] [$inst getLocation]
  }
}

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

# the tree builder moves each branch towards its sinks, which left tap nets of 0.27 ns at ss; each branch goes back
# beside its tap with the root buffer of its tree next to it, so that a clkbuf_16 drives the run to the sinks, and a
# branch of one or two sinks, which gets no tree, gets a clkbuf_8 of its own there, since moved to its sinks it hung
# a long stub on its tap net (0.29 ns at ss in run 27)
foreach clock {clk ring_clk} {
  foreach item [dict get $branches $clock] {
    lassign $item tap inst
    if {![string is integer -strict $tap]} continue
    lassign [dict get $homes [$inst getName]] x y
    set loads {}
    foreach load [[output_net $inst] getITerms] {
      if {[$load isInputSignal] && ![string match clkload* [[$load getInst] getName]]} {
        lappend loads $load
      }
    }
    set first [lindex $loads 0]
    if {[llength $loads] == 1 && [[[$first getInst] getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16"} {
      $inst setLocation $x $y
      set tree_root [$first getInst]
      $tree_root setLocation [expr {$x + [dbu 8.0]}] $y

      # a root with more than five leaves gets a twin beside it for the eastern half, since eight leaves over a
      # long run took its edge to 0.25 ns at ss
      set leaves {}
      foreach load [[output_net $tree_root] getITerms] {
        if {[$load isInputSignal]} {
          lassign [$load getAvgXY] found leaf_x leaf_y
          lappend leaves [list $leaf_x $load]
        }
      }
      if {[llength $leaves] > 5} {
        set twin [clock_buffer [$tree_root getName]_twin [um [expr {$x + [dbu 16.0]}]] [um $y] sky130_fd_sc_hd__clkbuf_16 [output_net $inst]]
        set leaves [lsort -integer -index 0 $leaves]
        foreach item [lrange $leaves [expr {[llength $leaves] / 2}] end] {
          [lindex $item 1] disconnect
          [lindex $item 1] connect [output_net $twin]
        }
      }
    } elseif {[llength $loads] <= 2} {
      $inst setLocation $x $y
      set tree_root [clock_buffer [$inst getName]_root [um [expr {$x + [dbu 8.0]}]] [um $y] sky130_fd_sc_hd__clkbuf_8 [output_net $inst]]
      foreach load $loads {
        $load disconnect
        $load connect [output_net $tree_root]
      }
    } else {
      $inst setLocation $x $y
    }
  }
}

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
foreach clock {clk ring_clk} {
  foreach item [dict get $branches $clock] {
    lassign $item tap inst
    set pins [tree_sinks [output_net $inst]]
    if {[llength $pins]} {
      dict set balanced $clock [$inst getName] [list [[$inst getMaster] getName] $pins]
    }
  }
}

# a delay buffer adds about 0.25 ns, so a branch within 0.2 ns of the target is left, which keeps the target from creeping up
set stage_delay 0.25
foreach clock {clk ring_clk} {
  set clock_branches [dict get $balanced $clock]
  for {set round 0} {$round < 15} {incr round} {
    set means [dict map {name branch} $clock_branches {mean_arrival [lindex $branch 1]}]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set early [tcl::mathfunc::min {*}[dict values $means]]
    set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $means] 0]
    puts [format "balance %s round %d: %d branches, mean arrivals %.3f to %.3f ns, latest %s" $clock $round [dict size $means] $early $target $latest]
    set inserted 0
    dict for {name mean} $means {
      set count [expr {int(($target - $mean) / $stage_delay + 0.2)}]
      set input [expr {[string match *sdlclkp* [lindex [dict get $clock_branches $name] 0]] ? "CLK" : "A"}]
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
}

# legalize
detailed_placement
check_placement -verbose
global_connect

# insertion and skew at the slow corner, with the 5% derate
estimate_parasitics -placement
foreach clock {clk ring_clk} {
  set latencies {}
  dict for {name branch} [dict get $balanced $clock] {
    foreach pin [lindex $branch 1] {
      lappend latencies [get_property [get_pins $pin] arrival_max_rise]
    }
  }
  set latencies [lsort -real $latencies]
  puts [format "%s insertion %.3f to %.3f ns over %d sinks, skew %.3f ns" $clock \
    [lindex $latencies 0] [lindex $latencies end] [llength $latencies] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
}
report_clock_skew

write_db $out/clock.odb
