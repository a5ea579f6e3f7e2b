source flow/libs.tcl
load_lefs
read_verilog $out/synth.v
link_design sld_decoder
read_sdc flow/sdc/sld_decoder_func.sdc

# outline
# the side margins are twice the top and bottom ones, so the die keeps the core's 2:1 shape
initialize_floorplan -utilization 45 -aspect_ratio 0.5 -core_space {10 10 20 20} -site unithd
source flow/tracks.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
proc um {value} { return [expr {$value / double($::dbu)}] }
puts [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]]]

# macro rows
# the north row is mirrored, so that port 1 data of both rows face the centre band
# each row's top edge stands 0.8 um above a multiple of 6.9 um, where these macros have routed cleanly
set channel 60.0
set grid 6.9
set offset 0.8
set sram_master [[ord::get_db] findMaster $sram]
set width [um [$sram_master getWidth]]
set height [um [$sram_master getHeight]]
set row_length [expr {4 * $width + 3 * $channel}]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set site 0.46
set row_left [expr {$site * round(($core_left + $core_right - $row_length) / 2.0 / $site)}]
set north_top [expr {$grid * floor(($core_top - $channel - $offset) / $grid) + $offset}]
set south_top [expr {$grid * ceil(($core_bottom + $channel + $height - $offset) / $grid) + $offset}]

set rows [list \
  north $north_top MX {u_stack_row*u_pair0_lane0 u_stack_row*u_pair0_lane1 u_fixed_row*u_pair0_lane0 u_fixed_row*u_pair0_lane1} \
  south $south_top R0 {u_stack_row*u_pair1_lane0 u_stack_row*u_pair1_lane1 u_fixed_row*u_pair1_lane0 u_fixed_row*u_pair1_lane1}]
foreach {row top orient patterns} $rows {
  set x $row_left
  foreach pattern $patterns {
    set inst [get_cells u_window*$pattern*u_macro]
    if {[llength $inst] != 1} {
      error "macro $pattern: [llength $inst] instances"
    }
    set macro [$block findInst [get_full_name $inst]]
    $macro setOrient $orient
    $macro setLocation [expr {round($x * $dbu)}] [expr {round(($top - $height) * $dbu)}]
    $macro setPlacementStatus FIRM
    puts [format "%s row: %s at (%.2f, %.2f) %s" $row [$macro getName] $x [expr {$top - $height}] $orient]
    set x [expr {$x + $width + $channel}]
  }
}
set row_right [expr {$row_left + $row_length}]
set south_bottom [expr {$south_top - $height}]
set north_bottom [expr {$north_top - $height}]

# keep-outs
# the channels carry the port 0 nets, the side pins and the clock trunk, so placement keeps out of them
# the blockages are soft, so that repair buffers may still go there
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $::block \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]]
  $blockage setSoft
}
foreach {bottom top} [list $core_bottom $south_bottom $north_top $core_top] {
  soft_blockage $row_left $bottom $row_right $top
}
foreach {bottom top} [list $south_bottom $south_top $north_bottom $north_top] {
  for {set gap 1} {$gap < 4} {incr gap} {
    set left [expr {$row_left + $gap * $width + ($gap - 1) * $channel}]
    soft_blockage $left $bottom [expr {$left + $channel}] $top
  }
}

# halos
set halo 10.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo * $dbu)}] [expr {[$box yMin] - round($halo * $dbu)}] \
    [expr {[$box xMax] + round($halo * $dbu)}] [expr {[$box yMax] + round($halo * $dbu)}]
}

# pins
# clk enters over the channel between the stack and fixed row buffers, where the trunk runs down
# the other north pins stand over the strips, clear of that channel
set trunk_x [expr {$row_left + 2 * $width + 1.5 * $channel}]
set die_top [um [$die yMax]]
# the pin is 2 um long and place_pin centres it on the location, so the location stands 1 um inside the edge
place_pin -pin_name clk -layer met2 -location [list $trunk_x [expr {$die_top - 1.0}]] -pin_size {0.28 2.0}
# the stack bus enters level with the centre band, where the input stage stands; spread over the whole west edge,
# its nets gathered along the edge and overflowed the first column of gcells
set_io_pin_constraint -region left:[expr {$south_top + 10}]-[expr {$north_bottom - 10}] -pin_names [get_ports stk_*]
set_io_pin_constraint -region right:* -pin_names [get_ports dep_*]
set_io_pin_constraint -region top:[expr {$core_left + 20}]-[expr {$row_left - 20}] \
  -pin_names [get_ports {rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_io_pin_constraint -region top:[expr {$row_right + 20}]-[expr {$core_right - 20}] \
  -pin_names [get_ports {ring_clk ring_rst_n ring_shift ring_update ring_si ring_so scan_in[7] scan_out[7]}]
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

write_db $out/floorplan.odb
