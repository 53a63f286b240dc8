Release 1.1 ECO: hold cells at the top's outputs
================================================

The top hands off standalone shift constraints, in which every output's hold budget counts from
the late mean sclk arrival at the top's registers, widened to the register nearest sign-off's mean.
The project's own constraints count from that register alone. On release 1.0 the result outputs
therefore met shift-mode hold under the project's constraints and missed it under the standalone
ones. Release 1.1 must meet the constraints that it hands off at both corners with at least
0.03 ns (plan, section *Release 1.1: functional ECO of the top*).

The outputs stage of the ECO (``flow/eco/output_hold.tcl``) puts delay cells in front of the
buffer of each output that needs them. It takes the layout session's usual ``INPUT_DB``,
``OUTPUT_DB``, ``DESIGN``, ``BUILD``, ``FLOW_DIR``, ``SDC_FUNC`` and ``SDC_SHIFT``, and
``STANDALONE_SDC``, the standalone shift constraints written from release 1.0's clock arrivals.
The ECO adds no cell to a clock tree, so those arrivals hold for it. You get that file without a
full hand-off with the hand-off's own rules::

    make HANDOFF=build/shaula_eom_eco1/handoff_r10 HANDOFF_WORK=build/shaula_eom_eco1/handoff_r10/work \
      build/shaula_eom_eco1/handoff_r10/shaula_eom/shaula_eom_shift.sdc

Run eco1-hold-0 did that on the top and channel of commit 37b1bda and gave release 1.0's figures
again, from ``slack_shift_*.txt`` (output hold, ns):

.. list-table::
   :header-rows: 1

   * - Constraints
     - Slow
     - Fast
   * - Standalone
     - -0.0958
     - -0.0659
   * - Project
     - +0.0695
     - +0.0448

How the stage works
-------------------

Each timing pass is a session of its own with one corner loaded, because the port budgets count
from the clock arrivals of one corner. A pass routes the nets that have no wires (the new cells'
nets, and on the ECO's ``logic.odb`` the new logic's nets too) on the route stage's layers and
capacities, extracts every net and times one set of constraints. The stage times its input under
the standalone and project shift constraints at both corners and in functional mode at the slow
corner. Every output under 0.04 ns at either corner gets cells. Trial passes with one
``sg13g2_dlygate4sd1_1``, ``sd2_1`` or ``sd3_1`` at every such output measure what each cell
gives there, and each output takes the smallest cell that brings it to 0.05 ns at both corners.
The cells start at the output's buffer and are legalized alone, with every other cell locked, in
sites from which the fill within 25 um and four rows (then 50 um and ten rows) was taken out. The
rows are filled again around them. The stage then times the result as it timed the input, writes
``output_hold/output_hold.rpt`` beside ``OUTPUT_DB``, and fails unless every output holds 0.03 ns
under the standalone constraints and 0 ns under the project's at both corners and setup in both
modes is met at the slow corner. It also fails on more pins over slew or capacitance limits or
more trial-route violations than the input had, and on any cell of the input that moved.
``OUTPUT_DB`` is written only when all of these hold, and a failed result is left beside it as
``*_unchecked.odb``.

Outputs between 0.03 and 0.04 ns get cells too, because rerouting the nets beside an output moves
its figure. With cells only under 0.03 ns (run eco1-hold-3), ``res_data[21]`` moved from 0.0328 to
0.0351 ns and ``rx2_threshold[2]`` from 0.0304 to 0.0307 ns at the fast corner without a cell of
their own.

Why the passes route
--------------------

Runs eco1-hold-1 and eco1-hold-2 timed the changed nets on estimates, with 43 outputs padded. The
table gives the estimated hold slack of those outputs minus that of the routed and extracted
layout, so a positive figure is optimistic.

.. list-table::
   :header-rows: 1

   * - Wires of the changed nets
     - Slow (ns)
     - Fast (ns)
   * - Placement estimate of the outputs' own nets, before any cell
     - -0.009 to +0.179
     - 0.000 to +0.080
   * - Release 1.0's extraction with the new cell in place of the old load, new nets on placement
       estimates
     - -0.043 to +0.057
     - -0.008 to +0.022
   * - Global-route estimate
     - -0.128 to +0.056
     - -0.017 to +0.036

The worst cases are ``res_data[21]``, whose net reads far slower on the placement estimate than on
its route, and the result outputs whose cells the legalizer moved up to 55 um from their buffers,
which changes the length of the old net. The trial route takes both out: run eco1-hold-4's result, routed again in a
separate session and timed with the hand-off's ``sdc_slack.tcl``, agreed with the stage's figures
within 0.0005 ns. The route stage after this one can still differ where the logic ECO's nets
compete for the same tracks, so the cells are sized with 0.02 ns above the required 0.03 ns.

Results
-------

Run eco1-hold-4 ran the stage on release 1.0's ``build/shaula_eom/final.odb`` (commit 37b1bda with
the working tree's ``flow/eco/output_hold.tcl``). It added 40 cells, 24 ``sg13g2_dlygate4sd2_1``
and 16 ``sg13g2_dlygate4sd1_1``, named ``eco1_hold_9527`` to ``eco1_hold_9566``, took out 266 fill
cells and put 234 back as ``eco1_fill_*``. Every output's cells stand within 45.1 um of its buffer
or of the pin that drives it. No scan output needed a cell: the lowest, ``scan_out[46]``, holds
0.0492 ns at the fast corner.

From ``output_hold.rpt`` (hold slack in ns, standalone constraints):

=================  ===========  ============  ============  ============  ============
Output             Cell         Slow before   Slow after    Fast before   Fast after
=================  ===========  ============  ============  ============  ============
res_data[0]        sd2_1        -0.0867       +0.2332       -0.0633       +0.0652
res_data[1]        sd2_1        -0.0617       +0.2622       -0.0555       +0.0746
res_data[2]        sd1_1        -0.0085       +0.2658       -0.0297       +0.0709
res_data[3]        sd1_1        -0.0164       +0.2405       -0.0319       +0.0640
res_data[4]        sd2_1        -0.0523       +0.2395       -0.0532       +0.0671
res_data[5]        sd2_1        -0.0704       +0.2230       -0.0584       +0.0631
res_data[6]        sd1_1        -0.0051       +0.2815       -0.0285       +0.0755
res_data[7]        sd2_1        -0.0742       +0.2493       -0.0595       +0.0713
res_data[8]        sd2_1        -0.0405       +0.2135       -0.0496       +0.0595
res_data[9]        sd2_1        -0.0682       +0.2128       -0.0578       +0.0594
res_data[10]       sd2_1        -0.0441       +0.2288       -0.0506       +0.0645
res_data[11]       sd2_1        -0.0958       +0.2246       -0.0659       +0.0630
res_data[12]       sd1_1        -0.0203       +0.2527       -0.0329       +0.0671
res_data[13]       sd2_1        -0.0656       +0.2250       -0.0569       +0.0625
res_data[14]       sd2_1        -0.0703       +0.2288       -0.0557       +0.0681
res_data[15]       sd2_1        -0.0829       +0.2704       -0.0622       +0.0759
res_data[16]       sd2_1        -0.0608       +0.2036       -0.0557       +0.0573
res_data[17]       sd1_1        -0.0013       +0.2708       -0.0275       +0.0725
res_data[18]       sd2_1        -0.0752       +0.2713       -0.0595       +0.0781
res_data[19]       sd2_1        -0.0737       +0.2775       -0.0591       +0.0793
res_data[20]       sd1_1        -0.0016       +0.2532       -0.0273       +0.0682
res_data[21]       sd1_1        +0.2237       +0.4667       +0.0328       +0.1279
res_data[22]       sd2_1        -0.0764       +0.2385       -0.0602       +0.0676
res_data[23]       sd2_1        -0.0587       +0.2477       -0.0548       +0.0696
res_data[24]       sd2_1        -0.0662       +0.2534       -0.0568       +0.0716
res_data[25]       sd1_1        -0.0195       +0.2632       -0.0326       +0.0700
res_data[26]       sd2_1        -0.0709       +0.2357       -0.0583       +0.0660
res_data[27]       sd2_1        -0.0541       +0.2189       -0.0531       +0.0615
res_data[28]       sd2_1        -0.0815       +0.2275       -0.0615       +0.0638
res_data[29]       sd2_1        -0.0944       +0.2152       -0.0658       +0.0603
res_data[30]       sd2_1        -0.0749       +0.2700       -0.0595       +0.0771
res_data[31]       sd2_1        -0.0597       +0.2221       -0.0549       +0.0626
res_valid          sd1_1        +0.0744       +0.3007       -0.0099       +0.0786
rx2_threshold[0]   sd1_1        +0.0257       +0.2125       +0.0286       +0.1050
rx2_threshold[1]   sd1_1        +0.0264       +0.2148       +0.0290       +0.1059
rx2_threshold[2]   sd1_1        +0.0305       +0.2185       +0.0304       +0.1071
rx2_threshold[3]   sd1_1        +0.0209       +0.2082       +0.0272       +0.1038
rx2_threshold[4]   sd1_1        +0.0267       +0.2152       +0.0292       +0.1061
rx2_threshold[5]   sd1_1        +0.0154       +0.2052       +0.0256       +0.1029
rx2_threshold[6]   sd1_1        +0.0287       +0.2234       +0.0299       +0.1085
rx2_threshold[7]   none         +0.0457       +0.0463       +0.0405       +0.0407
rx1_threshold[5]   none         +0.1035       +0.1035       +0.0497       +0.0497
scan_out[46]       none         +0.2888       +0.2888       +0.0492       +0.0492
=================  ===========  ============  ============  ============  ============

.. list-table::
   :header-rows: 1

   * - Check (ns)
     - Before
     - After
   * - Worst output hold, standalone, slow / fast
     - -0.0958 / -0.0659
     - +0.0463 / +0.0407
   * - Worst output hold, project, slow / fast
     - +0.0695 / +0.0448
     - +0.1005 / +0.0600
   * - Setup at the slow corner, func / shift
     - +0.1012 / +0.9705
     - +0.1012 / +0.9705
   * - Functional setup at the padded threshold outputs, slow
     - +0.405 to +0.420
     - +0.165 to +0.182

The worst outputs after the stage are those without cells, ``rx2_threshold[7]`` at both corners.
The hold walk of the project's hold report takes all 40 cells as hold cells at outputs (cause
*port*), and the top's hold cells come to 0.88% of its cell area against the 2% budget. A frozen
check of sign-off on the result alone (ports, clock tree, placement, pins, pin order, outline)
passed with 40 cells added, none moved or removed, and 40 nets rerouted. Removed fill does not
count as a removed cell there.

Failures
--------

Run eco1-hold-5 ran the stage on a copy of the ECO's ``logic.odb`` (sha256 6c26bdc552b3). It
placed the same 40 cells, within 63.7 um, in the free sites that the logic stage leaves, and
reached +0.0463 / +0.0407 ns under the standalone constraints. It failed, as it must, because
functional setup was already missed on its input::

    FAIL setup -0.0591 ns in func mode at the slow corner, -0.0673 ns on the input
    OUTPUT HOLD FAIL

Run eco1-hold-bad gave the stage functional constraints in which the result outputs have 2.1 ns
less room (output delay 4.7 ns instead of 2.6 ns). The same cells then cost the result outputs
their setup, and the stage failed with exit status 1::

    FAIL setup -0.1758 ns in func mode at the slow corner, 0.0402 ns on the input

Open points
-----------

- The figures rest on this stage's own trial route and the flow's extraction. The route stage and
  sign-off's own extraction come after it and were not run on eco1-hold-4's result.
- The cells at the 32 result outputs stand up to 55 um from their buffers and 4 to 67 um from
  their registers, because the rows by the south edge have little room.
- The padded threshold outputs of channel 2 keep 0.165 to 0.182 ns of functional setup at the
  slow corner in the top's timing. Flat timing of those paths through the channel was not run on
  the result.
- Chains of cells are sized by adding the single cells' measured gains. No output needed one.
