Release 2.0: the saturated depth made not usable in metal
=========================================================

Release 2.0 changes the output stage's not-usable rule (specification,
section *Revision 2.0*) on release 1.2's final layout by ``make eco-source
eco-synth eco-layout`` (``doc/implementation.rst``, section *Metal-only
change*). It was run on run 45's layout and on run 46's, the release,
with the same result; the figures here are run 46's. The layout step runs at
4 threads and took about 5 minutes with its timing reports.

Function
--------

``make eco-source`` applies the three patches to a copy and generates the
bench cases with the patched model. In the workload case 929 pixels of lane
0 and 930 of lane 1 change (flag bit 0 set and confidence 0), of 24,576 per
lane:

.. list-table:: Saturated pixels of the workload case
   :header-rows: 1

   * - Lane
     - At 0
     - At 65,535
   * - 0
     - 464
     - 490
   * - 1
     - 446
     - 523

The patched bench compares every output word with the patched model and
fails if a lane has no matched saturated pixel at either end; that count was
seen to fail on a case generated without saturation at 65,535. The fault
``saturated_usable`` (the new term dropped from the copy) fails the workload
run ("expected ... conf 0 flags 0x9 got ... conf 156 flags 0x8"). Hand-made
variants that drop the term in one lane, turn the OR into an AND or hold it
at 1 failed all eight case runs. Coverage (100% of lines, 99.66% of
branches) and mutants (30 of 30, 20 of 20) are the same as release 1.2's on
the same day. Synthesis of the patched RTL gave 33,304 cells against
release 1.2's 33,298 (sign-off's count), with every register name kept.

Netlist edit
------------

.. code-block:: text

   metal: lane 0 spare spare_out_and2_0 (sky130_fd_sc_hd__and2_2) at (2786.22, 758.88), 60.3 um from its loads: A net10803, B _22144_, X eco_usable_lane0 to 9 loads
   metal: lane 1 spare spare_out_and2_1 (sky130_fd_sc_hd__and2_2) at (2789.90, 758.88), 58.0 um from its loads: A net10806, B _22119_, X eco_usable_lane1 to 9 loads
   held_route: 42926 nets held with 648729 shapes, 7 nets to route
   held_route: net10803 over the antenna rule at spare_out_and2_0/A, spare diode spare_out_diode_2 at 4.7 um
   held_route: net10806 over the antenna rule at spare_out_and2_1/A, spare diode spare_out_diode_4 at 4.7 um

``net10803`` and ``net10806`` are the lanes' usable nets, and ``_22144_``
and ``_22119_`` the nor3 outputs that carry "not saturated". Each spare's
long input net broke the antenna rule at the spare's pin (met3 side area
5,142 against 2,956 in a trial on run 43's layout), and each took the spare diode
4.7 um away. After the second route the checker found no violation.

.. list-table:: Changed nets, routed on met1 to met3 with every other net held
   :header-rows: 1

   * - Net
     - Pins
     - Length (um)
   * - ``net10803`` (usable, lane 0)
     - 3
     - 420.8 (met3 270.2)
   * - ``net10806`` (usable, lane 1)
     - 3
     - 455.9 (met3 343.6)
   * - ``_22144_``, ``_22119_`` (not saturated)
     - 3 each
     - 100.8, 120.2
   * - ``eco_usable_lane0``, ``eco_usable_lane1``
     - 10 each
     - 122.6, 199.8
   * - ``spare_out_tie_lo``
     - 69
     - 129.0

The tie net of the output stage's cluster is routed again as a whole (its
four used pins leave it), rather than trimmed. The spare list of release 2.0,
written by the base's ``flow/spares.tcl`` on the change's database
(``OUT=build/eco/layout``), reads four spares used and 756 free:

.. code-block:: text

   spares: a21oi_2 42 a22oi_2 42 and2_2 42 buf_4 84 conb_1 41 diode_2 88 free 756 inv_2 84 mux2_2 42 nand2_2 84 nor2_2 84 o21ai_2 42 or2_2 42 tie 41 used 4 xnor2_2 42 xor2_2 42
   decap: 156726 cells, 6.5 nF between VPWR and VGND (estimate)

The decap count is release 1.2's, since no cell moved. The database of
release 2.0 is read back from its DEF, which carries no dont_touch mark, so
its spares are no longer marked; a change that starts from it should mark
them again.

Masks
-----

.. code-block:: text

   masks: 259567 cells in the base, 259567 in the change, 0 removed or moved, 0 added or moved
   li1 67/20         152194    152196      82      2.370 changed
   mcon 67/44        152194    152196      82      2.370 changed
   met1 68/20        539299    539333     104     60.118 changed
   via 68/44         324638    324653      63      1.417 changed
   met2 69/20        385252    385280      36     60.150 changed
   via2 69/44        141347    141347      16      0.640 changed
   met3 70/20        124415    124411       8    164.168 changed
   masks: only the routing layers from li1 to met3 changed, and every cell stands where it stood

The columns are the shape counts of each release, the shapes of the XOR and
its area in um2. The li1 and mcon changes are the router's pin vias onto the
spares' li1 pins (each mcon comes with its li1 pad). Diffusion, poly, wells,
implants, licon, via3, met4, via4 and met5 are unchanged, so seven masks are
made again: li1, mcon, met1, via, met2, via2 and met3.

Timing of the changed paths
---------------------------

From ``eco/timing.tcl`` on the extracted change (two corners in one session,
used for these paths alone):

.. code-block:: text

   output registers (60 D pins): setup at ss 5.775, hold at ff 0.193
   spare_out_and2_0/B: setup at ss 6.019, hold at ff 0.556
   spare_out_and2_1/B: setup at ss 5.897, hold at ff 0.542
   spare_out_and2_1/X: slew at ss 0.414 ns

The saturation term arrives from the triangulation's ``horner_q`` registers
through the rounding, about 4.5 ns after the clock at ss, and leaves each new
gate more than 5.8 ns of setup slack (the path through lane 0's gate is in
``runs/worst_paths_eco.txt``).
Design-wide WNS, TNS and hold are release 1.2's in every mode and corner,
since the change lies far from the worst paths.
