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
reason = "rst_n is asynchronous and resets the clk domain through the reset synchronizer u_rst_core, whose output resets the pipeline and the registers. Its masks on the two stream accept terms are the next entry."

# The streams' reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is the ARESETn of both streams and masks, one AND gate each, the TVALID and TREADY inputs of the ingest and drain accept terms. The registers that the masks reach are the two units' control registers, which the synchronized reset clears two clk edges after rst_n falls and holds for two edges after it rises, and the enables of their input, verdict and output clock gates, whose data registers are read only after a later accepted beat loads them. No value that depends on rst_n's timing against clk survives the reset."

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

# Port bits that the interface leaves unused

# Tile stream padding
[[allow]]
what = "constant_output"
names = [
    "m_tile_tdata[39]", "m_tile_tdata[40]", "m_tile_tdata[41]", "m_tile_tdata[42]",
    "m_tile_tdata[43]", "m_tile_tdata[44]", "m_tile_tdata[45]", "m_tile_tdata[46]",
    "m_tile_tdata[47]", "m_tile_tdata[48]", "m_tile_tdata[49]", "m_tile_tdata[50]",
    "m_tile_tdata[51]", "m_tile_tdata[52]", "m_tile_tdata[53]", "m_tile_tdata[54]",
    "m_tile_tdata[55]", "m_tile_tdata[56]", "m_tile_tdata[57]", "m_tile_tdata[58]",
    "m_tile_tdata[59]", "m_tile_tdata[60]", "m_tile_tdata[61]", "m_tile_tdata[62]",
    "m_tile_tdata[63]", "m_tile_tdata[103]", "m_tile_tdata[104]", "m_tile_tdata[105]",
    "m_tile_tdata[106]", "m_tile_tdata[107]", "m_tile_tdata[108]", "m_tile_tdata[109]",
    "m_tile_tdata[110]", "m_tile_tdata[111]", "m_tile_tdata[112]", "m_tile_tdata[113]",
    "m_tile_tdata[114]", "m_tile_tdata[115]", "m_tile_tdata[116]", "m_tile_tdata[117]",
    "m_tile_tdata[118]", "m_tile_tdata[119]", "m_tile_tdata[120]", "m_tile_tdata[121]",
    "m_tile_tdata[122]", "m_tile_tdata[123]", "m_tile_tdata[124]", "m_tile_tdata[125]",
    "m_tile_tdata[126]", "m_tile_tdata[127]"
]
reason = "A tile beat carries its two binned entries in TDATA[38:0] and TDATA[102:64], and every other TDATA bit is zero (Interface, section Tile stream)."

[[allow]]
what = "constant_output"
names = ["m_tile_tuser[22]", "m_tile_tuser[23]"]
reason = "TUSER[23:22] of the tile stream is zero (Interface, section Tile stream)."

# Window stream padding
[[allow]]
what = "unread_input"
names = [
    "s_win_tdata[100]", "s_win_tdata[101]", "s_win_tdata[102]", "s_win_tdata[103]",
    "s_win_tdata[104]", "s_win_tdata[105]", "s_win_tdata[106]", "s_win_tdata[107]",
    "s_win_tdata[108]", "s_win_tdata[109]", "s_win_tdata[110]", "s_win_tdata[111]",
    "s_win_tdata[112]", "s_win_tdata[113]", "s_win_tdata[114]", "s_win_tdata[115]",
    "s_win_tdata[116]", "s_win_tdata[117]", "s_win_tdata[118]", "s_win_tdata[119]",
    "s_win_tdata[120]", "s_win_tdata[121]", "s_win_tdata[122]", "s_win_tdata[123]",
    "s_win_tdata[124]", "s_win_tdata[125]", "s_win_tdata[126]", "s_win_tdata[127]"
]
reason = "A window beat carries its ten RAW10 samples in TDATA[99:0]. TDATA[127:100] is zero and not read (Interface, section Window stream)."

[[allow]]
what = "unread_input"
names = ["s_win_tuser[5]", "s_win_tuser[6]", "s_win_tuser[7]"]
reason = "TUSER[7:5] of the window stream is zero and not read (Interface, section Window stream)."

# Word-aligned APB address
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address of word registers, and its bits 1 and 0 are ignored (Interface, section Ports)."

# Hand-off views
# make views writes them under build/flow/views and copies the abstract and the timing models to views/.
[[rebuilt]]
committed = "views/dianthus.lef"
built = "build/flow/views/dianthus.lef"

[[rebuilt]]
committed = "views/dianthus_*.lib"
built = "build/flow/views/dianthus_*.lib"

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
