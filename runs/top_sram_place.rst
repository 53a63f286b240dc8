Top SRAMs at the east end
=========================

Run top-sram-centre placed ``u_stage_ram`` and ``u_qtable_ram`` on the south edge just east of the
die centre, next to the hub of the top's logic (``u_seq``, ``u_apb``, ``u_fit``). Placement timing
was met, but the trial global route overflowed around the SRAMs::

    Total  949033  392447  41.35%  14 / 12 / 22988
    [INFO GRT-9011] Tightest area (3528.0, 86.4) (3556.8, 115.2) um: 221% of what detailed routing can fill; 3.0% of the die is above 100%.

Every channel bus runs east and west along the south strip from the hub. An SRAM blocks Metal1 to
Metal4, and the Metal5 straps over it take part of the last horizontal layer, so the buses to the
eastern channels had to squeeze over the SRAMs or through the strip above them.

The SRAMs now stand at the east end of the south strip, where only part of the last channel's bus
passes, with the result stream's pins between them. Their read registers are placed at their pins
after global placement, so the distance to the fitter falls on register-to-register paths, which
have the time for it. The Metal5 straps over the SRAMs went from a 12 um to a 30 um pitch, which
still crosses both of their supply pin groups.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAMs
     - Placed WNS (ns)
     - Global route WNS (ns)
     - Overflow
     - Tightest gcell
     - Wire (m)
   * - top-sram-centre
     - centre
     - +0.067
     - +0.028
     - 22,988
     - 221%
     - 3.55
   * - top-strip-50
     - east end
     - +0.066
     - +0.068
     - 4,324
     - 117%
     - 3.13

The move was first seen on an abstract of the planned channel outline (overflow 27,313 against
2,324) and then repeated with the channel's placed views, which gave the figures above. Detailed
routing was not run, so whether the remaining overflow clears is not known.
