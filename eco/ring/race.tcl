source flow/corners.tcl
read_db $out/final.odb
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  read_spef -corner $corner $out/final_$corner.spef
}

# ring_rst_n's assertion timed against the ring clock edge at which a write is sampled
# the functional SDC bounds the reset ports by a plain maximum delay, so this session has its own clock and takes the
# port's fall at the launching edge: a slack S then means that a fall at least 50 - S ns before the edge gets there
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

set gates {}
set shadow {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string match {u_ring.clock_gate_1.u_cell*} $name]} {
    lappend gates [get_pins $name/GATE]
  } elseif {[regexp {^u_ring\.shadow\[\d+\]} $name]} {
    lappend shadow [get_pins $name/D]
  }
}
if {![llength $gates] || [llength $shadow] < 100} {
  error "race: [llength $gates] clock gates and [llength $shadow] shadow registers found"
}

set report [open $out/race.txt w]
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  # write refused: the latest fall's arrival at the shadow's clock gates, through the gated enable
  set paths [find_timing_paths -corner $corner -path_delay max -from [get_ports ring_rst_n] -to $gates \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "race: no path from ring_rst_n to the shadow's clock gates at $corner"
  }
  set refused [expr {50.0 - [get_property [lindex $paths 0] slack]}]

  # shift register cleared in time for the shadow: the earliest of its bits, by the same analysis
  set paths [find_timing_paths -corner $corner -path_delay max -from [get_ports ring_rst_n] -to $shadow \
    -group_path_count [llength $shadow] -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] != [llength $shadow]} {
    error "race: [llength $paths] paths from ring_rst_n to [llength $shadow] shadow registers at $corner"
  }
  set cleared [expr {50.0 - [get_property [lindex $paths end] slack]}]
  puts $report [format "%s: a write is refused when ring_rst_n falls %.3f ns or more before the edge; the shift register's\
    first bit reads cleared at the shadow from %.3f ns before it" $corner $refused $cleared]
}
close $report
