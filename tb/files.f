tb/qm_tb_pkg.sv
tb/qm_tb_scoreboard.sv
tb/qm_tb_register_host.sv
tb/qm_tb_scheduler.sv
tb/qm_tb_ingress.sv
tb/thika_qm_tb.sv
