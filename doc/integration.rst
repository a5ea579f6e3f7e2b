sld_decoder integration notes
=============================

``sld_decoder`` is a flat sky130hd block of 2,897.9 by 1,448.95 um that holds
eight sky130_sram_1kbyte_1rw1r_32x256_8 macros. The stack bus enters on the
west edge and the depth output leaves on the east edge. Clocks, resets, the
configuration ring and the scan ports stand on the north edge. The block is
clocked by the 80 MHz pixel clock ``clk`` and by the 20 MHz ring clock
``ring_clk``, which are asynchronous to each other, and it is supplied by
``VDD`` and ``VSS`` on met5.

Five releases are handed over. Release 1.2 has the function and ports of
release 1.1 and carries spare cells and decap, and release 2.0 changes 1.2
in metal only (section *Releases*). Release 3.0, release 2.0's function in a
smaller outline, ends SIGNOFF PASS in run 67 with one target of the
requirements missed (section *Release 3.0*). Releases 2.1 and 3.1 mend the
control ring's reset handling of releases 2.0 and 3.0 in metal (section
*Releases 2.1 and 3.1*) and replace them. Figures are those of release 1.2, from
the layout of run 46 and its views, unless another run or release is named.
Every timing figure of ``clk`` involves the macros, whose timing view is
typical only and carries a 10% derate, and is an estimate. Every power and
IR-drop figure rests on the macros' typical power view and is an estimate.

Views
-----

``make views`` writes the hand-off views of release 1.2 into
``build/sld_decoder/views`` from its final database, and ``make eco-views``
writes those of release 2.0 into ``build/eco/views`` from its own final
database with the same scripts and file names. ``make ring-views`` and ``make
ring-compact-views`` write those of releases 2.1 and 3.1 into
``build/ring/layout/views`` and ``build/ring/compact/views`` in the same way.
``make signoff`` builds every set before it runs the sign-off. Each timing view is written by an OpenROAD
run of its own with one corner loaded, from the functional constraints with
the built clock tree and without a driving cell on the inputs.

.. list-table::
   :header-rows: 1
   :widths: 18 22 34 26

   * - View
     - File
     - Made from
     - Left out
   * - layout
     - ``sld_decoder.gds``
     - the final DEF streamed by KLayout with the kit's layer map, merged
       with the cells' and the macros' own GDS
     - metal fill, since the flow inserts none and the density rules were
       not checked
   * - abstract
     - ``sld_decoder.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database,
       with the met5 obstruction then cut by ``flow/abstract.tcl`` to bands
       between the supply straps
     - antenna values (no ``ANTENNA`` statement) and the inside of the
       outline, which is one obstruction on each layer up to met4 and a set
       of bands on met5
   * - timing model, one per corner
     - ``sld_decoder_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - ``write_timing_model`` in functional mode, with the SDC read before
       the corner's SPEF, on early and late copies of the corner's cell
       Liberty and of the macros' typical view whose delay tables carry the
       SDC's derates
     - the 5% derate on the block's wires, the shift mode, power, and any
       effect of the input transition (the setup, hold and clock tree path
       arcs are scalars)
   * - netlist
     - ``sld_decoder.v``
     - ``write_verilog`` on the final database
     - nothing, and it holds the physical cells (taps, fill, decap, diodes)
       too
   * - parasitics, one per corner
     - ``sld_decoder_<corner>.spef``
     - OpenRCX with the kit's rules, maximum RC at ss_100C_1v60, nominal at
       tt_025C_1v80, minimum at ff_n40C_1v95
     - the macros' insides
   * - constraints, one per mode
     - ``sld_decoder_func.sdc``, ``sld_decoder_shift.sdc``
     - ``write_sdc`` after the tree, with the ss_100C_1v60 SPEF read before
       the SDC, so that the port delays are resolved on extracted wires
     - nothing, but the port delays name internal reference registers, so
       these files serve flat timing with the netlist and SPEF, not the
       model

``write_timing_model`` sets every ``set_timing_derate`` in force aside while
it builds a model, together with the port delays and loads. ``flow/model.tcl``
therefore reads each Liberty file twice, as an early copy (``-min``) whose
``cell_rise`` and ``cell_fall`` tables are scaled by the SDC's early factor
and as a late copy (``-max``) scaled by its late factor. The factors are 0.95
and 1.05 for the standard cells and 0.90 and 1.10 for the macros. Each setup
or hold arc of the model is the difference between a data path and a clock
path inside the block, and both sides carry the derate that flat timing puts
on them.
The clock-to-output arcs come out as late values, which is why the top gives
the model's arcs an early derate and no late derate (section *Timing model*).
The SDC's 5% derate on wires cannot be carried by a Liberty file and is left
out of the model, which costs a few picoseconds (section *Timing model*).

Releases
--------

Release 1.2 has the function, ports, pins, constraints and timing budgets of
release 1.1. Its layout adds 672 spare gates, 41 tie cells and 88 spare diodes
in 41 clusters (section *Spare cells*), and 156,726 decap cells in the fill,
about 6.5 nF between ``VDD`` and ``VSS`` (an estimate from the devices' gate
oxide). Release 2.0 is release 1.2 with one function change made in metal
only. A pixel whose depth saturates at 0 or 65,535 is also not usable, so its
flag bit 0 is set and its confidence is 0 (specification, section *Revision
2.0*). Ports, latency, throughput and the configuration ring are those of
release 1.2. Every cell of release 2.0 has the place, orientation and size
that it has in release 1.2, and only li1, met1 to met3 and their contacts and
vias (mcon, via, via2) differ. Run 46 built both releases from commit 294eafd,
in which the RTL, tests and flow of release 1.2 are those of commit 93bf8d9.

The views of release 2.0 are written by ``make eco-views`` from its final
database in ``build/eco/layout``, which stays as run 46 wrote it. Its layout
and parasitics are those of ``make eco-layout``, copied into the views folder.
The change lies on register-to-register paths inside the output stage,
between the triangulation registers and the output stage's flag and
confidence registers, and every arc of the timing models runs from an input
port to its first register or from an output register's clock pin to a port.
With the clock tree frozen, none of the arcs passes a changed net, so the
views of the two releases differ only where the new wires couple to the nets
beside them. Run 60 compared them:

.. list-table:: Views of release 2.0 against release 1.2 (run 60)
   :header-rows: 1
   :widths: 16 84

   * - View
     - Release 2.0
   * - layout
     - li1, mcon, met1, via, met2, via2 and met3 differ. The cells, via3,
       met4, via4, met5 and the pins are those of release 1.2.
   * - netlist
     - 259,513 instances in both. In each lane a spare and2_2, its inputs
       taken off the tie net, drives the nine former loads of the output
       stage's usable net (``eco_usable_lane0``, ``eco_usable_lane1``), and a
       spare diode moves from the tie net to the net that it protects, so 22
       instances change their connections and two nets are added. No cell is
       added, removed or resized.
   * - parasitics
     - 42,909 nets against 42,907. The two new nets, the two usable nets,
       the two not-saturated nets and ``spare_out_tie_lo`` have new wiring.
       The wiring of every other net is the same, and the total capacitance
       of 331 of them (330 at ff_n40C_1v95) moves through coupling, by at most
       3.9 fF at ss_100C_1v60, 4.1 fF at tt_025C_1v80 and 3.0 fF at
       ff_n40C_1v95.
   * - abstract
     - The same 333 pins with the same 436 shapes, and the same obstructions
       (one rectangle on each layer up to met4 and 106 bands on met5). The
       supply pins come first in the file.
   * - constraints
     - The same constraints, but for the reference register of the port
       delays (section *Port budgets*).
   * - timing models
     - The same 586 timing groups with the same 1,310 tables, of which 168
       differ at ss_100C_1v60, 161 at tt_025C_1v80 and 160 at ff_n40C_1v95.
       The clock-to-output arcs of the depth outputs grow by up to 7.6 ps at
       ss_100C_1v60 (``dep_eof``), 4.5 ps at tt_025C_1v80 and 2.5 ps at
       ff_n40C_1v95. The setup and hold arcs of ``scan_in[7]`` move by at
       most 1.2 ps, the ``ring_clk`` minimum clock tree path at tt_025C_1v80
       by 0.6 ps, and every other arc by less than 0.1 ps. ``dep_conf[0]``
       and ``dep_depth[10]`` gain 0.2 fF of pin capacitance at each corner.

The largest change is the clock-to-output arc of ``dep_eof``. Its register is
clocked from the branch below ``clock_tap7_1``, whose delay buffers' nets
run beside the new wires, and its ``Q`` net gains 0.4 fF. At ss_100C_1v60
the clock reaches the register 1.9 ps later and the register and the
buffers after it take 5.7 ps longer, so the flat setup slack of ``dep_eof``
falls from 4.921 to 4.914 ns. The worst flat slack of the depth outputs moves
by 3.5 ps (4.876 to 4.873 ns at ss_100C_1v60), and that of every other port
group by less than 0.1 ps. The models' ``area`` attribute reads 3,842,735.75
um2 against 3,842,858.5 um2, although the cells and their areas are the same,
since the sum is taken in single precision in the database's instance order,
which the DEF read of release 2.0 changed. ``make checks`` compares the
models of both releases with their flat timing (section *Timing model*).

Both releases end ``SIGNOFF PASS`` in run 46, each with its own sign-off
configuration, and again in run 60 on the same databases (30 and 32 checks,
the records included). In the sign-off run of release 2.0 the frozen check
compares the layout with the final database of release 1.2. It finds no
change to the base layers, ports, pins, pin order, outline, clock tree, met4,
via3, met5 and via4, no cell added, removed, resized or moved, and seven nets
routed again.
The worst slacks in every mode and corner, the mean clock arrivals and the
port register skew of release 2.0 differ from those of release 1.2 by less
than 0.1 ps, and its power and IR drop are the same. The figures of the
following sections are those of release 1.2 and serve release 2.0 as well,
apart from the views and flat port slacks given above.

Release 3.0
~~~~~~~~~~~

Release 3.0 is release 2.0's function laid out again in the top's smaller
slot: a die of 2,515.05 by 1,257.53 um with the same ports, edges, layers,
supplies, clocks, modes and port budgets. Its layout is that of run 67; it
misses one target, in ``signoff/pending``: ``ring_clk``'s insertion delay is
3.528 ns at ss with the derate (skew 0.394 ns), 28 ps over 3.5 ns. A top that
takes release 3.0 must expect the ring clock's latency of that figure; its
mean arrival at ss is 3.191 ns against 3.108 ns in release 2.0 (sign-off's
figures, run 63). ``make compact-views`` writes
its views into ``build/compact/views`` with the same scripts and file names
as release 1.2's, and its timing models came within -0.007 ns at ss and
+0.004 ns at ff of its flat timing (``make compact-checks``, runs 63 and
67).

.. list-table:: Pins of release 3.0 (runs 61 to 67), centres in um from the lower left corner
   :header-rows: 1
   :widths: 30 10 60

   * - Ports
     - Edge
     - Position
   * - ``stk_*`` (245)
     - west
     - y = 464.10 to 795.94, met3, two tracks apart
   * - ``dep_*`` (60)
     - east
     - y = 589.22 to 669.46, met3
   * - ``clk``
     - north
     - x = 1,257.48, met2, over the channel between the stack and fixed
       row buffers
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[6:0]``,
       ``scan_out[6:0]``
     - north
     - x = 172.73 to 187.45, met2, over the west strip
   * - ``ring_*``, ``scan_in[7]``, ``scan_out[7]``
     - north
     - x = 2,327.37 to 2,474.57, met2, over the east strip


Releases 2.1 and 3.1
~~~~~~~~~~~~~~~~~~~~

Releases 2.1 and 3.1 are releases 2.0 and 3.0 with the control ring's reset
handling mended, each made in metal on its predecessor's final layout. The
ring no longer takes a write while its synchronized reset is active, and the
ring-side copies of the pixel-side status, error count and reload level are
no longer cleared by ``ring_rst_n``, so the first command after its release
reads them current (interface specification, sections *Resets* and *Status
word*). Releases 1.2, 2.0 and 3.0 keep both faults. Ports, pins, outline,
clock tree, base layers, via3, met4, via4 and met5 are those of the
predecessor, and only li1, met1 to met3 and their contacts and vias differ.
Each change uses one spare inv_2, one spare or2_2 and the HI output of one
cluster's tie cell, of cluster ``spare14`` in release 2.1 and ``spare12`` in
release 3.1, and routes nine nets again; on run 80's layout of release 3.0,
release 3.1's route also took ``net12357`` again, a signal net on li1 to met3
beside cluster ``spare12``'s tie cell that the router could not lay the tie
net beside while it was held (ten nets). The figures of this section are of
runs 72 and 74, before the antenna repair, unless a run is named.

``make ring-views`` and ``make ring-compact-views`` write their views
(run 74). The abstracts are those of the predecessors byte for byte, and so
are release 2.1's constraints; release 3.1's name another reference register
for the ring's port delays. Of the 1,643 tables of each timing model, 11 to
16 differ. The write command now passes the spare OR gate, so the setup arcs
of ``ring_shift`` and ``ring_update`` grow by up to 0.954 ns at ss_100C_1v60
(release 2.1) and 0.855 ns (release 3.1), 0.424 and 0.358 ns at
tt_025C_1v80 and 0.252 and 0.207 ns at ff_n40C_1v95, against a ring input
budget of 25 ns in a 50 ns period. Every other arc moves by less than 13 ps.
Functional setup and hold in every corner are those of the predecessor to
the picosecond in the flow's final reports (run 72). In shift
the reset synchronizers are bypassed, and ``ring_rst_n`` reaches the shadow's
clock gates through the change, so the worst shift setup slack at ss is that
of the reset port under its 12.5 ns bound: +4.596 ns in release 2.1 and
+3.939 ns in release 3.1, against +7.428 and +8.888 ns before.

When ``ring_rst_n`` falls during a transfer that the pixel side holds off,
the change blocks the write enable 1.096 ns (release 2.1) and 1.215 ns
(release 3.1) before the reset clears the request at ss_100C_1v60, and 0.360
and 0.399 ns before at ff_n40C_1v95, so a write sampled at any edge during
the reset leaves the shadow as it stands. A write with nothing outstanding is
refused only when ``ring_rst_n`` falls 8.302 ns (2.1) or 9.420 ns (3.1) or
more before the edge at ss. Closer to the edge the shadow can take a partly
cleared copy, but its valid bit and the request are cleared, so neither a
transfer nor a reload carries it and the next write replaces it.

Pins
----

Signal pins lie on met2 (north edge) and met3 (west and east edges).
Positions are the centres of the pin shapes in the abstract of run 46, in um
from the block's lower left corner. That abstract is byte for byte the one
of run 40 (release 1.1), and the abstract of release 2.0 has the same pins
and shapes.

.. list-table::
   :header-rows: 1
   :widths: 10 34 10 12 34

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position
   * - west
     - ``stk_valid``, ``stk_sof``, ``stk_eol``, ``stk_eof``,
       ``stk_data[239:0]``, ``stk_ready``
     - 245
     - met3
     - y = 634.10 to 965.94, shapes 0.8 by 0.3
   * - east
     - ``dep_valid``, ``dep_sof``, ``dep_eol``, ``dep_eof``,
       ``dep_depth[31:0]``, ``dep_conf[15:0]``, ``dep_flags[7:0]``
     - 60
     - met3
     - y = 684.42 to 764.66, shapes 0.8 by 0.3
   * - north
     - ``clk``
     - 1
     - met2
     - x = 1,448.84, y = 1,447.95, shape 0.28 by 2.0
   * - north
     - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[6:0]``,
       ``scan_out[6:0]``
     - 17
     - met2
     - x = 364.09 to 378.81, shapes 0.14 by 0.485
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_shift``, ``ring_update``,
       ``ring_si``, ``ring_so``, ``scan_out[7]``
     - 7
     - met2
     - x = 2,518.73 to 2,524.25, shapes 0.14 by 0.485
   * - north
     - ``scan_in[7]``
     - 1
     - met2
     - x = 2,857.29, shape 0.14 by 0.485

The ``clk`` pin shape reaches from y = 1,446.95 um to the north edge at
1,448.95 um, inside the outline like the other north pins, and the top
connects it on met2 at the edge.

The abstract obstructs nwell, pwell, li1 and met1 to met4 from y = 10.64 um
to the north edge over the whole width. The lowest 10.64 um of the outline
hold no shape of the block and are left open. The top's met4 straps must stop
at the block's edge, since met4 is obstructed over the block and carries no
supply pin.

The supply pins are the block's met5 straps, 1.6 um wide, from x = 20.24 to
2,877.76 um. ``VSS`` has 53 straps with their lower edges from y = 23.68 um
and ``VDD`` 52 straps from y = 37.28 um, each at a pitch of 27.2 um, so the
two nets alternate every 13.6 um. sky130 has no metal above met5, so the top's
grid meets the block only on met5. The abstract obstructs met5 in 106 bands
between the straps and keeps each strap clear over the whole width of the
block, 1.6 um on either side of it, which is the met5 minimum spacing. The
top's met5 straps land on the block's by running over the block at the same
y positions and the same 1.6 um width, across the block or from the west and
east edges onto the strap ends, which lie 20.24 um inside the edges. A top
strap that is wider than 1.6 um, or off these positions, meets the
obstruction.

Power
-----

.. list-table:: Power, workload run ``test=workload`` at tt_025C_1v80 in func (run 46, estimates)
   :header-rows: 1

   * - Figure
     - Value
   * - total
     - 118.4 mW
   * - macros
     - 72.7 mW
   * - clock network
     - 14.6 mW
   * - sequential cells
     - 11.6 mW
   * - combinational cells
     - 19.5 mW
   * - leakage, included above
     - 0.08 mW

The activity comes from a simulation without cell delays, so glitch power is
not included.

The static IR drop was analysed with each supply fed ideally at every one of
its met5 pin shapes. The specification allows 3% per rail (54 mV at 1.8 V).
The drops of the block and of the top's grid add, so the top's grid keeps
what the block leaves, measured at the block's met5 straps.

.. list-table:: Static IR drop (run 46, estimates)
   :header-rows: 1

   * - Rail
     - Block's worst drop
     - Where
     - Left to the top's grid
   * - ``VDD``
     - 0.045% (0.81 mV)
     - ``u_window.u_stack_row.u_pair1_lane1.u_macro``
     - 2.955% (53.2 mV)
   * - ``VSS``
     - 0.043% (0.77 mV)
     - ``u_window.u_stack_row.u_pair0_lane1.u_macro``
     - 2.957% (53.2 mV)

Clocks
------

Both clock trees are built inside the block from its pins. ``clk`` reaches
4,674 register clock pins and 16 macro clock pins, ``ring_clk`` 1,531
register clock pins. ``clk`` and ``ring_clk`` are asynchronous, and every
crossing between them inside the block passes a two-stage synchronizer or is
held stable while it is sampled. The top must not time paths between the two
clocks. ``ring_clk`` must keep running in functional operation, since after
``rst_n`` ``stk_ready`` waits for the ring to answer the reload.

Insertion delay is the arrival at the latest sink from the block's clock pin,
on the extracted wires, with the edge that a sky130_fd_sc_hd__buf_4 gives
the pin. The specification's limits of 3.5 ns of insertion delay and 0.6 ns
of skew hold at ss_100C_1v60 with the 5% OCV derate, and both clocks meet
them in run 46. The mean arrival is the sign-off's mean over the registers,
midway between early and late, from which the port budgets count. It is
counted from the input of that buf_4, which adds about 0.24 ns for ``clk``
and 0.22 ns for ``ring_clk`` at ss_100C_1v60 against an ideal edge at the
pin.

.. list-table:: Clock insertion and skew, run 46
   :header-rows: 1
   :widths: 12 16 14 16 12 10 10 10

   * - Clock
     - Corner
     - Mean arrival (ns)
     - Latest sink without / with derate (ns)
     - Earliest sink (ns)
     - Skew (ns)
     - Port register skew (ns)
     - Model's clock tree path, min / max (ns)
   * - ``clk``
     - ss_100C_1v60
     - 3.075
     - 3.226 / 3.387
     - 3.030
     - 0.357
     - 0.142
     - 2.511 / 3.133
   * - ``ring_clk``
     - ss_100C_1v60
     - 3.108
     - 3.263 / 3.426
     - 3.118
     - 0.308
     - 0.130
     - 2.612 / 3.196
   * - ``clk``
     - tt_025C_1v80
     - 1.707
     - 1.807 / 1.897
     - 1.677
     - 0.221
     - 0.088
     - 1.390 / 1.756
   * - ``ring_clk``
     - tt_025C_1v80
     - 1.710
     - 1.808 / 1.899
     - 1.697
     - 0.201
     - 0.095
     - 1.427 / 1.777
   * - ``clk``
     - ff_n40C_1v95
     - 1.135
     - 1.201 / 1.261
     - 1.116
     - 0.145
     - 0.054
     - 0.928 / 1.170
   * - ``ring_clk``
     - ff_n40C_1v95
     - 1.134
     - 1.203 / 1.264
     - 1.123
     - 0.140
     - 0.067
     - 0.947 / 1.185

Mean arrival and port register skew are the sign-off's figures. The sink
figures are the project's clock check, with the earliest sink and the skew
taken with the derate. The last column holds the rising-edge
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the timing
models, which count from an ideal edge at the pin. The sign-off's own clock
skew figure is 0.340 ns, and its register clock-pin slew at tt_025C_1v80 is
138.5 ps against 150 ps.

The SDCs hold every pin of both trees to a clock-path slew of 0.225 ns at
every corner. In run 46 the project's slew check passes at every pin of both
trees, at every corner and in both modes. The worst ``clk`` pin at every
corner is the register clock pin
``u_window.u_fix.s9_above[0][28]$_DFF_P_/CLK``, at 0.223 ns at
ss_100C_1v60, 0.139 ns at tt_025C_1v80 and 0.100 ns at ff_n40C_1v95. The
same pin sets the sign-off's slew figure. The worst ``ring_clk`` pin is the
input of the ``ring_clk`` band buffer (``clock_trunk_branch10/A``) at
ss_100C_1v60 (0.210 ns) and ff_n40C_1v95 (0.095 ns), and a leaf buffer input
(``clkbuf_2_0__f_u_ring.clock_gate_1.gated_clk_tap4_4/A``) at tt_025C_1v80
(0.130 ns). The macro clock pins read at most 0.102 ns at ss_100C_1v60,
0.059 ns at tt_025C_1v80 and 0.042 ns at ff_n40C_1v95, all at
``u_window.u_fixed_row.u_pair0_lane1.u_macro/clk1``. The band runs, with
their wire extracted at about 0.206 fF/um against the 0.18 fF/um planned,
also stay near the limit. The inputs of the ``clk`` band buffers read up to
0.218 ns at ss_100C_1v60 (``clock_trunk_branch4/A``, 0.222 ns in run 40),
and one of them read 0.22534 ns in the layout of run 32.

The reader's launching registers and the packer's capturing registers must
be clocked at the block's mean arrival on the common root. With an ideal
edge at the pin, that mean is about 2.83 ns for ``clk`` at ss_100C_1v60 (the
reference register's midway arrival). The model's ``max_clock_tree_path``
for ``clk``, 3.13 ns for the rising and 3.11 ns for the falling edge, is
about 0.3 ns above it. A top tree builder that balances the block's pin on
that arc therefore clocks the block's registers about 0.3 ns before the
top's own, which the stack inputs lose in setup and the outputs lose in hold
at the packer. The top must balance the pin to the mean arrival instead.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. The
constraints name the register nearest that mean as the reference pin of
every port delay, its late arrival for maximum delays and its early arrival
for minimum delays. The register is chosen when the constraints are read, so
the view SDC is written with the ss_100C_1v60 SPEF read first, and it names
``g_lane_front[1].u_phase.s7_z[13]$_DFF_P_`` for ``clk`` and
``u_ring.shadow[664]$_DFF_P_`` for ``ring_clk``. On the extracted wires their
midway arrivals equal the sign-off's means at ss_100C_1v60 (3.075 and
3.108 ns). The same SDC is used at tt_025C_1v80 and ff_n40C_1v95, where the
two registers lie 2.0 and 1.6 ps (tt) and 3.6 and 3.0 ps (ff) after the
means in run 46. The view SDC of release 2.0 names
``u_input.held_stack[76]$_DFF_P_`` and
``u_ring.shift_register[176]$_DFF_PN0_`` instead, whose midway arrivals at
ss_100C_1v60 equal those of release 1.2's registers within 0.1 ps (run 60).
At tt_025C_1v80 and ff_n40C_1v95 its ``clk`` register lies within 0.5 ps of
release 1.2's, but its ``ring_clk`` register lies 10.0 ps (tt) and 11.9 ps
(ff) before release 1.2's, so with that SDC the ring ports' delays count from
that much earlier at those corners. Sign-off drives every input with
sky130_fd_sc_hd__buf_4 and loads every output with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input delay max / min (ns)
     - Output delay max / min (ns)
   * - ``stk_valid``, ``stk_sof``, ``stk_eol``, ``stk_eof``, ``stk_data``
     - ``clk``
     - func
     - 5.0 / 0.0
     -
   * - ``stk_ready``
     - ``clk``
     - func
     -
     - 5.0 / 0.0
   * - ``dep_*``
     - ``clk``
     - func
     -
     - 5.6 / 0.0
   * - ``ring_shift``, ``ring_update``, ``ring_si``, ``ring_so``
     - ``ring_clk``
     - func
     - 25.0 / 0.0
     - 25.0 / 0.0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - func
     - 5.0 / 0.0
     - 5.6 / 0.0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - func
     - 25.0 / 0.0
     - 25.0 / 0.0
   * - every data port, on the clock of its side or chain
     - ``clk`` or ``ring_clk`` at 50 ns
     - shift
     - 25.0 / 0.0
     - 25.0 / 0.0

Timing exceptions
-----------------

The top must carry these exceptions across the boundary. Those marked flat
only are inside the timing model and are needed only where the top times the
block's netlist with its SPEF.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Exception
     - Where
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``scan_mode`` in func,
       ``1`` in shift
     - boundary
     - scan shift and test mode are off in functional operation, and the
       tester holds both on while the chains shift
   * - ``set_max_delay 12.5`` from ``rst_n`` and ``ring_rst_n``
     - boundary
     - both resets are asserted asynchronously and released through a
       two-stage synchronizer in their own domain, so only their wire delay
       is bounded
   * - ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - boundary
     - the release is sampled again by the synchronizer, and in shift the
       tester changes the resets only with the clocks stopped, so there is no
       hold relation
   * - ``set_max_delay 12.5 -ignore_clock_latency`` from ``clk`` to
       ``ring_clk`` and from ``ring_clk`` to ``clk``
     - flat only
     - request, acknowledge, reload and status levels cross through two-stage
       synchronizers and the shadow is held while it is sampled, so only the
       skew between bits is bounded, to one pixel period
   * - ``set_false_path -hold`` between ``clk`` and ``ring_clk``
     - flat only
     - the clocks are asynchronous
   * - ``set_max_transition 0.75``
     - flat only
     - stands in for the macro view's 0.04 ns limit on address and mask
       pins, which no cell meets at ss_100C_1v60
   * - ``set_max_transition -clock_path 0.225`` on both clocks
     - flat only
     - holds every pin of the block's trees, at every corner, to what the
       sign-off's 150 ps at tt_025C_1v80 becomes at ss_100C_1v60
   * - ``set_timing_derate`` 0.90 / 1.10 on the macro cells
     - flat only
     - the macro view is typical only

Resets
------

Both resets are asynchronous and active low, and each is released through a
two-stage synchronizer in its own domain. In ``scan_mode`` the reset ports
bypass the synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 13 17 35 35

   * - Reset
     - Minimum length
     - Alone it clears
     - First transfer after the release
   * - ``rst_n``
     - 2 cycles of ``clk`` (25 ns)
     - the pipeline, the input stage, the flush, the pending and active
       configuration and the pixel-side status; the output stream stops
       where it stands, so a ``dep_sof`` may lack its ``dep_eof``
     - ``stk_ready`` rises at the sixth ``clk`` edge after the release, or
       later once the last written configuration has been taken again; beats
       are then accepted and discarded until one with ``stk_sof``
   * - ``ring_rst_n``
     - 2 cycles of ``ring_clk`` (100 ns)
     - the shift register, the shadow's valid bit, the request and the
       ring-side status; a transfer that the pixel side has not taken is
       cancelled
     - the command sampled at the third ``ring_clk`` edge after the release

The specification puts no order on the releases, and either order works:
a ``rst_n`` released while the ring is still in reset finds no valid shadow
and raises ``stk_ready`` at the sixth ``clk`` edge after the release. After
both, the decoder
runs on the reset configuration, which is all zero, until a configuration is
written. The interface specification (section *Where requests meet*) gives
the outcome of each reset during a transfer.

Configuration
-------------

The ring is a shift register of N = 30 + 240 (D + 1) bits on ``ring_clk``,
750 bits at the built ``POLY_DEGREE`` D of 2. The commands, fields and status
bits are given in the interface specification (sections *Control ring*,
*Configuration fields* and *Status word*). A configuration is programmed as
follows:

#. Capture the status (``ring_shift`` and ``ring_update`` both 1 for one
   edge) and shift 14 times. Status bit 1 (``busy``) must read 0.
#. Shift the 750 configuration bits in on ``ring_si`` with ``ring_shift``
   at 1 and ``ring_update`` at 0, bit 749 first.
#. Write with ``ring_shift`` at 0 and ``ring_update`` at 1 for one edge.
#. Capture the status again. ``refused`` (bit 2) must read 0, and ``busy``
   falls once the transfer to the pixel side is complete.

The configuration is applied from the first frame whose ``stk_sof`` beat
enters the decoder after the pixel side has taken it. A write while a
transfer or reload is outstanding is refused and sets the sticky
``refused`` bit, which only ``ring_rst_n`` clears.

Scan
----

The block has full scan in eight chains (run 46), none of which crosses a
clock domain, so no chain has a lockup latch.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Input
     - Output
   * - 0, 3
     - ``clk``
     - 667 each
     - ``scan_in[0]``, ``scan_in[3]``
     - ``scan_out[0]``, ``scan_out[3]``
   * - 1, 2, 4, 5, 6
     - ``clk``
     - 668 each
     - ``scan_in[1]``, ``scan_in[2]``, ``scan_in[4]`` to ``scan_in[6]``
     - ``scan_out[1]``, ``scan_out[2]``, ``scan_out[4]`` to ``scan_out[6]``
   * - 7
     - ``ring_clk``
     - 1,531
     - ``scan_in[7]``
     - ``scan_out[7]``

The chains shift with ``scan_mode`` and ``scan_en`` at 1, ``rst_n`` and
``ring_rst_n`` held high, and both clocks at 20 MHz (50 ns). In
``scan_mode`` the reset synchronizers are bypassed and the macros are
deselected.

The stitching stage writes the order to ``build/sld_decoder/scan_chains.txt``.
Each chain starts with a line ``chain N clock CLK in scan_in[N] out
scan_out[N]``, followed by the flops' instance names, one a line, from the
flop that ``scan_in[N]`` feeds to the one that drives ``scan_out[N]``. The
names are those of the synthesized netlist without Verilog's escape
(``u_config.pending[680]$_DFF_PN0_``). The final DEF
(``build/sld_decoder/final.def``) has no ``SCANCHAINS`` section, so a test
insertion at the top that reads chains from DEF needs one written from the
order file. The block's chains are stitched and must not be reordered, since
the block is routed.

Timing model
------------

The timing models carry the block's own 5% OCV and the macros' 10% derate in
their arcs (section *Views*). The top must time each model with a propagated
clock, with an early cell derate of 0.904762 (0.95 / 1.05) on the model's
arcs and with no late derate on them. The early derate turns the late
clock-to-output arcs into early ones for hold. The model's setup and hold
arcs are timing checks, which a cell derate does not touch. Both factors are
set on the model's cell, so that they replace the top's own factors there:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 0.904762 [get_lib_cells */sld_decoder]
   set_timing_derate -late -cell_delay 1.0 [get_lib_cells */sld_decoder]

The top's own derates stay on its cells and on the wires to the block's pins.
A top that times the model with an ideal clock reads every check wrong by the
model's clock tree path (2.5 to 3.2 ns at ss_100C_1v60), since OpenSTA
takes an ideal clock at a model to stand for the block's own registers and
moves the pin back by that arc.

``scripts/model_compare.tcl`` times each port group twice at a corner: flat,
on the final database with the corner's SPEF read before the functional
constraints, and as the timing model, instantiated in
a wrapper with the same clocks, uncertainties, loads and port budgets, the
derates above and a propagated clock. The flat reference register's arrival
stands in for the reference pin. ``make model-compare`` runs ss_100C_1v60 and
ff_n40C_1v95 and fails where a group's setup or hold slack differs by more
than 20 ps, which is under half the hold uncertainty. Both corners pass on
the models of run 46:

.. list-table:: Worst slack by port group, flat and model, run 46 views (ns)
   :header-rows: 1

   * - Group
     - Check
     - ss flat
     - ss model
     - ss difference
     - ff flat
     - ff model
     - ff difference
   * - stack inputs
     - setup
     - 1.242
     - 1.237
     - -0.005
     - 5.158
     - 5.160
     - +0.002
   * - stack inputs
     - hold
     - 0.309
     - 0.307
     - -0.002
     - 0.047
     - 0.048
     - +0.001
   * - ``stk_ready``
     - setup
     - 5.097
     - 5.094
     - -0.002
     - 6.419
     - 6.421
     - +0.002
   * - ``stk_ready``
     - hold
     - 1.660
     - 1.663
     - +0.002
     - 0.515
     - 0.514
     - -0.001
   * - depth outputs
     - setup
     - 4.876
     - 4.874
     - -0.002
     - 5.942
     - 5.943
     - +0.001
   * - depth outputs
     - hold
     - 0.996
     - 0.996
     - 0.000
     - 0.295
     - 0.294
     - -0.001
   * - ring inputs
     - setup
     - 16.487
     - 16.484
     - -0.003
     - 21.838
     - 21.841
     - +0.003
   * - ring inputs
     - hold
     - 0.887
     - 0.889
     - +0.002
     - 0.263
     - 0.266
     - +0.004
   * - ``ring_so``
     - setup
     - 22.619
     - 22.620
     - +0.001
     - 23.958
     - 23.961
     - +0.003
   * - ``ring_so``
     - hold
     - 1.627
     - 1.627
     - 0.000
     - 0.506
     - 0.504
     - -0.002

The difference is the model's slack less the flat slack. The largest is
-0.005 ns at ss_100C_1v60, on the setup of the stack inputs, and +0.004 ns at
ff_n40C_1v95, on the hold of the ring inputs. What remains is the 5% derate on
the block's wires, which the model does not carry. The models are written with
the SDC read before the SPEF. Read the other way round, the timer makes every
clock-to-output arc late, by up to 0.14 ns at ss_100C_1v60 (run record *Timing
model against flat timing*).

``make checks`` then runs the same comparison on release 2.0
(``make eco-model-compare``), with its own database, parasitics and models.
On the views of run 60 it passes at both corners with the same largest
differences, -0.005 ns at ss_100C_1v60 and +0.004 ns at ff_n40C_1v95. Every
flat and model slack of the table holds for release 2.0 to the picosecond,
except the setup of the depth outputs at ss_100C_1v60 (4.873 ns flat,
4.871 ns model) and their flat hold at ff_n40C_1v95 (0.294 ns).

The stack inputs have the smallest flat hold slack of any group, 47 ps at
ff_n40C_1v95 with an ideal edge at the pins and the specification's minimum
input delay of 0 counted from the reference register's early arrival.
Sign-off, which drives the pins with sky130_fd_sc_hd__buf_4, reads 58 ps
there (``stk_data[205]`` into ``u_input.held_stack[205]$_DFF_P_``).

Spare cells
-----------

Release 1.2 carries spare gates for later changes in metal only, in 41
clusters over the standard-cell area. They keep off the clock corridor in
the middle of the centre band and off the trunk's buffer sites. Centres are
given in um from the block's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Place
     - Clusters
     - Centres
   * - centre band, one row on each side of the clock corridor
     - ``spare0`` to ``spare23``
     - y = 576 and 861, 12 columns from x = 138 to 2,757, mostly 238 um
       apart
   * - side strips, two columns on each side
     - ``spare24`` to ``spare31``
     - x = 88, 318, 2,597 and 2,786, y = 242 and 1,210
   * - beyond the macro rows, at the south and north edges
     - ``spare32`` to ``spare39``
     - x = 637, 1,177, 1,717 and 2,257, y = 43 and 1,408
   * - beside the output stage's registers, just above the corridor
     - ``spare_out``
     - (2,794, 761)

Each cluster holds two each of inv_2, buf_4, nand2_2 and nor2_2, one each of
and2_2, or2_2, a21oi_2, o21ai_2, a22oi_2, mux2_2, xor2_2 and xnor2_2, a
conb_1 and two diode_2, and ``spare_out`` holds twice that. The reasons for
the mix and the distances are derived in the implementation notes (section
*Spare cells and decap*). The farthest standard cell lies 447 um from a
cluster along the routing directions. A gate is named
``spare<K>_<kind>_<N>`` (``spare12_nand2_1``), the tie cell ``spare<K>_tie``
and its net ``spare<K>_tie_lo``, and a diode ``spare<K>_diode_<N>``.
``make spares`` lists the spares of release 1.2 with their cell, place, cluster
and use in ``build/sld_decoder/spares.csv``.

Every input of a spare gate is tied low by the cluster's tie net, and its
output is left open. The gates and the tie nets are dont_touch, so the flow's
repair leaves them alone. A spare is connected by taking its inputs off the
tie net onto the new nets and by wiring its output to its loads, all in
metal. The cluster's diodes also hang on the tie net with their ``DIODE``
pins. A metal-only change can add no diode, so a new net that breaks the
antenna rule takes a free spare diode, cut from its tie net and joined to
the net beside the gate. Where no diode is near, the net can instead be
lifted to a higher layer just before the gate (a jumper), so that its long
run is joined to the gate only when the higher layer is etched. A jumper to
met4 changes the met4 mask, which release 2.0 kept.

Release 2.0 was made in these steps, which ``make eco-layout`` runs at 4
threads. The router repeats its result only at the same thread count.

#. ``eco/metal.tcl`` reads the final DEF of release 1.2 and finds each lane's
   usable net (the inverted not-usable flag) and not-saturated net from the
   named flag nets and the confidence registers. It takes the nearest free
   and2_2, moves its inputs off the tie net onto those two nets and its output
   onto the usable net's nine former loads, and writes the patched DEF. No
   cell is added, removed, moved or resized.
#. ``eco/held_route.tcl`` reads the patched DEF into a session of its own and
   turns every other net (42,926 nets, 648,729 shapes) into special wiring,
   which the router treats as fixed metal. It routes the seven changed nets
   on met1 to met3 and checks antennas. A net over the rule takes the
   nearest free diode on a tie net that the change routes anyway and is
   routed again, so a diode of another cluster needs that cluster's tie net
   among the changed nets.
#. ``eco/splice.py`` copies the new wiring of the changed nets into the
   patched DEF.
#. ``eco/database.tcl`` builds the database from that DEF, checks antennas
   and writes the netlist. ``flow/gds.py`` streams the GDS from the DEF in
   its own folder, since the layer file finds the LEF files relative to the
   DEF and a DEF streamed from elsewhere loses its signal vias with warnings
   only.
#. ``eco/masks.py`` compares the GDS of both releases layer by layer and
   fails on a moved cell or on any change outside li1 to met3. The frozen
   check of the release 2.0 sign-off compares the database with that of
   release 1.2.

The change uses ``spare_out_and2_0`` (lane 0) and ``spare_out_and2_1``
(lane 1), about 60 um from their loads, and routes seven nets. On run 77's
layout, with antenna diodes counted by their diffusion alone, two of them
broke the antenna rule at the spares' inputs once routed: ``_22144_`` at
``spare_out_and2_0/B`` by 1.10 times the limit and ``net10806`` (a former
usable net, from its driver to the spare) at ``spare_out_and2_1/A`` by 1.90.
A spare diode raises the limit by only about 174, so each took the input of
a spare mux2 of the same cluster, ``spare_out_mux2_0/A0`` and
``spare_out_mux2_1/A0``, 1.4 and 3.8 um away, whose gates add to the gates
that the wire charges; the mux2 outputs stay open. The database then reports
no antenna violation, and the GDS check finds none. On that layout the output
registers have a worst setup slack of +5.707 ns at ss_100C_1v60 and a worst
hold slack of +0.191 ns at ff_n40C_1v95 (``eco/timing.tcl``).

.. list-table:: Spare cells of both releases
   :header-rows: 1

   * - Spares
     - Release 1.2
     - Used by release 2.0
     - Left in release 2.0
     - Left in ``spare_out``
   * - gates
     - 672
     - 4 (two and2_2, two mux2_2 inputs)
     - 668
     - 28
   * - tie cells
     - 41
     - 0
     - 41
     - 1
   * - diodes
     - 88
     - 0
     - 88
     - 8

The table is run 77's. ``spare_out`` has no and2_2 left; before run 77 the
nearest free one was in ``spare22``, about 140 um from it. ``spares.csv`` is
written from release 1.2 and lists the gates that release 2.0 uses as free.

The database of release 2.0 is read back from its DEF, which carries no
dont_touch mark, and it stays as run 46 wrote it, since both releases must
rebuild byte for byte. ``make eco-views`` therefore writes a copy of it,
``build/eco/final_marked.odb``, in which the 797 spares that release 2.0
leaves free and the 41 tie nets are marked dont_touch, as in the database of
release 1.2. The spares that release 2.0 uses carry no mark. The next metal-only change starts from that
copy. A DEF written from it loses the mark again, so a session that reads
such a DEF must mark the free spares before any repair.

Outside the checks
------------------

The block's checks left these out:

* DRC ran without the density rules, and the GDS carries no metal fill.
* The macros are black boxes to DRC and LVS.
* Power and IR drop come from activity without cell delays, so glitch power
  is left out, and the macros' power is what their typical Liberty view
  states.
* The netlist comparisons ran with ``scan_en`` at 0 and do not compare the
  ``scan_out`` ports. The scan shift simulation covers the chains.
* The timing models were compared with flat timing at ss_100C_1v60 and
  ff_n40C_1v95 only, in functional mode, for the port groups of the section
  *Timing model*. The tt_025C_1v80 model, the scan ports, the resets and the
  shift mode were not compared. Drivers and input transitions were ideal on
  both sides, so the model's scalar arcs were not tried against a real input
  edge.
* No top flow has read the abstract and the models: the met5 straps landing
  on the block's, the ``clk`` pin, and a top tree builder reading the
  models' clock tree path arcs were not tried.
* The views of release 2.0 were compared with those of release 1.2 once,
  in run 60 (section *Releases*). ``make checks`` repeats only the
  comparison of its timing models with its flat timing. The other project
  checks ran on the layout of release 1.2, and release 2.0 was judged by its
  own sign-off run and the scan shift on its netlist.
* The flow's timing ECO removes every signal wire and routes the whole
  design again, which takes about 25 minutes on 8 threads. A change on the
  spare cells routes only its own nets instead (section *Spare cells*),
  which has been done once, for release 2.0.
