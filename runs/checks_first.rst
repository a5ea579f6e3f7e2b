First runs of the design's own checks
=====================================

The sign-off command does not trace scan chains, simulate from an unknown
state, or measure the clock tree against the requirements' insertion and skew
targets, and it does not hold the floorplan to its outline. Five short checks
cover these. ``flow/checks.mk`` runs them (``make -f flow/checks.mk checks``,
or ``make checks`` where the root Makefile includes the fragment), each
reading the flow's outputs under ``build/sld_decoder`` and writing under
``build/checks``. Each one fails on a miss and on a file, report line or
tool that it cannot read.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Fails when
   * - ``scan-shift``
     - ``scripts/scan_shift.py``, ``scripts/scan_shift_tb.sv``
     - ``scan_chains.txt``, the final netlist or one written from the newest
       layout database
     - a chain does not bring its marker and pattern to ``scan_out`` after
       exactly its listed length, a listed flop is not a scan flop of the
       netlist, or a scan flop is in no chain
   * - ``reset-state``
     - ``scripts/reset_state_tb.sv``
     - the RTL and the kit's SRAM model
     - ``stk_ready``, ``dep_valid``, ``dep_sof``, ``dep_eol``, ``dep_eof`` or
       ``ring_so`` is unknown in any cycle after the release, or the frame
       gives other than 512 output beats with one of each marker
   * - ``clock-insertion``
     - ``scripts/clock_insertion.tcl``
     - the newest layout database, its SPEF for the corner
     - at ss_100C_1v60, the latest sink of ``clk`` or ``ring_clk`` is over
       3.5 ns or the spread of sink arrivals over 0.6 ns, read without the
       SDC's OCV derate (the derated arrival is printed beside it)
   * - ``clock-slew``
     - ``scripts/clock_slew.tcl``
     - the SDC of each mode, then the newest layout database
     - a pin of a clock tree is over a ``set_max_transition -clock_path``
       limit of that mode, at any corner
   * - ``floorplan-shape``
     - ``scripts/floorplan_shape.tcl``
     - ``floorplan.odb``
     - the die is not 2:1 within 0.5%, or the instance area over the core
       is not 45% within 0.5 point

Method
------

The scan check simulates the netlist in Icarus with the kit's cell models
(``FUNCTIONAL``, ``UNIT_DELAY=#1``) and a copy of the SRAM model without its
``$display`` lines, which Icarus cannot elaborate. Both shift clocks run at
50 ns with ``scan_mode`` and ``scan_en`` at 1 and both resets inactive. Each
chain gets zeros as long as the longest chain, a marker, the 24-bit pattern
0011 0101 1110 0010 0110 1000 and zeros again, and ``scan_out`` is compared
with the input delayed by the listed length in every cycle. The flops' unit
delay keeps a register behind a clock gate from taking a value launched at
the same edge. The netlist's ports, which the flow writes as escaped single
bits, are joined to vectors by a generated wrapper.

The reset bench lives in ``scripts/reset_state_tb.sv``. Every register
starts unknown, both resets are asserted 1 ns after time zero and each is
released 1 ns after the second rising edge of its own clock, the minimum
length that the specification gives in its section Resets. The clocks are
12.5 ns and 50 ns and never share an edge. Once ``stk_ready`` rises the bench
offers one frame of one row (512 beats, random stacks) and reads the status
once on the ring. The pixel outputs are sampled at every falling edge of
``clk`` and ``ring_so`` at every falling edge of ``ring_clk``. The check uses
a reduction XOR, because ``$isunknown`` of a concatenation returns 1 for
known zeros in this Icarus release.

Both clock scripts trace each clock from its port through buffers, inverters
and clock gates to the register and macro clock pins, and stop on any other
cell. The insertion script also requires the traced sinks to equal the
timer's register clock pins of that clock. Each corner is a separate
session with its own Liberty file (the macro has only its typical view). On
a routed database the flow's SPEF of the corner is read (``route_CORNER.spef``,
or the views' SPEF for ``final.odb``), and where there is none the session
extracts the corner itself with the kit's openrcx rules of the same RC. Before routing the parasitics are estimated
from placement with the flow's single layer RC set, and the output says so.
Insertion is the latest arrival at a sink with the SDC's late derate. Skew is
the latest minus the earliest of the same arrivals.

Results on the present databases
--------------------------------

The flow ended at placement. There is no chain list, no clock tree and no
routed database yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Measured
     - Verdict
   * - scan-shift
     - ``place.odb``
     - ``scan_chains.txt`` is missing
     - fail
   * - reset-state
     - RTL
     - 1,218 ``clk`` and 304 ``ring_clk`` cycles after the release with no
       unknown control output, 512 beats in and 512 out
     - pass
   * - clock-insertion, ss_100C_1v60
     - ``place.odb``, estimated parasitics
     - ``clk`` 5,908 sinks (16 macro pins), 24.59 ns, skew 18.46 ns;
       ``ring_clk`` 2,011 sinks, 16.72 ns, skew 15.61 ns
     - fail
   * - clock-insertion, tt_025C_1v80
     - same
     - ``clk`` 15.21 ns, skew 11.74 ns; ``ring_clk`` 10.94 ns, skew 10.23 ns
     - reported
   * - clock-insertion, ff_n40C_1v95
     - same
     - ``clk`` 11.02 ns, skew 8.66 ns; ``ring_clk`` 8.44 ns, skew 7.89 ns
     - reported
   * - clock-slew
     - both SDC files
     - no ``set_max_transition -clock_path`` in func or shift
     - pass, nothing measured
   * - floorplan-shape
     - ``floorplan.odb``
     - die 2,897.90 x 1,448.95 um (2.0000), 33,306 instances over a core of
       2,857.52 x 1,428.00 um, 45.04%
     - pass

At placement ``clk`` is one unbuffered net of 222 pins (54 clock gates,
152 registers and the 16 macro clock pins), and ``ring_clk`` one of 33 pins
(3 clock gates and 30 registers). The insertion figures therefore show only
that the check runs on the whole sink set. They are not a measure of the
planned tree.

.. code-block:: text

   clocks: place.odb, ss_100C_1v60, not routed, parasitics estimated from placement with the flow's nominal layer RC at every corner
   clocks: ss_100C_1v60 clk sinks 5908 (16 macro clock pins), tree pins 108, insertion 24.588 ns, earliest 6.127 ns, skew 18.460 ns
   FAIL ss_100C_1v60 clk insertion delay 24.588 ns over the requirements' 3.5 ns
   FAIL ss_100C_1v60 clk skew 18.460 ns over the requirements' 0.6 ns

Each check on a bad input
-------------------------

Every check was run once on an input made to fail. The scan check was also
run on a good input. For that, chains were stitched into a scratch copy of
the globally placed database by a short odb script under ``build/checks``:
the flops of each clock, traced as above, sorted by name, the ``clk`` flops
cut into seven chains and the ``ring_clk`` flops into chain 7, with the chain
list written in the flow's format and the netlist written by
``write_verilog``. The broken copy connects the SCD pin of the 101st flop of
chain 3 to the net of the 100th flop's SCD, which leaves one flop out of the
shift path.

.. list-table::
   :header-rows: 1

   * - Check
     - Good input
     - Bad input
     - Result on the bad input
   * - scan-shift
     - scratch chains of 842 (six), 840 and 2,011 flops, 7,903 in all: every
       marker after exactly its length, 20 s
     - chain 3 with one flop bypassed
     - ``chain 3 ... length 842 in the list, marker at scan_out after 841
       edges, 14 mismatches, FAIL``
   * - reset-state
     - the RTL
     - a copy of ``sld_output.sv`` whose reset leaves ``dep_eol`` alone
     - ``FAIL at 25.00 ns: ... dep_eol x``, three cycles, then
       ``RESET STATE FAIL``
   * - clock-insertion
     - none yet
     - ``place.odb``, no clock tree
     - the four ``FAIL`` lines above
   * - clock-slew
     - the func and shift SDC files (no limit)
     - the func SDC with ``set_max_transition 0.5 -clock_path`` on both
       clocks, on ``place.odb``
     - ``clk pins 6016, worst 19.452 ns ..., limit 0.500 ns, over 5850`` and
       ``ring_clk pins 2017, ..., over 2002``
   * - floorplan-shape
     - ``floorplan.odb``
     - a copy with the die 20% taller
     - ``FAIL die aspect 1.6667, not 2:1 within 0.5%``

Run on ``place.odb`` instead, the floorplan check also fails (47.72%),
because repair buffers count there. Taps are left out of the area.

Not yet checked
---------------

* The scan check has not run on chains stitched by the flow, because the flow
  has no chain list yet.
* The clock checks have not seen a clock tree or a routed database, so the
  insertion check has not passed on any input, the slew measurement has run
  only on the bad SDC, and neither the SPEF reading nor the extraction in the
  session has run.
* The four-state simulation has run on the RTL only, not on a netlist.
* The scratch chains do not follow the flow's rule that no chain ends on a
  synchronizer's first stage, which the scan check does not judge.
