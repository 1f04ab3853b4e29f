tb/pb_model_pkg.sv
tb/pb_agents_pkg.sv
tb/pb_reg_driver.sv
tb/solent_pb_checks.sv
tb/solent_pb_tb.sv
