include = "signoff/ltm_pipe.limits.toml"
design = "designs/ltm_pipe.json"

[files]
synth = "build/ltm_pipe/1_synth.v"
odb = "build/ltm_pipe/6_final.odb"
gds = "build/ltm_pipe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ltm_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltm_pipe_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location in the layout; the RTL declares the ports only"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset, asserted at once and released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode holds the synchronous resets released, and the raw reset still reaches only the reset synchronizer, whose two flops are in no scan chain"

# port budgets derived from the top's, in Partition port budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["pix_in_*", "scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.540]

[[timing.port]]
name = ["pix_out_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.540]

[[timing.port]]
name = ["grid_wr_*", "grid_rd_valid", "grid_rd_addr*", "grid_commit", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.150]

[[timing.port]]
name = ["grid_rd_data*", "grid_live_bank", "grid_valid"]
modes = ["func"]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
