Sign-off runs
=============

Each level's last full sign-off runs, with their check lines and main items as the command printed
them. The run with ``--record`` wrote the figures in
``runs/signoff.csv``, and the release run (``--release``) compared its own figures with them.

Clean-checkout build with release 1.1, runs ch-rel-3, top-rel-3 and eco1-rel-1
------------------------------------------------------------------------------

``make signoff`` in a fresh clone of commit 6a80868 with an empty ``build/``
(``clean_build_6a80868.rst``). Release 1.0's two levels gave their release figures again, and the
ECO level of release 1.1 left one item open::

    SIGNOFF PASS eom_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS shaula_eom: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN shaula_eom_eco1 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

Main items of eco1-rel-1::

    frozen placement: pass 0 changes
    frozen clock_tree: pass 0 changes
    frozen listed: pass 0 frozen.except names that match no change
    goals cells_added: pass 116 (at most 130)
    goals cells_removed: pass 19 (at most 30)
    goals cells_moved: pass 0 (at most 0)
    goals nets_rerouted: pass 356 (at most 400)
    equiv registers: pass 4293 of 4293 registers' next states proved equal to the synthesised netlist
    rtl registers: pass 4161 of 4287 registers' next states proved equal to the RTL
    rtl random: pass 0 differences from the RTL in 64 random runs of 20000 cycles
    slack setup/func/slow_1p08V_125C: pass 0.17522 ns (at least 0), u_seq.word_channel[0]$_DFF_P_/Q to u_fit.info_discard[1]$_DFFE_PP_/D
    slack hold/func/fast_1p32V_m40C: pass 0.12188 ns (at least 0), u_seq.tag_channel[1]$_DFFE_PN0P_/Q to u_seq.pipe_channel[0][1]$_DFF_P_/D
    slack output_hold/shift/fast_1p32V_m40C: pass 0.22461 ns (at least 0), u_channel1/rx_threshold[5] to rx1_threshold[5]
    mutants all: fail 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open]
    mutants control: pass 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

The release runs of release 1.0's levels on that build::

    SIGNOFF PASS eom_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS shaula_eom: 31 passed; not applicable: frozen, rebuilt, faults

The release run of the ECO level fails on its one open item, since the release bars allow none::

    FAIL  mutants      1 of 2 items passed, 1423 s
    SIGNOFF FAIL shaula_eom_eco1 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

Clean-checkout build, runs ch-rel-2 and top-rel-2
--------------------------------------------------

``make signoff`` in a fresh clone of commit f1e1239 (``clean_build_f1e1239.rst``)::

    SIGNOFF PASS eom_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS shaula_eom: 30 passed; not applicable: frozen, rebuilt, faults, record

The lock check passed at both levels (PASS  lock  2 of 2 items passed). Every selected item below
came out the same as in ch-rel-1 and top-rel-1, for example::

    slack output_setup/func/slow_1p08V_125C: pass, 0.26042 ns (at least 0), u_dwell.threshold[7]$_DFFE_PN1P_/Q to rx_threshold[7]
    slack setup/func/slow_1p08V_125C: pass, 0.18253 ns (at least 0), u_seq.word_channel[0]$_DFF_P_/Q to u_fit.info_discard[1]$_DFFE_PP_/D
    slack hold/func/fast_1p32V_m40C: pass, 0.12287 ns (at least 0), u_seq.tag_channel[1]$_DFFE_PN0P_/Q to u_seq.pipe_channel[0][1]$_DFF_P_/D
    mutants all: pass, 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)

The release runs on that build::

    SIGNOFF PASS eom_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS shaula_eom: 31 passed; not applicable: frozen, rebuilt, faults

eom_channel, run ch-rel-1
-------------------------

Layout built in a clean checkout of commit 697c3fe, which the later commits of the release leave
unchanged. The run with ``--record``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  placement    3 of 3 items passed, 62 s
    PASS  antenna      1 of 1 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  crossings    9 of 9 items passed, 198 s
    PASS  grid         7 of 7 items passed, 444 s
    PASS  lvs          11 of 11 items passed, 833 s
    PASS  routing      6 of 6 items passed, 1397 s
    PASS  bench        17 of 17 items passed, 1662 s
    PASS  parasitics   3 of 3 items passed, 2285 s
    PASS  electrical   19 of 19 items passed, 2286 s
    PASS  corners      12 of 12 items passed, 2286 s
    PASS  slack        39 of 39 items passed, 2286 s
    PASS  coverage     3 of 3 items passed, 2286 s
    PASS  power        5 of 5 items passed, 2321 s
    PASS  macros       11 of 11 items passed, 2362 s
    PASS  drc          3 of 3 items passed, 2603 s
    PASS  ir           2 of 2 items passed, 2726 s
    PASS  exceptions   3 of 3 items passed, 2819 s
    PASS  clocks       16 of 16 items passed, 2819 s
    PASS  constrained  19 of 19 items passed, 2819 s
    PASS  sdc          24 of 24 items passed, 2820 s
    PASS  rtl          7 of 7 items passed, 2831 s
    PASS  gatesim      24 of 24 items passed, 3109 s
    PASS  mutants      2 of 2 items passed, 3385 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eom_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Selected items::

    slack setup/func/slow_1p08V_125C: pass, 0.40029 ns (at least 0), u_pointer.phase[17]$_DFFE_PN0P_/Q to u_pointer.phase[19]$_DFFE_PN0P_/D
    slack output_setup/func/slow_1p08V_125C: pass, 0.26042 ns (at least 0), u_dwell.threshold[7]$_DFFE_PN1P_/Q to rx_threshold[7]
    slack hold/func/fast_1p32V_m40C: pass, 0.10939 ns (at least 0), u_control.u_sync_toggles.stage1[0]$_DFF_PN0_/Q to u_control.u_sync_toggles.stage2[0]$_DFF_PN0_/D
    slack output_hold/shift/fast_1p32V_m40C: pass, 0.11818 ns (at least 0), u_dwell.threshold[5]$_DFFE_PN0P_/Q to rx_threshold[5]
    mutants all: pass, 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see build/signoff/eom_channel/mutants/mutants.csv
    mutants control: pass, 90 % (at least 70), 18 of 20 caught (1 others proved equivalent); see build/signoff/eom_channel/mutants/mutants.csv
    ir drop/VDD: pass, 0.15633 % (at most 1.5), 1.88 mV at rxclk_sram_branch (459.317, 1089.09)
    ir drop/VSS: pass, 0.14308 % (at most 1.5), 1.72 mV at rxclk_sram_branch (459.317, 1092.12)
    drc deck: pass, ran 862 KLayout rules; markers in build/signoff/eom_channel/drc
    power total: pass, 45.81 mW on the run test=workload, mode func, corner typ_1p20V_25C
    clocks port_skew/func/slow_1p08V_125C/rxclk: pass, 0.073046 ns (at most 0.5), u_counters.top[107]$_DFF_P_/CLK at 2.08, mean 2.007; 0 of 149 port registers over
    clocks port_skew/func/slow_1p08V_125C/cclk: pass, 0.030935 ns (at most 0.5), u_control.cb_rd_data[26]$_DFF_P_/CLK at 2.099, mean 2.13; 0 of 137 port registers over

The release run on the same build::

    SIGNOFF PASS eom_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

shaula_eom, run top-rel-1
-------------------------

Layout built at commit a0be213 in the same checkout, on the channel of run ch-rel-1. The run with
``--record``::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  crossings    9 of 9 items passed, 155 s
    PASS  placement    3 of 3 items passed, 177 s
    PASS  grid         7 of 7 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 201 s
    PASS  antenna      1 of 1 items passed, 224 s
    PASS  parasitics   3 of 3 items passed, 358 s
    PASS  electrical   19 of 19 items passed, 359 s
    PASS  slack        45 of 45 items passed, 360 s
    PASS  corners      12 of 12 items passed, 360 s
    PASS  coverage     3 of 3 items passed, 391 s
    PASS  bench        21 of 21 items passed, 592 s
    PASS  routing      6 of 6 items passed, 610 s
    PASS  power        9 of 9 items passed, 680 s
    PASS  macros       15 of 15 items passed, 686 s
    PASS  clocks       13 of 13 items passed, 748 s
    PASS  constrained  19 of 19 items passed, 749 s
    PASS  exceptions   3 of 3 items passed, 749 s
    PASS  sdc          28 of 28 items passed, 750 s
    PASS  lvs          12 of 12 items passed, 1014 s
    PASS  rtl          7 of 7 items passed, 1254 s
    PASS  ir           2 of 2 items passed, 1824 s
    PASS  gatesim      24 of 24 items passed, 3203 s
    PASS  mutants      2 of 2 items passed, 4151 s
    PASS  drc          3 of 3 items passed, 4778 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shaula_eom: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Selected items::

    slack setup/func/slow_1p08V_125C: pass, 0.18253 ns (at least 0), u_seq.word_channel[0]$_DFF_P_/Q to u_fit.info_discard[1]$_DFFE_PP_/D
    slack output_setup/func/slow_1p08V_125C: pass, 0.3818 ns (at least 0), u_channel3/rx_threshold[7] to rx3_threshold[7]
    slack hold/func/fast_1p32V_m40C: pass, 0.12287 ns (at least 0), u_seq.tag_channel[1]$_DFFE_PN0P_/Q to u_seq.pipe_channel[0][1]$_DFF_P_/D
    slack output_hold/shift/fast_1p32V_m40C: pass, 0.20665 ns (at least 0), u_stage.out_data[0][11]$_DFFE_PP_/Q to res_data[11]
    mutants all: pass, 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent); see build/signoff/shaula_eom/mutants/mutants.csv
    mutants control: pass, 80 % (at least 70), 16 of 20 caught (0 others proved equivalent); see build/signoff/shaula_eom/mutants/mutants.csv
    ir drop/VDD: pass, 0.042167 % (at most 1.5), 0.506 mV at clkbuf_3_1__f__00364_ (4140.24, 199.832)
    ir drop/VSS: pass, 0.28442 % (at most 1.5), 3.41 mV at port_rxclk05522 (480.364, 1352.86)
    drc deck: pass, ran 862 KLayout rules; markers in build/signoff/shaula_eom/drc
    power total: pass, 222.6 mW on the run test=workload, mode func, corner typ_1p20V_25C
    clocks port_skew/func/slow_1p08V_125C/pclk: pass, 0.010696 ns (at most 0.6), u_apb.u_port.req_wdata[18]$_DFFE_PN0P_/CLK at 1.224, mean 1.234; 0 of 84 port registers over
    clocks port_skew/func/slow_1p08V_125C/cclk: pass, 0.15994 ns (at most 0.5), u_stage.out_data[1][3]$_DFFE_PP_/CLK at 3.603, mean 3.443; 0 of 141 port registers over
    levels eom_channel: pass, build/signoff/eom_channel/report.json says PASS

A first release run started before the run with ``--record`` had written the top's figures, so it
compared them with those of run top-eco-3 and failed on the record alone::

    FAIL  record       15 of 18 items passed, 0 s
            fail exceptions: 48, recorded as 46 (within 0.02)
            fail setup_slack_ns: 0.18253, recorded as 0.051676 (within 0.128)
            fail wire_length_um: 2.5264e+06, recorded as 2.429e+06 (within 4.86e+04)
    SIGNOFF FAIL shaula_eom (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The release run started again once the figures were written::

    SIGNOFF PASS shaula_eom: 30 passed; not applicable: lock, frozen, rebuilt, faults
