source compact/derive.tcl

# release 2.0's held route, on met2 and met3: every other net is held as fixed metal, and the nets to route again
# take met2 up and down and met3 across, whose resistance per um is about a fifth of met1's, with met1 and met4 kept
# near their pins; with every layer open alike the router ran the channel stretch on met4, whose long run into a
# macro's pin broke the antenna rule (run 66)
run_derived eco/held_route.tcl {
  {set_routing_layers -signal met1-met3} {set_routing_layers -signal met1-met4}
  {^global_route -verbose} {set_global_routing_layer_adjustment met1 0.95
set_global_routing_layer_adjustment met4 0.95
global_route -verbose}
}
