Runs
====

Each row is one run of a level's flow. WNS, TNS and hold are the placed figures at the slow corner
in func mode, or for a run that reached detailed routing the flow's figures after extraction. Overflow
is the global route's total over the router's reserve (the trial route, or the route before detailed
routing), DRC the router's violations at the end, and cell area counts standard cells only, without
fill. A run that decided something has a record beside this file.

The top's runs so far are estimates, for these reasons:

- Clocks are ideal. The SRAM clock pins get -0.8 ns of latency, standing in for the early taps.
- The channels are timed by their placed views, which rest on the channel's own clock stand-in.
- Scan flops are swapped in, but the top's own chains are not stitched. Hold is not repaired.

Runs top-north-open, top-strip-60, top-sram-centre and top-strip-50 took a netlist of the top RTL
at commit ec2127a, synthesized by hand with eom_channel as a black box, and the channel's first
placed views. Run top-place is ``make place grt image LEVEL=top`` at commit 8782959, with the
channel's views built from commit af0d911. It made ``doc/images/shaula_eom_placed.png``.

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
   * - top-strip-50
     - shaula_eom
     - global route
     - +0.066
     - 0.000
     - +0.489
     - 4,324
     - not run
     - 538,311
     - top_south_strip.rst
   * - top-place
     - shaula_eom
     - global route
     - +0.071
     - 0.000
     - +0.490
     - 3,978
     - not run
     - 540,766
     - 
   * - ch-k1-135
     - eom_channel
     - global route
     - -0.012
     - -0.012
     - +0.176
     - 0
     - not run
     - 494,252
     - channel_outline.rst
   * - ch-corridor-98
     - eom_channel
     - global route
     - +0.073
     - 0.000
     - +0.147
     - 6
     - not run
     - 496,975
     - channel_outline.rst
   * - ch-density-60
     - eom_channel
     - global route
     - +0.073
     - 0.000
     - +0.147
     - 6
     - not run
     - 496,975
     - channel_outline.rst
   * - ch-outline-4to1
     - eom_channel
     - global route
     - +0.032
     - 0.000
     - not recorded
     - 0
     - not run
     - not recorded
     - channel_outline.rst
   * - ch-route-1
     - eom_channel
     - GDS and views
     - +0.466
     - 0.000
     - +0.024
     - 14
     - 0
     - not recorded
     - channel_route.rst
   * - ch-rxclk-pad
     - eom_channel
     - GDS and views
     - +0.278
     - -1.125
     - +0.004
     - 20
     - 0
     - not recorded
     - channel_route.rst
   * - ch-rtl-final-1
     - eom_channel
     - GDS and views
     - -0.108
     - -0.327
     - -0.540
     - 13
     - 0
     - 521,689
     - channel_route.rst
   * - ch-rtl-final-2
     - eom_channel
     - GDS and views
     - +0.482
     - 0.000
     - +0.089
     - 13
     - 0
     - not recorded
     - channel_route.rst
   * - ch-rtl-final-3
     - eom_channel
     - GDS and views
     - +0.565
     - 0.000
     - -0.061
     - not recorded
     - 0
     - not recorded
     - channel_route.rst
   * - ch-rtl-final
     - eom_channel
     - GDS and views
     - +0.565
     - 0.000
     - +0.037
     - 4
     - 0
     - 523,543
     - channel_route.rst
   * - top-route-1
     - shaula_eom
     - final database
     - not extracted
     - not extracted
     - not extracted
     - 4,410
     - 15
     - not recorded
     - top_route.rst
   * - top-route-2
     - shaula_eom
     - GDS
     - +0.563
     - 0.000
     - +0.039
     - 5,333
     - 0
     - not recorded
     - top_route.rst
   * - top-rtl-final-1
     - shaula_eom
     - GDS
     - +0.475
     - 0.000
     - +0.041 (fast -0.017)
     - 5,527
     - 0
     - not recorded
     - top_route.rst
   * - top-rtl-final
     - shaula_eom
     - GDS
     - +0.645
     - 0.000
     - +0.182
     - 4,378
     - 0
     - 520,268
     - top_route.rst
   * - ch-corridor-104
     - eom_channel
     - global route
     - +0.077
     - 0.000
     - not recorded
     - 3
     - not run
     - not recorded
     - channel_route.rst
   * - ch-rtl-final-4
     - eom_channel
     - GDS and views
     - +0.565
     - 0.000
     - +0.037
     - 4
     - 0
     - 523,538
     - channel_route.rst
   * - top-rtl-final-2
     - shaula_eom
     - GDS
     - +0.357 (sign-off -0.011)
     - 0.000
     - +0.142
     - 12,939
     - 0
     - 511,570
     - top_route.rst
   * - top-lead-1
     - shaula_eom
     - GDS
     - +0.495
     - 0.000
     - -0.005 (fast -0.040)
     - not recorded
     - 0
     - not recorded
     - top_chains_hold.rst
   * - top-lead-2
     - shaula_eom
     - GDS
     - +0.495
     - 0.000
     - +0.074 (fast -0.006)
     - not recorded
     - 0
     - not recorded
     - top_chains_hold.rst
   * - ch-eco-3
     - eom_channel
     - GDS and views
     - +0.131
     - 0.000
     - +0.087 (fast)
     - 290
     - 0
     - 526,916
     - eco_rounds.rst
   * - top-eco-3
     - shaula_eom
     - GDS
     - +0.049 (sign-off +0.052)
     - 0.000
     - +0.136 (fast; sign-off +0.130)
     - 5,051
     - 0
     - 520,747
     - eco_rounds.rst
   * - ch-split-1
     - eom_channel
     - final database
     - +0.122
     - 0.000
     - +0.067 (fast)
     - 225
     - 0
     - not recorded
     - pre_route_repair.rst
   * - top-split-2
     - shaula_eom
     - final database
     - -0.185
     - not recorded
     - +0.080 (fast)
     - 5,025
     - 0
     - not recorded
     - pre_route_repair.rst
   * - top-split-3
     - shaula_eom
     - final database
     - -1.320
     - not recorded
     - +0.093 (fast)
     - not recorded
     - 0
     - not recorded
     - top_route.rst
   * - top-pad-1
     - shaula_eom
     - global route
     - +0.396
     - 0.000
     - not recorded
     - 1,635
     - not run
     - not recorded
     - top_route.rst
   * - ch-int-2
     - eom_channel
     - GDS and views
     - +0.069 (sign-off +0.094)
     - 0.000
     - +0.054 (fast; sign-off +0.101)
     - 52
     - 0
     - not recorded
     - channel_route.rst
   * - top-int-1
     - shaula_eom
     - GDS
     - +0.151
     - 0.000
     - +0.096 (fast)
     - 1,316
     - 0
     - 633,685
     - pre_route_repair.rst
   * - ch-int-4
     - eom_channel
     - GDS and views
     - +0.118 (sign-off +0.141)
     - 0.000
     - +0.102 (fast; sign-off +0.079)
     - 52
     - 0
     - 514,054
     - pre_route_repair.rst
   * - top-int-2
     - shaula_eom
     - GDS
     - +0.137
     - 0.000
     - +0.103 (fast)
     - 2,021
     - 0
     - 509,812
     - pre_route_repair.rst
   * - ch-int-5
     - eom_channel
     - GDS and views
     - +0.127
     - 0.000
     - +0.162 (fast)
     - 4
     - 0
     - 525,908
     - pre_route_repair.rst
   * - top-int-3
     - shaula_eom
     - GDS
     - +0.166
     - 0.000
     - +0.162 (fast)
     - 3,119
     - 0
     - 514,617
     - top_route.rst
   * - ch-int-6
     - eom_channel
     - GDS and views
     - +0.133 (sign-off +0.261)
     - 0.000
     - +0.090 (fast; sign-off +0.109)
     - 4
     - 0
     - 519,755
     - channel_route.rst
   * - top-int-4
     - shaula_eom
     - GDS
     - +0.151 (sign-off +0.266)
     - 0.000
     - +0.092 (fast; sign-off +0.097)
     - 2,681
     - 0
     - 511,744
     - top_route.rst
   * - ch-int-7
     - eom_channel
     - GDS and views
     - +0.132 (sign-off +0.260)
     - 0.000
     - +0.088 (fast; sign-off +0.109)
     - 4
     - 0
     - 520,154
     - pre_route_repair.rst
   * - top-int-5
     - shaula_eom
     - GDS
     - +0.166 (sign-off +0.129)
     - 0.000
     - +0.065 (fast; sign-off +0.123)
     - 7,000
     - 0
     - 513,936
     - top_route.rst
   * - ch-rel-1
     - eom_channel
     - GDS and views
     - +0.132 (sign-off +0.260)
     - 0.000
     - +0.115 (fast; sign-off +0.109)
     - 4 (25 after repair)
     - 0
     - 520,154
     - release_1_0.rst
   * - top-rel-1
     - shaula_eom
     - GDS
     - +0.101 (sign-off +0.183)
     - 0.000
     - +0.125 (fast; sign-off +0.123)
     - 6,546 (7,015 after repair)
     - 0
     - 514,221
     - release_1_0.rst
   * - top-eco1-1
     - shaula_eom_eco1
     - GDS
     - +0.101 (sign-off +0.171)
     - 0.000
     - +0.124 (fast; sign-off +0.122)
     - not run (incremental route of 356 nets)
     - 0
     - 515,654
     - eco1.rst

Runs ch-split-1 to top-pad-1 took the frozen netlist of runs ch-eco-3 and top-eco-3 through the
flow with repair split by corner, in scratch build folders. Runs ch-int-2 to top-int-5 are the
builds of the RTL with the scan capture gates and ``cb_ref_flags``, each channel run followed by a
top run on its views. Runs ch-rel-1 and top-rel-1 are the release build, made in a clean checkout
(``release_1_0.rst``). Run top-eco1-1 is release 1.1's ECO on the database of top-rel-1, which every
build since has repeated to the same final DEF.

The flow's figures of the runs before ch-eco-3 and top-eco-3 were timed without the extracted
wires, which the final stage wrote but never read back (``views_wires.rst``), and read up to 0.5 ns
optimistic. Sign-off figures stand beside them where a run had one.

Equivalence runs have none of these figures, so they stand in ``equivalence.rst`` instead of a row.
The final netlists of both levels were proven equal to their RTL there (channel 503 s, top 29 s).

The flat timing of both levels (runs flat-1 to flat-6) has none of them either and stands in
``flat_timing.rst``. So do the scan enable timing (runs se-1 to se-5, ``scan_enable_timing.rst``),
the capture timing by enable (runs cap-1 to cap-4, ``capture_timing.rst``), the sign-off
constraint checks of the capture enables (runs sdc-cap-1 to sdc-cap-5,
``capture_enable_constraints.rst``), the scan capture runs (capture-0 and capture-1,
``scan_capture.rst``), the antenna runs on the channel's abstract (ant-lef-1 and ant-lef-2,
``channel_antenna_lef.rst``), the stricter antenna deck on both tops' GDS (ant-1 to ant-3,
``antenna_strict.rst``), the survivor proofs of release 1.1's mutants (surv-1, surv-2 and
surv-bad-2, ``eco1_mutants.rst``) and the trials of the shift-mode balance
(``shift_balance.rst``).
The project's checks on the release build (flat-7, se-6, cap-5, capture-2, xing-2 and the rest)
stand in ``release_1_0.rst``.

``signoff.csv`` is written by the sign-off command itself (``signoff run ... --record``, which
``make signoff`` passes), one row for each figure of each level's last full run. The runs and
their check lines stand in ``signoff_runs.rst``.
