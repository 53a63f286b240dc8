Antenna data of the channel's abstract
======================================

The top places 1,181 antenna diodes (``sg13g2_antennanp``) at the channels' edges, one beside every
channel input pin and one beside every top-level gate that a channel output drives
(``flow/shaula_eom/block_antennas.tcl``). They were added because an abstract without antenna
figures would hide the gates inside a channel from the top's router. Run ant-lef-1 judged them
with the hand-off abstract of the channel, whose antenna figures the project writes itself.

Run ant-lef-1 is ``make handoff handoff-antennas`` at commit 100e96b on the layouts of runs ch-eco-3
and top-eco-3.

Antenna figures of the abstract
-------------------------------

``flow/handoff/lef_antenna.py`` takes the abstract that the layout tool writes and replaces its
antenna lines with figures worked out from the final DEF and the kit's cell and SRAM LEF. An input
gets the sum of the gate areas on its net inside the level, an output the diffusion area of its
driver, and every signal pin the metal of its net on the pin's layer, pin shape included. That
metal figure also counts wire that joins the pin only through a higher layer, so it can only
overstate the ratio at the level above.

The gate and diffusion areas agree with the layout tool's own figures on every pin of both levels::

    gate area: ours 40.60 um2, the tool's 40.60 um2 over all pins, 0 pins differ by over 5%
    diffusion area: ours 64.46 um2, the tool's 64.46 um2 over all pins, 0 pins differ by over 5%
    partial metal area: ours 548.16 um2, the tool's 471.65 um2 over all pins, 238 pins differ by over 5%

The metal areas differ in two ways. The tool leaves out the pin shape, 0.135 um2 on 290 of the
channel's 297 signal pins. On the other seven they differ by more, because the tool takes another
part of the net. It gives 19.64 um2 for ``cb_rd_data[25]``, which is the net's 98 um run on Metal5,
where the net holds 6.86 um2 on Metal4, the pin's layer. The abstract that the top's flow reads therefore carried the gate areas inside the
channel already, so the comment in ``block_antennas.tcl`` that the abstract has no antenna figures
no longer holds for the layout tool used here.

Antenna check of the top
------------------------

``make handoff-antennas`` reads the top's final DEF with the channel's hand-off abstract and runs
the router's antenna check three times: with every diode, without the 810 diodes on nets that end
on a channel input, and without any of the 1,181. Removed diodes leave their wires in place. The
same script was also run once on the layout tool's abstract of the channel.

.. list-table::
   :header-rows: 1

   * - Diodes at the channels' edges
     - Kept
     - Nets over a ratio, hand-off abstract
     - Nets over a ratio, layout tool's abstract
   * - all kept (as routed)
     - 1,181
     - 0
     - 0
   * - those on channel inputs removed
     - 371
     - 1
     - 2
   * - all removed
     - 0
     - 78
     - 87

Without any diode, 77 of the 78 nets break the cumulative ratio of 200 at a top-level gate that a
channel output drives, up to 769 on ``_00105_`` at ``rebuffer1550/A``. There the channel's driver
joins the net only through Metal5, so the top's Metal3 wire to its own gate sees no diffusion when
it is etched. Without the diodes on channel inputs, one net breaks the ratio, and again at a
top-level gate rather than at the channel pin::

    Net: net1793
      Pin:   rebuffer1794/A (sg13g2_buf_1)
        Layer: Metal3
          Cumulative area ratio:  246.63
          Required ratio:  200.00 (Cumulative area) (VIOLATED)
      Pin:   u_channel2/cb_wdata[14] (eom_channel)

No channel input pin breaks a ratio in any case, so the gates inside the channels need no diode
at the top.

Decision
--------

The diodes are kept as routed. The 371 diodes at top-level gates are needed, and the diodes on
channel inputs protect one net. Removing 809 of those 810 would save about 4,400 um2 (0.85% of the
top's 520,747 um2 of standard cells, as sign-off counts it) and would take a new route of the top
and a new sign-off run. If the top is routed again for another reason, the diodes on channel
inputs can be placed only where this check asks for them.

Run ant-lef-2 on the final layouts
----------------------------------

Run ant-lef-2 is the same check on the layouts of runs ch-int-7 and top-int-5, which carry the scan
capture gates and ``cb_ref_flags``. The channel's abstract again agrees with the layout tool's on
gate and diffusion area (45.90 and 67.90 um2 over its 300 signal pins). The top has 1,193 diodes at
the channels' edges, 804 of them on channel inputs.

.. list-table::
   :header-rows: 1

   * - Diodes at the channels' edges
     - Kept
     - Nets over a ratio, hand-off abstract
     - Nets over a ratio, layout tool's abstract
   * - all kept (as routed)
     - 1,193
     - 0
     - 0
   * - those on channel inputs removed
     - 389
     - 0
     - 0
   * - all removed
     - 0
     - 57
     - 57

All 57 nets break the ratio at top-level gates that a channel output drives, up to 1,039 on
``_00068_`` at ``rebuffer3873/A``. On this route the diodes on channel inputs protect nothing, so
the next route of the top can leave them out and save about 4,380 um2 (0.85% of its 513,936 um2 of
standard cells), with this check run again on that route. The release keeps the layout as routed.

Not checked
-----------

The strict KLayout antenna deck was not run on the top's GDS. Sign-off's own antenna check passed
at run top-eco-3. The cases without diodes were judged by the router's check alone and were not
routed again, so a repair route could move wires and change their count. Side and cut areas are
not written into the abstract, since the kit's rules give no side-area ratio.
