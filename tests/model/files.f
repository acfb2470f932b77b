tb/dmp_model_pkg.sv
tests/model/model_tb.sv
