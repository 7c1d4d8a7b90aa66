rtl/srl_pkg.sv
rtl/srl_clock_gate.sv
rtl/srl_log_ram.sv
rtl/srl_index_ram.sv
rtl/srl_hash.sv
rtl/srl_return_tree.sv
rtl/srl_log_bank.sv
rtl/srl_index.sv
rtl/srl_window_side.sv
rtl/srl_store_window.sv
rtl/srl_load_pipe.sv
rtl/srl_ckpt.sv
rtl/srl_drain.sv
rtl/srl_csr.sv
rtl/srl_counters.sv
rtl/srl.sv
