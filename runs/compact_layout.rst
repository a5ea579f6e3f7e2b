Runs 49 to 61: release 3.0 in the compact outline
=================================================

Release 3.0 lays out release 2.0's netlist in a die of 2,515.05 by 1,257.53
um, 3,162,690 um2 against the specification's 3,175,000 um2, at 60% starting
utilization (``compact/``). Every run here ran ``make compact`` or one of its
stages at 8 threads, beside other runs.

Floorplan and placement (run 49)
--------------------------------

The outline check passes on the compact floorplan and fails on release 1.2's
at the compact target, as it should:

.. code-block:: text

   targets: utilization 60.13%, aspect 2.000, 8 macros, pins, keep-outs, scan, 6205 flops on chains and layers as planned
   floorplan: floorplan.odb die 2897.90 x 1448.95 um, aspect 2.0000, core 2857.52 x 1428.00 um
   FAIL utilization 45.04%, not 60% within 0.5 point

The band is 313.2 um high and the side strips 187.7 and 188.0 um wide. The
245 stack pins took their 340 um region without complaint. The first
placement stopped on ``[ERROR STA-0341] incomplete command at end of file``:
a derived script replaced whole lines, and a line that opens a brace cannot be
written as one element of a Tcl list, so the replacement now works on a text
within its line. At placement the design held 40,309 cells (64.1% with the
taps) at +0.846 ns of setup slack on estimates. The global route of the
placed design, before any tree, had no overflow:

.. code-block:: text

   Total          1087183        270335           24.87%             0 /  0 /  0
   hot gcells: 114 at 100% or more of their tracks, 1724 at 90% or more, of 30868 away from the macros

The hottest gcells lie in the band's west half and along the west edge
beside the stack pins (``runs/compact_placed_congestion.png``); the picture
of the placement tells the units apart (``runs/compact_placed.png``).

Trunk plan and repair (runs 49 to 51)
-------------------------------------

With the band runs planned at 0.21 fF/um, ``ring_clk``'s farthest drops,
2,130 um west of its band buffer, needed a fifth express stage, and its
insertion at placement rose from release 1.2's 3.324 to 3.447 ns. At 0.205
fF/um four stages reach them (3.276 ns), and ``clk`` read 3.186 ns.

Run 50 stopped in the global-route stage's repair:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'read_data12518/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net12518

The global router had taken that ``dout1`` net round a crowded gcell at its
macro's edge, 0.06 pF on 13 um against the pin's 0.03 pF. Run 51 kept the
read data nets from repair from placement on, and the antenna round then
stopped on one of them (``[ERROR ODB-0373] Attempt to connect iterm to
dont_touch net net12518``). The nets are now kept only around repair at the
global-route and ECO stages and freed for the antenna rounds.

Route and the ECO (runs 52 and 53)
----------------------------------

Run 52 routed globally without overflow after the tree and repair (27.6% of
the resources, setup +0.01 ns and hold +0.01 ns on the global routes) and in
detail with no violation after eight iterations; the antenna round added
576 diodes on 85 nets and the router laid them without violation. The
extracted route stage met the clock-path limit with little room:

.. code-block:: text

   clock_slew: ss_100C_1v60 clk pins 7507, worst 0.220 ns at clock_trunk_repeater7/A, limit 0.225 ns, over 0
   FAIL ss_100C_1v60 ring_clk clock_delay13644/A slew 0.256 ns over 0.225 ns

The worst trunk nets were the feeds down and up the middle channel
(``clock_trunk_south_clk``, 0.128 pF over 575 um, 0.2205 ns) and the east
band run (0.127 pF over 434 um, 0.219 ns): 0.21 and 0.27 fF/um of wire
against 0.16 and 0.205 planned. The ECO then stopped in its fresh global
route, with 47 edges over in 13 gcells along the north row's top edge
(``[ERROR GRT-0116]``), and, with that route allowed to finish, in the
incremental route around repair (``[ERROR GRT-0232]``, run 53). Both global
routes of the ECO now pass such local overflow to the detailed router.

Second trunk plan (run 54)
--------------------------

Run 54 planned the feeds at 0.21 fF/um and the east band runs at 0.22 fF/um,
with the same insertion at placement. At the route stage its west band run,
planned as before, came out far worse:

.. code-block:: text

   top clk 0.2510 clock_trunk_branch0/A    net clock_trunk_west_clk
   top clk 0.2371 clock_trunk_branch4/A    net clock_trunk_east_clk

The global router had sent ``clock_trunk_west_clk`` down the middle channel
to the south row's edge, west along it and back up, about 300 um out of its
way, where run 52 had routed it across the band (0.148 pF against 0.107 pF).
The band runs' load thus follows the global router's detours round the busy
middle of the band more than the plan's figure, and run 54 was stopped
in its ECO. The route stage now gives the detailed router each trunk
net's guide as the box around its pin gcells on met3 and met4
(``compact/route.tcl``, ``compact/trunk_guides.py``).

Trunk guides and the ECO (runs 55 to 61)
----------------------------------------

With the trunk's guides held to the box around its pins, run 56 (run 54's
clock) routed clean, and every trunk net's slew at the route stage was
0.184 ns or less at ss (``clock_trunk_west_clk`` 0.103 pF, against 0.148 pF
in run 54). Run 55 did the same from run 52's clock. The ECO of both then
stopped again in its antenna round on the global routes (``[ERROR GRT-0232]
Routing congestion too high``). Its fresh global route leaves a few nets over
zero-capacity edges in the gcells along the north row's top edge:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:net14808
       comment: capacity:0 usage:1 overflow:1
       bbox = (1069.5000, 1179.9000) - (1076.4000, 1186.8000) on Layer -

``net14808`` runs from a repair buffer in the band (``wire14808`` at 790.2,
765.8 um) to the ``din0[4]`` pin on the top edge of the macro above it. A
region adjustment along the write-port edges changed nothing (run 56), and
taking every diode out before the ECO's route left 53 such edges (runs 57
and 58; in run 57 the removal also stopped on a diode of a kept read data
net, ODB-0372). The ECO now leaves out the antenna round on the global
routes, and its rounds on the detailed routes take the antennas. Run 59 then
routed clean in detail and stopped in the first such round, when the
detailed router refused the round's guides (``[ERROR DRT-0352] Input route
guides are congested``); the guides are now written and read again after
each round.

Run 61 is ``make compact`` of commit 9777feb into a scratch build folder,
moved to ``build/compact`` afterwards. Its ECO took out 15 balance buffers,
twinned two tree roots, resized 299 drivers and buffered 59 nets for slew,
routed without violation and ended its antenna rounds with no pin over the
rule after three rounds (611, 6 and 2 diodes). It is the best routed
database of release 3.0, and it is not signed off.

.. list-table:: Run 61, the project's checks and the flow's final reports
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - setup, func, ss / tt / ff (flow's report)
     - +0.441 / +3.981 / +4.520 ns, TNS 0
     - no negative slack
   * - hold, func, ss / tt / ff (flow's report)
     - +0.109 / -0.001 / -0.027 ns (two ``ring_clk`` shift-register paths
       at ff, TNS -0.047 ns)
     - no negative slack
   * - setup and hold, shift, ss / ff
     - +8.914 ns / -0.027 ns
     - no negative slack
   * - ``clk`` insertion and skew at ss with the derate
     - 3.382 ns (118 ps of margin), skew 0.417 ns
     - 3.5 ns with more than 74 ps of margin, 0.6 ns
   * - ``ring_clk`` insertion and skew at ss with the derate
     - 4.395 ns, skew 1.257 ns
     - 3.5 ns, 0.6 ns
   * - clock-path slew at ss, ``clk``
     - 0.216 ns worst, none over
     - 0.225 ns, with 10 ps to spare
   * - clock-path slew at ss, ``ring_clk``
     - 0.532 ns worst, 8 pins over in each mode
     - 0.225 ns

The pixel clock met its insertion target with more margin than release 1.2
(118 against 113 ps) and its clock-path slew limit at every pin, 1 ps short of
the 10 ps asked for. ``ring_clk`` failed. Its latest sinks hang on the
balance buffers that the clock stage put in front of the gates at the east
end of the band, where the ring's pin and root stand: clkbuf_2 cells in a
chain beside the output stage, the busiest part of the band, whose nets the
ECO's route took on met3 and met4 round the crowd, up to 0.412 and 0.531 ns
of slew at ss. Every such stage adds a few hundred ps, and the latest sink
came 0.84 ns after the ECO's own estimate of 3.558 ns. The guides held to
the box around their pins cover only the trunk's clkbuf_16 nets.

Sign-off of run 61
------------------

``signoff run signoff/sld_decoder_compact.toml -j 8`` (19 min, DRC 16 of
them) passed 28 checks, DRC, LVS, antennas, grid and IR drop (0.045%) among
them, and failed on hold and on one macro pin's slew:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 165 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst u_window.u_fixed_row.u_pair1_lane1.u_macro/din0[28] 0.7529 ns (at most 0.75)
   FAIL  slack        41 of 45 items passed, 166 s
           fail hold/func/ff_n40C_1v95: -0.027019 ns (at least 0), u_ring.shift_register[229]$_DFF_PN0_/Q to u_ring.shift_register[230]$_DFF_PN0_/D; 2 of 12216 endpoints miss, by 0.04704 ns in all
   SIGNOFF FAIL sld_decoder_compact (not signed off): 28 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, levels

The record check failed since ``runs/signoff.csv`` had no row for the
configuration yet. With the failed items in ``signoff/pending``, ``signoff run
signoff/sld_decoder_compact.toml -j 12 --record`` on the same build wrote the
18 figures into ``runs/signoff.csv`` and ended ``SIGNOFF OPEN
sld_decoder_compact (not signed off): 28 passed; open: slack, electrical``. ``make compact-checks`` passed the scan shift through the
eight chains, the reset state, the outline (60.13%) and the timing models
against flat timing (-0.006 ns at ss, +0.004 ns at ff), and failed the clock
insertion and the clock-path slew of ``ring_clk``. The failed items stand in
``signoff/pending`` with their figures.

What failed or went unchecked
-----------------------------

* ``ring_clk``'s insertion, skew and clock-path slew, and hold at tt and ff
  on two ring shift-register paths, on run 61. Three attempts went at the
  trunk's loads (runs 50, 54 and 56); none went at the balance chains that
  failed in run 61, and the ring's insertion on the ECO's own extraction
  (3.558 ns) was already over 3.5 ns.
* The ring's insertion at placement rose from 3.276 ns to about 3.56 ns on
  the routed layout in runs 55 to 61 (release 1.2: 3.324 and 3.528 ns).
* The clock-path slew of ``clk`` is within the limit, with 9 ps to spare at
  ss against the 10 ps asked for.

Runs 63 to 65, in ``runs/compact_clock_nets.rst``, hold the clock nets below
the trunk to the box around their pins as well: hold and the clock-path slew
of both trees are then met, and ``ring_clk``'s insertion and one macro pin's
slew stay open.
