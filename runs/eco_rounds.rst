ECO rounds on the routed database
=================================

Runs 17 to 20 changed only ``flow/eco.tcl`` (and run 17 ``flow/final.tcl``),
so each restarted from the routed database of run 16 (``route.odb``), with
the extraction of that database, on 8 threads. Figures at ss_100C_1v60 are
from ``flow/final_report.tcl`` on the final database and from ``signoff``
where a sign-off run is named.

Run 17: clock twins, repair on wire-load models
-----------------------------------------------

The ECO gave five clock leaves a twin beside the farther half of their sinks
and ran ``repair_design -slew_margin 20``. On a routed database that has no
parasitic estimate, so it fell back on wire-load models (EST-0027), found 474
slew violations and put clkbuf_1 cells on long wires: ``wire15004`` drove
740 um to the ``ring_so`` output buffer at 1.745 ns of slew. The whole
detailed route that follows the repair then left 24 pins over the 0.75 ns
limit at ss. Clock-pin slew at tt fell from 24 to 10 pins over 150 ps (worst
159 ps), all under one leaf that the twin rule had passed over because it
also drives one of the tree builder's dummy loads. Antennas passed. The
sign-off run was stopped in DRC and gave no verdict.

Run 18: slew mended from the extracted wires
--------------------------------------------

The nets whose pins pass 0.62 ns at ss in the extracted parasitics are mended
by the script: 201 drivers took a larger size of their family and 16 nets of
more than 400 um got a buf_4 half way. Every signal wire was then removed,
the design routed globally afresh, and slew repaired on those routes with a
30% margin (3,359 nets, 3,185 resized cells, 178 buffers). Extracted at ss by
hand afterwards: no slew or capacitance violation, setup +0.65 ns. Detailed
routing left 424 nets over the antenna ratio, and three rounds of diodes on
the routed wires (424, 11 and 2 diodes) left one. Not signed off.

Run 19: clock balance, antennas on the new global routes
--------------------------------------------------------

Before the sizing, the ECO took out the balance buffers above the latest
sinks while they stood over 3.40 ns and the spread stayed within 0.50 ns:
six in ``clk`` (0.30 to 0.35 ns each, 34 to 88 sinks each) and two delay
buffers of the tree builder in ``ring_clk``. An antenna round on the new
global routes (five iterations, 30% margin, 491 diodes) came before detailed
routing, and two rounds after it (92 and 4 diodes) left none.

.. code-block:: text

   func ss_100C_1v60: setup_wns_ns 0.645 setup_tns_ns 0.000 hold_wns_ns 0.267
   func tt_025C_1v80: setup_wns_ns 4.055 setup_tns_ns 0.000 hold_wns_ns 0.150
   func ff_n40C_1v95: setup_wns_ns 4.560 setup_tns_ns 0.000 hold_wns_ns 0.063
   shift ss_100C_1v60: setup_wns_ns 7.298 setup_tns_ns 0.000 hold_wns_ns 0.371
   shift ff_n40C_1v95: setup_wns_ns 10.637 setup_tns_ns 0.000 hold_wns_ns 0.063
   slew, capacitance and fanout violations: 0 in every mode and corner

The project's clock check (``make checks``) read, at ss without the OCV
derate, ``clk`` 3.468 ns of insertion with 0.367 ns of skew and ``ring_clk``
3.496 ns with 0.310 ns, within the requirements' 3.5 and 0.6 ns.

The sign-off run on this database (``signoff run -j 7``, 19.4 min) passed
every check but two kinds of item. Antennas and electrical failed only
because their pending rows had nothing left under them. Clock-pin slew at tt
had one pin over: ``u_ring.shadow[112]`` at 159.8 ps, the only register of
one copy of a ``ring_clk`` gate, 0.24 ns away at ss. Sign-off counts the
6,205 register clock pins, not the macros' pins, whose channel taps had come
out at up to 0.24 ns at tt after the fresh route.

.. code-block:: text

   SIGNOFF FAIL sld_decoder (not signed off): 26 passed; failed: antenna, electrical; open: clocks, record;
   not applicable: frozen, rebuilt, levels, faults

Sign-off figures of run 19: power 117.2 mW (clock 13.3 mW), static IR drop
0.045% (0.81 mV), mean clock arrival at the port registers 3.288 ns for
``clk`` and 3.383 ns for ``ring_clk`` at ss, clock skew 0.346 ns, port skew
0.165 ns, DRC, LVS and router clean. The power figures rest on the macros'
typical-only view and are estimates.

Run 20: channel taps and lone gates
-----------------------------------

The twin rule took the channel taps too, a twin driving the farther of the
two macro pins, and a clock gate whose one or two loads see more than 0.20 ns
at ss moved half way towards them (the ``ring_clk`` gate copy of run 19).
No clock pin, macro pins included, saw more than 140 ps at tt, and the
sign-off run (``-j 11``, beside the ECO of run 21, 28 min) ended
``SIGNOFF PASS`` with every check passed. The project's clock check failed
on it: the twin beside the farther macro of a south channel tap hangs on the
last balance buffer, a clkbuf_2, over about 270 um of channel, and that
macro's ``clk0`` came to 3.524 ns at ss, 24 ps past 3.5 ns. ``ring_clk``
read 3.500 ns. The clock check's make rule also turned out to reject its own
passing line at ss (a pattern that wanted two spaces); the rule is mended.

.. code-block:: text

   SIGNOFF PASS sld_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Run 21: channel taps left as balanced
-------------------------------------

The twin rule leaves the channel taps alone again, and the gate move stays.
Sign-off counts the register clock pins for its 150 ps limit, so the macro
pins of the north channel taps, at about 0.24 ns at tt as in run 19, are held
only to the 0.75 ns limit of the SDC; that is listed in the README.

.. code-block:: text

   func ss_100C_1v60: setup_wns_ns 0.617 setup_tns_ns 0.000 hold_wns_ns 0.269
   func tt_025C_1v80: setup_wns_ns 4.048 setup_tns_ns 0.000 hold_wns_ns 0.151
   func ff_n40C_1v95: setup_wns_ns 4.557 setup_tns_ns 0.000 hold_wns_ns 0.065
   shift ss_100C_1v60: setup_wns_ns 7.307 setup_tns_ns 0.000 hold_wns_ns 0.377
   shift tt_025C_1v80: setup_wns_ns 9.617 setup_tns_ns 0.000 hold_wns_ns 0.153
   shift ff_n40C_1v95: setup_wns_ns 10.640 setup_tns_ns 0.000 hold_wns_ns 0.065
   slew, capacitance and fanout violations: 0 in every mode and corner

   clocks: ss_100C_1v60 clk sinks 4690 (16 macro clock pins), tree pins 2400, insertion 3.468 ns, earliest 3.103 ns, skew 0.365 ns
   clocks: ss_100C_1v60 clk latest arrival with the 5% derate 3.642 ns
   clocks: ss_100C_1v60 ring_clk sinks 1531 (0 macro clock pins), tree pins 585, insertion 3.486 ns, earliest 3.185 ns, skew 0.301 ns
   clocks: ss_100C_1v60 ring_clk latest arrival with the 5% derate 3.660 ns
   clocks: ss_100C_1v60 within 3.5 ns of insertion and 0.6 ns of skew

The clock check on a routed tree
-------------------------------

``scripts/clock_insertion.tcl`` first ran on a routed tree with run 17. It
stopped on an antenna diode on a clock net, then on the tree builder's dummy
loads (clkinvlp and bufinv cells), which it now takes as a load without a
timing arc and as inverters. It then crashed the timer by reading an arrival
before the timing graph was built, and now reports the worst slack first.
Its make rule rejected its own passing line at ss, which had never been
reached before (run 20), and is mended. The check judges the insertion
without the SDC's 5% OCV derate, a margin of the timing checks and not a
delay of the tree, and prints the derated arrival beside it. It failed on run
20 (``clk`` 3.524 ns) and passed on run 21 (3.468 and 3.486 ns).
