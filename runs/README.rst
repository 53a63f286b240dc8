Runs
====

Each row is one run of a level's flow. WNS, TNS and hold are the placed figures at the slow corner
in func mode. Overflow is the trial global route's total, and cell area counts standard cells only.
A run that decided something has a record beside this file.

The top's runs so far share these conditions, so their figures are estimates:

- The top's netlist comes from synthesis of the top RTL at commit ec2127a with eom_channel as a black
  box, run by hand, because the make target for the top does not yet leave the channel out.
- The channels are timed by their first placed views (LEF and slow Liberty, written from the channel
  at commit c1d97cf with its clock tree stand-in).
- Clocks are ideal. The SRAM clock pins get -0.8 ns of latency, standing in for the early taps.
- Scan flops are swapped in, but the top's own chains are not stitched. Hold is not repaired.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - top-north-open
     - shaula_eom
     - global route
     - -1.209
     - -34.58
     - +0.478
     - 83,468
     - not run
     - not recorded
     - top_north_fence.rst
   * - top-strip-60
     - shaula_eom
     - global route
     - +0.057
     - 0.000
     - +0.490
     - 18,870
     - not run
     - 545,383
     - top_south_strip.rst
   * - top-sram-centre
     - shaula_eom
     - global route
     - +0.067
     - 0.000
     - +0.483
     - 22,988
     - not run
     - 540,105
     - top_sram_place.rst
   * - top-place
     - shaula_eom
     - global route
     - +0.066
     - 0.000
     - +0.489
     - 4,324
     - not run
     - 538,311
     - top_south_strip.rst
