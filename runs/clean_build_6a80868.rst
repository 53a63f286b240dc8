Clean-checkout build at commit 6a80868
======================================

``make signoff`` ran once, uninterrupted, in a fresh clone of commit 6a80868 with an empty
``build/`` and four threads per tool, and took 126 minutes. It built release 1.0's channel and top
from synthesis, then release 1.1's ECO on that top, signed off all three levels with ``--record``
and ran the project's checks on release 1.0's databases and on the ECO's. ``make handoff`` and the
release runs followed on the same build. The sign-off runs are named ch-rel-3 (eom_channel),
top-rel-3 (shaula_eom) and eco1-rel-1 (shaula_eom_eco1), the flat timing runs flat-10 (release 1.0)
and flat-eco1-2 (release 1.1), and the ECO's checks eco1-checks-2.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - Release 1.0 to GDS and views, then the ECO
     - built from synthesis in the clone; the ECO's final DEF equals that of the two earlier builds
       (sha256 a4db401dea13)
   * - Sign-off, eom_channel (ch-rel-3)
     - SIGNOFF PASS eom_channel: 29 passed
   * - Sign-off, shaula_eom (top-rel-3)
     - SIGNOFF PASS shaula_eom: 30 passed
   * - Sign-off, shaula_eom_eco1 (eco1-rel-1)
     - SIGNOFF OPEN shaula_eom_eco1 (not signed off): 30 passed; open: mutants (25 of 30 of all
       against 26)
   * - Scan shift
     - SCAN PASS eom_channel: 10 chains; SCAN PASS shaula_eom: 50 chains, on release 1.0's top and
       on the ECO's
   * - Scan capture by enable
     - CAPTURE PASS eom_channel: 3 patterns, 10 chains; CAPTURE PASS shaula_eom: 7 patterns, 50
       chains, on both tops
   * - Four-state reset check
     - XCHECK PASS: 25 control outputs known after reset, both reset orders, on release 1.0's RTL
       and on the patched RTL
   * - Equivalence
     - EQUIV PASS: eom_channel, shaula_eom, and the ECO's final netlist against the patched RTL
   * - Flat timing
     - FLAT TIMING PASS in both modes on both tops; shift hold +0.054/+0.033 ns on release 1.0
       (flat-10, as flat-9) and +0.084/+0.048 ns on release 1.1 (flat-eco1-2)
   * - Hold report
     - HOLD PASS: release 1.0 0.77% per level and in total; release 1.1 top 0.88%, total 0.79%
   * - Crossing report
     - CROSSINGS PASS: 82 bounds applied and met, on both tops
   * - Scan enable timing, capture timing
     - PASS on both tops
   * - Release bars, release 1.0
     - SIGNOFF PASS eom_channel: 30 passed; SIGNOFF PASS shaula_eom: 31 passed (record compared)
   * - Release bars, release 1.1
     - SIGNOFF FAIL shaula_eom_eco1: 31 passed, the record compared; failed: mutants, since the release
       bars allow no open item
   * - Hand-off views (``make handoff``, release 1.1)
     - HANDOFF PASS: 37 views, the top's from the ECO database (run top-eco1-1); the top's shift
       output hold under its standalone constraints +0.0447 ns slow and +0.0400 ns fast

The lock check passed at every level. The record runs of release 1.0's levels rewrote
``runs/signoff.csv`` with no change, and the ECO level's run added its 17 figures. Release 1.0's
main sign-off items are the same to the last digit as those of ch-rel-1 and top-rel-1.

Not run
-------

* The routed pictures were not drawn again. Release 1.0's are unchanged, and the ECO's 116 cells
  in a die of 5.4 mm do not show at the picture's scale.
* The bad-input runs of release 1.0's checks were not repeated on this build; CI runs them, and
  ``make eco1-checks-bad`` ran on the build of commit 328d1e3, where each failed as it must.
