Hold cells by cause
===================

Hold buffers may take at most 2% of standard-cell area in each level and in the whole design, where
the whole is the top plus four placements of the channel (*Shaula-EOM specification*, section "Hold
budget"). The hold report counts the hold cells of both final databases, gives each a cause (port,
crossing, SRAM pin, scan or same domain), and holds each level and the total to that budget. You run
it with ``make hold-report``, which writes ``build/verif/hold/hold_report.txt`` and a CSV of every
counted cell, ``build/verif/hold/hold_cells.csv``, and exits non-zero on a budget over 2%, a cell
that no rule classifies, a missing database or a line that it cannot parse. ``make hold-report-bad``
shows it failing.

The buffers and delay cells of each stage database from ``taps`` to ``final`` are read too, so that
the report can tell which stage made or resized each cell.

What counts
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Cells
     - Counted
     - Reason
   * - ``hold<N>``
     - yes
     - made by the hold repair of the ``repair``, ``shift_hold`` and ``route`` stages
   * - Other delay cells (``sg13g2_dlygate*``) that appear after ``taps``
     - yes, at full area
     - delay cells are barred from repair outside the stages that run hold repair, and these are
       buffers (port or repair buffers) that became delay cells there
   * - ``sclk_leg_delay<N>`` at the top
     - yes, as scan
     - they pad the sclk legs so that the trees meet in shift mode, serve shift alone and would
       otherwise be paid for in shift-mode hold
   * - Delay cells already in the ``taps`` database
     - no
     - clock tap cells (the threshold flops' tap and an SRAM tap), part of the clock trees

Cells that hold repair sized without making them delay cells are not counted. Nor are cells that it
sized down, since they add no area.

Standard-cell area is every standard cell of the level's final database without fill and decap
cells (the kit's spacer cells), and without SRAMs and channels. Antenna diodes count as standard
cells, as in the area figures of the run table. The kit has no tap cell, so none is placed, and a
tap cell would count as a standard cell. For the channel this gives 523,537.9 um2, the figure of run
ch-rtl-final-4.

Cause of a cell
---------------

Each counted cell is traced back through buffers and delay cells to the pin or port that drives its
chain, and forward through them to the pins that take the signal. A combinational gate among those
pins stands for the timing endpoints behind it. Each end has a kind:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Kind
     - End
   * - port
     - an output port, an input port as driver, and at the top a channel's ``rx_*`` pin
   * - SRAM pin
     - a pin of an ``RM_IHPSG13_*`` macro
   * - scan
     - a scan data or scan enable pin of a flop (``SCD``, ``SCE``), a ``scan_out`` port, a
       ``scan_in`` port as driver, and at the top a channel's ``scan_in`` pin
   * - crossing
     - a register pin that no launch clock of its own domain reaches, only those of other domains,
       in functional mode (a synchronizer's first stage)
   * - same domain
     - a register pin that a launch of its own clock reaches, and at the top a channel-bus pin of a
       channel, which is on cclk

A chain whose ends are of several kinds takes the first of port, SRAM pin, scan, same domain and
crossing. Crossing comes last because every crossing has its own ``set_false_path -hold``, so a
crossing end can only have asked for padding when every end of the chain is a crossing end. An end
that fits no kind (a clock pin, a register with no launch, a gate with no endpoint) or a cell with
no driver or no sink leaves the cell unclassified, and the report fails.

Results
-------

Release 1.0 (run hold-rel-1, the release build of runs ch-rel-1 and top-rel-1; a rebuild of the
same inputs from a clean checkout gave the same table to the last digit):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Cause
     - eom_channel cells
     - eom_channel um2
     - shaula_eom cells
     - shaula_eom um2
     - Total um2
   * - port
     - 18
     - 130.6
     - 24
     - 293.9
     - 816.5
   * - crossing
     - 0
     - 0.0
     - 0
     - 0.0
     - 0.0
   * - SRAM pin
     - 246
     - 3,131.7
     - 67
     - 929.0
     - 13,455.6
   * - scan
     - 86
     - 645.9
     - 121
     - 1,774.5
     - 4,358.2
   * - same domain
     - 16
     - 116.1
     - 80
     - 943.5
     - 1,408.0
   * - all
     - 366
     - 4,024.3
     - 292
     - 3,940.9
     - 20,038.2
   * - standard cells
     -
     - 520,154.0
     -
     - 514,220.9
     - 2,594,836.9
   * - share (budget 2%)
     -
     - 0.77%, pass
     -
     - 0.77%, pass
     - 0.77%, pass

The total counts 1,756 cells, the top's 292 and four times the channel's 366. Of the top's cells,
58 pad ``scan_out`` ports and 39 are sclk legs, and 15 pad ``prdata``.

Release 1.1 (run hold-eco1-1, ``make eco1-hold-report`` on the ECO's top, run top-eco1-1, with
release 1.0's channel). The ECO's 40 hold cells (``eco1_hold_*``) pad the outputs for the hand-off's
standalone shift constraints and count under port; the report reads them from the ECO's stage
databases after the top's own stages.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Cause
     - eom_channel cells
     - eom_channel um2
     - shaula_eom cells
     - shaula_eom um2
     - Total um2
   * - port
     - 18
     - 130.6
     - 64
     - 874.5
     - 1,397.1
   * - crossing
     - 0
     - 0.0
     - 0
     - 0.0
     - 0.0
   * - SRAM pin
     - 246
     - 3,131.7
     - 67
     - 929.0
     - 13,455.6
   * - scan
     - 86
     - 645.9
     - 121
     - 1,774.5
     - 4,358.2
   * - same domain
     - 16
     - 116.1
     - 80
     - 943.5
     - 1,408.0
   * - all
     - 366
     - 4,024.3
     - 332
     - 4,521.5
     - 20,618.8
   * - standard cells
     -
     - 520,154.0
     -
     - 515,654.3
     - 2,596,270.3
   * - share (budget 2%)
     -
     - 0.77%, pass
     -
     - 0.88%, pass
     - 0.79%, pass

Of the top's 64 port cells, 39 pad ``res_data``, 7 ``rx2_threshold`` and 1 ``res_valid``; 40 of
them are the ECO's.

Earlier run top-lead-2
~~~~~~~~~~~~~~~~~~~~~~

The rest of this section gives the figures of the first full report, from commit 90d3865 and the
databases of run top-lead-2, which rebuilt the channel of run ch-rtl-final and then the top.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Cause
     - eom_channel cells
     - eom_channel um2
     - shaula_eom cells
     - shaula_eom um2
     - Total um2
   * - port
     - 51
     - 370.1
     - 0
     - 0.0
     - 1,480.6
   * - crossing
     - 0
     - 0.0
     - 0
     - 0.0
     - 0.0
   * - SRAM pin
     - 294
     - 4,263.8
     - 23
     - 268.5
     - 17,323.9
   * - scan
     - 26
     - 299.4
     - 43
     - 662.3
     - 1,859.8
   * - same domain
     - 18
     - 137.9
     - 142
     - 1,511.4
     - 2,063.0
   * - all
     - 389
     - 5,071.2
     - 208
     - 2,442.2
     - 22,727.2
   * - standard cells
     -
     - 523,537.9
     -
     - 515,313.2
     - 2,609,464.6
   * - share (budget 2%)
     -
     - 0.97%, pass
     -
     - 0.47%, pass
     - 0.87%, pass

The total counts 1,764 cells, the top's 208 and four times the channel's 389. Before this report
the flow's own count of ``hold<N>`` cells was the only figure:

.. list-table::
   :header-rows: 1

   * - Level
     - Flow count before
     - This report
   * - eom_channel
     - 382 cells, 4,951 um2, 0.95% (run ch-rtl-final)
     - 389 cells, 5,071.2 um2, 0.97%
   * - shaula_eom
     - 233 cells, 3,186 um2, 0.61% (run top-rtl-final)
     - 208 cells, 2,442.2 um2, 0.47%

The channel's ``hold<N>`` cells are 381 with 4,944.9 um2, as in run ch-rtl-final-4, and 8 resized
delay cells add 127.0 um2. Of the top's 208 cells, 171 are ``hold<N>``, 28 are resized delay cells
and 9 are sclk legs.

Where the padding went in run top-lead-2
----------------------------------------

In the channel 294 of the 389 cells (0.81% of 0.97%) pad SRAM inputs, 240 of them on ``A_DIN`` and
47 on ``A_ADDR``. The early SRAM taps were meant to keep SRAM pins out of hold fixing, and they lead
the registers by about 0.8 ns. Hold repair, however, keeps 0.1 ns of margin and adds 0.2 ns of
uncertainty at the SRAM clock pins, which closed a 0.061 ns miss after extraction (run
ch-rtl-final-3). The channel's repair started from -0.331 ns at an SRAM data pin against both, so
most of this padding buys margin rather than the macros' own hold. The 51 port cells pad the
channel-bus outputs (``cb_rdata``, ``cb_rd_data``, ``cb_ack``, ``cb_err``), and the 26 scan cells
the short ``SCD`` links of the chains.

At the top, 39 of the 142 same-domain cells pad the channel-bus inputs of the channels (488 um2),
where hold repair asks 0.3 ns more (run top-lead-2), and 103 pad register data pins. Of the 43 scan
cells, 26 sit in front of ``scan_out`` ports (24 port buffers that the shift-mode repair resized to
delay cells, and 2 hold cells) and 9 are the sclk legs (141.5 um2).

No cell ends only on crossing ends, so crossing is 0 at both levels. Of the report's lines::

    eom_channel  SRAM pin     A_DIN                      240    3,581.6 um2
    shaula_eom   scan         output scan_out             26      393.7 um2
    shaula_eom   same domain  D                          103    1,023.3 um2
    HOLD PASS

Bad inputs
----------

``make hold-report-bad`` writes two copies of the channel's final database. Into one it puts 500
delay cells named as hold repair names its own, on register data pins with a launch clock, and the
report must fail the channel's budget and nothing else. Into the other it puts one hold-named
buffer whose output drives nothing, and the report must fail that cell as unclassified and nothing
else. Both failed as they must::

    all             889   13,236.0   2.49%  budget 2.00%  FAIL
    FAIL eom_channel: hold cells take 2.49% of standard-cell area, over 2%
    FAIL total: hold cells take 2.10% of standard-cell area, over 2%
    FAIL eom_channel: unclassified cell hold0 (no sink)

A walk cut short, a line with a field missing, a missing walk and a missing stage list were also
tried by hand, and each failed the report.

After the ECO rounds
--------------------

The report at commit 3335111, on the levels of runs ch-eco-3 and top-eco-3, counts the cells of the
ECO rounds too.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
     - Share (budget 2%)
   * - eom_channel
     - 373
     - 4,815.4
     - 0.91%
   * - shaula_eom
     - 275
     - 3,837.5
     - 0.74%
   * - Total, top and four channels
     - 1,767
     - 23,099.1
     - 0.88%

By cause in the total: SRAM pin 0.66%, scan 0.11%, same domain 0.07%, port 0.04%, crossing 0.

Limits
------

- The cause comes from the ends of each chain, not from the hold path that asked for the cell. At
  the channel 12 cells end on an SRAM pin and a scan link, at the top 1 on a scan link and a register
  data pin, and each took the first kind of the order above.
- Domains are those of functional mode. The cells of the shift-mode repair all end on scan ports,
  which the scan kind covers whatever the domains.
- The resized delay cells count at full area, although part of it is the buffer they replaced
  (61.7 um2 in the channel, 205.0 um2 at the top, 452 um2 in the total).
- The count rests on the flow's databases, not on sign-off timing.
- If stages are added between ``route`` and ``final`` (an ECO), their cells count and are shown as
  made after route.
