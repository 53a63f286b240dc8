Channel views and final reports without wires
=============================================

The first sign-off run of the top after run top-lead-2 missed setup by 0.134 ns on the channel-bus
address inputs of ``u_channel0``, while the flow's own final report put the level at +0.495 ns. The
flat timing run flat-1 found a cross-level miss that neither level saw alone::

    u_channel3/u_control.cb_rd_data[28]$_DFF_P_  ->  u_seq.word_data[28]$_DFF_P_   -0.151 slack (VIOLATED)

Both came from one fault in the flow. The final stage and the view stage extracted the routed wires
but never read the result back into the timer, so every figure they wrote was timed with pin loads
alone. Timed alone at the slow corner, with a load of 0.161 pF on the output as at the top, the
channel gives 2.930 ns from its cclk pin to ``cb_rd_data[28]``. Its slow view said 2.31 ns, and its
cclk tree (``max_clock_tree_path``) 1.086 ns against 1.563 ns at that register once the wires are
read.

The final and view stages now write the extraction, read it back, and scale its capacitance per
corner as sign-off does (1.12 at the slow corner, 0.88 at the fast one). The same change left two
further gaps between the flow and sign-off, which the ECO rounds of ``eco_rounds.rst`` close.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - views without wires (ch-rtl-final-4)
     - views with wires (ch-views-1)
   * - Channel cclk tree in the view
     - 1.086 ns
     - 1.583 ns
   * - Channel sclk tree behind its pin in the view
     - not recorded
     - 2.164 ns
   * - Channel flow, final setup / hold (slow)
     - +0.565 / +0.037 ns
     - +0.093 / +0.286 ns
   * - Top, routed setup before any ECO
     - -0.101 ns
     - -0.345 ns

The channel's layout did not change in run ch-views-1 (its DEF and netlist came out identical), so
only its views and reports differ. The channel sign-off run made before the fix passed its slack
check, since sign-off extracts and reads the wires itself.
