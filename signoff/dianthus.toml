include = "signoff/dianthus.limits.toml"
design = "design.json"

# A flat block of 80,000 instances: every tool gets four times its default time
patience = 4

# Kit macros with the project's behavioural models
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.sv"]

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Clock and reset pins, driven like the other ports
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

# Stream and APB budgets in the shift mode, as in the functional mode
[[timing.port]]
name = "s_win_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_tile_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.250]
output_ns = [0.0, 2.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports, against their chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.000]
output_ns = [0.0, 3.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

# Clock-domain crossings and asynchronous resets

# APB request into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req"]
reason = "The bridge raises the four-phase request on pclk and holds it until the acknowledge. The core samples it through the two-flop synchronizer u_regs.u_req_sync."

# Acknowledge back to the bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "The core half raises the acknowledge on clk and holds it until the request falls. The bridge samples it through the two-flop synchronizer u_bridge.u_ack_sync."

# Interrupt to apb_irq
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq"]
reason = "The interrupt is a level register on clk and reaches apb_irq through the two-flop synchronizer u_bridge.u_irq_sync."

# Access held by the bridge
[[crossing]]
scheme = "qualified"
from = ["u_bridge.addr", "u_bridge.write", "u_bridge.wdata", "u_bridge.strb"]
reason = "The bridge loads the address, direction, write data and strobes before it raises the request and holds them until the acknowledge falls. The core takes them into u_regs.access_* only in the cycle after it sees the synchronized request, through the handshake clock gate."

# Response held by the core
[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata", "u_regs.err"]
reason = "The core sets the read data and the error bit with the acknowledge and holds them until the request falls. The bridge loads prdata and pslverr only in the cycle in which the synchronized acknowledge completes the access, through its response clock gate."

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1"]
modes = ["func"]
reason = "rst_n is asynchronous and enters the clk domain only through the reset synchronizer u_rst_core, whose output resets the pipeline and the registers."

# APB reset
[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.stage1", "u_rst_hs.stage1"]
modes = ["func"]
reason = "presetn is asynchronous and enters the pclk domain through the reset synchronizer u_rst_apb, which resets the bridge, and the clk domain through u_rst_hs, which resets the core half of the handshake."

# Scan is added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin and links the chains after synthesis"

# Power figures
# One bench run for each figure: make signoff sets power_run for the idle and half-rate runs.
[vars]
power_run = "test=workload"

# Activity is counted only while the run carries its load, between the two times that the bench prints.
[power]
workload = "$power_run"
mode = "func"
from_ns = "load_from_ns"
to_ns = "load_to_ns"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"
