rtl/pnt_tx_pipe.sv
tests/unit/tx_pipe_tb.sv
