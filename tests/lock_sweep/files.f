tb/dmp_model_pkg.sv
tests/lock_sweep/lock_sweep_tb.sv
