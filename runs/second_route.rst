Second route and sign-off
=========================

Run 14 rebuilt the design from synthesis with every fix that the first
sign-off run called for (run record *First sign-off run*):

* synthesis keeps the ports as buses;
* the stack bus pins stand level with the centre band;
* each ``dout1`` pin that is read drives a buf_2 just outside the macro's
  halo, kept from repair;
* each macro's ``clk1`` pin has a clock buffer of its own, fed from the
  nearest tap and balanced with the branches;
* the ring's clock gates are cloned for each tap as the pixel clock's are,
  and a group of more than 120 registers under one tap is cut between copies;
* the route stage runs one antenna round on the routed wires and routes the
  changed nets again;
* the legalizations of the global route stage pad and2_0 and conb_1.

Global routing had no overflow (``runs/congestion.png``). Detailed routing
ended with no violation, and the antenna round on the routed wires found 70
nets, added 260 diodes and left 6. The ECO stage again stopped in routing on
this database (``DRT-1231``, 15,414 violations), so sign-off was run on the
routed database, streamed as in run 12:

.. code-block:: text

   SIGNOFF FAIL sld_decoder (not signed off): 23 passed; failed: rtl, grid, ir, clocks; open: antenna,
   electrical, record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 14
     - Limit
   * - worst setup, ss in func (ns)
     - +0.421
     - +0.349
     - 0
   * - worst hold, ff in func (ns)
     - +0.041
     - +0.068
     - 0
   * - ``clk`` insertion at ss (ns)
     - 3.55
     - 3.32
     - 3.5
   * - ``ring_clk`` insertion at ss (ns)
     - 4.12
     - 3.93
     -
   * - clock skew (ns)
     - 0.73
     - 0.49
     - 0.6
   * - clock-pin slew at tt (ps), pins over 150 ps
     - 352, 583
     - 172, 25
     - 150
   * - DRC markers
     - 6
     - 0
     - 0
   * - antenna nets
     - 65
     - 6
     - 0
   * - slew, capacitance and fanout violations
     - 60
     - 142
     - 0
   * - power (mW)
     - not run
     - 115.8
     -

Gate simulation, equivalence, the RTL comparison, power, LVS, DRC and routing
passed. The RTL comparison failed only on its pending row, which the RTL's
change of default degree to 2 had made obsolete.

What failed
-----------

* The read data buffers had no supply: ``global_connect`` passes over cells
  marked dont_touch, and the placement stage marked them before it
  connected them (``928 supply pins are on no net``), so the grid check failed
  and static IR drop could not count their current. The placement stage now
  connects them first, and the final stage drops the mark and connects every
  cell again.
* 91 of the 142 slew violations were at antenna diodes, at the far ends of
  long nets, and 9 at the read data buffers, whose buf_2 drives the wire to
  the window register. The ECO repairs the first, and the read data buffers
  are now buf_4.
* The port wire of ``ring_clk`` ran to the tree builder's root in the middle
  of the band at 1.14 ns of slew (``clkbuf_0_ring_clk/A``). A clkbuf_16 under
  the pin now drives it.
* 25 clock pins of ``clk`` saw 150 to 172 ps of slew at the typical corner,
  under leaves of up to 30 sinks. Leaves are now held to 24 sinks within
  80 um.

The ECO with a full route (run 15)
----------------------------------

Run 15 repeated the ECO on run 14's routed database with every signal wire
laid again after the repair. The extracted database had +0.349 ns of setup,
+0.068 ns of hold and 142 electrical violations. Repair resized 60 cells and
added 20 buffers, the detailed route ended with no violation after eight
iterations, and its antenna round left 2 nets. The ECO took 31 minutes on
4 threads. The final steps were run by hand on its database, since the
upstream scripts had changed by then, and sign-off gave:

.. code-block:: text

   SIGNOFF FAIL sld_decoder (not signed off): 25 passed; failed: rtl, clocks; open: antenna, electrical,
   record; not applicable: frozen, rebuilt, levels, faults

The RTL comparison failed only on its obsolete pending row. Setup was
+0.597 ns and hold +0.072 ns, DRC, LVS, routing, the grid and IR drop passed
(0.045%, 0.8 mV, fed at the block's met5 pins on the die edge), and power was
115.8 mW. Three items stayed open:

* clock-pin slew at tt, 172 ps on 25 pins, as in run 14;
* 13 pins over the slew limit: the ``ring_clk`` port wire (1.12 ns) and the
  ``clk0`` pins of the north macro row (0.87 to 0.90 ns), which one channel tap
  drove over 1,600 um, and four data pins up to 0.83 ns;
* 2 antenna nets, the worst on a macro address pin (ratio 11,530 against
  3,669).

The clock stage now puts a clkbuf_16 under the ``ring_clk`` pin, uses two
channel taps per row fed through a buffer of their own, so that they do not
load the root, and keeps leaves within 80 um. At placement that gives 3.03 to
3.31 ns of insertion delay and 0.28 ns of skew, and no clock pin over 150 ps
at tt (estimated).

The project's checks ran on this database: the scan shift simulation brought
the marker through all eight chains in exactly their lengths, the four-state
reset simulation and the floorplan shape passed, and the clock insertion
script stopped on an antenna diode on a clock net, which it does not take as
a sink.
