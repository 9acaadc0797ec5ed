include = "signoff/wasat_voq_eco1.limits.toml"
design = "build/eco1/wasat_voq_eco1.json"

# A whole run of either level passed at patience 1 (signoff-7, about 3,000 s, with the constraint checks
# the longest), and run mut-5 showed that a larger value lengthens no mutant proof. A larger value only
# finds a hung tool later, so it stays at 1.
patience = 1

# The base with the HBM base write guard of the patch in eco/, laid out from synthesis by make eco1
[vars]
build = "build/eco1"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

# BENCHES
# Verilator stops at the first $error unless its error limit is raised, so each failed check is reported
[[extra_bench]]
top = "voq_gating_tb"
files = ["model/fakeram7_64x256.sv", "tb/voq_gating_tb.sv"]
plusargs = ["+verilator+error+limit+100"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"


# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_regs.acknowledge"]
reason = "four-phase request and acknowledge of the APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asserted asynchronously, released through a synchronizer in each clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write_data", "u_apb_bridge.request_address", "u_apb_bridge.request_write"]
reason = "held from the request's rise until its acknowledge, and taken only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.acknowledge_data", "u_apb_regs.acknowledge_error"]
reason = "held from the acknowledge's rise until the request falls, and taken only on the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch where the APB scan chain passes from the pclk tree to the clk_core tree"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB3 inputs that the slave needs no value of: an access is taken on apb_psel alone and runs to its end, and no writable field is wider than 8 bits"
