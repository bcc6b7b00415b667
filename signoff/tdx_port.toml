# ==========================================================================
# tdx_port.toml: port partition sign-off configuration
# ==========================================================================

include = "signoff/tdx_port.limits.toml"
design  = "designs/tdx_port.json"

[vars]
variant = "row"
results = "build/tdx_port/pnr/results/asap7/tdx_port"

[files]
synth = "build/tdx_port/synth/tdx_port.v"
def   = "$results/$variant/6_final.def"
gds   = "$results/$variant/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tdx_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tdx_port.shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

# The partition is tested where it stands, so its bench also runs the top's banks
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# --------------------------------------------------------------------------
# Port budgets: link clock
# --------------------------------------------------------------------------

[[timing.port]]
name     = "rx*"
modes    = ["func"]
input_ns = [0.0, 0.600]
driver   = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "ack*"
modes     = ["func"]
output_ns = [0.0, 0.700]
load_ff   = 10

[[timing.port]]
name      = "crd_beat*"
modes     = ["func"]
output_ns = [0.0, 0.700]
load_ff   = 10

[[timing.port]]
name      = "crd_msg*"
modes     = ["func"]
output_ns = [0.0, 0.700]
load_ff   = 10

[[timing.port]]
name      = "wake"
modes     = ["func"]
output_ns = [0.0, 0.700]
load_ff   = 10

# --------------------------------------------------------------------------
# Port budgets: core clock
# --------------------------------------------------------------------------

[[timing.port]]
name     = "gnt*"
modes    = ["func"]
input_ns = [0.0, 0.250]
driver   = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name     = "flush"
modes    = ["func"]
input_ns = [0.0, 0.350]
driver   = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name     = "agt_enable*"
modes    = ["func"]
input_ns = [0.0, 0.350]
driver   = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name     = "core_rst_n"
modes    = ["func"]
input_ns = [0.0, 0.350]
driver   = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "ann*"
modes     = ["func"]
output_ns = [0.0, 0.500]
load_ff   = 10

[[timing.port]]
name      = "lane_flit*"
modes     = ["func"]
output_ns = [0.0, 0.500]
load_ff   = 10

[[timing.port]]
name      = "cfg*"
modes     = ["func"]
output_ns = [0.0, 0.500]
load_ff   = 10

[[timing.port]]
name      = "idle"
modes     = ["func"]
output_ns = [0.0, 0.500]
load_ff   = 10

# --------------------------------------------------------------------------
# Port budgets: clocks, asynchronous inputs and scan
# --------------------------------------------------------------------------

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.350]
driver   = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# --------------------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["lnk_rst_n"]
modes  = ["func"]
reason = "the link reset is asynchronous at the pin and released through the link-side reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_full_rst_sync.*"]
modes  = ["func"]
reason = "the core reset enters the link clock through the full-reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["crd_gray"]
reason = "message credit counts arrive as Gray codes from the top's core clock, one bit change a cycle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rxbuf.commit_gray_q*"]
reason = "commit pointer in Gray code, one beat a link cycle, into the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rxbuf.read_gray_q*"]
reason = "read pointer in Gray code, one beat a core cycle, back into the link clock"

[[crossing]]
scheme = "qualified"
from   = ["u_rxbuf.meta_q*"]
reason = "beat metadata is read only for committed beats, which the synchronized commit pointer admits"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"
