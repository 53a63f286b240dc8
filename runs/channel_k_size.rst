Channel size against the class count K
======================================

The channel came out at about 38,500 cells with K = 4, 43% over the plan's 27,000. K is the
design's sizing parameter, accepted from 1 to 5, so the channel was synthesized at four values of K
(run ch-k-size, channel RTL of commit a4542aa, the flow's synthesis script and functional
constraints, K set in a scratch copy of the channel's top file only).

.. list-table::
   :header-rows: 1

   * - K
     - Cells
     - Area with SRAMs (um2)
     - Counters (16K + K)
   * - 1
     - 26,423
     - 847,337
     - 17
   * - 2
     - 30,389
     - 909,590
     - 34
   * - 4
     - 38,540
     - 1,040,975
     - 68
   * - 5
     - 42,888
     - 1,104,368
     - 85

Each class costs about 4,000 cells: 17 counters of 32 bits with their adders and dump path, and a
class's share of the per-phase error sums. K = 1 comes nearest the planned 27,000 (2% under), so the
channel is built with K = 1. A record then holds 16 + 1 + 1 = 18 words and the fitter reads one class
per phase. The class split by preceding bits stays in the RTL, the model and the specification for
any K from 1 to 5, and the default parameter is the one place that sets it.

What K = 1 gives up: error counts are no longer split by the run length of the preceding bits, so
the eye map shows no data-dependent split. Data-dependent jitter is still measured, by the
correlator and the DDJ reduction, which do not depend on K.
