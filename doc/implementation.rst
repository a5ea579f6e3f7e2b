sld_decoder implementation
==========================

The decoder is implemented flat on sky130hd. Its eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros stand in two rows across the middle
of a 2:1 outline, and the standard cells fill a west strip, an east strip and
the centre band between the rows. Pixel data enter on the west edge, pass the
binarizers and phase units in the west strip, are written into the row
buffers, are fixed in the centre band and leave through the triangulation
units of the east strip.

Flow
----

The flow is one Tcl script per stage, run by ``make`` from the repository's
root. Each stage writes its checkpoint into ``build/sld_decoder`` and reruns
only when the content of its inputs changes. OpenROAD runs with 8 threads.
Every stage repeats byte for byte from run to run at 8 threads: run 41, a
clean rebuild in a clone of its own with an empty home folder, wrote every
database of run 38 through the routed one and of run 40 from the ECO on, in
another clone and home folder, and a third clone repeated run 38 through the
repair stage (the GDS and SPEF files differ in their time stamps alone; run
record *Runs 40 to 42*). The flow of release 1.0 (run 32) ended placement and repair
with ``optimize_mirroring``, which broke a tie between two ring shift
register flops by an order that followed the process environment, down to
one unused variable, so that a rebuild came out as run 32 or as run 37 (run
record *Clean rebuild by make signoff*); the step is no longer run. Run 47,
``make signoff`` of release 2.0's records from a fresh clone, wrote every
database of both releases byte for byte as run 46 did, the change of release
2.0 at its own 4 threads included.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Checkpoint
     - Work
   * - ``kit``
     - ``flow/kit.sh``
     - ``build/kit``
     - run-time copies of the PDK views
   * - ``synth``
     - ``flow/synth.tcl``
     - ``synth.v``
     - Yosys: elaboration, clock gates, mapping at ss_100C_1v60
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``floorplan.odb``
     - outline, tracks, macro rows, keep-outs, pins
   * - ``power``
     - ``flow/power.tcl``
     - ``power.odb``
     - tap cells, supplies, power grid
   * - ``scan``
     - ``flow/scan.tcl``
     - ``scan.odb``
     - scan flops in place of the flops
   * - ``global``
     - ``flow/global.tcl``
     - ``global.odb``
     - global placement
   * - ``stitch``
     - ``flow/stitch.tcl``
     - ``stitch.odb``
     - scan chains stitched by location
   * - ``place``
     - ``flow/place.tcl``
     - ``place.odb``
     - port buffers, electrical and setup repair, detailed placement
   * - ``report``
     - ``flow/report.tcl``
     - ``report.txt``
     - size, timing at ss in func, clock estimate
   * - ``clock``
     - ``flow/clock.tcl``
     - ``clock.odb``
     - clock trunk, taps, gate clones, tree below the taps, balancing
   * - ``repair``
     - ``flow/repair.tcl``
     - ``repair.odb``
     - setup repair at ss and hold repair at ff with the built tree
   * - ``global_route``
     - ``flow/global_route.tcl``
     - ``global_route.odb``
     - global route, repair on routed parasitics, antenna diodes
   * - ``route``
     - ``flow/route.tcl``
     - ``route.odb``
     - detailed route on met1 to met4, fill cells
   * - ``eco``
     - ``flow/extract.tcl``, ``flow/eco.tcl``
     - ``eco.odb``
     - extraction, repair on extracted parasitics, incremental route
   * - ``final``
     - ``flow/final.tcl``, ``flow/gds.py``, ``flow/final_report.tcl``
     - ``final.odb``, ``final.gds``
     - database, DEF, netlist, GDS, parasitics and timing of each corner
   * - ``views``
     - ``flow/abstract.tcl``, ``flow/constraints.tcl``, ``flow/model.tcl``
     - ``views/``
     - hand-off views

The RTL's default POLY_DEGREE is 2, the degree that the flow builds, and
``make POLY_DEGREE=N`` builds another. The stages from ``clock`` on read the slow and the fast
corner together (``flow/corners.tcl``), so that setup is repaired at
ss_100C_1v60 and hold at ff_n40C_1v95.

``make check`` runs two checks on the stitched database. ``flow/check.tcl``
fails on a constraint that matches nothing, an unconstrained endpoint, a macro
that is unfixed, outside the core, off the manufacturing grid or overlapping
another, and a supply pin that is not on its net. ``scripts/check_targets.tcl``
holds the design to the floorplan and scan targets below. ``make ci`` runs the
bench, the model's tests, the flow through global placement and stitching, both
checks and ``signoff run --early`` on the stitched database.

CI places without timing-driven global placement (``PLACE_TIMING_DRIVEN=0``).
The timing-driven mode repairs the design twice inside the placer, which adds
about 9 minutes. CI's checks judge constraints, macros, supplies, pins and
scan, which that mode does not change. On the development machine the bench
took 27 s, and the flow through global placement with its two checks and the
early sign-off run took 123 s. The model's tests took 2 s while they did not
regenerate the bench cases. The test that regenerates them ran for over 17
minutes and was stopped, so CI's time now rests on it.

Kit
---

``make kit`` copies the sky130_fd_sc_hd Liberty files of ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, the technology and cell LEF files and the SRAM
views into ``build/kit``. The withdrawn sky130_sram_2kbyte_1rw1r_32x512_8 is
left out, and synthesis reads the SRAM set as black boxes before it elaborates
the RTL, so an instance of the withdrawn shape is an unknown module. Two views
of the 1 kbyte macro are changed in their copies:

* The Liberty file loses its 0.04 ns maximum transition on ``addr0``,
  ``addr1`` and ``wmask0``. No cell drives an edge that sharp at the slow
  corner, so repair would stop on every address pin. The SDC sets a maximum
  transition of 0.75 ns instead, and the sign-off configuration lists the pins
  under ``[[timing.macro_pin]]``.
* The LEF gives each input pin ``ANTENNAGATEAREA 0.06``, because the kit's LEF
  has no antenna values and the router could not otherwise protect the pins.

One view of the standard cells is changed in its copy as well:

* The cell LEF loses the ``ANTENNAGATEAREA 0.434700`` of
  ``sky130_fd_sc_hd__diode_2``'s pin, which keeps its ``ANTENNADIFFAREA`` of
  the same size. The cell's layout has no gate (no poly over diff), and the
  antenna checker added that area to the gates that a diode protects, so that
  each diode lowered the ratio that it was put there to meet and nets read as
  clean that broke the rule in the GDS (``runs/antenna_repair.rst``).

The done file ``build/kit/kit.done`` holds the hash of every copied file, and
each stage that reads the LEF keys on it.

The macro view is typical only. Its instances take a 10% derate, and every
figure that depends on them is an estimate.

Synthesis
---------

Yosys reads the RTL with hierarchy kept and maps it at ss_100C_1v60. The RTL
writes its data registers with enables, and before flattening every group of
at least eight register bits that share a clock and an enable in one unit
gets a clock gate (``sld_clock_gate``, sky130_fd_sc_hd__sdlclkp_4). Gates are
therefore one per enable in each unit and lane, named
``UNIT.clock_gate_N``. Their SCE pins are connected to ``scan_en``.
Registers keep their RTL names. The gates are inserted by synthesis and not
written in the RTL, because Verilator, which runs the bench, orders a gated
clock wrongly.

Adders are mapped with Kogge-Stone carry trees, and ABC maps the logic without
its dc2 and dch passes. With the default Brent-Kung trees and the default ABC
script, those passes fold the carry trees into ripple chains of maj3 cells,
about 0.7 ns a bit at the slow corner. A 40-bit stepper add then took 20 ns,
and three CORDIC rotations 14 ns (run record *First placements*). The price
is about 25% more cells.

.. list-table:: Synthesized cells at each polynomial degree
   :header-rows: 1

   * - POLY_DEGREE
     - Cells
     - Cell area (um2)
   * - 2
     - 33,245
     - 311,800
   * - 3 (default)
     - 41,706
     - 394,500
   * - 4
     - 50,317
     - 479,000

Each step of degree adds about 8,500 cells. The three counts come from
synthesis alone, on one version of the RTL.

Floorplan
---------

``initialize_floorplan`` sizes the core from the synthesized cells (312,000
um2 at POLY_DEGREE 2) and the macros (8 x 479.78 x 397.5 = 1,525,700 um2) at
the specification's 45% starting utilization and an aspect ratio of 0.5,
which gives a core of 2,857.5 by 1,428.0 um. The margins to the die are 10 um
at the top and bottom and 20 um at the sides, so the die of 2,897.9 by
1,449.0 um is a 2:1 rectangle too.

.. list-table:: Macro placement
   :header-rows: 1

   * - Row
     - Instances, west to east
     - Orientation
     - Bottom edge (um)
     - Top edge (um)
   * - north
     - ``u_window/u_stack_row/u_pair0_lane0``, ``u_pair0_lane1``,
       ``u_window/u_fixed_row/u_pair0_lane0``, ``u_pair0_lane1``
     - MX
     - 976.4
     - 1,373.9
   * - south
     - ``u_window/u_stack_row/u_pair1_lane0``, ``u_pair1_lane1``,
       ``u_window/u_fixed_row/u_pair1_lane0``, ``u_pair1_lane1``
     - R0
     - 72.5
     - 470.0

In R0 the macro has its ``dout1`` pins on the top edge and its port 0 pins on
the bottom edge. The north row is mirrored so that port 1 data of both rows
face the centre band, where the window register takes them in half a cycle,
and port 0 faces the die edge.

A row is 4 x 479.78 + 3 x 60 = 2,099.1 um long. It is centred in the core,
which leaves a west strip of 379.0 um and an east strip of 379.4 um. The
first macro of a row starts at x = 399.28 um. Each top edge lies 0.8 um above
a multiple of 6.9 um (1,373.9 = 199 x 6.9 + 0.8 and 470.0 = 68 x 6.9 + 0.8),
the offset at which these macros have routed in this flow. The north row
keeps 65.0 um to the core's top edge and the south row 61.6 um to its bottom
edge, so every macro has at least 60 um of channel on each side that faces a
macro or the die edge. The centre band between the rows is 506.4 um high.

Every channel between two macros and between a row and the die edge carries a
soft placement blockage. Global placement keeps logic out of them, so the
port 0 nets, the side pins and the clock trunk find their tracks, while
repair buffers may still be put there. Each macro also has a hard blockage
10 um wide around it, and the rows are cut at the same distance, so that no
cell or tap stands against the macro's pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
     - Layer
   * - ``stk_*`` (245)
     - west
     - level with the centre band, y = 480 to 966 um
     - met3
   * - ``dep_*`` (60)
     - east
     - spread over the edge by the pin placer
     - met3
   * - ``clk``
     - north
     - x = 1,448.84 um, the middle of the channel between the stack and fixed
       row buffers
     - met2
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[6:0]``,
       ``scan_out[6:0]``
     - north
     - over the west strip, x = 40 to 379 um
     - met2
   * - ``ring_*``, ``scan_in[7]``, ``scan_out[7]``
     - north
     - over the east strip, x = 2,518 to 2,858 um
     - met2

No pin other than ``clk`` stands over the channel that carries the trunk.
Chain 7 is on ``ring_clk``, so its ports stand with the ring ports. The stack
bus first spread over the whole west edge, and its 245 nets gathered along the
edge into the band, where they overflowed the first column of gcells (run
record *First routes at degree 2*). It now enters level with the band, at a
pitch of about 2 um.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - met1
     - rails along the rows
     - 0.48
     - 2.72
   * - met4
     - vertical straps, cut at the macros
     - 1.6
     - 27.14
   * - met5
     - horizontal stripes over the whole core, also over the macros
     - 1.6
     - 27.2

The supplies are ``VDD`` and ``VSS``. The macros' ``vccd1`` and ``vssd1`` come
up as met4 rails along their east and west edges, and a macro grid places
met4 to met5 vias where the core's met5 stripes cross them. The met5 stripes
end in pins on the die edge, which feed the grid.

The specification counts 6 mW for each macro, 48 mW in all. Taking 150 mW for
the whole block at 1.8 V, 83 mA flow through the grid. One met5 stripe serves
a band 27.2 um high, so it carries 83 x 27.2 / 1,428 = 1.6 mA, spread along
its 2,858 um. Fed from both ends, with 0.0178 ohm/um, its middle drops
1.6 mA x 51 ohm / 8 = 10 mV, 0.6% of the supply. The met4 straps and met1
rails add a similar amount over their 27 um spans, which leaves most of the 3%
(54 mV) for the margin that the static analysis at sign-off will measure.

Clock tree
----------

``clk`` reaches 4,674 register clock pins through 50 clock gates, and 16 macro
clock pins, over the whole core. ``ring_clk`` reaches 1,531 register clock
pins through 3 clock gates. The farthest sinks lie about 2.9 mm from the pins
in Manhattan distance. At ss_100C_1v60 a clkbuf_16 costs about 0.19 ns plus
1.1 ns for every pF that it drives, and its edge reaches the clock-path limit
of 0.225 ns at about 0.14 pF, so the distance sets the number of stages. Both
trunks are therefore built by ``flow/clock.tcl`` from buffers that each drive
at most 0.11 pF at placement, wire and pins, and the tree builder works only
below them. The wire is planned at 0.18 fF/um along the band, where the
trunk runs on met3, and 0.15 fF/um up and down on met4. The extracted trunk
nets of run 26 carried 0.20 to 0.22 and 0.16 fF/um. The planning figures are
a little lower, since the reach of each buffer sets the number of stages to
the far taps. The price is margin on the band: a 490 um express run with
three buffer pins comes out at about 0.125 pF, with the buffer's input edge
near 0.20 ns its far input reaches 0.205 to 0.225 ns at ss: run 32
missed the clock-path limit on one such input by 0.34 ps, and the layout of
runs 40 and 41, placed without the mirroring step, reads 0.205 ns there and
0.222 ns at its worst pin (``clk``'s ``clock_trunk_branch4/A``). Routing such
a run again moved its wire by 15% (run 36), and a narrower trunk wire slowed
the long upright runs more than it helped the band (run 35), so the band is
the tree's thinnest margin.

.. list-table:: Clock distribution
   :header-rows: 1

   * - Level
     - Instances
     - Place
     - Drives
   * - root
     - ``clock_trunk_root``, ``clock_ring_root``, clkbuf_16
     - 540 um above the band, about 180 um below the pin
     - the run down to the band, and the west and east band buffers
   * - band
     - ``clock_trunk_west``, ``_east``, ``clock_trunk_branchN``,
       ``clock_ring_*``, clkbuf_16
     - along the middle of the centre band
     - an express buffer as far out as 0.11 pF allows (about 490 um), and up
       to two local groups, each on its own buffer at its nearest drop or on
       the band buffer itself while the load allows
   * - strip run
     - ``clock_trunk_strip8`` to ``11``, ``clock_ring_strip8`` to ``11``
     - in the band at the strip's tap
     - up or down the west or east strip to that tap's branches
   * - tap
     - ``clock_tapN_M``, clkbuf_8
     - at the eight band taps, every 362 um
     - at most ten branches each, about 0.06 pF
   * - branch
     - clock gates (sdlclkp_4) and ``clock_tapN_registersM``,
       ``clock_ring_tapN_registersM`` (clkbuf_8)
     - beside the tap
     - at most 60 sinks, through a tree root (clkbuf_16) beside it and one
       level of leaves
   * - channel tap
     - ``clock_tap_north0`` to ``3``, ``clock_tap_south0`` to ``3``, clkbuf_8
     - in the die-edge channel beside each macro
     - one macro ``clk0`` pin, fed along the channel from ``clock_trunk_north``
       and ``clock_trunk_south`` in the band
   * - read clock
     - ``clock_readN``, clkbuf_4, fed by ``clock_read_feedN``
     - beside each macro's ``clk1`` pin
     - one ``clk1`` pin

The trunk nets carry a non-default rule of double width and spacing (0.6 um
and 0.6 um) on met3 and met4, and every clock net is routed on those two
layers. A straight run (``spine`` in the script) adds a repeater wherever
the next drop would take its net over 0.11 pF. Along the band each side is
built from the band buffer outwards: drops that the buffer can drive hang on
it, and otherwise it drives an express buffer for the drops beyond its reach
and hangs the nearer ones on itself or on local buffers. The pixel clock's
tap buffers are clkbuf_8, whose input is half that of a clkbuf_16, which
keeps the band runs light. The ring's branches hang on its band runs
directly.

Each sink goes to its nearest tap. A clock gate whose registers lie under
several taps is cloned, one copy for each tap, with the same enable and
``scan_en``, and a group of more than 60 registers is cut by height between
copies. Registers that no gate enables hang on clkbuf_8 branches of up to 60
sinks, cut the same way. The ring's branches hang on its trunk directly,
since no tap holds more than a few of them. For the tree builder each branch
output carries a clock of its own while it runs, so that it builds below the
branches and leaves the trunk alone. Its buffers are clkbuf_4, clkbuf_8 and
clkbuf_16, with leaves of up to 30 sinks within 80 um. Within 100 um, 25
clock pins saw up to 172 ps of slew at the typical corner after routing
(run 14), against the 150 ps that sign-off allows.

The tree builder moves each branch to its sinks. Left there, the tap nets
ran up to 0.27 ns of slew at ss, so each branch goes back beside its tap
with its tree's root buffer next to it, and the clkbuf_16 root then drives
the run to the sinks. A root with more than five leaves gets a twin beside
it for the eastern half, since eight leaves over a long run took its edge to
0.25 ns. A branch of one or two sinks, which gets no tree, gets a clkbuf_8
of its own beside it to drive them, since a gate moved to its sinks hung a
long stub on its tap net (0.29 ns at ss in run 27).

Each macro's ``clk0`` pin has a channel tap of its own, since one tap for
two macros left the pins at 0.37 ns of slew at ss (run 21). The runs that feed
them are held to 0.10 pF a net, since they carry only early macro clocks and
at 0.11 pF their routed nets reached 0.235 ns (run 27). Each ``clk1`` pin
has a clkbuf_4 beside it (``clock_readN``), fed from the band through one
feed for the two macros of a column. A leaf of the register tree would have
been nearer, but every leaf near the macros is behind a clock gate, which
would gate the read port with it.

Every branch, read clock and channel tap is then balanced at the slow
corner, each clock on its own. The mean arrival at the sinks of each is
raised to that of the latest branch of its clock by clkbuf_2 cells in front
of it, each worth about 0.25 ns, and a branch within 0.2 ns of the latest is
left alone. The channel taps and read clocks take the most, since they drive
only macro pins. The balancing puts the macro pins at the registers' mean
arrival, as the plan asks of hanging them on the register tree.

``scripts/clock_estimate.py`` estimates insertion delay and skew before the
tree is built, from the placed sinks and the slow Liberty file, for
``make report``. It times repeaters from the Liberty tables with the wire
load of double-width met4 (0.078 ohm/um, 0.18 fF/um), and assumes a clkbuf_8
tree with a fan-out of 12 and one clock gate ahead of every register below
each tap. The clock stage prints each clock's insertion and skew at ss with
the 5% derate from the placed tree, and the routed figures are given under
Results.

Clock-path slew limit
---------------------

Sign-off holds the register clock pins to 150 ps at tt_025C_1v80. The SDCs
carry that limit to every pin of both trees, at every corner, as
``set_max_transition -clock_path 0.225 [all_clocks]``. The value is the slew
at ss_100C_1v60 of a clock buffer whose load gives 150 ps at tt, read from the
two Liberty files with an input edge of 0.1 ns:

.. list-table::
   :header-rows: 1

   * - Cell
     - Load for 150 ps at tt
     - Slew at ss
   * - clkbuf_4
     - 0.047 pF
     - 0.239 ns
   * - clkbuf_8
     - 0.081 pF
     - 0.235 ns
   * - clkbuf_16
     - 0.133 pF
     - 0.227 ns

The tightest of these, rounded down, is the limit. It covers the trunk, the
gates, the tree builder's buffers, the register clock pins and the macros'
``clk0`` and ``clk1`` pins. ``scripts/clock_slew.tcl`` reads the slew at each
of these pins in both modes and at the three corners, and fails where one is
over.

Scan
----

After the power grid, ``flow/scan.tcl`` replaces every flop by its scan twin
of the same drive (sdfxtp, sdfrtp, sdfstp) and connects SCE to ``scan_en``.
After global placement ``flow/stitch.tcl`` stitches eight chains by location.
The flops of ``clk`` are sorted by height and cut into seven bands of equal
count. Each chain runs east through the upper half of its band and back west
through the lower half, in columns 20 um wide taken up one and down the next,
so that it starts and ends near its ports over the west strip. Chain 7 holds
every flop of ``ring_clk`` and starts at the east end, where its ports stand.
No chain crosses a domain, so no lockup latch is needed. Where a chain would
end on a synchronizer's first stage, that flop moves to the chain's
next-to-last place. ``scan_out`` leaves through the buffer that synthesis put
behind its tie cell, and the tie cell is removed.

.. list-table:: Chains, POLY_DEGREE 2
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0 to 6
     - ``clk``
     - 667 or 668 each, 4,674 in all
     - ``scan_in[0:6]``, ``scan_out[0:6]``
   * - 7
     - ``ring_clk``
     - 1,531
     - ``scan_in[7]``, ``scan_out[7]``

The stitching stage writes the order to ``build/sld_decoder/scan_chains.txt``
for the scan shift simulation. Each chain starts with a line
``chain N clock CLK in scan_in[N] out scan_out[N]``, followed by the flops'
instance names, one a line, from the one that ``scan_in[N]`` feeds to the one
that drives ``scan_out[N]``. The names are those of the synthesized netlist
without Verilog's escape (``u_config.pending[680]$_DFF_PN0_``).

``scan_en`` reaches every SCE pin. The functional SDC holds it at 0, and
repair leaves held nets alone, so the placement stage lifts the case analysis
on ``scan_en`` and ``scan_mode`` while it repairs slew and capacitance. The
stages after the tree leave both free for all their repair, so that the
paths through the scan data pins get their hold repair too. The shift SDC
times the scan ports against the clock of their chain at 25 ns. Sign-off
wants a budget on every port in every mode, so the functional SDC holds the
ports of chains 0 to 6 to those of the stack bus and the depth output (5.0 ns
in, 5.6 ns out) and those of chain 7 to the ring's 25 ns, and the sign-off
configuration lists the same figures for them.

Targets held by the checks
--------------------------

``scripts/check_targets.tcl`` fails when any of these does not hold:

* starting utilization 45% within 0.5 point, and die aspect 2:1 within 0.5%;
* eight macros, the north row in MX and the south row in R0, each with its
  port 1 data edge towards the centre band, each top edge 0.8 um above a
  multiple of 6.9 um, at least 60 um from the core edge and from every other
  macro;
* a soft blockage over each channel and a halo around each macro;
* ``stk_`` pins on the west edge, ``dep_`` pins on the east edge, every other
  pin on the north edge, and no pin above met4;
* eight scan inputs and outputs, no flop without scan and every scan flop's
  SCE on ``scan_en``;
* on a stitched database, eight chains from ``scan_in`` to ``scan_out``
  through every scan flop, chains 0 to 6 on ``clk`` and chain 7 on
  ``ring_clk``, none ending on a synchronizer's first stage;
* power stripes only on met1, met4 and met5, and the flow's signal routing
  layers met1 to met4.

Repair after the tree
---------------------

Once the tree is built, every stage sets ``clock_tree_built`` and reads the
functional SDC again, so that the port delays count from the mean clock
arrival at the port registers. ``flow/repair.tcl`` repairs slew and
capacitance, then setup with a margin of 0.1 ns at ss_100C_1v60, then hold
with a margin of 0.1 ns at ff_n40C_1v95, with ``scan_en`` and ``scan_mode``
free.

Routing
-------

Signals are routed on met1 to met4 and clocks on met3 and met4. Global routing
derates met1 and met2 by 0.3 and met3 and met4 by 0.1. With the stock stack
bus pins it overflowed at the west edge with 0.45, 0.35, 0.15 and 0.15, and
it has routed with none at these values. The router's congestion is shown in
``runs/congestion.png``, drawn by ``flow/heatmap.py`` from the router's guides.
Each net counts on a layer in every gcell that its guide covers there, which
overstates the use, since a guide is wider than the route in it. The map
therefore reads above 100% in the first gcells inside the west edge, where
the router itself reports no overflow.

Parasitics estimated from the global routes cost about 1.3 ns of setup slack
against the placement estimate. The global route stage therefore repairs
slew, capacitance, setup (margin 0.05 ns) and hold (margin 0.05 ns) again,
legalizes and routes the changed nets incrementally. Antennas are then
repaired with sky130_fd_sc_hd__diode_2 in five rounds with a ratio margin of
30%. Most of the 765 nets that the first round finds lead into the macros,
whose inputs have the 0.06 um2 of gate area that the run-time LEF gives them,
and about 2,000 diodes are placed. Detailed routing then runs on met1 to met4
to no violation, and one more antenna round with a 10% margin mends the nets
that the routed wires still break, after which the changed nets are routed
again. Fill cells (fill_8 to fill_1) close the rows.

conb_1 and and2_0 are padded by one site on each side in the legalizations
up to and including the global route stage, since both break npc.2 beside some
cells. The diodes that antenna repair adds on the routed wires ignore the
padding, so the stages after it set none, or the placement check would fail
on them.

ECO
---

``make eco`` extracts the routed database with OpenRCX and the kit's rules
(``rules.openrcx.sky130A.{max,nom,min}.calibre``, those that sign-off uses)
into one SPEF for each corner, and ``flow/eco.tcl`` reads them, ss for setup
and ff for hold. If setup, hold and the electrical limits hold, the database
passes unchanged. Otherwise the fill is removed and the script works through
these steps, all measured on the extracted wires:

#. **Clock balance.** The balancing after the tree rests on placement
   estimates, and on the routed wires a few balanced branches came out the
   latest of their clock: ``clk`` reached 3.52 ns at ss under a stepper
   gate behind a balance buffer, and ``ring_clk`` 3.55 ns behind the tree
   builder's delay buffers (run 17). Measured with the OCV derate, the
   balance buffer above the latest sink is taken out while that sink lies
   over 3.15 ns and the clock's spread stays within 0.55 ns, or does not
   grow, each removal taken as lowering every sink below it by the buffer's
   own delay. Run 28 stopped at 3.51 ns with a spread of 0.535 ns under the
   former rule (3.40 ns, 0.50 ns); run 32 took out 49 balance buffers, run 40 53.
#. **Clock leaves.** A leaf whose register clock pins see more than 0.20 ns
   of slew at ss (about 125 ps at tt) gets a twin on the same input beside
   the farther half of its sinks, so that both halves keep their number of
   stages. The channel taps keep their two macro pins: a twin beside the
   farther macro hung on the last balance buffer over the channel and put
   that macro's clock 24 ps past 3.5 ns (run 20).
#. **Tree roots.** A root of the tree builder whose leaves see more than
   0.20 ns at ss gets a twin beside it for the eastern half of its leaves, so
   that no leaf gains a stage (run 29: four leaves over a long run at
   0.225 ns). The trunk is left alone, since a twin of its root doubled the
   run to the band and took it to 0.241 ns (run 31).
#. **Clock gates.** A clock gate whose one or two loads see more than
   0.20 ns at ss moves half way towards them.
#. **Slew.** ``repair_design`` has no estimate of a routed database's wires
   and falls back on wire-load models (EST-0027). In run 17 it put clkbuf_1
   cells on 700 um wires and left 24 pins over the slew limit. The nets whose
   pins pass 0.62 ns at ss are therefore mended by the script: a driver of more
   than 400 um of net gets a buf_4 half way to its loads, and any other driver
   takes the size of its family that should bring its slew to about 0.45 ns.
   Runs 18 to 21 each resized 201 drivers and buffered 16 nets.
#. **Legalization.** Only new and resized cells move; every other cell is
   locked until routing ends, and the locks are set again before each
   legalization, since a locked cell that repair resizes grows where it
   stands.
#. **Routing.** Every signal wire is removed and the design is routed
   globally with the global-route stage's layer adjustments. Slew and
   capacitance are repaired on those routes with margins of 30% and 20%,
   since detailed routing lengthened nets past the global-route stage's 15%
   (runs 16 and 17), then setup and hold with margins of 0.05 ns, and antennas
   with five rounds at a 30% ratio margin. Detailed routing follows, then up to
   four antenna rounds with a 10% margin, each followed by routing, and the
   fill is put back with decap first (section *Spare cells and decap*).
#. **Antenna fallback.** A gate that those rounds leave over the rule has
   its net routed again inside the session: the rounds' diodes within 10 um
   of it in its row are removed, one diode is placed on the side of its pin,
   and the net is given the clock nets' layers (met3 and met4, with met1 and
   met2 only at its pins) for its global route and detailed route, then its
   signal type back. In run 38 a reset net reached a flop's met1
   ``RESET_B`` pin from a 170 um met1 run through the li1 pin of the diode
   beside it; the checker credited that diode to the gate's node not at all
   (ratio 556 against 400), and each round put one more diode on the same
   side. Routing the net again on the same layers laid the same run; the
   clock layers moved it to met3 and cleared it, without changing any other
   net's wires or minimum-area patches (run 39, ``runs/antenna_reroute.rst``).
   The step does nothing where the rounds leave no violation.
#. **Antenna buffers.** A gate that is still over the rule after that has a
   long wire on one layer that no diode can make good: a diode raises the
   limit of the side-area ratio by about 174 (400 for each square micron of
   diffusion). A buffer is put beside its pin (buf_8, with 0.7425 um2 of
   input gate, or buf_16 where the ratio is over four times the limit), takes
   the pin, and the long wire ends on the buffer's input; the net's diodes
   stay on the long wire. Only the buffers move in the legalization, and the
   changed nets are routed incrementally. Clock nets are left to the diode
   rounds, so that no tree changes. Two such rounds at most; the check after
   them is the stage's report (``eco_antenna.rpt``).

Routing only the changed nets, with the old wires kept, did not converge: the
incremental global route had redrawn the guides of nets whose wires stayed,
and the router ended with thousands of violations or stopped on a pin it
could not reach (run record *First sign-off run*). Later trials routed only
a clock buffer's twin and its nets after the ECO: on the database read back
from disk the router reworked untouched nets and left ten trunk nets open
(run 34), and inside the ECO's session it kept to its nets but dropped the
minimum-area patches of others (745 met3 shapes, run 36); routing one net
again inside the session in the same way, without the twin, kept every patch
(run 39), so that loss came from another of run 36's steps, which was not
isolated. Without the antenna round
on the new global routes, 424 nets broke the rule after detailed routing and
three rounds there left one (run 18).

Spare cells and decap
---------------------

Release 1.2 adds spare gates for changes in metal only. They are created in
the placement stage, after global placement and before repair, in 41
clusters, and legalized with the rest. Each cluster holds 16 gates, a
conb_1 whose LO output ties every spare input low, and two
sky130_fd_sc_hd__diode_2 on the same tie net. The outputs are left open. The
gates and the tie nets are dont_touch, so repair neither removes nor buffers
them, and the final database keeps the mark on them alone.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Use
   * - inv_2, buf_4
     - 2 each
     - inversion, repeaters and hold or slew fixes
   * - nand2_2, nor2_2
     - 2 each
     - any function with the inverters
   * - and2_2, or2_2, a21oi_2, o21ai_2, a22oi_2
     - 1 each
     - enables, joins of flags, and-or terms
   * - mux2_2, xor2_2, xnor2_2
     - 1 each
     - selects, parity and comparisons

The clusters form two rows in the centre band (12 columns 238 um apart,
halfway between the clock corridor and each macro row), two columns in each
side strip, and one cluster outside each macro, beyond the macro rows. They
keep off the clock corridor, which runs from 45 um below to 20 um above the
middle of the band (the ``clk`` trunk, the ``ring_clk`` trunk 30 um below it
and the feeds 8 um either side), and a column within 40 um of the ``clk``
and ``ring_clk`` roots and the side strips' taps moves out of that reach, so
that the clock stage finds its trunk sites free. The output stage's
registers lie in the corridor at the east edge, and a double cluster
(``spare_out``, 32 gates and eight diodes) stands just above the corridor
beside them.

The farthest standard cell from a cluster is set by the channels between the
macros. In the band a cell is at most 119 um from a column (159 um beside a
moved column) and about 150 um from a row, and in a side strip about 115 um
and 230 um, so within about 310 um. A cell half way up a 397 um channel lies
about 350 um above the band's rows and 100 to 140 um to one side of the
nearest column. In run 43 the farthest cell is a buf_6 in the clock channel
(1,467, 1,209), 447 um from a cluster along the routing directions.

``make spares`` writes the list (``build/sld_decoder/spares.csv``: instance,
cell, location, cluster, and whether the spare is free, used or a tie) and a
picture of the clusters, and gives the counts. Release 1.2 has 801 spare
instances (672 gates, 41 tie cells, 88 diodes), 1.4% of the placed cells
besides them (run 43).

An ECO connects a spare by taking its inputs off the tie net and onto the
new nets in metal. A metal-only change can add no diode, so a new net that
would break the antenna rule by at most 5% takes a spare diode of a nearby
cluster, cut from its tie net. A net further over takes the nearest free
input of a spare gate instead, whose gate adds to the gates that the wire
charges, while the spare's output stays open; a spare diode would raise the
limit by only about 174. Only the clusters whose tie net the change routes
can give a spare up. The output stage has eight spare diodes.

Decap is placed in the last fill step, once the ECO stage has removed and
rebuilt the fill. ``remove_fillers`` deletes decap together with the fill,
since both are CORE SPACER, so decap placed earlier would be lost. The cells
are listed from decap_12 down to decap_3 ahead of fill_2 and fill_1, so that
every gap of three sites or more holds decap. Run 43 has 156,825 decap
cells: 93,809 decap_12, 25,246 decap_8, 7,157 decap_6, 7,999 decap_4 and
22,614 decap_3. Their gate-oxide capacitance, from the devices' sizes in the
kit's netlists and the typical model's 4.148 nm oxide, is about 6.5 nF
between VPWR and VGND (an estimate, without the bias dependence).

Metal-only change
-----------------

Release 2.0 makes the saturated depth not usable (specification, section
*Revision 2.0*) on release 1.2's final layout, with no cell added, removed,
moved or resized. The base's RTL, tests and scripts stay as they are, so
``make`` still builds release 1.2, and the change is kept apart:

* ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/bench.patch`` change the
  output stage, the reference model and the testbench. ``make eco-source``
  applies them to a copy in ``build/eco/source`` and generates the bench
  cases there with the patched model. The copy's ``design.json`` names its
  files from the project's root, as the sign-off command reads them.
* ``make eco-synth`` synthesizes the patched RTL with the base's
  ``flow/synth.tcl`` into ``build/eco/synth.v``, the netlist that the
  equivalence check of release 2.0 compares with.
* ``make eco-layout`` runs the layout change on a copy of the base's final
  DEF, in ``build/eco/layout``, at 4 threads.

Synthesis maps the output stage's not-usable flag as an inverter on a
"usable" net, which also feeds the eight AND gates in front of each lane's
confidence register bits (the registers clear on the zero confidence as a
synchronous reset). The saturation flag is an inverter on a "not saturated"
net from a nor3 of the rounding. In each lane one spare and2_2 takes the
usable net and the not-saturated net and drives the usable net's nine former
loads, which is the new rule seen from its active-low side:
``eco/metal.tcl`` finds the nets from the named flag nets and the
confidence registers, follows the buffer trees, takes the free spare nearest
to the loads, moves its inputs off the tie net and writes the patched DEF.

The router, run on the database, also reworks untouched nets: it left ten
trunk nets open in run 34 and dropped 745 met3 minimum-area patches in run
36. The changed nets are therefore routed in a scratch session
(``eco/held_route.tcl``) that reads the patched DEF and turns every other
net into special wiring, each of its shapes a special box, so that the
router treats them as fixed metal. The routing layers are met1 to met3, so
met4 and via3 stay as they were, and met5 and via4 carry only the grid.
``eco/splice.py`` then copies the new wiring of the changed nets into the
patched DEF, and the GDS is streamed from that DEF in its own folder, since
the flow's layer file finds the LEF files relative to the DEF. A new net
that breaks the antenna rule takes the nearest free spare diode on a tie
net that the change routes anyway, and is routed again. No antenna repair and
no refill run.

``eco/masks.py`` compares the GDS of both releases layer by layer and fails
on any change outside li1, mcon, met1, via, met2, via2 and met3, or on any
cell that moved. It failed, as it should, on a copy with one cell moved by
0.46 um and on one with a widened met5 stripe. The release 2.0 sign-off
configuration (``signoff/sld_decoder_eco.toml``) has the base's limits and
settings, and a ``[frozen]`` table that holds the base layers, ports, pins,
pin order, outline, clock tree, met4, via3, met5 and via4 of release 1.2,
with goals of no cell added, removed, resized or moved.

Ring reset change
-----------------

Releases 2.1 and 3.1 mend the control ring's reset handling in metal on the
final layouts of releases 2.0 and 3.0, by the files in ``eco/ring``.
``eco/ring/rtl.patch`` qualifies the ring's write with its synchronized
reset and takes the ring reset off the ring-side synchronizers of the
pixel-side levels, status and error count, and ``eco/ring/bench.patch`` adds
the bench run ``ring_reset``. ``make ring-source`` applies them, with
``eco/ring/design.patch``, to a copy of release 2.0's patched sources in
``build/ring/source``, and ``make ring-synth`` synthesizes it for the
equivalence checks. ``make ring-layout`` and ``make ring-compact`` run the
same steps as release 2.0's change on each base, at 4 threads, into
``build/ring/layout`` and ``build/ring/compact``: ``eco/ring/metal.tcl``,
release 2.0's held route, splice, database, GDS and mask comparison, then
extraction, the flow's final reports and ``eco/ring/timing.tcl``.

Release 3.1's held route is ``eco/ring/held_route.tcl``, release 2.0's with
one step more, run by ``eco/ring/held_sessions.sh``. A held wire is fixed
metal, so a violation between it and a changed net stays: on release 3.0's
layout of run 80 the router left a met1 spacing violation between
``spare12_tie_lo``, the spare cluster's tie net that the change routes
again, and ``net12357``, a held signal net beside the tie cell, after 64
iterations. Each held signal net that the router's report names and that has
no wire above met3 then goes to ``freed_nets.txt`` and the session stops;
the next session (three at most) routes those nets from their pins with the
changed nets, and the splice takes the nets listed in ``routed_nets.txt``.
Making such a net ordinary again inside the first session did not serve: its
guides from a second global route did not cover its pins (DRT-0215 and
DRT-0218, run 80). Release 2.1's route left no violation and runs
``eco/held_route.tcl`` unchanged, as do release 2.0's change and release
3.0's slew stage.

Synthesis maps the write enable as a nor4 of the request, the synchronized
acknowledge and reload levels and the inverted write command, and the nor4
drives the 17 clock gates of the shadow, spread across the die on a buffer
chain, and the request's next state. The change therefore works in front of
the nor4: a spare or2_2 takes the inverted write command and, through a
spare inv_2 of the same cluster, the inverted synchronized reset, and drives
the nor4's command input. The 26 synchronizer registers keep their cells,
and their reset pins move to the HI output of the nearest cluster's tie
cell. ``eco/ring/metal.tcl`` finds the nor4 from the shadow's clock gates,
takes the input that no register drives as the command, and stops on any
other structure.

With a transfer outstanding, the reset clears the request at the same
time as it raises the blocking input, and the write enable stays low only if
the blocking input rises first. The inverter therefore takes the shallowest
net of the reset tree that has a pin within 120 um of it, leaving out nets
with wires above met3, which the change does not make again.
``eco/ring/race.tcl`` times the fall of ``ring_rst_n`` to both nor4 inputs
with the synchronizers' clear arcs enabled and the 5% derate. On run 72
the blocking input rises 1.096 ns (release 2.1) and 1.215 ns (release 3.1)
before the request falls at ss, and 0.360 and 0.399 ns at ff. A write with
nothing outstanding reaches the clock gates through the enable's buffer
chain, so it is refused only when ``ring_rst_n`` falls 8.302 ns (2.1) or
9.420 ns (3.1) or more before the edge at ss. Closer to the edge the shadow
can take a partly cleared copy, which no transfer carries, because the
reset has cleared its valid bit and the request. ``runs/ring_reset.rst``
gives the runs.

Compact derivative
------------------

Release 3.0 lays out release 2.0's function again in a slot about a quarter
smaller. The netlist is release 2.0's, synthesized by ``make eco-synth`` from
the patched copy, and every port, clock, mode, budget and target stays as
before. Only the outline, the macro rows' place in it and what follows from
them change, so release 1.2's scripts and make rules stay as they are and
rebuild release 1.2 and 2.0 byte for byte.

``compact/compact.mk`` runs every stage into ``build/compact``. The stages
whose numbers differ run a script in ``compact/`` that reads release 1.2's
script of the same stage, replaces a few named pieces of text and runs the
result (``compact/derive.tcl``). Each replaced text must stand exactly once
in the script, so that a later edit of the shared script stops the stage
rather than dropping the change, and each stage's key covers both scripts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What differs from release 1.2
   * - ``floorplan``
     - ``compact/floorplan.tcl``
     - 60% starting utilization, the stack pins over 340 um centred on the band
   * - ``place``
     - ``compact/place.tcl``
     - one spare column in each side strip, at its outer edge; the strip tap
       columns that the band's spare columns keep clear of
   * - ``clock``
     - ``compact/clock.tcl``
     - trunk planned at 0.205 fF/um along the band and 0.16 fF/um up and
       down, roots 450 um above the band, strip taps between the spare
       column and the macros
   * - ``global_route``
     - ``compact/global_route.tcl``
     - the read data nets kept from repair and freed for the antenna rounds
   * - ``route``
     - ``compact/route.tcl``, ``compact/clock_nets.tcl``,
       ``compact/trunk_guides.py``
     - the trunk's guides, and those of the clock nets below it that the
       global router took out of it, held to the box around their pins
   * - ``eco``
     - ``compact/eco.tcl``
     - as at the global-route and route stages, and the changes of section
       *ECO* below
   * - ``slew`` (release 3.0 only)
     - ``compact/slew_nets.tcl``, ``compact/held_route.tcl``,
       ``compact/slew_db.tcl``
     - the slowest signal nets routed again after the ECO, in release 2.0's
       held route (section *Slew stage* below)
   * - ``final``
     - ``compact/final.tcl``
     - reads the slew stage's database
   * - every other stage
     - release 1.2's script
     - none

Outline
~~~~~~~

At 60% of the synthesized cells (312,062 um2) and the macros, with aspect
ratio 0.5 and release 1.2's margins of 10 um at the top and bottom and 20 um
at the sides, ``initialize_floorplan`` gives a core of 2,474.8 by 1,234.9 um
and a die of 2,515.05 by 1,257.53 um, 3,162,690 um2 against the
specification's 3,175,000 um2. The macro rows are placed by release 1.2's
rules: rows of 2,099.1 um centred in the core, the north row mirrored, each
top edge 0.8 um above a multiple of 6.9 um, at least 60 um to the core edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 3.0
   * - die (um)
     - 2,897.9 x 1,448.95
     - 2,515.05 x 1,257.53
   * - core (um)
     - 2,857.5 x 1,428.0
     - 2,474.8 x 1,234.9
   * - north row, bottom and top edge (um)
     - 976.4, 1,373.9
     - 783.2, 1,180.7
   * - south row, bottom and top edge (um)
     - 72.5, 470.0
     - 72.5, 470.0
   * - centre band (um)
     - 506.4
     - 313.2
   * - west and east strip (um)
     - 379.0, 379.4
     - 187.7, 188.0
   * - channel to the core's top and bottom edge (um)
     - 65.0, 61.6
     - 65.1, 61.6
   * - first macro of a row, x (um)
     - 399.28
     - 207.92

The band's 313.2 um give 460 met3 tracks, against 745 in release 1.2, for
the same traffic between the west and east ends. The 245 stack pins at two
met3 tracks (1.36 um) need 332 um, more than the band, so they stand over
y = 456.6 to 796.6 um, 340 um centred on the band, and run into the west
strip above and below it, where no macro stands. ``clk`` stays over the
middle channel (x = 1,257.5 um), the ring and chain 7 ports over the east
strip and the other north pins over the west strip, as in release 1.2.

Placement and congestion
~~~~~~~~~~~~~~~~~~~~~~~~

Global placement at the flow's density of 0.55 puts the units along the data
flow (``runs/compact_placed.png``): the input stage against the west edge,
the binarizers and phase units along the band's west half, the window around
the middle channel, the triangulation units and the output stage in the
east, and the ring's registers beside the units that they configure. The
placed design holds 40,309 cells, 64.1% of the core with the taps, and its
worst setup slack at ss is +0.846 ns on placement estimates.

``make compact-report`` also routes the placed design globally before any
tree is built (``compact/congestion.tcl``), with the adjustments of the
global-route stage, and lists the gcells of the highest use away from the
macros (``compact/hot_gcells.tcl``; the router counts a macro's blocked
tracks as used). The placed design routed with no overflow, using 24.9% of
the derated resources, and 114 gcells stood at 100% of their derated tracks
and 1,724 at 90% or more, all in the band and along the west edge beside the
stack pins (``runs/compact_placed_congestion.png``). Release 1.2's
global-route stage, after its tree and repair, had 66 and 586 such gcells.

Clock trunk
~~~~~~~~~~~

The trunk keeps release 1.2's structure and code (``flow/clock.tcl``): a root
above the band under each clock's pin, a run down to a west and an east
buffer in the band, express and local buffers along the band, channel taps
for the macros' ``clk0`` pins fed along the die edges from the middle
channel, read-clock buffers beside the ``clk1`` pins, gate clones and
register branches at eight band taps and four strip taps, the tree builder
below the branches, and balancing to the latest branch. ``ring_clk`` and its
root stay over the east strip. The compact script changes the numbers with
which the runs are planned:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 3.0
     - Reason
   * - band runs
     - 0.18 fF/um
     - 0.205 fF/um, the east band runs 0.22 fF/um
     - the routed runs of run 52 carried 0.19 to 0.27 fF/um, the east ones
       the most; at 0.21 fF/um ``ring_clk``'s farthest drops needed a fifth
       express stage (3.447 against 3.276 ns of insertion at placement)
   * - runs up and down
     - 0.15 fF/um
     - 0.16 fF/um, the feeds in the middle channel 0.21 fF/um
     - the channel feeds of run 52 carried 0.21 fF/um over 575 um (0.2205 ns)
   * - root height above the band
     - 540 um
     - 450 um
     - the band lies 629 um below the die top, so the run from the pin keeps
       release 1.2's length
   * - strip taps
     - an eighth of the core in from each edge
     - 95 and 110 um in from the west and east core edges
     - an eighth of the core falls within 35 um of the macros

The trunk's load on the routed layout follows its routes more than the plan:
the global router took run 54's west band run round the busy middle of the
band, about 300 um out of its way, to 0.148 pF and 0.251 ns at ss. The route
stage and the ECO therefore give the detailed router each trunk net's guide
as the box around its pin gcells on met3 and met4
(``compact/trunk_guides.py``), so that every run is laid straight.

The same holds for the clock nets below the trunk. ``compact/clock_nets.tcl``
lists the nets from both clock ports through buffers, inverters and clock
gates down to the registers, without the port nets and the nets that reach a
macro's clock pin, each with the global-routing gcell of every pin, since the
router's guides mark a pin's gcell on li1 at only some pins. A listed net
whose guide leaves the box around its pins gets its pin gcells on li1, met1
and met2 and that box on met3 and met4. In run 61 the ECO's fresh global
route had taken 183 of 1,589 such nets out of their box, among them the
ring's balance chains at the east end of the band (a 20 um net at 59 fF and
0.53 ns of slew at ss), and ``ring_clk`` came out at 4.395 ns of insertion and
1.257 ns of skew; held to their boxes in run 63, it came out at 3.528 and
0.394 ns, with both trees' clock-path slew at 0.200 ns at worst.

ECO
~~~

The ECO is release 1.2's (``flow/eco.tcl``), run through ``compact/eco.tcl``
with five changes, each from a run that stopped:

* The read data nets are kept from repair around ``repair_design`` and
  ``repair_timing`` and freed for the antenna rounds, as at the global-route
  stage (``compact/global_route.tcl``). Repair had tried to buffer a ``dout1``
  net that the global router took round a crowded gcell, ahead of its kept
  buffer (RSZ-3006, run 50), and a net kept from placement on refused the
  antenna round's diode (ODB-0373, run 51).
* The ECO removes every signal wire and routes the design again. Its fresh
  global route leaves a few repair nets, from buffers in the band to the
  north row's ``din0`` and ``wmask0`` pins, over zero-capacity edges at the
  row's top edge (47 edges in run 52, 53 in run 58), where the global-route
  stage had none. The global routes pass that overflow to the detailed
  router, which routes it clean, and the antenna round on the global routes,
  which stopped on it (GRT-0232, runs 53, 55 and 56), is left out. The rounds
  on the detailed routes take the antennas.
* After each antenna round on the detailed routes the guides are written and
  read again, since the round's own global route marks them congested and the
  detailed router refuses such guides (DRT-0352, run 59).
* The detailed route reads the trunk's guides, and those of the clock nets
  below it that the global router took out of the box around their pins, held
  to that box, as the route stage does, and so does each antenna round.
* The antenna fallback's route and the antenna buffers' route keep, for every
  net that the step did not change, the guides that the last detailed route
  read (``compact/keep_guides.py``); only the nets on the step's new cells
  take the incremental global route's guides. After a ``read_guides``, that
  incremental global route wrote only the pin gcells of clock nets below the
  trunk whose pins had not changed, and the detailed router stopped on 75 of
  them (DRT-0218, runs 77 and 80). Why the global router dropped those
  routes was not found. In run 80 the fallback changed one net
  (``net14618``, an SRAM ``din0[26]`` input), and its route and the two
  antenna rounds after it ended with no violation.

Slew stage
~~~~~~~~~~

The ECO's fresh global route takes a few write-data nets from the band round
their macro to the ``din0`` pins on the row's outer edge through the farther
channel, on met1 and met2; in run 63 one of them, 0.224 pF where its pins lie
500 um apart, gave its pin 0.82 ns of slew at ss against the specification's
0.75 ns. The driver is a buf_16 already, and the slew is the wire's
resistance. The slew stage (``make compact-slew``) takes the ECO's database,
extracted in a session of its own, and lists every signal net whose pin at a
macro sees more than 0.62 ns at ss, or at a cell more than 0.70 ns
(``compact/slew_nets.tcl``). Those nets lose their wires, and the layout goes
out as DEF to release 2.0's held route (``eco/held_route.tcl``, run through
``compact/held_route.tcl``), in which every other net is turned into fixed
special wiring and only the listed nets are routed, here with met1 and met4
held to 5% of their tracks so that the nets take met2 up and down and met3
across. ``eco/splice.py`` copies their new wiring into the DEF, and
``compact/slew_db.tcl`` reads it back and puts back the database's dont_touch
marks, which DEF does not carry (994 in run 66), before the final stage.

The detailed router run on the whole routed database did not get through such
a change: it stopped on a pin without an access point on an untouched net
(DRT-1231) and, with that net routed again as well, climbed to 5,800
violations (run 64); a second repair pass on the ECO's global routes left the
pin at 0.816 ns (run 65). With every layer open alike in the held route, the
router ran the channel stretch on met4, and that run into the macro's pin
broke the antenna rule (run 66). On met2 and met3 the four nets of run 63
routed in seconds without violation or antenna, and every macro pin then read
0.618 ns or less at ss (run 66).

Result
~~~~~~

Run 67, a fresh build of commit be03f4f, is release 3.0's layout: run 63's
with the slew stage. Its sign-off is given in the README and in
``runs/compact_clock_nets.rst``. Setup (+0.507 ns at ss), hold (+0.053 ns at
ff), the clock-path slew of both trees (0.200 ns at worst, at ss) and the
macros' pin slew (0.618 ns at worst, at ss) are met in both modes at every
corner, and the pixel clock's insertion is 3.340 ns at ss with the derate
(160 ps under 3.5 ns). ``ring_clk``'s insertion is 3.528 ns, 28 ps over: its
latest sinks are the branches of the west taps, 2,130 um of band from its
root at the east end, which carry no balance buffer and come out 0.3 to 0.35
ns later on the routed layout than at placement. The run records
``runs/compact_layout.rst`` and ``runs/compact_clock_nets.rst`` give every
run from the first floorplan on.

Hand-off views
--------------

``make views`` writes into ``build/sld_decoder/views``:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - GDS
     - ``sld_decoder.gds``
     - ``flow/gds.py``: KLayout reads the DEF with the kit's layer map and
       merges the cells' and the macro's GDS
   * - abstract
     - ``sld_decoder.lef``
     - ``write_abstract_lef`` with every occupied layer obstructed, then the
       met5 obstruction cut to the bands between the supply straps
   * - timing models
     - ``sld_decoder_ss_100C_1v60.lib``, ``_tt_025C_1v80``, ``_ff_n40C_1v95``
     - ``write_timing_model``, one OpenROAD session for each corner with that
       corner's Liberty files alone, read as early and late copies
   * - netlist
     - ``sld_decoder.v``
     - ``write_verilog``
   * - parasitics
     - ``sld_decoder_<corner>.spef``
     - OpenRCX, maximum RC at ss, nominal at tt, minimum at ff
   * - constraints
     - ``sld_decoder_func.sdc``, ``sld_decoder_shift.sdc``
     - ``write_sdc`` after the tree, with the port delays resolved

The timing models are written from the functional SDC with ``timing_model``
set, which leaves out the driving cell, since the top times its own drivers
into the block. ``write_timing_model`` sets the SDC's derates aside, which
left the models of run 21 up to 0.46 ns optimistic on the inputs. The cell
and macro Liberty files are therefore read as run-time copies with their
delay tables scaled by the derates, 0.95 and 1.05 for the cells and 0.90 and
1.10 for the macros, as ``-min`` and ``-max`` libraries. The top then gives
the model's arcs an early derate of 0.904762 (0.95 / 1.05) and no late
derate, and times it with a propagated clock. The SDC is read before the
SPEF, since models written with the SPEF first gave clock-to-output arcs up
to 0.14 ns longer than the flat analysis (run 27). A second corner loaded in
the same session would give the fast model the slow corner's clock-to-output,
which hides hold misses at the top. ``make model-compare`` times every port
group on the model and on the flat layout at ss_100C_1v60 and ff_n40C_1v95
and fails where they differ by more than 20 ps.

The supply pins are the met5 straps, so the abstract's met5 obstruction is
cut to the bands between them, held 1.6 um off each strap, and the top's
met5 straps can land on the block's. The constraints of each mode are
written after the ss SPEF is read, so that the register at the mean clock
arrival, from which the port budgets count, is chosen on extracted wires.
The GDS carries the pins on the pin purpose of their metal (met2 for the north
edge, met3 for the west and east edges) with a label each, and ``flow/gds.py``
fails if a port has no label.

Release 2.0's views
~~~~~~~~~~~~~~~~~~~

``make eco-views`` (``eco/views.mk``) writes the same set for release 2.0
into ``build/eco/views``, with release 1.2's view scripts run at
``OUT=build/eco``: the GDS, netlist and SPEF files are copies of the metal-only
change's own (``build/eco/layout``), and the abstract, the SDC of each mode
and the timing model of each corner are written from its database, one mode
or corner an OpenROAD session at 4 threads, the models from the SDC without
the driving cell as above. ``build/eco/final.odb`` is only a link to the
layout's database, which the step does not write, since releases 1.2 and 2.0
rebuild byte for byte.

Release 2.0's database, read back from its patched DEF, carries no
dont_touch mark. The step therefore also writes a copy,
``build/eco/final_marked.odb`` (``eco/mark_spares.tcl``), with the mark on
every spare that release 2.0 leaves free and on their tie nets; the next
metal-only change starts from that copy. In run 60 the copy held the mark on
797 instances (670 gates, 41 tie cells, 86 diodes) and 41 nets; the four
spares that release 2.0 uses stay unmarked. ``make eco-model-compare``, part
of ``make checks``, times every port group on release 2.0's models and flat
layout at ss and ff and fails beyond 20 ps, as ``make model-compare`` does for
release 1.2: in run 60 the largest differences were -0.005 ns at ss and
+0.004 ns at ff. The views of both releases are compared in the run record
``runs/eco_views.rst``.

Sign-off
--------

``make signoff`` builds every stage from the kit on, the views, the spare
list and release 2.0's copy, synthesis and layout, then runs the checks of
``flow/checks.mk`` (scan shift through every chain, four-state reset, clock
insertion and skew, clock-path slew, floorplan shape, timing model against
flat timing), the scan shift on release 2.0's netlist, and
``signoff run signoff/sld_decoder.toml -j 12`` and
``signoff run signoff/sld_decoder_eco.toml -j 12`` into
``build/signoff/sld_decoder`` and ``build/signoff/sld_decoder_eco``. Open
items would stand in ``signoff/pending`` with their figures (none is open),
and ``runs/signoff.csv`` holds the recorded figures of both configurations.
``make signoff`` also builds release 3.0 (``make compact``), runs its checks
(``make compact-checks``) and ``signoff run signoff/sld_decoder_compact.toml``,
which run 67 signed off with ``ring_clk``'s insertion open (section
*Compact derivative*), and releases 2.1 and 3.1 (``make ring-layout
ring-compact`` and their views), runs ``make ring-checks`` and ``signoff run
signoff/sld_decoder_ring.toml`` and ``signoff run
signoff/sld_decoder_compact_ring.toml`` (section *Ring reset change*).
On run 46's build the two sign-off runs took about 23 and 22 minutes beside
other runs, most of it in DRC.

``make -j5 antenna-gds`` (also part of ``make signoff``) checks the antenna
rule on each release's GDS with every cell's and macro's own layout, since
sign-off's antenna check, like the flow's, reads the database and sees a
macro only through its LEF. ``scripts/antenna_gds.drc`` forms the nets in
KLayout layer by layer: a gate is poly over diff, a diffusion is diff outside
poly, pin shapes count as metal, and the check of a layer sees only the
connections up to it, so that a driver's or diode's diffusion counts from the
layer that joins it. On each routing layer the side area (perimeter times the
technology LEF's ``THICKNESS``) over the gate area is held to the LEF's
``ANTENNADIFFSIDEAREARATIO``, and on each cut layer the cut area to
``ANTENNADIFFAREARATIO``, both functions of that diffusion.
``scripts/antenna_gds.py`` names each row's pins and net from the DEF and
LEF, writes ``antenna_gds.txt`` into the release's folder and fails on any
row or when the check cannot run. One GDS takes about 40 minutes on one
thread. ``tests/test_antenna_gds.py`` holds it to small layouts of the kit's
cells, two of them over the rule (``runs/antenna_repair.rst``).

Results
-------

.. list-table:: Sign-off of release 1.2, run 46 (POLY_DEGREE 2, routed database after the ECO)
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - worst setup, func, ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95
     - +0.620 / +3.944 / +4.499 ns
     - 0
   * - worst hold, func, ss / tt / ff
     - +0.256 / +0.133 / +0.055 ns
     - 0
   * - worst setup and hold, shift, ss / ff
     - +7.428 ns / +0.055 ns
     - 0
   * - total negative slack, every mode and corner
     - 0
     - 0
   * - ``clk`` insertion delay at ss, latest sink, with / without the 5% derate
     - 3.387 / 3.226 ns
     - 3.5 ns
   * - ``ring_clk`` insertion delay at ss, latest sink, with / without the derate
     - 3.426 / 3.263 ns
     - 3.5 ns
   * - skew at ss with the derate, ``clk`` / ``ring_clk`` (project's check)
     - 0.357 / 0.308 ns
     - 0.6 ns
   * - clock skew and port register skew (sign-off)
     - 0.340 ns, 0.142 ns
     - 0.6 ns, 0.5 ns
   * - register clock-pin slew at tt, worst (sign-off)
     - 139 ps
     - 150 ps
   * - clock-path slew at ss, worst pin of ``clk`` / ``ring_clk`` (project's check)
     - 0.223 / 0.210 ns, none over (tt 0.139 / 0.130, ff 0.100 / 0.095; macro pins at most 0.102 ns)
     - 0.225 ns
   * - global-route overflow
     - 0
     - 0
   * - router and DRC markers, LVS mismatches, antenna nets
     - 0, 0, 0, 0
     - 0
   * - slew, capacitance and fanout violations, every mode and corner
     - 0
     - 0
   * - power, workload (clock)
     - 118.4 mW (14.6 mW)
     -
   * - static IR drop
     - 0.045% (0.81 mV)
     - 3%
   * - placed cells
     - 46,757, of which 801 spare instances
     -

Figures that involve the macros rest on their typical-only view and are
estimates. The IR drop is that of a grid fed at every met5 pin on the die
edge, which is how the block's pins are given to sign-off. The insertion
delays, skew and clock-path slew come from ``make checks``
(``scripts/clock_insertion.tcl``, ``scripts/clock_slew.tcl``), the rest from
``signoff``. The clock runs that led to this layout are in the run record
*Clock distribution at ss with OCV*.
