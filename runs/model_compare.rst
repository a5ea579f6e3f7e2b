Timing model against flat timing
================================

The hand-off timing models of run 21 were compared with flat timing of the
same layout by ``scripts/model_compare.tcl``, one corner an OpenROAD or OpenSTA run, at
ss_100C_1v60 and ff_n40C_1v95, on 4 threads. The flat side is OpenROAD 26Q2
on ``final.odb`` with the corner's cell Liberty, the macros' typical view, the
functional SDC read with ``clock_tree_built`` and ``timing_model`` set (no
driving cell), and the corner's SPEF. The model side is OpenSTA 3.1.0 with
only ``sld_decoder_<corner>.lib``, instantiated in a wrapper written at run
time, with the SDC's clocks, uncertainties, loads, case analysis and 5% cell
derate, and the port budgets counted from the arrival of the flat reference
register (late for maximum delays, early for minimum delays):

.. code-block:: text

   model_compare: ss_100C_1v60 clk reference u_window.u_fix.s11_down[0][0]$_DFF_P_/CLK late 3.296 early 2.982 ns
   model_compare: ss_100C_1v60 ring_clk reference u_ring.shadow[607]$_DFF_P_/CLK late 3.460 early 3.130 ns
   model_compare: ss_100C_1v60 clk port registers 576 latency mean 3.157 min 3.059 max 3.249 ns
   model_compare: ss_100C_1v60 ring_clk port registers 17 latency mean 3.248 min 3.133 max 3.311 ns
   model_compare: ff_n40C_1v95 clk port registers 576 latency mean 1.162 min 1.113 max 1.196 ns
   model_compare: ff_n40C_1v95 ring_clk port registers 17 latency mean 1.204 min 1.191 max 1.222 ns

A flat run takes about 15 s and a model run less. The tolerance is 20 ps on every group's setup and
hold slack, under half the 50 ps hold uncertainty.

Ideal clock at the model
------------------------

The first model run created the clocks ideal and read every group about
3 ns off, inputs pessimistic and outputs optimistic:

.. code-block:: text

   12.50   12.50 ^ u_block/clk (sld_decoder)
   -3.01    9.49   macro clock tree delay
   -1.42    8.06   library setup time

The model carries ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
(3.012 and 3.377 ns at ss), and OpenSTA takes an ideal clock at a macro to
stand for its internal registers, so it moves the pin back by that arc. With
a propagated clock, as at a top after its tree, the arcs are read as written.

Derates left out of the model
-----------------------------

With a propagated clock the outputs agree exactly and the inputs do not:

.. list-table:: Run 21 views, difference is model minus flat (ns)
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
     - 1.507
     - 1.876
     - +0.369
     - 5.273
     - 5.401
     - +0.128
   * - stack inputs
     - hold
     - 0.319
     - 0.501
     - +0.182
     - 0.052
     - 0.119
     - +0.067
   * - ``stk_ready``
     - setup / hold
     - 5.316 / 1.446
     - 5.316 / 1.446
     - 0.000 / 0.000
     - 6.496 / 0.437
     - 6.496 / 0.437
     - 0.000 / 0.000
   * - depth outputs
     - setup / hold
     - 4.949 / 0.976
     - 4.948 / 0.976
     - 0.000 / 0.000
     - 5.997 / 0.273
     - 5.997 / 0.273
     - 0.000 / 0.000
   * - ring inputs
     - setup
     - 16.114
     - 16.578
     - +0.464
     - 21.680
     - 21.843
     - +0.163
   * - ring inputs
     - hold
     - 0.959
     - 1.179
     - +0.220
     - 0.282
     - 0.363
     - +0.080
   * - ``ring_so``
     - setup / hold
     - 22.582 / 1.642
     - 22.583 / 1.642
     - 0.000 / 0.000
     - 23.939 / 0.509
     - 23.939 / 0.509
     - 0.000 / 0.000

.. code-block:: text

   FAIL ss_100C_1v60 ring_inputs setup: the model reads +0.464 ns against the flat analysis, more than 0.020 ns
   FAIL model_compare: ss_100C_1v60 4 of 10 group checks outside 0.020 ns or without a path
   FAIL model_compare: ff_n40C_1v95 4 of 10 group checks outside 0.020 ns or without a path

``write_timing_model`` sets the derating factors in force aside while it
builds the model, with the port delays, loads and clock insertion, so the
models are nominal although ``flow/model.tcl`` reads an SDC that derates.
The arc for ``stk_valid`` at ss reads a setup of 1.424 ns, about the nominal
data path (4.13 ns) less the nominal capture latency (3.12 ns) plus the flop's
setup (0.40 ns). A clock-to-output arc takes the top's derate as a whole and comes out
right, but a setup or hold arc is a difference of two paths that the flat
analysis derates in opposite directions, so the model misses 5% of their sum,
0.36 ns for that arc. At ff the model reads the stack inputs' hold 67 ps
better than the flat 52 ps.

The scale of the error points at the derate alone: driving cell, input
transition and reference were the same on both sides, and the outputs, whose
arcs include the block's whole clock latency, agree to 1 ps.

Derates folded into the views
-----------------------------

A copy of ``flow/model.tcl`` read the corner's cell Liberty and the macros'
view as ``-min`` and ``-max`` libraries, each a run-time copy with its
``cell_rise`` and ``cell_fall`` tables scaled by the SDC's derates (0.95 and
1.05 for the cells, 0.90 and 1.10 for the macros). The setup arc of
``stk_valid`` at ss became 1.786 ns and its hold arc 1.509 ns (1.274 before).
The clock-to-output arcs are then late values, so the model side gave the
model's arcs an early derate of 0.904762 (0.95 / 1.05) and no late derate:

.. list-table:: Derates folded into the views, difference is model minus flat (ns)
   :header-rows: 1

   * - Group
     - ss setup
     - ss hold
     - ff setup
     - ff hold
   * - stack inputs
     - +0.000
     - -0.000
     - +0.005
     - +0.004
   * - ``stk_ready``
     - -0.000
     - -0.000
     - +0.004
     - -0.004
   * - depth outputs
     - -0.000
     - -0.001
     - +0.003
     - -0.003
   * - ring inputs
     - -0.005
     - +0.003
     - +0.004
     - +0.005
   * - ``ring_so``
     - +0.002
     - -0.002
     - +0.005
     - -0.003

.. code-block:: text

   model_compare: ss_100C_1v60 PASS, 10 group checks within 0.020 ns, largest difference -0.005 ns
   model_compare: ff_n40C_1v95 PASS, 10 group checks within 0.020 ns, largest difference +0.005 ns

The 5 ps that remain are the 5% derate on wires, which no Liberty copy can
carry. Writing a model so took 18 s a corner, the copies included. The copy
read the SDC before the SPEF, as ``flow/model.tcl`` then did, and the views in
``build/`` were not rewritten at that point.

The check on bad inputs
-----------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the tt_025C_1v80 model given as the ss_100C_1v60 model
     - ``FAIL model_compare: ss_100C_1v60 10 of 10 group checks outside
       0.020 ns or without a path``, differences from -2.195 to +2.677 ns
   * - the ff_n40C_1v95 SPEF cut off at 30 MB
     - ``[ERROR STA-1670] ... line 1173056, syntax error`` and
       ``FAIL flat ff_n40C_1v95: STA-1670``, no flat result written
   * - the ss model with the arcs of ``ring_so`` removed
     - ``FAIL ss_100C_1v60 ring_output setup: no path in the model``, and
       the same for hold
   * - a model file that does not exist
     - ``FAIL ... absent.lib is missing or empty``

Every one exited with status 1. The make rule ran both corners on the run 21
views (exit 2 from make, both corners failing as above) and on the views with
the derates folded in (exit 0).

Run 27: views with the derates folded in
----------------------------------------

``flow/model.tcl`` now writes each model from the early and late copies above
and reads the corner's SPEF before the SDC, so that the reference registers
of the port delays are chosen on extracted wires. The views of run 27 were
compared as ``make model-compare`` compares them, in a work folder of their
own, at ss_100C_1v60 and ff_n40C_1v95:

.. code-block:: text

   export KIT=build/kit VIEW_CORNER=ss_100C_1v60 COMPARE_OUT=build/sld_decoder COMPARE_WORK=build/views_check2 COMPARE_DERATE="0.904762 1.0"
   COMPARE_SIDE=flat timeout 3600 openroad -exit -no_init -threads 4 scripts/model_compare.tcl
   COMPARE_SIDE=model timeout 1800 sta -no_init -exit -threads 4 scripts/model_compare.tcl

.. code-block:: text

   model_compare: ss_100C_1v60 clk reference u_input.held_stack[79]$_DFF_P_/CLK late 2.956 early 2.674 ns
   model_compare: ss_100C_1v60 ring_clk reference u_ring.shadow[44]$_DFF_P_/CLK late 3.083 early 2.789 ns
   model_compare: ss_100C_1v60 clk flat port registers 576, latency mean 2.830 min 2.766 max 2.898 ns; model clock tree path (rise) min 2.50685, max 3.10566
   model_compare: ss_100C_1v60 stack_inputs   setup     1.233     1.228    -0.004
   model_compare: ss_100C_1v60 stack_ready    setup     5.058     4.917    -0.140
   FAIL ss_100C_1v60 stack_ready setup: the model reads -0.140 ns against the flat analysis, more than 0.020 ns
   model_compare: ss_100C_1v60 ring_output    hold      1.654     1.736    +0.082
   FAIL ss_100C_1v60 ring_output hold: the model reads +0.082 ns against the flat analysis, more than 0.020 ns
   FAIL model_compare: ss_100C_1v60 6 of 10 group checks outside 0.020 ns or without a path
   FAIL model_compare: ff_n40C_1v95 6 of 10 group checks outside 0.020 ns or without a path

A flat run took 14 s and a model run 0.1 s, and the project's checks on the
same views gave the same figures. The inputs now agree, which is what the
folded derates were for. The outputs, which agreed on the nominal models of
run 21, now read late:

.. list-table:: Difference, model minus flat (ns): run 21 views, run 27 views, and models of run 27 written with the SDC first
   :header-rows: 1

   * - Group
     - Check
     - ss, run 21
     - ss, run 27
     - ss, SDC first
     - ff, run 21
     - ff, run 27
     - ff, SDC first
   * - stack inputs
     - setup
     - +0.369
     - -0.004
     - -0.004
     - +0.128
     - +0.002
     - +0.002
   * - stack inputs
     - hold
     - +0.182
     - -0.001
     - -0.001
     - +0.067
     - +0.001
     - +0.001
   * - ``stk_ready``
     - setup
     - 0.000
     - -0.140
     - -0.004
     - 0.000
     - -0.061
     - +0.001
   * - ``stk_ready``
     - hold
     - 0.000
     - +0.081
     - +0.003
     - 0.000
     - +0.028
     - -0.000
   * - depth outputs
     - setup
     - 0.000
     - -0.139
     - -0.002
     - 0.000
     - -0.061
     - +0.001
   * - depth outputs
     - hold
     - 0.000
     - +0.080
     - +0.001
     - 0.000
     - +0.029
     - -0.001
   * - ring inputs
     - setup
     - +0.464
     - -0.006
     - -0.006
     - +0.163
     - +0.002
     - +0.002
   * - ring inputs
     - hold
     - +0.220
     - +0.002
     - +0.002
     - +0.080
     - +0.004
     - +0.004
   * - ``ring_so``
     - setup
     - 0.000
     - -0.138
     - +0.000
     - 0.000
     - -0.059
     - +0.003
   * - ``ring_so``
     - hold
     - 0.000
     - +0.082
     - +0.000
     - 0.000
     - +0.030
     - -0.001

The late outputs come from the order in which the model script reads its
files. A model written in an OpenROAD session of its own from the same
copies, database and SPEF, with the SDC read before the SPEF, differs from the
view only in its ``rising_edge`` arcs, by up to 0.139 ns in ``cell_rise`` and
0.091 ns in ``cell_fall`` at ss_100C_1v60. Its setup, hold and clock tree path
arcs are equal to the view's to the last digit. The timer itself is right in
the order that the views use: with the SPEF read first and the derates
removed after the SDC, the late copies put ``ring_so`` at 5.116 ns (rise),
which the SDC-first model gives at that load and the view's model puts
0.14 ns later. ``write_timing_model`` therefore writes clock-to-output arcs
that are too late when the SDC follows the parasitics. Why it does was not
traced. With the SDC-first models both corners pass:

.. code-block:: text

   model_compare: ss_100C_1v60 PASS, 10 group checks within 0.020 ns, largest difference -0.006 ns
   model_compare: ff_n40C_1v95 PASS, 10 group checks within 0.020 ns, largest difference +0.004 ns

The reference register does not enter a model, since ``write_timing_model``
sets the port delays aside, so the fix is to read the SDC before the SPEF in
``flow/model.tcl`` again. The view SDC keeps the SPEF first, and its
references ``u_input.held_stack[79]`` and ``u_ring.shadow[44]`` then sit at
the sign-off's mean arrivals at ss_100C_1v60 (3.025 and 3.138 ns) and within
10 ps of them at the other two corners. The views of run 27 were not written
again, so ``make model-compare`` fails on them, and the integration notes give
the top a hold margin on the outputs until they are.

Run 32: models written with the SDC before the SPEF
---------------------------------------------------

``flow/model.tcl`` reads the SDC before the corner's SPEF again, while
``flow/constraints.tcl`` still reads the ss_100C_1v60 SPEF first, so that the
view SDC keeps its reference registers chosen on extracted wires. The views
of run 32 were compared by ``make model-compare`` at ss_100C_1v60 and
ff_n40C_1v95, and both corners pass:

.. code-block:: text

   model_compare: ss_100C_1v60 PASS, 10 group checks within 0.020 ns, largest difference -0.005 ns
   model_compare: ff_n40C_1v95 PASS, 10 group checks within 0.020 ns, largest difference +0.004 ns

.. list-table:: Worst slack by port group, run 32 views, difference is model minus flat (ns)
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
     - 1.210
     - 1.206
     - -0.004
     - 5.149
     - 5.150
     - +0.002
   * - stack inputs
     - hold
     - 0.265
     - 0.264
     - -0.001
     - 0.034
     - 0.035
     - +0.001
   * - ``stk_ready``
     - setup
     - 5.106
     - 5.102
     - -0.004
     - 6.422
     - 6.423
     - +0.001
   * - ``stk_ready``
     - hold
     - 1.655
     - 1.658
     - +0.003
     - 0.514
     - 0.513
     - -0.000
   * - depth outputs
     - setup
     - 4.893
     - 4.891
     - -0.002
     - 5.952
     - 5.953
     - +0.001
   * - depth outputs
     - hold
     - 1.012
     - 1.013
     - +0.001
     - 0.302
     - 0.301
     - -0.001
   * - ring inputs
     - setup
     - 16.402
     - 16.397
     - -0.005
     - 21.833
     - 21.836
     - +0.003
   * - ring inputs
     - hold
     - 0.949
     - 0.951
     - +0.002
     - 0.286
     - 0.289
     - +0.004
   * - ``ring_so``
     - setup
     - 22.719
     - 22.719
     - -0.000
     - 23.989
     - 23.993
     - +0.004
   * - ``ring_so``
     - hold
     - 1.557
     - 1.558
     - +0.001
     - 0.477
     - 0.476
     - -0.002

The outputs, which read up to 0.140 ns late on the run 27 views, now agree
within 4 ps at both corners, as the models written with the SDC first did on
run 27. The largest differences are on the ring inputs and on ``ring_so`` and
stay within the few picoseconds that the 5% derate on wires accounts for. The
integration notes no longer ask the top for a hold margin on the outputs.

Not checked
-----------

The tt_025C_1v80 model, the shift mode, the scan ports, the resets and the
crossings inside the block were not compared. The models written with the SDC
first were compared at ss_100C_1v60 and ff_n40C_1v95 only. The top's use of
the model's clock tree path arcs by its tree builder was not tried. Drivers
and input transitions were left ideal on both sides, as the views are
written, so the model's scalar setup and hold arcs were not tested against a
real input slew.
