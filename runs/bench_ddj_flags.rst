Bench run timeout and the DDJ flags
===================================

DDJ word 0 now carries the reference dwell's flags: bit 15 when the dwell ran to its last counting
word with every word enabled, and bit 13 when it ended by the gate time-out. The ``timeout`` case
gives channel 3 a reference dwell that times out after 250 of its 256 counting words (window kind 2
in ``ch3_windows.hex``), so its DDJ packet is flagged valid and must carry bit 13.

Checks
------

The result sink compares all 32 bits of every word with the model's stream, DDJ word 0 included,
with no mask. The ``timeout`` run also checks the flags against its own stimulus, apart from the
model: for each DDJ packet it looks up the lane's reference window and requires bit 13 exactly when
that window ends by time-out, with bit 15 clear in that case. One DDJ packet of four must carry the
flag, and one fit packet (channel 2 at code 0x80) as before.

The run passes in Verilator and in the simulator with the RTL at commit 3d94429:

.. code-block:: text

   gate time-out: 1 record and 1 of 4 DDJ packets flagged

The expected word of channel 3 is ``2e7c2016``: DDJ valid, code 0x7C, bit 13 set, bit 15 clear and
22 histories seen. The other three channels' words have bit 15 set.

Checks on bad inputs
--------------------

Neither run was committed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - Expected word 6 of the case changed to ``2e7c8016`` (bit 15 in place of bit 13)
     - fails: ``sink: word 6 is 2e7c2016, model has 2e7c8016 (packet 2e7c2016, word 0)``
   * - The same wrong expected word, with a copy of the RTL in which ``u_ddj`` puts either flag
       into bit 15 and never sets bit 13, so that the design and the model agree
     - fails on the stimulus check: ``DDJ word 0 2e7c8016 of channel 3 has bits 15 and 13 at 10, its
       reference dwell timed out``

Run time
--------

The two time-outs of the case fall in different dwells, so the run ends near 907 us of simulated
time and takes 11 to 14 s in Verilator, about a third of the whole bench (39 s for the twelve runs
on this machine, where the sign-off command asks for under 40 s for all runs together).
