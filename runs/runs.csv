run,change,stage,synth_cells,placed_cells,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,record
1,first floorplan with equal core margins,place,33614,,,-12.75,-9437,,,,4143399,first_placement.rst
2,rows cut at the macro halos,place,33098,,,-10.38,,,,,4128960,first_placement.rst
3,timing-driven global placement,place,33098,41225,48.5,-8.667,-2408.8,0.325,,,4128960,first_placement.rst
4,Kogge-Stone adders,place,36711,43677,48.4,-2.395,-43.8,0.323,,,4161842,first_placement.rst
5,ABC without dc2 and dch,place,41706,49064,48.5,0.992,0.0,0.321,,,4258584,first_placement.rst
6,scan enables freed for electrical repair,place,41706,49329,48.7,0.964,0.0,0.322,,,4258584,electrical_repair.rst
7,a tie cell for each constant,place,41767,49486,48.7,0.568,0.0,0.320,,,4258584,electrical_repair.rst
8,slew margin of 15% in electrical repair,place,41767,49550,48.7,0.568,0.0,0.320,,,4258584,electrical_repair.rst
9,supplies of repair buffers connected,place,41767,49550,48.7,0.568,0.0,0.320,,,4258584,electrical_repair.rst
10,POLY_DEGREE 2: chains stitched by location; script-built trunk and tree; repair after the tree,global_route,33306,,,0.66,0.0,0.10,85,,4080539,first_route.rst
11,lower global-route derating; repair after global route; stopped in detailed route (a macro read clock on a data buffer),detailed_route,33306,,,-0.07,,0.05,0,,4080539,first_route.rst
12,read clocks on the nearest clock leaf (gated; found at sign-off); ECO stopped in routing; sign-off on the routed database,signoff,33298,44451,49.4,0.421,0.0,0.041,0,6,4080539,first_signoff.rst
13,stack bus pins level with the band (superseded by the bus-port netlist before the tree),place,33306,,,0.89,0.0,,,,4080539,first_signoff.rst
14,bus ports; read data buffers; a read clock buffer for each macro; ring gates cloned per tap; gate groups over 120 split; stack pins level with the band; antenna round on routed wires; sign-off on the routed database,signoff,33298,45019,49.5,0.349,0.0,0.068,0,0,4080539,second_route.rst
15,ECO on run 14 with a full detailed route after the repair; sign-off,signoff,33298,45084,49.5,0.597,0.0,0.072,0,0,4080539,second_route.rst
16,clean rebuild by make signoff: ring_clk root under its pin; two channel taps a row on their own feeds; leaves within 80 um; read data buffers buf_4 connected before they are kept,signoff,33298,45194,49.5,0.536,0.0,0.070,0,0,4080539,clean_rebuild.rst
17,ECO: clock leaves twinned; repair_design on wire-load models (24 slew pins); sign-off run stopped in DRC,signoff,33298,,,0.617,0.0,0.067,0,,4080539,eco_rounds.rst
18,ECO: slew mended from the extracted wires; fresh global route with a 30% slew margin; one antenna net left,eco,33298,,,0.65,,,0,,4080539,eco_rounds.rst
19,ECO: balance buffers over 3.40 ns taken out; antenna round on the new global routes; sign-off (one clock pin at 159.8 ps),signoff,33298,45983,49.9,0.645,0.0,0.063,0,0,4080539,eco_rounds.rst
20,ECO: channel taps twinned; a lone ring_clk gate moved to its register; SIGNOFF PASS but a macro clk0 at 3.524 ns of insertion,signoff,33298,46060,50.0,0.615,0.0,0.063,0,0,4080539,eco_rounds.rst
21,ECO: channel taps left as balanced; SIGNOFF PASS; insertion 3.468 and 3.486 ns,signoff,33298,45977,49.9,0.617,0.0,0.065,0,0,4080539,eco_rounds.rst
22,clean rebuild by make signoff at commit 6a7ee15 (1 h 22 min); same figures as run 21,signoff,33298,45977,49.9,0.617,0.0,0.065,0,0,4080539,clean_rebuild.rst
23,run 21 judged again: insertion with the 5% OCV derate and the new 0.225 ns clock-path slew limit; both checks fail,checks,33298,45977,49.9,0.617,0.0,0.065,0,0,4080539,clock_redesign.rst
24,clock trunk of repeated runs from the centre; clk 3.448-3.716 ns and ring_clk 3.786-4.203 ns at placement with the derate,clock,33298,,,,,,,,4080539,clock_redesign.rst
25,band tree split at each buffer; clk 3.100-3.333 ns and ring_clk 3.590-3.840 ns at placement,clock,33298,,,,,,,,4080539,clock_redesign.rst
26,express and local band buffers; branches back at their taps; routed 3.472/3.468 ns with the derate and 42 clock pins over 0.225 ns; stopped in the ECO,route,33298,,,0.465,0.0,0.066,0,,4080539,clock_redesign.rst
27,channel pin inside the outline; trunk planned at 0.18/0.15 fF/um; clkbuf_8 tap buffers; insertion 3.325/3.440 ns with the derate; 21 clock pins over 0.225 ns; model outputs 0.14 ns off,signoff,33298,46006,50.0,0.609,0.0,0.049,0,0,4080539,clock_redesign.rst
28,channel runs at 0.10 pF; small branches on a clkbuf_8; ECO stopped on a spread of 0.535 ns at 3.507 ns,route,33298,,,0.395,0.0,0.019,0,,4080539,clock_redesign.rst
29,ECO on run 28 with the spread rule widened; insertion 3.308/3.419 ns; four leaves at 0.2251 ns,final,33298,,,0.592,0.0,,0,,4080539,clock_redesign.rst
30,run 28 with the band planned at 0.19 fF/um; stopped in the ECO (same tree root at 0.229 ns routed),route,33298,,,,,,0,,4080539,clock_redesign.rst
31,ECO of run 29 with tree roots twinned; the trunk root twinned too: clk 3.402 ns with the derate and 5 trunk pins over 0.225 ns,signoff,33298,,,,,,0,,4080539,clock_redesign.rst
32,ECO with the tree builder's roots twinned on run 28; insertion 3.321/3.427 ns with the derate; one ring_clk pin at 0.22534 ns over 0.225 ns; model within 5 ps,signoff,33298,45915,,0.617,0.0,0.048,0,0,4080539,clock_redesign.rst
33,clean rebuild by make signoff from a clone of commit 9674e3a; the same layout and figures as run 32,signoff,33298,45915,,0.617,0.0,0.048,0,0,4080539,clean_rebuild.rst
34,post-ECO trim stage (withdrawn): a twin for clock_trunk_branch9 routed incrementally; the router reworked untouched nets: 10 trunk nets open; 762 min-area shapes; hold -0.001 ns at ff,signoff,33298,45916,,0.617,0.0,-0.001,0,762,4080539,trim_incremental.rst
35,trunk non-default rule at the layers' own width (0.3 um) with double spacing; route stage only; the 600 um root run rose from 0.217 to 0.244 ns at ss; dropped,route,33298,,,,,,0,,4080539,trunk_width.rst
36,the twin rule of run 34 inside the ECO session; the rerouted band run came out 15% heavier: 3 ring_clk pins over at up to 0.231 ns; 745 met3 min-area and 1 spacing; withdrawn,signoff,33298,45916,,0.617,0.0,0.003,0,746,4080539,eco_clock_twin.rst
37,clean rebuild by make signoff from a clone of commit 50a7808 (flow of 9674e3a); the repair stage took its other result; 7 ring_clk pins over at up to 0.229 ns; record check failed on excepted endpoints (6608 against 6602),signoff,33298,,,0.575,0.0,0.046,0,0,4080539,clean_rebuild.rst
38,placement and repair without optimize_mirroring (and ECO twins with free names); repeated through repair in two environments; clock-path slew met (worst 0.222 ns); one antenna net and record failed; flow change withdrawn,signoff,33298,,,0.591,0.0,0.054,0,0,4080539,no_mirroring.rst
39,ECO stage alone on run 38's routed database (four trials); a gate left over the antenna rule by the rounds gets its net routed again on the clock layers with a diode on its pin's side; net12788 from 556 against 400 to no violation; patches and other nets unchanged,eco,33298,,,,,,,0,4080539,antenna_reroute.rst
40,flow of b63878d (no mirroring step and the ECO antenna fallback) from the ECO on run 38's routed database; every clock target and the clock-path limit met at every pin; SIGNOFF PASS with --record (first make signoff failed on the record of run 32 alone),signoff,33298,46043,49.98,0.591,0.0,0.054,0,0,4080539,release_rebuild.rst
41,clean rebuild by make signoff of b63878d in a fresh clone with an empty HOME (4809 s beside run 40); every database byte for byte run 40's but for GDS and SPEF time stamps; record check failed on run 32's figures alone,signoff,33298,46043,49.98,0.591,0.0,0.054,0,0,4080539,release_rebuild.rst
42,clean make signoff of 3e23806 (the landed records) in a fresh clone with an empty HOME (4736 s); every database byte for byte run 41's; SIGNOFF PASS with 29 checks including the record; --release on run 41's build also passed,signoff,33298,46043,49.98,0.591,0.0,0.054,0,0,4080539,release_rebuild.rst
43,release 1.2 flow from run 42's global placement: 801 spare instances in 41 clusters and decap in the ECO's last fill; sign-off failed on npc.2 (seven decap cells west of an and2_0) and the record; clock-path slew 0.232 ns at ss (coupling on the clk root run and two estimate diodes on a band run),signoff,33298,46798,50.13,0.640,0.0,0.052,0,7,4080539,spare_release.rst
44,trunk spacing of 1.5 um on met3 and met4: the east band run detoured 40 um south and every trunk run's capacitance grew at routing; stopped in the ECO,route,33298,,,,,,0,,4080539,spare_release.rst
45,run 43's routed database with decap west of and2_0 replaced by fill (96 cells); SIGNOFF PASS with 29 checks and release 2.0 on it SIGNOFF PASS with 31; clock-path slew still 0.232 ns,signoff,33298,46798,50.13,0.640,0.0,0.052,0,0,4080539,spare_release.rst
46,release 1.2 flow of 93bf8d9 from the clock stage: clk root 540 um above the band and the ECO's estimate diodes taken off the trunk; clock-path slew 0.223 ns at ss; SIGNOFF PASS with 29 checks for 1.2 and 31 for 2.0 (metal only on two spares; 7 nets routed; 7 masks changed); figures recorded,signoff,33298,46757,50.13,0.620,0.0,0.055,0,0,4080539,spare_release.rst
47,clean make signoff of 3d6970c (run 46's flow and records) in a fresh clone with an empty HOME (6916 s); every database of both releases byte for byte run 46's; SIGNOFF PASS with 30 checks (1.2) and 32 (2.0) including the records; project checks pass,signoff,33298,46757,50.13,0.620,0.0,0.055,0,0,4080539,spare_release.rst
48,releases 1.2 and 2.0 rebuilt from commit bff5cd4 (the release 3.0 set-up) in a fresh clone with an empty HOME (73 min); every database and DEF byte for byte run 46's and the GDS and SPEF equal but for their dates,final,33298,46757,50.13,,,,0,,4080539,release3_rebuild.rst
49,release 3.0: compact outline (2515.05 x 1257.53 um) at 60%; placement with the stack pins over 340 um; global route before the tree without overflow (24.9%); trunk planned at 0.21 fF/um gave ring_clk a fifth express stage (3.447 ns at placement),global_route,33312,40309,64.1,0.846,0.0,,0,,3056081,compact_layout.rst
50,release 3.0: band runs at 0.205 fF/um (clk 3.186 and ring_clk 3.276 ns at placement); repair at the global-route stage stopped on a kept read data buffer (RSZ-3006),global_route,33312,,,,,,,,3056081,compact_layout.rst
51,release 3.0: read data nets kept from placement on; the antenna round stopped on a kept net (ODB-0373),global_route,33312,,,,,,,,3056081,compact_layout.rst
52,release 3.0: read data nets kept only around repair; global route without overflow (setup +0.01 and hold +0.01 ns on the global routes); detailed route clean; clock-path slew 0.2205 ns at the route stage; the ECO's fresh global route left 47 edges over (GRT-0116),route,33312,,,0.01,,0.01,0,0,3056081,compact_layout.rst
53,release 3.0: run 52's route with the ECO's global routes passing the overflow; the incremental route and then the antenna round stopped on it (GRT-0232),eco,33312,,,,,,47,,3056081,compact_layout.rst
54,release 3.0: feeds planned at 0.21 and east band runs at 0.22 fF/um; the global router took the west band run 300 um round the middle of the band (0.251 ns at the route stage); stopped in the ECO,route,33312,,,,,,0,0,3056081,compact_layout.rst
55,release 3.0: run 52's clock with the trunk's guides held to the box around its pins at the route stage; route clean; the ECO stopped on GRT-0232 and then with the diodes taken out on a kept read data net (ODB-0372),eco,33312,,,,,,47,,3056081,compact_layout.rst
56,release 3.0: run 54's clock with the trunk's guides held; route clean with every trunk net at 0.184 ns or less; the ECO stopped on GRT-0232,eco,33312,,,,,,53,0,3056081,compact_layout.rst
57,release 3.0: run 55's route with every diode taken out before the ECO's routes; stopped on a diode of a kept read data net (ODB-0372),eco,33312,,,,,,,,3056081,compact_layout.rst
58,release 3.0: run 56's route with every diode taken out before the ECO's routes; the fresh global route still left 53 edges over; stopped,eco,33312,,,,,,53,,3056081,compact_layout.rst
59,release 3.0: run 56's route; ECO without the antenna round on the global routes; detailed route clean; the router refused the first antenna round's guides (DRT-0352),eco,33312,,,,,,63,0,3056081,compact_layout.rst
60,release 2.0 views from its own database by make eco-views (105 s) on run 47's build with a copy of its database whose 797 free spares and 41 tie nets are marked dont_touch; its models against its flat timing within -0.005 ns at ss and +0.004 ns at ff; every database and DEF of both releases byte for byte run 46's; SIGNOFF PASS with 30 checks (1.2) and 32 (2.0) including the records,signoff,33298,46757,50.13,0.620,0.0,0.055,0,0,4080539,eco_views.rst
61,release 3.0: make compact of 9777feb (run 56's route; the ECO's guides written and read again after each antenna round); not signed off: ring_clk insertion 4.395 ns and clock-path slew 0.532 ns; hold -0.027 ns at ff; clk 3.382 ns and 0.216 ns,final,33312,,,0.441,0.0,-0.027,63,0,3056081,compact_layout.rst
62,make eco-views and eco-model-compare of faa1ad4 in the fresh clone of run 48 (114 s): release 2.0's views and marked copy byte for byte run 60's (GDS and SPEF but for dates); models against flat timing -0.005 ns at ss and +0.004 ns at ff,views,33298,46757,50.13,0.620,0.0,0.055,0,0,4080539,eco_views.rst
63,"make -j2 signoff of 7f702c8 in a fresh clone with an empty HOME (2 h 02 min): releases 1.2 and 2.0 SIGNOFF PASS (29 and 31 checks) and byte for byte run 46; release 3.0 with the clock nets below the trunk held to the box around their pins: hold and clock-path slew met (0.200 ns), ring_clk insertion 3.528 ns, one din0 pin at 0.82 ns; its sign-off FAIL on a stale open-items row",signoff,33304,47525,66.68,0.507,0.0,0.053,44,0,3056081,compact_clock_nets.rst
64,"release 3.0: the four slowest din0 nets of run 63 routed again on met3 and met4 after the ECO, in a scratch build; the detailed router stopped (DRT-1010 with extraction in the session, DRT-1231 and 5,800 violations without); nothing kept",eco,33304,,,,,,,,3056081,compact_clock_nets.rst
65,"release 3.0: run 63's ECO again with a second repair_design pass on its new global routes, in a scratch build; routed clean, but din0[14] still 0.816 ns at ss and another net's diodes at 0.84 ns; not kept",eco,33304,,,,,,,0,3056081,compact_clock_nets.rst
66,release 3.0: the slew stage on run 63's ECO database in a scratch build: the four din0 nets over 0.62 ns routed again on met2 and met3 in release 2.0's held route (met3 and met4 broke the antenna rule first); every macro pin 0.618 ns or less at ss,slew,33304,47525,66.68,0.507,0.0,0.053,,0,3056081,compact_clock_nets.rst
67,make -j2 final views spares eco-synth eco-layout eco-views compact-signoff of be03f4f in a fresh clone (1 h 36 min): releases 1.2 and 2.0 byte for byte run 46's; release 3.0 SIGNOFF PASS with 30 checks; make compact-checks fails on ring_clk insertion 3.528 ns only,signoff,33304,47525,66.68,0.507,0.0,0.053,44,0,3056081,compact_clock_nets.rst
68,"make -j2 final spares eco-synth eco-layout compact-final compact-spares of a2239ca on a new machine (1 h 41 min): releases 1.2, 2.0 and 3.0 rebuilt, their flow's final timing as runs 46 and 67",final,33304,47525,66.68,0.507,0.0,0.047,,0,3056081,ring_reset.rst
69,"releases 2.1 and 3.1: the ring reset change in metal on releases 2.0 and 3.0, inverter tap nearest by centroid; routed clean, masks li1 to met3 only; eco/ring/timing.tcl found no path from ring_rst_n (clear arcs left out by OpenSTA)",eco,33312,47525,66.68,0.507,0.0,0.047,,0,3056081,ring_reset.rst
70,"releases 2.1 and 3.1: timing with clear arcs; at the enable gate the blocking input rises 0.216 ns (2.1) and 0.048 ns (3.1) before the request falls at ff",eco,33312,47525,66.68,0.507,0.0,0.047,,0,3056081,ring_reset.rst
71,"releases 2.1 and 3.1: inverter on the shallowest reset-tree net within 120 um; release 3.1's tap had met4 wires, masks FAIL on via3 and met4",eco,33312,47525,66.68,0.507,0.0,0.047,,0,3056081,ring_reset.rst
72,"releases 2.1 and 3.1: taps with no wire above met3; masks li1 to met3 only; blocking input first by 1.096 / 0.360 ns (2.1) and 1.215 / 0.399 ns (3.1) at ss / ff; func timing as 2.0 and 3.0, shift ss +4.596 and +3.939 ns",eco,33312,47525,66.68,0.507,0.0,0.047,,0,3056081,ring_reset.rst
73,"signoff run of signoff/sld_decoder_ring.toml and signoff/sld_decoder_compact_ring.toml on run 72: 31 checks passed and record failed with no row; again with --record: SIGNOFF PASS with 31 checks each",signoff,33304,47525,66.68,0.507,0.0,0.053,,0,3056081,ring_reset.rst
74,"make ring-views ring-compact-views ring-compact-spares and ring-checks on run 72, eco-views and compact-views on run 68: abstracts equal to 2.0's and 3.0's, 11 to 16 of 1,643 model tables differ; scan shift and models against flat timing pass on 2.1; release 3.1 fails only ring_clk insertion 3.528 ns",views,33304,47525,66.68,0.507,0.0,0.053,,0,3056081,ring_reset.rst
75,"signoff run --release of signoff/sld_decoder_ring.toml and signoff/sld_decoder_compact_ring.toml on run 72: SIGNOFF PASS with 32 checks each, the record included",signoff,33304,47525,66.68,0.507,0.0,0.053,,0,3056081,ring_reset.rst
76,"rebuild of commit 495f1d0 on a new machine, stopped after the route stage; GDS antenna check on release 1.2's route stage: 17 nets over; check_antennas with the diode's gate area taken out: 22, with the kit's LEF: 0; trials of the global-route repair, the ECO's buffer rounds and the held route's spare inputs",route,33298,,,,,,,,4080539,antenna_repair.rst
77,"diode_2's gate area left out of the LEF copy: releases 1.2, 2.0 and 2.1 made again from the floorplan; 4,255 diodes; 2.0's held route took two spare mux2 inputs; release 3.0 stopped on the padding check and on DRT-0218 in the ECO's fallback",eco,33298,47792,50.19,0.622,0.0,0.059,0,0,4080539,antenna_repair.rst
78,"signoff run --record on run 77's layouts: release 1.2 SIGNOFF PASS with 29 checks, release 2.0 SIGNOFF PASS with 31; release 2.1's run not finished when recorded; GDS antenna check 0 nets over on all three",signoff,33298,47792,50.19,0.622,0.0,0.059,0,0,4080539,antenna_repair.rst
79,"signoff run --record of release 2.1 on run 77: SIGNOFF PASS with 31 checks; GDS antenna check 0 nets over; views of 1.2, 2.0 and 2.1; make checks on 1.2 and scan shift on 2.0 pass, ring_clk insertion 3.463 ns at ss; signoff run --release of 1.2, 2.0 and 2.1 SIGNOFF PASS with 30, 32 and 32 checks",signoff,33304,47792,50.19,0.622,0.0,0.059,0,0,4080539,antenna_repair.rst
80,"release 3.0 made again from the route stage with the antenna repair (ECO fallback with kept guides) and release 3.1 on it (held route in a second session with net12357 freed); sign-off --record: 3.0 SIGNOFF PASS 30 checks, 3.1 SIGNOFF PASS 31; 3.0 --release PASS 31; GDS antenna check 0 nets over on both; ring_clk insertion 3.523 ns at ss",signoff,33304,48972,,0.457,0.0,0.054,0,0,3056081,antenna_repair.rst
