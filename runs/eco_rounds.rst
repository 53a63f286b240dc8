ECO rounds on the routed levels
===============================

Once the final and view stages read their wires (``views_wires.rst``), the flow's figures and
sign-off's still differed in two ways. Sign-off times each corner in a session of its own, and the
port budgets count from the mean clock arrival at the port registers, which a session with several
corners takes from one corner for all. Sign-off also scales the nominal extraction's capacitance by
1.12 at the slow corner. Repair before routing sees neither, and the routed top missed setup on long
channel-bus wires that repair had left on the smallest buffers::

    u_apb.u_regs.cb_addr[5]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   0.912
    rebuffer1736/X (sg13g2_buf_1)   1.011
    rebuffer1739/X (sg13g2_buf_1)   1.276   (205 fF)
    ...
    u_channel0/cb_addr[5] (eom_channel)                        -0.134 slack (VIOLATED)

Three ECO stages now follow routing at both levels, each one corner and one mode in a session of its
own, timed on the extracted wires scaled as sign-off scales them: setup in func mode at the slow
corner (margin 0.15 ns), hold in func mode at the fast corner, and hold in shift mode at the fast
corner (margins 0.03 ns). Each round repairs only when the extracted timing misses its margin, since
repair on global routes found work that the extracted wires did not show. New and changed nets are
routed again incrementally. The top's shift round first pads each channel's sclk leg with delay
cells until that channel's threshold outputs meet hold, because buffers on the outputs themselves
cost their functional setup.

Two more faults showed on the way:

- Run top-eco-2 failed sign-off's clock check in shift mode: the registers of the pclk tree stood
  3.57 ns ahead of the mean (limit 1.2 ns at 40 ns). The tree builder had cloned the pclk test
  multiplexer, and its three clones took sclk ahead of the padded leg. Trees are now built without
  gate clones.
- In run ch-eco-1 the channel's shift round put five buffers on each threshold output to mend 0.06
  ns of shift hold, which cost 0.6 ns at the slow corner and broke the functional budget (-0.177 ns).
  The threshold flops stood on a tap 0.3 ns ahead of the other rxclk registers. A tap at the
  registers' own arrival (run ch-eco-2) left 0.014 ns within the margin, and one about 0.1 ns after
  them (run ch-eco-3) leaves shift hold at +0.080 ns and the functional budget at +0.131 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Routed, before the rounds
     - After the rounds (flow, slow setup / fast hold)
     - Sign-off
   * - top-eco-1 (views without wires)
     - shaula_eom
     - setup -0.101 ns
     - +0.102 ns / +0.126 ns
     - not run
   * - top-eco-2
     - shaula_eom
     - setup -0.345 ns, shift hold -0.149 ns
     - +0.129 ns / +0.136 ns, shift +0.049 ns
     - slack met (+0.274 / +0.138 ns), clocks failed (pclk clones)
   * - ch-eco-1
     - eom_channel
     - setup -0.121 ns, shift hold -0.061 ns
     - -0.177 ns / +0.101 ns
     - not run
   * - ch-eco-3
     - eom_channel
     - setup +0.131 ns, shift hold +0.080 ns
     - +0.131 ns / +0.087 ns
     - see ``runs/signoff.csv``
   * - top-eco-3
     - shaula_eom
     - setup -0.075 ns, shift hold -0.139 ns
     - +0.049 ns / +0.136 ns, shift +0.036 ns
     - slack and clocks met (+0.052 / +0.130 ns, run top_timing_2)

The setup round of run top-eco-3 ended 0.10 ns short of its margin (the repair reports setup paths
that it could not mend), and sign-off reads it 0.003 ns better than the flow. Its shift round added five delay
cells to the channels' sclk legs (one each for channels 0 to 2, two for channel 3).
