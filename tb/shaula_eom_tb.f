tb/eom_tb_front_end.sv
tb/eom_tb_result_sink.sv
tb/eom_tb_port_checks.sv
tb/shaula_eom_tb.sv
