Clock distribution at ss with OCV
=================================

Run 23: run 21 judged again
---------------------------

The requirements' insertion target holds at ss_100C_1v60 with OCV, so
``scripts/clock_insertion.tcl`` now judges the latest arrival over every
sink, the 16 macro clock pins included, with the SDC's 5% late derate, and
reports the arrivals without it beside them. Both SDCs gained
``set_max_transition -clock_path 0.225 [all_clocks]``, derived in
doc/implementation.rst, and ``scripts/clock_slew.tcl`` reads the slew at
every pin of both trees, in each mode and corner, against it. On the layout
of run 21 (``make -f flow/checks.mk clock-insertion clock-slew`` with
``LAYOUT_DB`` on its final database) both checks fail:

.. code-block:: text

   FAIL ss_100C_1v60 clk insertion delay 3.642 ns with the 5% derate, over the requirements' 3.5 ns
   FAIL ss_100C_1v60 ring_clk insertion delay 3.660 ns with the 5% derate, over the requirements' 3.5 ns
   clock_slew: ss_100C_1v60 clk pins 7090, worst 0.636 ns at clock_trunk_half1/A, limit 0.225 ns, over 420
   clock_slew: ss_100C_1v60 ring_clk pins 2116, worst 0.450 ns at clkbuf_0_ring_clk/A, limit 0.225 ns, over 167
   clock_slew: ss_100C_1v60 clk worst macro clock pin 0.369 ns at u_window.u_stack_row.u_pair0_lane0.u_macro/clk0
   clock_slew: tt_025C_1v80 clk pins 7090, worst 0.406 ns at clock_trunk_half1/A, limit 0.225 ns, over 133
   clock_slew: ff_n40C_1v95 clk pins 7090, worst 0.295 ns at clock_trunk_half1/A, limit 0.225 ns, over 24

The shift SDC gives the same figures, since the trees are the same.

The latest ``clk`` sink sits under a stepper gate (run 21, ss, without the
derate): the root reaches its output at 0.640 ns with a 0.616 ns edge, since
it drives 0.37 pF of trunk; the half buffer then takes 0.70 ns and the tap
0.58 ns, so the tap output is at 2.02 ns. Below it, the gate's tree root
drives 17 leaves with a 0.505 ns edge and takes 0.56 ns. Each clkbuf_16 of
the trunk drives 0.15 to 0.37 pF from an input edge of 0.38 to 0.64 ns, where
a sharp edge and 0.1 pF would cost about 0.3 ns a stage. ``ring_clk`` has the
same cause: its root drives 0.26 pF with a 0.435 ns edge, and the tree
builder's upper levels run at 0.37 to 0.45 ns.

.. list-table:: Run 21 at ss_100C_1v60
   :header-rows: 1

   * - Clock
     - Insertion, with derate (ns)
     - Insertion, without (ns)
     - Skew, with derate (ns)
     - Worst clock-pin slew (ns)
   * - ``clk``
     - 3.642
     - 3.468
     - 0.383
     - 0.636
   * - ``ring_clk``
     - 3.660
     - 3.486
     - 0.316
     - 0.450
