source compact/derive.tcl

# the final database comes from the slew stage (compact/slew_nets.tcl, compact/held_route.tcl, compact/slew_db.tcl),
# which routes the slowest signal nets again after the ECO
run_derived flow/final.tcl {
  {read_db $out/eco.odb} {read_db $out/slew/slew.odb}
}
