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
