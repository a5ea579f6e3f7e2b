source compact/derive.tcl

# trunk loads as extracted
# release 1.2's trunk was planned at 0.18 fF/um along the band and 0.15 fF/um up and down, and its band runs ended
# at 0.205 to 0.223 ns at ss; in the compact band, 62% as high, the routed runs carried 0.19 to 0.26 fF/um and the
# feeds up and down the middle channel 0.20 to 0.21 fF/um (run 52), so each part is planned at what it extracted at
# the ring's band runs ended at 0.198 ns at most and keep 0.205 fF/um, at which its farthest drops, 2,130 um from
# its band buffer, need four express stages rather than the five of 0.21 fF/um (3.276 against 3.447 ns of insertion
# at placement); the pixel clock's runs carried the most, beside the busy middle of the band, and are planned at
# 0.22 fF/um, which still reaches its farthest drops, 1,120 um out, with two express stages
# the band lies 629 um below the die top, so a root 450 um above it keeps the run from the pin as short as
# release 1.2's

# strip taps
# an eighth of the core from its edge falls within 35 um of the macros, so each strip tap stands between the spare
# column at the core edge and the macros, with its branches east of it
run_derived flow/clock.tcl {
  {set across_pf_per_um 0.00018} {set across_pf_per_um 0.000205}
  {set upright_pf_per_um 0.00015} {set upright_pf_per_um 0.00016}
  {set root_height 540.0} {set root_height 450.0}
  {  set x [expr {$core_left + (7 * $side + 0.5) * $pitch}]} {  set x [expr {$side ? $core_right - 110.0 : $core_left + 95.0}]}

  {set channel_load_pf 0.10}
  {set channel_load_pf 0.10
set upright_pf_per_um 0.00021}

  {distribute clock_trunk clk $clk_x $band_y $drops [concat $feeds [dict values $read_feeds]]}
  {set upright_pf_per_um 0.00016
distribute clock_trunk clk $clk_x $band_y $drops [concat $feeds [dict values $read_feeds]]}

  {  band_run [output_net $east] [expr {$x + 8.0}] $band_y 1 $east_items}
  {  set ::across_pf_per_um 0.00022
  band_run [output_net $east] [expr {$x + 8.0}] $band_y 1 $east_items
  set ::across_pf_per_um 0.000205}
}
