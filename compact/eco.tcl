source compact/derive.tcl
source compact/clock_nets.tcl

# read data nets
# kept from repair on the fresh global routes and freed for the antenna rounds, as at the global-route stage

# antennas
# the fresh global route leaves a few nets over zero-capacity edges at the north row's write-port edge, from repair
# buffers in the band to the macros' din0 and wmask0 pins (47 edges in run 52, 53 with every diode taken out in run
# 58), and the antenna round on the global routes then stopped on that overflow (GRT-0232, runs 53, 55 and 56); the
# global routes pass the overflow to the detailed router, and the antennas are left to the rounds on the detailed
# routes that follow it

# after each antenna round on the detailed routes, the guides are written and read again, since the round's own
# global route marks them congested and the detailed router then refuses them (DRT-0352, run 59)

# trunk guides
# the ECO routes every net again, the trunk too, so its detailed route reads the trunk's guides held to the box
# around their pins, as the route stage does

# antenna fallback and antenna buffers
# the fallback's route of a net over the rule, and the route after the antenna buffers, read the trunk's guides too,
# and every net that the step did not change keeps the guides of the last detailed route (compact/keep_guides.py):
# with the guides of the incremental global route alone (run 77), and with those held to the trunk's rules (run 80),
# the detailed router found clock nets below the trunk, whose pins had not changed, with only their pin gcells in the
# guides (DRT-0218)
# the nets of the given cells' signal pins go to $file, a name a line
proc write_changed_nets {cells file} {
  set names {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $names} {
        lappend names [$net getName]
      }
    }
  }
  set channel [open $file w]
  foreach name $names {
    puts $channel $name
  }
  close $channel
  return [llength $names]
}

# clock nets below the trunk
# the ECO's fresh global route took 183 of 1,589 clock nets below the trunk out of the box around their pins (run
# 61), among them the ring clock's balance chains at the band's east end, whose nets of 20 um came out at up to 59 fF
# and 0.53 ns of slew at ss, which took the ring clock's insertion from 3.56 to 4.40 ns and its skew to 1.26 ns; so
# they are held to that box as at the route stage, before the first detailed route and in each antenna round, whose
# guides and list of clock nets (with the pins of new diodes) are written again
run_derived flow/eco.tcl {
  {global_route -congestion_iterations 50 -congestion_report_file $out/eco_congestion.rpt -verbose}
  {global_route -congestion_iterations 50 -congestion_report_file $out/eco_congestion.rpt -allow_congestion -verbose}
  {^global_route -start_incremental} {global_route -start_incremental -allow_congestion}
  {^global_route -end_incremental} {global_route -end_incremental -allow_congestion}
  {^  global_route -start_incremental} {  global_route -start_incremental -allow_congestion}
  {^  global_route -end_incremental} {  global_route -end_incremental -allow_congestion
  file copy -force $out/eco_trunk.guide $out/eco_previous.guide
  write_guides $out/eco.guide
  write_clock_nets $block $out/eco_clock_nets.txt
  puts [exec python3 compact/trunk_guides.py $out/eco.guide $out/eco_trunk.guide $out/eco_clock_nets.txt]
  puts "eco: [write_changed_nets $new $out/eco_changed_nets.txt] nets changed by the fallback"
  puts [exec python3 compact/keep_guides.py $out/eco_previous.guide $out/eco_trunk.guide $out/eco_kept.guide \
    $out/eco_changed_nets.txt]
  file rename -force $out/eco_kept.guide $out/eco_trunk.guide
  read_guides $out/eco_trunk.guide}
  {^    write_guides $::out/eco.guide} {    file copy -force $::out/eco_trunk.guide $::out/eco_previous.guide
    write_guides $::out/eco.guide}
  {^    read_guides $::out/eco_trunk.guide} {    puts "eco: [write_changed_nets $new $::out/eco_changed_nets.txt] nets changed by the buffers"
    puts [exec python3 compact/keep_guides.py $::out/eco_previous.guide $::out/eco_trunk.guide $::out/eco_kept.guide \
      $::out/eco_changed_nets.txt]
    file rename -force $::out/eco_kept.guide $::out/eco_trunk.guide
    read_guides $::out/eco_trunk.guide}

  {puts "eco: $sized drivers resized, $buffered nets buffered for slew"}
  {puts "eco: $sized drivers resized, $buffered nets buffered for slew"
set read_nets [get_nets -of_objects [get_pins read_data*/A]]
set_dont_touch $read_nets}

  {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30}
  {unset_dont_touch $read_nets}

  {^  if {![repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10]} break}
  {  if {![repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10]} break
  write_guides $out/eco.guide
  write_clock_nets $block $out/eco_clock_nets.txt
  puts [exec python3 compact/trunk_guides.py $out/eco.guide $out/eco_trunk.guide $out/eco_clock_nets.txt]
  read_guides $out/eco_trunk.guide}
  {^    if {![repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10]} break}
  {    if {![repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10]} break
    write_guides $out/eco.guide
    write_clock_nets $block $out/eco_clock_nets.txt
    puts [exec python3 compact/trunk_guides.py $out/eco.guide $out/eco_trunk.guide $out/eco_clock_nets.txt]
    read_guides $out/eco_trunk.guide}

  {^detailed_route -output_drc $out/eco_drc.rpt -verbose 1}
  {write_guides $out/eco.guide
puts "eco: [write_clock_nets $block $out/eco_clock_nets.txt] clock nets listed"
puts [exec python3 compact/trunk_guides.py $out/eco.guide $out/eco_trunk.guide $out/eco_clock_nets.txt]
read_guides $out/eco_trunk.guide
detailed_route -output_drc $out/eco_drc.rpt -verbose 1}
}
