source compact/derive.tcl
source compact/clock_nets.tcl

# trunk guides
# the global router took the trunk's band runs round the busy middle of the band, up to 300 um out of their way
# (run 54: clock_trunk_west_clk down to the south row's edge and back, 0.148 pF against 0.107 pF in run 52, 0.251 ns
# at ss), so the router reads guides in which each trunk net is held to the box around its pins

# clock nets below the trunk
# the other clock nets that the global router took out of the box around their pins are held to it as well (50 of
# 1,589 in run 61's global routes, among them a balance chain at the band's east end whose buffer saw 0.219 ns of
# slew at ss after routing)
run_derived flow/route.tcl {
  {read_guides $out/route.guide} {puts "clock nets: [write_clock_nets [ord::get_db_block] $out/clock_nets.txt] listed"
puts [exec python3 compact/trunk_guides.py $out/route.guide $out/trunk.guide $out/clock_nets.txt]
read_guides $out/trunk.guide}
}
