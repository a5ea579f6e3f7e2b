source flow/libs.tcl
load_stage stitch

set_dont_use {*probe* *lpflow* *clkdlybuf* *dlygate* *dlymetal* *sdlclkp* *dlclkp* *edf* *sedf*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement

# read data buffers
# each dout1 pin that is read drives one buffer just outside the macro's halo, since its Liberty allows only 0.028 pF;
# the buffers are kept from repair, which would take them out again where the path is critical
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set centre [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set read_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inward [expr {[[$inst getBBox] yMin] > $centre ? -12.0 : 12.0}]
  foreach pin [get_pins [$inst getName]/dout1*] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $inward}]] -buffer_name read_data
    lappend read_buffers [[lindex [lsearch -all -inline -not [lmap load [[$iterm getNet] getITerms] {$load getInst}] $inst] 0] getName]
  }
}
# global_connect passes over cells that are kept from repair, so the buffers get their supplies first
global_connect
foreach name $read_buffers {
  set_dont_touch [get_cells $name]
}

# spare cells
# clusters of spare gates for metal-only changes, spread over the centre band, the side strips and the strips
# outside the macro rows; they keep off the
# band's clock corridor (the clk trunk at the band's middle, ring_clk 30 um below it, and the feeds 8 um either side)
# and off the trunk and tap columns, where the clock stage places its buffers; one double cluster stands just above
# the corridor beside the output registers
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set band_bottom $core_bottom
set band_top $core_top
set row_left $core_right
set row_right $core_left
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $centre} {
    set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu))}]
  } else {
    set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
  }
  set row_left [expr {min($row_left, [$box xMin] / double($dbu))}]
  set row_right [expr {max($row_right, [$box xMax] / double($dbu))}]
}
set band_y [expr {($band_bottom + $band_top) / 2.0}]
set corridor_bottom [expr {$band_y - 45.0}]
set corridor_top [expr {$band_y + 20.0}]
set pitch [expr {($core_right - $core_left) / 8.0}]
set columns [list [expr {$core_left + 0.5 * $pitch}] [expr {$core_left + 7.5 * $pitch}]]
foreach port {clk ring_clk} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend columns $x [expr {$x + 16.0}]
}
set places {}
set step [expr {($core_right - $core_left) / 12.0}]
for {set column 0} {$column < 12} {incr column} {
  set x [expr {$core_left + ($column + 0.5) * $step}]
  foreach keep_out $columns {
    if {abs($x - $keep_out) < 40.0} {
      set x [expr {$keep_out + ($x < $keep_out ? -40.0 : 40.0)}]
    }
  }
  lappend places $x [expr {($corridor_top + $band_top) / 2.0}] $x [expr {($band_bottom + $corridor_bottom) / 2.0}]
}
foreach x [list [expr {$core_left + 70.0}] [expr {$row_left - 80.0}] [expr {$row_right + 100.0}] [expr {$core_right - 90.0}]] {
  lappend places $x [expr {($band_top + $core_top) / 2.0}] $x [expr {($core_bottom + $band_bottom) / 2.0}]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$box yMax] < $centre} {
    lappend places $x [expr {($core_bottom + [$box yMin] / double($dbu)) / 2.0}]
  } else {
    lappend places $x [expr {($core_top + [$box yMax] / double($dbu)) / 2.0}]
  }
}
set output_x 0.0
set output_count 0
foreach inst [$block getInsts] {
  if {[string match "u_output.dep_*" [$inst getName]]} {
    set output_x [expr {$output_x + [lindex [$inst getLocation] 0] / double($dbu)}]
    incr output_count
  }
}
set output_x [expr {$output_x / $output_count}]

set mix {inv_2 inv 2 buf_4 buf 2 nand2_2 nand2 2 nor2_2 nor2 2 and2_2 and2 1 or2_2 or2 1 a21oi_2 a21oi 1 o21ai_2 o21ai 1
  a22oi_2 a22oi 1 mux2_2 mux2 1 xor2_2 xor2 1 xnor2_2 xnor2 1}
set clusters {}
for {set cluster 0} {$cluster < [llength $places] / 2} {incr cluster} {
  lappend clusters spare$cluster [lindex $places [expr {2 * $cluster}]] [lindex $places [expr {2 * $cluster + 1}]] 1 2
}
lappend clusters spare_out $output_x [expr {$corridor_top + 12.0}] 2 8
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
foreach {cluster cluster_x cluster_y copies diodes} $clusters {
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${cluster}_tie]
  set tie_net [odb::dbNet_create $block ${cluster}_tie_lo]
  [$tie findITerm LO] connect $tie_net
  set cells [list $tie]
  foreach {master kind count} $mix {
    for {set index 0} {$index < $count * $copies} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] ${cluster}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }
  for {set index 0} {$index < $diodes} {incr index} {
    set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__diode_2] ${cluster}_diode_$index]
    [$inst findITerm DIODE] connect $tie_net
    lappend cells $inst
  }

  # a block about 40 um wide on the row grid, which legalization then settles
  set left [expr {round($cluster_x * $dbu / $site_width) * $site_width - 20 * $dbu}]
  set row [expr {round(($cluster_y * $dbu - [$core yMin]) / $row_height)}]
  set x $left
  foreach inst $cells {
    if {$x > $left + 40 * $dbu} {
      set x $left
      incr row
    }
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
  }
  lappend spares {*}$cells
  puts [format "spares: %s at (%.1f, %.1f), %d cells" $cluster $cluster_x $cluster_y [llength $cells]]
}
global_connect
foreach inst $spares {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [$block getNets] {
  if {[string match "spare*_tie_lo" [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# repair
# repair leaves nets under case analysis alone, so the scan enables are freed for it, and scan_en gets its buffer tree
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
# the slew margin covers the moves of setup repair and legalization, which pushed the long macro address nets just over the limit
repair_design -slew_margin 15
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
report_worst_slack -max

# legalize
# without optimize_mirroring: it broke a tie between two ring shift-register flops by an order that varied with the
# process environment, so that the same inputs gave two layouts (run 37); it gained under 1 um of wire
detailed_placement
check_placement -verbose

# supplies of the repair buffers
global_connect

write_db $out/place.odb
