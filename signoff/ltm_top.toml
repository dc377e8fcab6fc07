include = "signoff/ltm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ltm_top/1_synth.v"
odb = "build/ltm_top/6_final.odb"
gds = "build/ltm_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ltm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltm_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "ltm_pipe"
lef = "build/ltm_pipe/views/ltm_pipe.lef"
gds = "build/ltm_pipe/6_final.gds"
lib = { slow = "build/ltm_pipe/views/ltm_pipe_SS.lib", typical = "build/ltm_pipe/views/ltm_pipe_TT.lib", fast = "build/ltm_pipe/views/ltm_pipe_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location in the layout; the RTL declares the ports only"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a reset synchronizer in each domain"
