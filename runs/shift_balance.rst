Shift-mode tree balance at the top
==================================

In shift mode every tree that sclk drives must land within 0.8 ns of the others at the registers on
port paths (Shaula-EOM specification, section Scan). Flat timing of the final layouts ch-int-7
and top-int-5 (run flat-6) found 1.488 ns at the slow corner and 0.543 ns at the fast one, with
shift hold missed at the top's outputs by up to -0.647 ns.

Cause
-----

The arrivals on the inputs of run flat-6, with the registers on port paths split by the tree that
clocks them, show where the spread comes from (late latency in ns):

.. list-table::
   :header-rows: 1

   * - Tree
     - Slow, top-int-5
     - Fast, top-int-5
     - Slow, shift-trial-4
     - Fast, shift-trial-4
   * - Top cclk (157 registers)
     - 4.713 to 5.073
     - 1.826 to 1.937
     - 5.667 to 6.028
     - 2.222 to 2.335
   * - Channels' cclk (16)
     - 4.654 to 4.780
     - 1.804 to 1.853
     - 5.613 to 5.743
     - 2.202 to 2.254
   * - Top pclk (84)
     - 4.843 to 4.853
     - 1.813 to 1.817
     - 6.278 to 6.287
     - 2.378 to 2.383
   * - rxclk of u_channel0 to u_channel3 (149 each)
     - 5.637 to 6.142
     - 2.198 to 2.347
     - 5.917 to 6.362
     - 2.324 to 2.416

The shift-hold stage balanced the legs at the fast corner to within 0.3 ns of the latest tree, and
then padded the channels' legs once more for their threshold outputs. The rxclk trees were left
after the others, and every tree grows about 2.6 times from the fast corner to the slow one, so the
0.4 ns left at the fast corner became 1.1 to 1.5 ns at the slow one. The top's cclk leg carried no
padding at all.

The stage also read the rxclk trees short. It took the channel view's clock tree latency at the
sharpest input transition, while the legs end in delay cells and reach the channels' sclk pins with
about 0.32 ns of transition at the fast corner. The view gives 1.034 ns there against 1.162 ns at
that transition with the 5% late derate, and the flat arrival at u_channel0's port registers
(1.186 ns at the pin, 2.305 to 2.347 ns at the registers) agrees with the latter.

Change
------

``flow/shaula_eom/shift_hold.tcl`` now reads each channel's tree latency at the transition that
reaches its pin, with the shift constraints' late derate. It counts the cclk tree from the earlier
of the top's registers and the channels' own cclk trees. After the threshold padding it pads every
leg again, the top's cclk and pclk legs among them, until each tree lands within 0.05 ns of the
latest at the fast corner. The hold repair of that stage leaves the threshold outputs alone, and the
shift ECO pads the channels' legs for them on routed wires as before.

Runs
----

Runs shift-trial-1 to shift-trial-4 are ``make LEVEL=top final BUILD=build/shift_trial/shaula_eom``
at commit bbeae00 with successive versions of the stage, restarted from the shift-hold stage on the
databases of top-int-5 and the channel of ch-int-7. Runs flat-trial-3 and flat-trial-4 are
``make flat-timing`` on them, with ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` set to the trial's
final netlist and parasitics. The spreads of trials 1 and 2 come from the same split by tree on
the flat arrivals, without the judge.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage as changed
     - Spread, slow (ns)
     - Spread, fast (ns)
     - Outcome
   * - shift-trial-1
     - the top's legs lifted to the latest rxclk tree within 0.15 ns, view read at a sharp edge
     - 1.446
     - 0.514
     - the cclk leg took one cell, since the stage saw the trees 0.17 ns apart
   * - shift-trial-2
     - as trial 1, with the view read at the pin's transition and 0.05 ns
     - 1.111
     - 0.385
     - the channels' threshold legs alone spread the rxclk trees over 0.96 ns
   * - shift-trial-3
     - every leg padded again to within 0.05 ns, cclk counted from its earliest part
     - 0.617
     - 0.167
     - the stage's hold repair buffered the threshold outputs, which lost 0.29 ns of functional setup
   * - shift-trial-4
     - as trial 3, with the threshold outputs kept out of that repair
     - 0.749
     - 0.214
     - kept

Figures of run flat-trial-4 against run flat-6:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - flat-6, slow
     - flat-6, fast
     - flat-trial-4, slow
     - flat-trial-4, fast
   * - Spread over both levels (0.8)
     - 1.488
     - 0.543
     - 0.749
     - 0.214
   * - Shift setup, all paths
     - +0.612
     - +4.233
     - +0.971
     - +4.370
   * - Shift hold, all paths
     - -0.647 (39)
     - -0.312 (44)
     - -0.112 (15)
     - -0.028 (11)
   * - Functional setup, all paths
     - +0.132
     - +0.277
     - +0.101
     - +0.266
   * - Functional hold, all paths
     - +0.359
     - +0.121
     - +0.359
     - +0.121

The top alone, timed on the trial's extracted wires with the channels' views and the shift
constraints, meets shift mode at both corners. Setup is +0.971 ns at the slow corner and +4.370 ns at
the fast one, and hold is +0.070 and +0.045 ns, worst at ``rx2_threshold[5]``. The worst input hold
is +1.252 and +1.730 ns (``scan_in[40]``) and the worst ``res_data`` hold +0.457 and +0.160 ns.
In functional mode the threshold outputs keep their setup (+0.381 ns at the slow corner, +0.382 ns
on top-int-5).

The legs hold 39 delay cells against 23 on top-int-5: five on the cclk leg, where there were none,
six more on pclk, and one or two more on u_channel1 to u_channel3. The shift-hold repair put in 79
buffers against 41, and the level has 137 more standard cells than top-int-5, fill and decap cells
left out.

Open
----

- Flat shift hold still misses at the threshold outputs of u_channel2 and u_channel1, worst
  ``rx2_threshold[5]`` at -0.112 ns at the slow corner and -0.028 ns at the fast one (15 and 11
  endpoints), against the mean over both levels. The top's own timing reads +0.070 and +0.045 ns
  there, since its mean differs from the flat one. The outputs that missed in flat-6 (``res_data``,
  ``res_valid``, ``prdata[0]`` and the chain ends) now pass.
- The spread at the slow corner keeps only 0.051 ns. Its ends are ``u_channel0/u_control.cb_ack``
  on the channel's cclk tree and ``u_channel0/u_counters.top[107]`` on its rxclk tree.
- Functional setup at the slow corner fell from +0.166 to +0.101 ns in the flow's final figures,
  on the internal path ``u_fit.sum_q[2]`` to ``u_fit.sum_q[18]``. It stays met, and what moved that
  path was not traced.
- Sign-off's slack, clocks, electrical, sdc and constrained checks were not run on the trial, since
  ``signoff/shaula_eom.toml`` names the final DEF of ``build/shaula_eom`` and cannot be pointed at
  another without an edit.
- The project's layout in ``build/shaula_eom`` is not rebuilt here. The rows ``flat_shift_ports``
  and ``flat_shift_hold`` of ``signoff/pending`` still carry the figures of run flat-6, and flat
  timing on a layout built with this stage fails on the first row as stale.
