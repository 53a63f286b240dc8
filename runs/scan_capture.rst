Scan capture per enable
=======================

Every domain shifts while ``scan_en`` is high, and only the domain whose bit of ``scan_cap_en`` is
set sees the capture pulse. The capture run checks this on the routed netlist of each level. You
run it with ``make scan-capture LEVEL=channel`` or ``LEVEL=top``, and ``make scan-capture-bad``
shows it failing. Both targets write into ``build/verif/scan_capture/<level>``.

How the run works
-----------------

The netlist is written from the final database (``SCAN_CAP_DB``, by default
``build/<level>/final.odb``), and at the top the channel's netlist is written from
``build/eom_channel/final.odb`` as well. ``tests/scan/capture_map.py`` then walks every chain from
its ``scan_in`` port through the scan inputs of its flops to its ``scan_out`` port, and traces the
clock pin of each flop back through buffers, inverters, the test multiplexer and the capture gate.
The capture gate's ``GATE`` pin is traced to the bit of ``scan_cap_en`` that drives it. The map
stops with an error if a chain mixes clock roots, if a flop is clocked from ``sclk`` without a
capture gate, if the walked length differs from the length in the placement log, or if a clock
path passes a cell other than a buffer, inverter, delay cell, multiplexer or clock gate. It writes
the chain table (``good/chains.txt``) and the flops of every chain in shift order
(``good/flops.txt``).

At the channel the ``cclk`` port carries ``sclk`` through a model of the top's cclk capture gate in
the testbench, so the channel has two enables: its own ``scan_cap_en`` port and that model.

The testbench ``tests/scan/capture_tb.sv`` applies one pattern per enable and a last one with no
enable. Each pattern is shifted in while the previous one is shifted out, with random bits on every
chain and random values on every functional input and on the front-end and APB resets in every
cycle. ``rst_n`` stays high. Times in the 40 ns cycle are taken from the sclk rise.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Time
     - Action
   * - 25 ns
     - Drive ``scan_in`` and the functional inputs.
   * - 30 ns
     - In the last load cycle, set the pattern's enable bit and drive ``scan_en`` low. In the
       capture cycle, drive ``scan_en`` high and clear the enable bit.
   * - 39 ns
     - Sample ``scan_out``.
   * - 40 ns
     - The sclk rise, which is the capture pulse after ``scan_en`` has fallen.

The memories are filled with random words once the first load is in, because the writes made
while the flops were still unknown leave unknown words behind.

After each capture the first N bits shifted out of a chain of N flops are compared with the N bits
that were loaded into it. A run fails on any of these:

- a bit of a chain outside the enabled domain that differs from its load,
- an enabled domain in which no bit differs from its load,
- an unknown bit anywhere in the unloads,
- a shift outside the captures that does not pass the pattern through at the chain's length,
- a map error, a missing database or chain report, a simulator error or a time-out
  (``SCAN_CAP_TIMEOUT``, 1800 s by default, and a watchdog in the testbench).

``SCAN_CAP_SEED`` sets the simulator's seed (1 by default).

Runs
----

Run capture-1 is both targets at commit ``2e89742`` on the final databases of layout runs ch-int-7
and top-int-5, the builds of the RTL with the capture gates, with seeds 1, 2 and 3. Each run took
less than 30 s at either level. Every run of ``scan-capture`` passed, and every shift outside the captures passed the
pattern at all 50 chains of the top and all 10 of the channel.

The chains map as expected. At the top, ``scan_cap_en[0]`` covers the top's nine cclk chains and
the two cclk chains of every channel, 17 chains in all.

.. list-table:: Run capture-1, top, seed 1
   :header-rows: 1

   * - Enable
     - Domain
     - Chains
     - Bits
     - Changed bits
     - Other bits
     - Other bits changed
     - Unknown bits
   * - ``scan_cap_en[0]``
     - cclk
     - 17
     - 6052
     - 2089
     - 14031
     - 0
     - 0
   * - ``scan_cap_en[1]``
     - pclk
     - 1
     - 99
     - 10
     - 19984
     - 0
     - 0
   * - ``scan_cap_en[2]``
     - rxclk0
     - 8
     - 3483
     - 1259
     - 16600
     - 0
     - 0
   * - ``scan_cap_en[3]``
     - rxclk1
     - 8
     - 3483
     - 1299
     - 16600
     - 0
     - 0
   * - ``scan_cap_en[4]``
     - rxclk2
     - 8
     - 3483
     - 1340
     - 16600
     - 0
     - 0
   * - ``scan_cap_en[5]``
     - rxclk3
     - 8
     - 3483
     - 1149
     - 16600
     - 0
     - 0
   * - none
     -
     - 0
     - 0
     -
     - 20083
     - 0
     - 0

.. list-table:: Run capture-1, channel, seed 1
   :header-rows: 1

   * - Enable
     - Domain
     - Chains
     - Bits
     - Changed bits
     - Other bits
     - Other bits changed
     - Unknown bits
   * - ``scan_cap_en``
     - rxclk
     - 8
     - 3483
     - 1084
     - 465
     - 0
     - 0
   * - testbench gate on ``cclk``
     - cclk
     - 2
     - 465
     - 154
     - 3483
     - 0
     - 0
   * - none
     -
     - 0
     - 0
     -
     - 3948
     - 0
     - 0

With seeds 2 and 3 the other domains again came back unchanged. The changed bits of the enabled
domain were 2227, 12, 1240, 1278, 1092 and 1136 for bits 0 to 5 at seed 2, and 2204, 5, 1168,
1112, 1419 and 1103 at seed 3. At the channel they were 1069 and 151 at seed 2, and 1223 and 143
at seed 3.

Run capture-0 came first. It took the committed RTL at ``cfe292f`` through the full flow of both
levels in a separate checkout (``make LEVEL=channel final views``, then ``make LEVEL=top final``)
and ran both targets on those final databases with seeds 1, 2 and 3. Its netlists held a few flops fewer
(3944 scan flops at the channel and 20065 at the top, against 3948 and 20083), and it passed in
the same way.

Bad netlist
-----------

``make scan-capture-bad`` ties the ``GATE`` pin of one capture gate to 1'b1 in a copy of the
netlist, ``u_pclk_scan_gate`` at the top and ``u_rxclk_scan_gate`` at the channel, and runs the
testbench on it with the map of the good netlist. The target passes only when the run fails and
every error is a difference from the load in a chain of the tied gate's domain.

.. list-table:: Tied gates
   :header-rows: 1

   * - Run
     - Level
     - Tied gate
     - Errors
     - Where
   * - capture-1, seed 1
     - ``shaula_eom``
     - ``u_pclk_scan_gate``
     - 6
     - chain 40 in every pattern but the pclk one, with 10, 6, 6, 10, 6 and 5 bits changed
   * - capture-1, seed 1
     - ``eom_channel``
     - ``u_rxclk_scan_gate``
     - 16
     - all 8 rxclk chains in the cclk pattern and in the pattern with no enable
   * - capture-0, seed 1
     - ``shaula_eom``
     - ``u_cclk_scan_gate`` (by ``SCAN_CAP_TIED_shaula_eom``, once)
     - 102
     - all 17 cclk chains in the six other patterns

Seeds 2 and 3 gave the same errors with other bit counts (5 to 41 bits of chain 40 at the top). The
map itself also refuses the tied netlist, since the tied gate no longer takes its enable from
``scan_cap_en``::

    capture map: chain 0 is clocked from sclk with no capture gate

Failures on the way
-------------------

The first channel run filled the memories at time 0 and failed on one unknown bit in the cclk
pattern::

    ERROR: tests/scan/capture_tb.sv:64: pattern 1, cclk gate (cclk): chain 8 (cclk gate (cclk))
    shifted out 1 unknown bits, the first from flop 2

Flop 2 of chain 8 is ``u_emap_ram0.rdata[25]``, which takes the read data of an eye-map SRAM. The
SRAM had been written during the first load from flops that were still unknown. The memories are
now filled after the first load.

A run stopped by ``SCAN_CAP_TIMEOUT=1`` fails with ``capture run of eom_channel stopped after 1
s``, and a missing database stops the target before the map.

What is not checked
-------------------

- Timing. The simulation runs with the cells' timing paths and checks off. Whether ``scan_en``
  and ``scan_cap_en`` settle before the capture edge at every gate and scan-enable pin is left to
  the scan-enable and capture timing runs.
- The captured values of the enabled domain are not compared with an expected response. The run
  asks only that some bit changed and that none is unknown. The pclk domain changes few bits when
  it captures (5 to 12 of 99 in run capture-1), so a stray pclk capture shows in few bits.
- Several enables at once. The interface leaves that outcome undefined.
- State outside the chains, such as SRAM contents and the latches of the clock gates.
- The real top cclk gate at the channel level. The channel runs against the testbench's model of
  it, and the real gate is checked at the top.
- The tied gate of the top's bad target sits in the top's netlist only. A tied rxclk gate is
  shown at the channel, whose netlist all four channel instances share.
- One random load per enable and seed.
