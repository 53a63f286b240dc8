Bench run backpressure
======================

The ``backpressure`` run used to map itself to the ``b2b`` case, so ``tests/cases/backpressure``
was generated but never read. The run held ``res_ready`` low until the sweep of the b2b case
stopped on a full staging buffer and then drained the stream at random, which tested a full buffer
but never a normal sweep under back-pressure.

Change
------

The run now reads its own case, a normal sweep of 69 words. The result sink holds ``res_ready`` low
for stretches of 1 to 3,000 cycles, drawn at random, and between them drives it high at random in
half of the cycles for 1 to 120 cycles. Every word is compared with the model's stream in order, so
a lost, repeated or reordered word fails the run, and the port check on the stream fails it when
``res_data`` moves or ``res_valid`` falls while a word waits. Two closing checks make sure that the
run applies real back-pressure: a word must have waited at least 1,000 cycles, and more than 4
words (the output queue) must be taken after one low stretch before the stream runs dry, so that
words waited in the buffer memory.

The full-buffer stall moved to the ``b2b`` run, which holds the stream off until the sweep stops
stepping and then drains it at full rate. The fitter still takes one word per cycle inside every
record there, so ``fit_words_per_cycle`` keeps its meaning. ``tb/runs.txt`` says which run does
what.

Results
-------

Both runs pass in Verilator and in the simulator at commit 3d94429 with the bench of this change.

.. code-block:: text

   backpressure: res_ready low in 13918 cycles, a word waited in 4454, longest wait 2523 cycles
   backpressure: at most 61 words taken after one low stretch before the stream ran dry
   90349000: 69 words checked, 7168 valid words sent
   105424000: sweep stalled after 15 windows of lane 0 with the stream held off for 7716 cycles
   FIGURE fit_words_per_cycle 1.000

.. list-table::
   :header-rows: 1

   * - Run
     - Case read
     - Words checked
     - Longest wait of a word
     - Words drained after one low stretch
   * - backpressure, before
     - b2b
     - 669
     - the whole stall (sweep stopped)
     - not measured
   * - backpressure, after
     - backpressure
     - 69
     - 2,523 cycles
     - 61
   * - b2b, after
     - b2b
     - 669
     - 7,716 cycles (sweep stopped)
     - not measured

Checks on bad inputs
--------------------

Two runs on bad inputs failed as they should, and neither was committed:

- With ``res_ready`` held high the closing check failed with ``longest wait of a word was 0
  cycles, expected at least 1000``.
- With one line taken out of the case's expected stream, the sink failed at the first word after
  it: ``word 31 is 00000000, model has 00000800``.

Not checked
-----------

The case has 69 words, fewer than the 260 that the buffer holds, so this run never fills the
buffer. The ``b2b`` run covers that. The check that ``res_valid`` and ``res_data`` never depend on
``res_ready`` in the same cycle is not made by the bench.
