Stricter antenna deck on the tops
=================================

The kit's antenna deck passes a gate whose net, joined up to the top metal, reaches a diode
anywhere. A driver that only a higher metal joins then hides a long lower-metal antenna, also on
the nets that cross a channel's edge, which the layout tool sees only through the channel's
abstract. ``make antenna-strict`` therefore runs a copy of the kit's deck, written at run time by
``tests/antenna/strict_deck.py``, in which a diode counts only for the ratio of its own net, on the
merged GDS of a top, and fails on any marker. ``make antenna-strict-bad`` empties the diode cells in
a copy of the GDS and must find markers.

Runs ant-1 and ant-2 are ``make antenna-strict`` at commit 472b46b on release 1.0's top
(``build/shaula_eom/final.gds``) and on release 1.1's ECO top
(``ANTENNA_GDS=build/shaula_eom_eco1/final.gds``), both from this machine's build, whose ECO
final DEF equals that of the clean build of commit 6a80868 (sha256 a4db401dea13,
``clean_build_6a80868.rst``). Run ant-3 is ``make antenna-strict-bad`` on the ECO top. Each took
14 minutes on one core.

.. list-table::
   :header-rows: 1

   * - Run
     - GDS
     - Markers
     - Result
   * - ant-1
     - release 1.0 top
     - 0
     - pass
   * - ant-2
     - release 1.1 top
     - 0
     - pass
   * - ant-3
     - release 1.1 top, diodes emptied
     - 560
     - pass (markers expected)

Run ant-3 finds 112 markers in the cumulative ratio rule of each metal from Metal3 up::

     Ant.b_Metal3         112
     Ant.b_Metal4         112
     Ant.b_Metal5         112
     Ant.b_TopMetal1      112
     Ant.b_TopMetal2      112
   antenna: 560 markers from 31 rules in build/verif/antenna/shaula_eom_eco1/no_diodes.lyrdb

The two tops are clean under the stricter deck, so the ECO's rerouted nets, including the 18.7 um
net from ``u_channel3/cb_err`` to its new buffer (``eco1_layout.rst``), need no diode of their own.
The deck checks the GDS as drawn, and the channels' own diodes count, since the GDS is merged.
