Crossing bounds
===============

Every crossing, and every asynchronous input, carries its own ``set_max_delay -ignore_clock_latency``
of one destination period with ``set_false_path -hold``. ``make crossing-report`` times each bound on
exactly the paths that its constraint names, for each level, mode and corner, on the routed
database and its extracted wires scaled per corner, and fails when a bound is missed or a report
cannot be read. A bound that has no path in one mode is shown as ``none`` there and not counted.

Run xing-1 is ``make crossing-report`` on the levels of runs ch-eco-3 and top-eco-3. All 78 timed
bounds are met. The tightest is the APB request held into the core side (6.4 ns, +0.333 ns at the
slow corner), then the raw ``rst_n`` at the top (+0.560 ns). The channel's reset kill has no path in
shift mode, where scan_en holds every reset off.

Excerpt of ``build/verif/crossings/summary.txt``::

    level shaula_eom mode func corner slow
      PASS  bound 1     6.4 ns  scan_in[0] (+49) -> any: 90 endpoints, worst slack +3.689 ns
      PASS  bound 2     6.4 ns  any -> scan_out[0] (+49): 50 endpoints, worst slack +2.227 ns
      PASS  bound 3     6.4 ns  rst_n -> any: 13 endpoints, worst slack +0.560 ns
      PASS  bound 4    20.0 ns  presetn -> any: 2 endpoints, worst slack +18.804 ns
      PASS  bound 5     6.4 ns  rx0_rst_n (+3) -> any: 8 endpoints, worst slack +6.263 ns
      PASS  bound 6     6.4 ns  u_apb.u_port.req_toggle$_DFFE_PN0P_ -> u_apb.u_regs.u_req_sync.stage1$_DFF_PN0_: 1 endpoints, worst slack +5.602 ns
      PASS  bound 7     6.4 ns  u_apb.u_port.u_alive_sync.stage2$_DFF_PN0_ -> u_apb.u_regs.u_link_sync.stage1$_DFF_PN0_: 1 endpoints, worst slack +5.051 ns
      PASS  bound 8     6.4 ns  u_apb.u_port.req_addr[0]$_DFFE_PN0P_ (+46) -> cclk: 155 endpoints, worst slack +0.333 ns
      PASS  bound 9    20.0 ns  u_apb.u_regs.ack_toggle$_DFFE_PN0P_ -> u_apb.u_port.u_ack_sync.stage1$_DFF_PN0_: 1 endpoints, worst slack +19.175 ns
      PASS  bound 10   20.0 ns  u_apb.u_regs.alive_stretch[7]$_DFF_PN0_ -> u_apb.u_port.u_alive_sync.stage1$_DFF_PN0_: 1 endpoints, worst slack +19.239 ns
      PASS  bound 11   20.0 ns  u_seq.sweep_busy$_DFFE_PN0P_ -> u_apb.u_port.u_busy_sync.stage1$_DFF_PN0_: 1 endpoints, worst slack +18.629 ns
      PASS  bound 12   20.0 ns  u_apb.u_regs.ack_err$_DFFE_PN0P_ (+32) -> pclk: 34 endpoints, worst slack +18.258 ns

The bad-input run (``make crossing-report-bad``) cuts the channel's first crossing bound to 0.5 ns
in a copy of its constraints and must fail that bound alone::

      FAIL  bound 2     0.5 ns  u_control.kill$_DFFE_PN0P_ -> u_rx_reset.stage1$_DFF_PP0_/RESET_B (+1): 4 endpoints, worst slack -0.546 ns
    CROSSINGS FAIL: 1 of 10 bounds missed, 0 problems
