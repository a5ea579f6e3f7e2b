Runs 63 to 67: release 3.0's clock nets and the slew stage
==========================================================

Run 61 left ``ring_clk`` at 4.395 ns of insertion and 1.257 ns of skew at ss
with the derate, and up to 0.532 ns of clock-path slew, behind the clkbuf_2
balance chains in front of the ring's gates at the east end of the band. Its
route stage had read 3.708 ns and 0.543 ns: the rise came in the ECO, whose
fresh global route took the chains' nets round the busy gcells there. One
chain net of 20 um, ``clock_delay_net13693``, ran to the core's east edge and
back (59 fF, 0.53 ns of slew at ss). Run 61's ECO guides held 183 of the
1,589 clock nets below the trunk out of the box around their pins, and its
global-route stage 50.

The route stage and the ECO now hold such nets as they hold the trunk (commit
7f702c8). ``compact/clock_nets.tcl`` lists the nets from both clock ports
through buffers, inverters and clock gates down to the registers, leaving
out the port nets and the nets that reach a macro's clock pin, each with the
global-routing gcell of every pin (the router's guides mark a pin's gcell on
li1 at only some pins). ``compact/trunk_guides.py`` gives each listed net
that the router took out of that box its pin gcells on li1, met1 and met2
and the box on met3 and met4. The script stops on an unparsed line, an empty
list or a list of which no net is in the guides; all three were tried.

Run 63: ``make -j2 signoff`` of 7f702c8 in a fresh clone
--------------------------------------------------------

Run 63 is ``make -j2 signoff`` of commit 7f702c8 in a fresh clone with an
empty build folder and an empty HOME. It built the three releases (release
1.2's flow and release 3.0's ran side by side, at 8 threads each), ran the
project's checks on each and the three sign-off runs, in 7,310 s (2 h 02 min):

.. list-table::
   :header-rows: 1

   * - Step
     - Ended after
   * - releases 1.2 and 2.0 built, views and spare lists written
     - 1 h 05 min
   * - release 3.0 built, views and spare list written
     - 1 h 04 min
   * - the project's checks of the three releases
     - 1 h 12 min
   * - ``signoff run signoff/sld_decoder.toml``: ``SIGNOFF PASS``, 29 checks
     - 1 h 29 min
   * - ``signoff run signoff/sld_decoder_eco.toml``: ``SIGNOFF PASS``, 31 checks
     - 1 h 48 min
   * - ``signoff run signoff/sld_decoder_compact.toml``: ``SIGNOFF FAIL``
     - 2 h 02 min

The lock check was not applicable in the clone (no lock beside it), so the
sign-offs counted one check fewer than in run 47. Every database, DEF,
netlist, GDS and SPEF of releases 1.2 and 2.0, and their views, equal run
46's, release 2.0's views and marked copy run 60's (GDS and SPEF once their
dates are masked). Release 3.0's stages up to global route equal run 61's
byte for byte.

The route stage listed 1,589 clock nets and held 50 of them; the ECO listed
1,577 and held 166 before its detailed route, and none in its antenna rounds.
Its fresh global route used 28.13% of the resources with 44 overflowed edges,
which the detailed route cleared. The ECO took out 13 balance buffers of the
pixel clock and none of the ring's, twinned one tree root, resized 304
drivers, buffered 62 nets for slew and added 127 hold buffers; it routed
without violation and ended with no antenna violation.

.. list-table:: Run 63 against run 61, the flow's final reports and ``make compact-checks``
   :header-rows: 1

   * - Figure
     - Run 61
     - Run 63
     - Target
   * - setup, func, ss / tt / ff (ns)
     - +0.441 / +3.981 / +4.520
     - +0.507 / +3.966 / +4.510
     - no negative slack
   * - hold, func, ss / tt / ff (ns)
     - +0.109 / -0.001 / -0.027
     - +0.354 / +0.161 / +0.047
     - no negative slack
   * - shift, setup at ss / hold at ff (ns)
     - +8.914 / -0.027
     - +8.888 / +0.047
     - no negative slack
   * - ``clk`` insertion, skew at ss with the derate (ns)
     - 3.382, 0.417
     - 3.340, 0.375
     - 3.5 with more than 74 ps to spare, 0.6
   * - ``ring_clk`` insertion, skew at ss with the derate (ns)
     - 4.395, 1.257
     - 3.528, 0.394
     - 3.5 with more than 74 ps to spare, 0.6
   * - clock-path slew at ss, worst pin (ns)
     - ``clk`` 0.216, ``ring_clk`` 0.532
     - ``clk`` 0.200, ``ring_clk`` 0.200
     - 0.225, with 10 ps to spare
   * - clock-path slew at tt and ff, worst pin (ns)
     - ``ring_clk`` over at 6 pins at tt
     - 0.126 at tt, 0.092 at ff
     - 0.225
   * - signal slew at the macros' pins at ss (sign-off)
     - 0.7529 at one ``din0`` pin
     - 0.82 at ``din0[14]`` of ``u_window.u_stack_row.u_pair0_lane1``
     - 0.75
   * - timing model against flat timing, ss / ff (ns)
     - -0.006 / +0.004
     - -0.007 / +0.004
     - within 0.020

Every clock-path pin of both trees now has at least 25 ps to spare at ss, in
both modes and at the three corners, and hold is met at every corner, the
two ring shift-register pairs of run 61 included (+0.101 ns at ff from
``[229]`` to ``[230]``). ``ring_clk``'s insertion fell by 0.867 ns to 3.528 ns,
28 ps over 3.5 ns and 102 ps over the 3.426 ns that the margin asks for. Its
latest sink is now a natural branch, with no balance buffer above it: the
west taps' gates (taps 0 to 2, 2,130 um of band from the ring's root) read
3.10 to 3.19 ns at placement and about 3.42 to 3.57 ns on the routed layout,
at the end of four clkbuf_16 express and local stages along the band, a gate
and the tree builder's two levels below it. The ECO found no balance buffer
above it to take out. Every ring branch came out 0.3 to 0.35 ns later
routed than at placement, and the balancing set at placement brings every
branch to the latest.

The sign-off failed on its pending list only: ``slack`` failed because
nothing failed under the row that held run 61's hold misses, which the check
asks to remove. The macro pin's slew stayed open, on another pin and higher:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 86 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst u_window.u_stack_row.u_pair0_lane1.u_macro/din0[14] 0.82 ns (at most 0.75)
   FAIL  slack        45 of 46 items passed, 90 s
           fail pending/hold/*: nothing fails under the pending row sld_decoder_compact:slack:hold/*: remove the row
   SIGNOFF FAIL sld_decoder_compact (not signed off): 28 passed; failed: slack; open: electrical; not applicable: lock, frozen, rebuilt, levels

``make compact-checks`` passed the scan shift through the eight chains, the
reset state, the outline (60.13%), the clock-path slew and the timing models,
and failed ``ring_clk``'s insertion.

The macro pin's net, ``net14789``, runs from a buf_16 repair buffer in the
band at (836, 766) um to the ``din0[14]`` pin on the north row's top edge at
(936, 1180) um. The ECO's fresh global route took it 400 um east on met1, up
the channel between two macros east of it on met2 (400 um) and 300 um back
west along the macro's top edge on met1, rather than through the nearer
channel west of it, and the detailed route followed those guides: 0.224 pF
in all. The slew is the wire's resistance on met1 and met2, since its
driver's own edge is 0.32 ns. Three other ``din0`` pins of the same two
macros read 0.64 to 0.71 ns. None of the four nets is among the 44 edges that
the ECO's global route left overflowed.

Run 64: the slowest nets routed again on the routed database (stopped)
---------------------------------------------------------------------

A stage after the ECO was tried on run 63's ECO database in a scratch build
folder at 4 threads: the database extracted in a session of its own, every
signal pin over 0.62 ns at a macro (0.70 ns at a cell) at ss found (the four
``din0`` pins above, 0.644 to 0.820 ns), their nets' wires removed and
routed again with the clock nets' layers, met3 and met4. It did not get
through:

* with the extraction in the routing session, the detailed router stopped on
  the extracted wires (``[ERROR DRT-1010] Unsupported non-orthogonal wire``);
* with the extraction in its own session, it started from 667 violations,
  reached 567 and stopped on a pin of an untouched net without an access
  point (``[ERROR DRT-1231] Pin u_ring.shift_register\[458\]$_DFF_PN0_/RESET_B
  does not have access point``), with the fill and decap in place and again
  with them taken out;
* with that pin's net routed again as well, the next pass rose to 5,800
  violations, and the run was stopped.

No change of it was kept. Routing the few nets in a session in which every
other net is held as fixed metal, as release 2.0's change does
(``eco/held_route.tcl``), was not tried.

Run 65: a second repair pass on the ECO's global routes (not kept)
------------------------------------------------------------------

The ECO repairs slew on the global routes once, before its last incremental
global route, and ``net14789``'s driver is a buffer of that repair, so its
long route came after it. Run 65 ran the ECO of run 63's route stage again in
a scratch build folder at 8 threads with a second ``repair_design
-slew_margin 30 -cap_margin 20`` on the new global routes, legalized and
routed incrementally before the detailed route. That pass found 110 slew
violations on the estimates, resized 90 cells and put 5 buffers on 20 nets.
The ECO routed clean and ended with no antenna violation, but on the
extracted final layout ``din0[14]`` still read 0.816 ns at ss and
``din0[19]`` rose from 0.664 to 0.723 ns, and a net of 20 diodes and loads,
``net13715``, reached 0.84 ns at its diodes. The change was not kept.

Run 66: the slew stage, in release 2.0's held route
---------------------------------------------------

Run 66 took run 63's ECO database in a scratch build folder and routed the
slowest signal nets again with every other net held as fixed metal, as
release 2.0's change routes its nets (``eco/held_route.tcl``). The database
was extracted in a session of its own; the four ``din0`` nets over 0.62 ns
at ss (0.644 to 0.820 ns) lost their wires, the layout went out as DEF, the
held route routed them, ``eco/splice.py`` copied their wiring back and the
spliced DEF was read into a database with its 994 dont_touch marks put back.

With every layer open alike, the router ran each net's channel stretch on
met4, and the antenna check failed at all four macro pins (met4 side-area
ratio 11,318 against 4,025.6 at ``din0[14]``); the held route's fallback, a
free spare diode on a tie net that it routes anyway, had none to give. The
nets are not clock nets to the held session's router (``Found 0 clock
nets``), so a clock layer range does not apply there. With met1 and met4 held
to 5% of their tracks, the nets took met2 up the channel and met3 across:

.. code-block:: text

   held_route: 43544 nets held with 702484 shapes, 4 nets to route
   splice: net14622: 2 pins, 721.1 um (met1 66.7, met2 419.1, met3 232.7, met4 2.6), 16 vias
   splice: net14789: 2 pins, 717.1 um (met1 96.6, met2 418.7, met3 197.6, met4 4.2), 6 vias
   splice: net14815: 2 pins, 619.0 um (met1 36.1, met2 419.4, met3 156.8, met4 6.6), 10 vias
   splice: net14822: 2 pins, 733.9 um (met2 414.0, met3 317.3, met4 2.7), 6 vias
   slew_db: 4 nets routed again, 994 dont_touch marks put back

The held route left no violation and no antenna, and took under two minutes
with the extraction (``make compact-slew``). On the extracted result every
macro pin read 0.618 ns or less at ss (``din0[7]`` of a stack-row macro), the
four pins among the lower ones, and the flow's final reports gave the setup
and hold slacks of run 63 to the ps, with no slew violation. The stage is
``make compact-slew`` from commit dfec3b4 on.

Run 67: release 3.0 from a fresh clone of be03f4f
--------------------------------------------------

Run 67 is ``make -j2 final views spares eco-synth eco-layout eco-views
compact-signoff`` of commit be03f4f (the slew stage, and the open-items list
without the pin slew) in a fresh clone with an empty build folder and an empty
HOME, 5,776 s (1 h 36 min), beside a CI run for part of it. Every database,
DEF, netlist, GDS and SPEF of releases 1.2 and 2.0 equals run 46's, release
2.0's views and marked copy run 60's (dates masked), and release 3.0's
databases up to the ECO equal run 63's and its slew and final databases run
66's, byte for byte. The slew stage routed the same four nets again.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 89 s
   PASS  slack        45 of 45 items passed, 91 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sld_decoder_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels

The record check compared the run with run 63's figures in
``runs/signoff.csv`` (wire length 2,122,098 against 2,123,863 um, power
119.696 against 119.708 mW). ``make compact-checks`` passed the scan shift,
the reset state, the clock-path slew (0.200 ns at worst at ss), the outline
and the timing models (-0.007 and +0.004 ns), and failed ``ring_clk``'s
insertion, 3.528 ns, as in run 63; make therefore ended with an error. Sign-off's
slacks were those of run 63 to the ps: setup +0.507 / +3.966 / +4.510 ns and
hold +0.321 / +0.139 / +0.053 ns at ss, tt and ff.

What is open
------------

* ``ring_clk``'s insertion delay, 3.528 ns at ss with the derate (run 63),
  over 3.5 ns and short of the margin. Four attempts went at it: the trunk's
  loads (runs 50, 54 and 56) and the clock nets' routes (run 63). What limits
  it is the reach from the ring's root at the east end of the north edge,
  which the plan keeps there (DR-28), to the west taps; a shorter path there
  needs a trunk plan with fewer stages to those taps or a lower balance
  target, neither tried.
* The macros' pin slew, open after run 63 (0.82 ns), is met from run 66 on
  by the slew stage, the third attempt after runs 64 and 65.
* ``signoff run --release`` was not run on release 3.0, and
  ``runs/signoff.csv`` holds run 63's figures, not run 67's.
