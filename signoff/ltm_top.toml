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

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite inputs that the slave needs not: htrans[0] (SEQ and NONSEQ are served alike) and hwdata[31:16] (no writable register bit lies above bit 15)"

# The raw reset enters each partition at its reset pin, behind which the partition's own reset
# synchronizer stands; the partition's crossings check proves that structure.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_pipe*.core_rst_n"]
modes = ["func"]
reason = "each partition's reset synchronizer, inside the hardened block, is proved by the partition's own crossings check"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a reset synchronizer in each domain"

# register access from the AHB slave (fabric_clk) to the register file (core_clk): a four-phase
# request and acknowledge, each through a two-flop ltm_sync, with the access held while it is open
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.access_request", "u_regfile.access_acknowledge", "u_regfile.core_alive", "u_regfile.irq_core"]
reason = "the request, its acknowledge, the core-alive flag and the core's interrupt, each through a two-flop ltm_sync into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.access_address", "u_ahb_slave.access_write", "u_ahb_slave.access_write_data"]
reason = "held by the AHB slave while access_request is high; the register file takes them on access_take, which follows from the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.access_read_data"]
reason = "held by the register file while access_acknowledge is high; the AHB slave takes it into ahb_hrdata on the acknowledge's synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_pipe*.scan_in"]
modes = ["func"]
reason = "scan inputs, shifted only in shift mode; in function mode scan_en = 0 holds each partition's scan muxes on their functional inputs, which the partition's own sign-off checks"
