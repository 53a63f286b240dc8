Top north strip fenced for the port buffers
===========================================

Run top-north-open was the first with the channel's placed views. The channel came out at
1389.6 x 1296.54 um, wider than planned, so the die grew to 5689.44 x 1481.76 um and the south strip
to 43 rows. Placement missed by far::

    worst slack max -1.209
    tns max -34.576

The worst path ran inside the divider, from ``u_div.g_step[6].u_step.rem_low[9]`` to
``u_div.g_step[7].u_step.rem_low[39]``, with endpoints 149 um apart but 9.8 mm of wire: its cells
sat in the south strip near x = 800 um and, through the 30 um gap between ``u_channel0`` and
``u_channel1``, in the north strip at y = 1466 um. The south strip was nearly full at the placement
density, and global placement spread the overflow into the only other rows, the 20 um north strip.
The trial global route then overflowed 83,468 times.

Global placement now runs with a placement blockage over the north strip. The blockage is removed
afterwards, the ports are buffered, and the buffers of the front-end ports are fenced into the north
strip by an exclusive region, so that nothing else enters it in repair or legalization.

.. list-table::
   :header-rows: 1

   * - Run
     - North strip
     - Placed WNS (ns)
     - Placed TNS (ns)
     - Global route WNS (ns)
     - Overflow
   * - top-north-open
     - open
     - -1.209
     - -34.58
     - -1.395
     - 83,468
   * - top-strip-60
     - fenced
     - +0.057
     - 0.000
     - -0.256
     - 18,870

The cell area of top-north-open was not recorded before its database was overwritten.
