Sign-off runs
=============

Each level's last full sign-off run (``make signoff``, or ``signoff run signoff/LEVEL.toml --record``), with
its check lines and the key items, as the command printed them. The figures stand in ``runs/signoff.csv``.

eom_channel, run ch-eco-3
-------------------------

Layout from commit 3335111, checked at commit 9800bf3::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 32 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  bench        17 of 17 items passed, 96 s
    PASS  crossings    8 of 8 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  antenna      1 of 1 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  parasitics   3 of 3 items passed, 213 s
    PASS  electrical   19 of 19 items passed, 218 s
    PASS  corners      12 of 12 items passed, 218 s
    PASS  slack        39 of 39 items passed, 219 s
    PASS  macros       11 of 11 items passed, 230 s
    PASS  routing      6 of 6 items passed, 423 s
    PASS  lvs          11 of 11 items passed, 472 s
    PASS  constrained  19 of 19 items passed, 510 s
    PASS  clocks       16 of 16 items passed, 510 s
    PASS  sdc          24 of 24 items passed, 510 s
    PASS  exceptions   3 of 3 items passed, 510 s
    PASS  power        5 of 5 items passed, 522 s
    PASS  ir           2 of 2 items passed, 645 s
    PASS  gatesim      24 of 24 items passed, 710 s
    PASS  rtl          7 of 7 items passed, 936 s
    PASS  mutants      2 of 2 items passed, 1011 s
    PASS  drc          3 of 3 items passed, 1559 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eom_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Selected items::

    slack setup/func/slow_1p08V_125C: pass, 0.45352 ns (at least 0), u_emap_ram1.u_macro/B_DOUT[9] to u_emap_ram1.rdata[9]$_DFF_P_/D
    slack output_setup/func/slow_1p08V_125C: pass, 0.16216 ns (at least 0), u_dwell.threshold[7]$_DFFE_PN1P_/Q to rx_threshold[7]
    slack hold/func/fast_1p32V_m40C: pass, 0.11084 ns (at least 0), u_pattern.edge_lock$_DFFE_PN0P_/Q to u_pattern.window_mismatch[8]$_DFFE_PN0P_/SCD
    slack output_hold/shift/fast_1p32V_m40C: pass, 0.12759 ns (at least 0), u_dwell.threshold[0]$_DFFE_PN0P_/Q to rx_threshold[0]
    ir drop/VDD: pass, 0.19542 % (at most 1.5), 2.35 mV at u_capture.fall_samples[116]$_DFF_N_ (426.187, 1104.25)
    ir drop/VSS: pass, 0.16542 % (at most 1.5), 1.98 mV at clkbuf_leaf_5__19226_ (385.397, 1100.28)
    drc deck: pass, ran 862 KLayout rules; markers in build/signoff/eom_channel/drc
    power total: pass, 46.71 mW on the run test=workload, mode func, corner typ_1p20V_25C
    clocks port_skew/func/slow_1p08V_125C/rxclk: pass, 0.11325 ns (at most 0.5), u_link.config_data[8]$_DFFE_PN0P_/CLK at 2.186, mean 2.073; 0 of 148 port registers over
    clocks port_skew/func/slow_1p08V_125C/cclk: pass, 0.075702 ns (at most 0.5), u_control.cb_rd_data[26]$_DFF_P_/CLK at 1.598, mean 1.522; 0 of 137 port registers over

shaula_eom, run top-eco-3
-------------------------

Layout from commit 3335111 on the channel of run ch-eco-3, checked at commit 7c144e5. The only open
check is the mutant bar, whose survivors stand in ``signoff/pending``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 27 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  antenna      1 of 1 items passed, 73 s
    PASS  bench        21 of 21 items passed, 88 s
    PASS  crossings    9 of 9 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 131 s
    PASS  parasitics   3 of 3 items passed, 151 s
    PASS  electrical   19 of 19 items passed, 152 s
    PASS  slack        45 of 45 items passed, 153 s
    PASS  corners      12 of 12 items passed, 176 s
    PASS  coverage     3 of 3 items passed, 276 s
    PASS  macros       15 of 15 items passed, 344 s
    PASS  clocks       13 of 13 items passed, 384 s
    PASS  constrained  19 of 19 items passed, 415 s
    PASS  gatesim      24 of 24 items passed, 416 s
    PASS  power        9 of 9 items passed, 416 s
    PASS  exceptions   3 of 3 items passed, 422 s
    PASS  sdc          28 of 28 items passed, 494 s
    PASS  routing      6 of 6 items passed, 547 s
    PASS  ir           2 of 2 items passed, 645 s
    PASS  lvs          12 of 12 items passed, 769 s
    PASS  rtl          7 of 7 items passed, 832 s
    OPEN  mutants      1 of 2 items passed, 1410 s
    PASS  drc          3 of 3 items passed, 3909 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN shaula_eom (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Selected items::

    slack setup/func/slow_1p08V_125C: pass, 0.23336 ns (at least 0), u_seq.pipe_channel[3][1]$_DFF_P_/Q to u_seq.word_data[3]$_DFF_P_/D
    slack output_setup/func/slow_1p08V_125C: pass, 0.051676 ns (at least 0), u_channel1/rx_threshold[7] to rx1_threshold[7]
    slack hold/func/fast_1p32V_m40C: pass, 0.12982 ns (at least 0), u_seq.cb_rd_addr[7]$_DFFE_PN0P_/Q to u_seq.reader_addr[4]$_DFFE_PN0P_/SCD
    slack output_hold/shift/fast_1p32V_m40C: pass, 0.14402 ns (at least 0), u_stage.out_data[0][4]$_DFFE_PP_/Q to res_data[4]
    mutants all: fail, 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see build/signoff/shaula_eom/mutants/mutants.csv
    mutants control: pass, 80 % (at least 70), 16 of 20 caught (0 others proved equivalent); see build/signoff/shaula_eom/mutants/mutants.csv
    ir drop/VDD: pass, 0.04925 % (at most 1.5), 0.591 mV at _30109_ (2705.72, 192.38)
    ir drop/VSS: pass, 0.27467 % (at most 1.5), 3.3 mV at input4127 (1846.53, 1353.03)
    drc deck: pass, ran 862 KLayout rules; markers in build/signoff/shaula_eom/drc
    power total: pass, 225.7 mW on the run test=workload, mode func, corner typ_1p20V_25C
    levels eom_channel: pass, build/signoff/eom_channel/report.json says PASS
