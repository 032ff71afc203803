include = "signoff/fandango.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fandango/1_synth.v"
odb = "build/fandango/6_final.odb"
gds = "build/fandango/6_final.gds"

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS NOT IN THE SPECIFICATION'S BUDGETS
# Scan ports carry no functional data; the tester's budget is 40% of the shift period. In func they keep the
# budget of their chain's clock so that nothing is left unconstrained.

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The AHB-Lite reset is sampled at hclk edges like the bus, with the AHB inputs' budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "every access is a 32-bit word, so the byte offset inside the word is not used"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, and htrans[1] alone tells a transfer from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CTRL, the one writable register, has bits 0 and 6:4 only; the other write-data bits are not stored"

# CLOCK-DOMAIN CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_ahb_regs.u_core_reset_seen.stage1", "u_ahb_regs.u_core_reset_seen.stage2"]
modes = ["func"]
reason = "the core reset pin asserts at once and is released through reset synchronizers on clk, and on hclk where the fabric side sees the core in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request", "u_ahb_regs.core_ack"]
reason = "request and acknowledge of the four-phase register handshake, each through a sync_cell into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.request_index", "u_ahb_regs.request_write", "u_ahb_regs.request_enable", "u_ahb_regs.request_conf_min"]
to = ["ctrl_enable", "ctrl_conf_min", "u_ahb_regs.core_read_data"]
reason = "the register address, direction and write data are held in the fabric domain while the request is up, and the core loads from them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.core_read_data"]
to = ["ahb_hrdata"]
reason = "the read data is held in the core domain while the acknowledge is up, and the fabric loads it only on the synchronized acknowledge"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added by the flow after synthesis"
