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
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.100]
load_ff   = 10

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
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# The top grid joins the partition by vias from its M6 straps onto the M5 supply
# pins. Those that all four copies share are the feed points.
# Written by flow/checks/bumps.py from both layouts.
[power]
workload = "test=workload"
mode     = "func"
sources.VDD = [
    ["M5", 1.572, 11.196], ["M5", 6.972, 11.196], ["M5", 12.372, 11.196], ["M5", 17.772, 11.196],
    ["M5", 23.172, 11.196], ["M5", 28.572, 11.196], ["M5", 33.972, 11.196], ["M5", 39.372, 11.196],
    ["M5", 44.772, 11.196], ["M5", 50.172, 11.196], ["M5", 55.572, 11.196], ["M5", 60.972, 11.196],
    ["M5", 66.372, 11.196], ["M5", 71.772, 11.196], ["M5", 77.172, 11.196], ["M5", 82.572, 11.196],
    ["M5", 87.972, 11.196], ["M5", 93.372, 11.196], ["M5", 98.772, 11.196], ["M5", 104.172, 11.196],
    ["M5", 109.572, 11.196], ["M5", 114.972, 11.196], ["M5", 120.372, 11.196], ["M5", 125.772, 11.196],
    ["M5", 131.172, 11.196], ["M5", 136.572, 11.196], ["M5", 141.972, 11.196], ["M5", 147.372, 11.196],
    ["M5", 152.772, 11.196], ["M5", 158.172, 11.196], ["M5", 1.572, 21.996], ["M5", 6.972, 21.996],
    ["M5", 12.372, 21.996], ["M5", 17.772, 21.996], ["M5", 23.172, 21.996], ["M5", 28.572, 21.996],
    ["M5", 33.972, 21.996], ["M5", 39.372, 21.996], ["M5", 44.772, 21.996], ["M5", 50.172, 21.996],
    ["M5", 55.572, 21.996], ["M5", 60.972, 21.996], ["M5", 66.372, 21.996], ["M5", 71.772, 21.996],
    ["M5", 77.172, 21.996], ["M5", 82.572, 21.996], ["M5", 87.972, 21.996], ["M5", 93.372, 21.996],
    ["M5", 98.772, 21.996], ["M5", 104.172, 21.996], ["M5", 109.572, 21.996], ["M5", 114.972, 21.996],
    ["M5", 120.372, 21.996], ["M5", 125.772, 21.996], ["M5", 131.172, 21.996], ["M5", 136.572, 21.996],
    ["M5", 141.972, 21.996], ["M5", 147.372, 21.996], ["M5", 152.772, 21.996], ["M5", 158.172, 21.996],
    ["M5", 1.572, 32.796], ["M5", 6.972, 32.796], ["M5", 12.372, 32.796], ["M5", 17.772, 32.796],
    ["M5", 23.172, 32.796], ["M5", 28.572, 32.796], ["M5", 33.972, 32.796], ["M5", 39.372, 32.796],
    ["M5", 44.772, 32.796], ["M5", 50.172, 32.796], ["M5", 55.572, 32.796], ["M5", 60.972, 32.796],
    ["M5", 66.372, 32.796], ["M5", 71.772, 32.796], ["M5", 77.172, 32.796], ["M5", 82.572, 32.796],
    ["M5", 87.972, 32.796], ["M5", 93.372, 32.796], ["M5", 98.772, 32.796], ["M5", 104.172, 32.796],
    ["M5", 109.572, 32.796], ["M5", 114.972, 32.796], ["M5", 120.372, 32.796], ["M5", 125.772, 32.796],
    ["M5", 131.172, 32.796], ["M5", 136.572, 32.796], ["M5", 141.972, 32.796], ["M5", 147.372, 32.796],
    ["M5", 152.772, 32.796], ["M5", 158.172, 32.796], ["M5", 1.572, 43.596], ["M5", 6.972, 43.596],
    ["M5", 12.372, 43.596], ["M5", 17.772, 43.596], ["M5", 23.172, 43.596], ["M5", 28.572, 43.596],
    ["M5", 33.972, 43.596], ["M5", 39.372, 43.596], ["M5", 44.772, 43.596], ["M5", 50.172, 43.596],
    ["M5", 55.572, 43.596], ["M5", 60.972, 43.596], ["M5", 66.372, 43.596], ["M5", 71.772, 43.596],
    ["M5", 77.172, 43.596], ["M5", 82.572, 43.596], ["M5", 87.972, 43.596], ["M5", 93.372, 43.596],
    ["M5", 98.772, 43.596], ["M5", 104.172, 43.596], ["M5", 109.572, 43.596], ["M5", 114.972, 43.596],
    ["M5", 120.372, 43.596], ["M5", 125.772, 43.596], ["M5", 131.172, 43.596], ["M5", 136.572, 43.596],
    ["M5", 141.972, 43.596], ["M5", 147.372, 43.596], ["M5", 152.772, 43.596], ["M5", 158.172, 43.596],
    ["M5", 1.572, 54.396], ["M5", 6.972, 54.396], ["M5", 12.372, 54.396], ["M5", 17.772, 54.396],
    ["M5", 23.172, 54.396], ["M5", 28.572, 54.396], ["M5", 33.972, 54.396], ["M5", 39.372, 54.396],
    ["M5", 44.772, 54.396], ["M5", 50.172, 54.396], ["M5", 55.572, 54.396], ["M5", 60.972, 54.396],
    ["M5", 66.372, 54.396], ["M5", 71.772, 54.396], ["M5", 77.172, 54.396], ["M5", 82.572, 54.396],
    ["M5", 87.972, 54.396], ["M5", 93.372, 54.396], ["M5", 98.772, 54.396], ["M5", 104.172, 54.396],
    ["M5", 109.572, 54.396], ["M5", 114.972, 54.396], ["M5", 120.372, 54.396], ["M5", 125.772, 54.396],
    ["M5", 131.172, 54.396], ["M5", 136.572, 54.396], ["M5", 141.972, 54.396], ["M5", 147.372, 54.396],
    ["M5", 152.772, 54.396], ["M5", 158.172, 54.396], ["M5", 1.572, 65.196], ["M5", 6.972, 65.196],
    ["M5", 12.372, 65.196], ["M5", 17.772, 65.196], ["M5", 23.172, 65.196], ["M5", 28.572, 65.196],
    ["M5", 33.972, 65.196], ["M5", 39.372, 65.196], ["M5", 44.772, 65.196], ["M5", 50.172, 65.196],
    ["M5", 55.572, 65.196], ["M5", 60.972, 65.196], ["M5", 66.372, 65.196], ["M5", 71.772, 65.196],
    ["M5", 77.172, 65.196], ["M5", 82.572, 65.196], ["M5", 87.972, 65.196], ["M5", 93.372, 65.196],
    ["M5", 98.772, 65.196], ["M5", 104.172, 65.196], ["M5", 109.572, 65.196], ["M5", 114.972, 65.196],
    ["M5", 120.372, 65.196], ["M5", 125.772, 65.196], ["M5", 131.172, 65.196], ["M5", 136.572, 65.196],
    ["M5", 141.972, 65.196], ["M5", 147.372, 65.196], ["M5", 152.772, 65.196], ["M5", 158.172, 65.196],
    ["M5", 1.572, 75.996], ["M5", 6.972, 75.996], ["M5", 12.372, 75.996], ["M5", 17.772, 75.996],
    ["M5", 23.172, 75.996], ["M5", 28.572, 75.996], ["M5", 33.972, 75.996], ["M5", 39.372, 75.996],
    ["M5", 44.772, 75.996], ["M5", 50.172, 75.996], ["M5", 55.572, 75.996], ["M5", 60.972, 75.996],
    ["M5", 66.372, 75.996], ["M5", 71.772, 75.996], ["M5", 77.172, 75.996], ["M5", 82.572, 75.996],
    ["M5", 87.972, 75.996], ["M5", 93.372, 75.996], ["M5", 98.772, 75.996], ["M5", 104.172, 75.996],
    ["M5", 109.572, 75.996], ["M5", 114.972, 75.996], ["M5", 120.372, 75.996], ["M5", 125.772, 75.996],
    ["M5", 131.172, 75.996], ["M5", 136.572, 75.996], ["M5", 141.972, 75.996], ["M5", 147.372, 75.996],
    ["M5", 152.772, 75.996], ["M5", 158.172, 75.996], ["M5", 1.572, 86.796], ["M5", 6.972, 86.796],
    ["M5", 12.372, 86.796], ["M5", 17.772, 86.796], ["M5", 23.172, 86.796], ["M5", 28.572, 86.796],
    ["M5", 33.972, 86.796], ["M5", 39.372, 86.796], ["M5", 44.772, 86.796], ["M5", 50.172, 86.796],
    ["M5", 55.572, 86.796], ["M5", 60.972, 86.796], ["M5", 66.372, 86.796], ["M5", 71.772, 86.796],
    ["M5", 77.172, 86.796], ["M5", 82.572, 86.796], ["M5", 87.972, 86.796], ["M5", 93.372, 86.796],
    ["M5", 98.772, 86.796], ["M5", 104.172, 86.796], ["M5", 109.572, 86.796], ["M5", 114.972, 86.796],
    ["M5", 120.372, 86.796], ["M5", 125.772, 86.796], ["M5", 131.172, 86.796], ["M5", 136.572, 86.796],
    ["M5", 141.972, 86.796], ["M5", 147.372, 86.796], ["M5", 152.772, 86.796], ["M5", 158.172, 86.796],
    ["M5", 1.572, 97.596], ["M5", 6.972, 97.596], ["M5", 12.372, 97.596], ["M5", 17.772, 97.596],
    ["M5", 23.172, 97.596], ["M5", 28.572, 97.596], ["M5", 33.972, 97.596], ["M5", 39.372, 97.596],
    ["M5", 44.772, 97.596], ["M5", 50.172, 97.596], ["M5", 55.572, 97.596], ["M5", 60.972, 97.596],
    ["M5", 66.372, 97.596], ["M5", 71.772, 97.596], ["M5", 77.172, 97.596], ["M5", 82.572, 97.596],
    ["M5", 87.972, 97.596], ["M5", 93.372, 97.596], ["M5", 98.772, 97.596], ["M5", 104.172, 97.596],
    ["M5", 109.572, 97.596], ["M5", 114.972, 97.596], ["M5", 120.372, 97.596], ["M5", 125.772, 97.596],
    ["M5", 131.172, 97.596], ["M5", 136.572, 97.596], ["M5", 141.972, 97.596], ["M5", 147.372, 97.596],
    ["M5", 152.772, 97.596], ["M5", 158.172, 97.596], ["M5", 1.572, 108.396], ["M5", 6.972, 108.396],
    ["M5", 12.372, 108.396], ["M5", 17.772, 108.396], ["M5", 23.172, 108.396], ["M5", 28.572, 108.396],
    ["M5", 33.972, 108.396], ["M5", 39.372, 108.396], ["M5", 44.772, 108.396], ["M5", 50.172, 108.396],
    ["M5", 55.572, 108.396], ["M5", 60.972, 108.396], ["M5", 66.372, 108.396], ["M5", 71.772, 108.396],
    ["M5", 77.172, 108.396], ["M5", 82.572, 108.396], ["M5", 87.972, 108.396], ["M5", 93.372, 108.396],
    ["M5", 98.772, 108.396], ["M5", 104.172, 108.396], ["M5", 109.572, 108.396], ["M5", 114.972, 108.396],
    ["M5", 120.372, 108.396], ["M5", 125.772, 108.396], ["M5", 131.172, 108.396], ["M5", 136.572, 108.396],
    ["M5", 141.972, 108.396], ["M5", 147.372, 108.396], ["M5", 152.772, 108.396], ["M5", 158.172, 108.396],
    ["M5", 1.572, 119.196], ["M5", 6.972, 119.196], ["M5", 12.372, 119.196], ["M5", 17.772, 119.196],
    ["M5", 23.172, 119.196], ["M5", 28.572, 119.196], ["M5", 33.972, 119.196], ["M5", 39.372, 119.196],
    ["M5", 44.772, 119.196], ["M5", 50.172, 119.196], ["M5", 55.572, 119.196], ["M5", 60.972, 119.196],
    ["M5", 66.372, 119.196], ["M5", 71.772, 119.196], ["M5", 77.172, 119.196], ["M5", 82.572, 119.196],
    ["M5", 87.972, 119.196], ["M5", 93.372, 119.196], ["M5", 98.772, 119.196], ["M5", 104.172, 119.196],
    ["M5", 109.572, 119.196], ["M5", 114.972, 119.196], ["M5", 120.372, 119.196], ["M5", 125.772, 119.196],
    ["M5", 131.172, 119.196], ["M5", 136.572, 119.196], ["M5", 141.972, 119.196], ["M5", 147.372, 119.196],
    ["M5", 152.772, 119.196], ["M5", 158.172, 119.196], ["M5", 1.572, 129.996], ["M5", 6.972, 129.996],
    ["M5", 12.372, 129.996], ["M5", 17.772, 129.996], ["M5", 23.172, 129.996], ["M5", 28.572, 129.996],
    ["M5", 33.972, 129.996], ["M5", 39.372, 129.996], ["M5", 44.772, 129.996], ["M5", 50.172, 129.996],
    ["M5", 55.572, 129.996], ["M5", 60.972, 129.996], ["M5", 66.372, 129.996], ["M5", 71.772, 129.996],
    ["M5", 77.172, 129.996], ["M5", 82.572, 129.996], ["M5", 87.972, 129.996], ["M5", 93.372, 129.996],
    ["M5", 98.772, 129.996], ["M5", 104.172, 129.996], ["M5", 109.572, 129.996], ["M5", 114.972, 129.996],
    ["M5", 120.372, 129.996], ["M5", 125.772, 129.996], ["M5", 131.172, 129.996], ["M5", 136.572, 129.996],
    ["M5", 141.972, 129.996], ["M5", 147.372, 129.996], ["M5", 152.772, 129.996], ["M5", 158.172, 129.996],
]
sources.VSS = [
    ["M5", 1.380, 10.812], ["M5", 6.780, 10.812], ["M5", 12.180, 10.812], ["M5", 17.580, 10.812],
    ["M5", 22.980, 10.812], ["M5", 28.380, 10.812], ["M5", 33.780, 10.812], ["M5", 39.180, 10.812],
    ["M5", 44.580, 10.812], ["M5", 49.980, 10.812], ["M5", 55.380, 10.812], ["M5", 60.780, 10.812],
    ["M5", 66.180, 10.812], ["M5", 71.580, 10.812], ["M5", 76.980, 10.812], ["M5", 82.380, 10.812],
    ["M5", 87.780, 10.812], ["M5", 93.180, 10.812], ["M5", 98.580, 10.812], ["M5", 103.980, 10.812],
    ["M5", 109.380, 10.812], ["M5", 114.780, 10.812], ["M5", 120.180, 10.812], ["M5", 125.580, 10.812],
    ["M5", 130.980, 10.812], ["M5", 136.380, 10.812], ["M5", 141.780, 10.812], ["M5", 147.180, 10.812],
    ["M5", 152.580, 10.812], ["M5", 157.980, 10.812], ["M5", 1.380, 21.612], ["M5", 6.780, 21.612],
    ["M5", 12.180, 21.612], ["M5", 17.580, 21.612], ["M5", 22.980, 21.612], ["M5", 28.380, 21.612],
    ["M5", 33.780, 21.612], ["M5", 39.180, 21.612], ["M5", 44.580, 21.612], ["M5", 49.980, 21.612],
    ["M5", 55.380, 21.612], ["M5", 60.780, 21.612], ["M5", 66.180, 21.612], ["M5", 71.580, 21.612],
    ["M5", 76.980, 21.612], ["M5", 82.380, 21.612], ["M5", 87.780, 21.612], ["M5", 93.180, 21.612],
    ["M5", 98.580, 21.612], ["M5", 103.980, 21.612], ["M5", 109.380, 21.612], ["M5", 114.780, 21.612],
    ["M5", 120.180, 21.612], ["M5", 125.580, 21.612], ["M5", 130.980, 21.612], ["M5", 136.380, 21.612],
    ["M5", 141.780, 21.612], ["M5", 147.180, 21.612], ["M5", 152.580, 21.612], ["M5", 157.980, 21.612],
    ["M5", 1.380, 32.412], ["M5", 6.780, 32.412], ["M5", 12.180, 32.412], ["M5", 17.580, 32.412],
    ["M5", 22.980, 32.412], ["M5", 28.380, 32.412], ["M5", 33.780, 32.412], ["M5", 39.180, 32.412],
    ["M5", 44.580, 32.412], ["M5", 49.980, 32.412], ["M5", 55.380, 32.412], ["M5", 60.780, 32.412],
    ["M5", 66.180, 32.412], ["M5", 71.580, 32.412], ["M5", 76.980, 32.412], ["M5", 82.380, 32.412],
    ["M5", 87.780, 32.412], ["M5", 93.180, 32.412], ["M5", 98.580, 32.412], ["M5", 103.980, 32.412],
    ["M5", 109.380, 32.412], ["M5", 114.780, 32.412], ["M5", 120.180, 32.412], ["M5", 125.580, 32.412],
    ["M5", 130.980, 32.412], ["M5", 136.380, 32.412], ["M5", 141.780, 32.412], ["M5", 147.180, 32.412],
    ["M5", 152.580, 32.412], ["M5", 157.980, 32.412], ["M5", 1.380, 43.212], ["M5", 6.780, 43.212],
    ["M5", 12.180, 43.212], ["M5", 17.580, 43.212], ["M5", 22.980, 43.212], ["M5", 28.380, 43.212],
    ["M5", 33.780, 43.212], ["M5", 39.180, 43.212], ["M5", 44.580, 43.212], ["M5", 49.980, 43.212],
    ["M5", 55.380, 43.212], ["M5", 60.780, 43.212], ["M5", 66.180, 43.212], ["M5", 71.580, 43.212],
    ["M5", 76.980, 43.212], ["M5", 82.380, 43.212], ["M5", 87.780, 43.212], ["M5", 93.180, 43.212],
    ["M5", 98.580, 43.212], ["M5", 103.980, 43.212], ["M5", 109.380, 43.212], ["M5", 114.780, 43.212],
    ["M5", 120.180, 43.212], ["M5", 125.580, 43.212], ["M5", 130.980, 43.212], ["M5", 136.380, 43.212],
    ["M5", 141.780, 43.212], ["M5", 147.180, 43.212], ["M5", 152.580, 43.212], ["M5", 157.980, 43.212],
    ["M5", 1.380, 54.012], ["M5", 6.780, 54.012], ["M5", 12.180, 54.012], ["M5", 17.580, 54.012],
    ["M5", 22.980, 54.012], ["M5", 28.380, 54.012], ["M5", 33.780, 54.012], ["M5", 39.180, 54.012],
    ["M5", 44.580, 54.012], ["M5", 49.980, 54.012], ["M5", 55.380, 54.012], ["M5", 60.780, 54.012],
    ["M5", 66.180, 54.012], ["M5", 71.580, 54.012], ["M5", 76.980, 54.012], ["M5", 82.380, 54.012],
    ["M5", 87.780, 54.012], ["M5", 93.180, 54.012], ["M5", 98.580, 54.012], ["M5", 103.980, 54.012],
    ["M5", 109.380, 54.012], ["M5", 114.780, 54.012], ["M5", 120.180, 54.012], ["M5", 125.580, 54.012],
    ["M5", 130.980, 54.012], ["M5", 136.380, 54.012], ["M5", 141.780, 54.012], ["M5", 147.180, 54.012],
    ["M5", 152.580, 54.012], ["M5", 157.980, 54.012], ["M5", 1.380, 64.812], ["M5", 6.780, 64.812],
    ["M5", 12.180, 64.812], ["M5", 17.580, 64.812], ["M5", 22.980, 64.812], ["M5", 28.380, 64.812],
    ["M5", 33.780, 64.812], ["M5", 39.180, 64.812], ["M5", 44.580, 64.812], ["M5", 49.980, 64.812],
    ["M5", 55.380, 64.812], ["M5", 60.780, 64.812], ["M5", 66.180, 64.812], ["M5", 71.580, 64.812],
    ["M5", 76.980, 64.812], ["M5", 82.380, 64.812], ["M5", 87.780, 64.812], ["M5", 93.180, 64.812],
    ["M5", 98.580, 64.812], ["M5", 103.980, 64.812], ["M5", 109.380, 64.812], ["M5", 114.780, 64.812],
    ["M5", 120.180, 64.812], ["M5", 125.580, 64.812], ["M5", 130.980, 64.812], ["M5", 136.380, 64.812],
    ["M5", 141.780, 64.812], ["M5", 147.180, 64.812], ["M5", 152.580, 64.812], ["M5", 157.980, 64.812],
    ["M5", 1.380, 75.612], ["M5", 6.780, 75.612], ["M5", 12.180, 75.612], ["M5", 17.580, 75.612],
    ["M5", 22.980, 75.612], ["M5", 28.380, 75.612], ["M5", 33.780, 75.612], ["M5", 39.180, 75.612],
    ["M5", 44.580, 75.612], ["M5", 49.980, 75.612], ["M5", 55.380, 75.612], ["M5", 60.780, 75.612],
    ["M5", 66.180, 75.612], ["M5", 71.580, 75.612], ["M5", 76.980, 75.612], ["M5", 82.380, 75.612],
    ["M5", 87.780, 75.612], ["M5", 93.180, 75.612], ["M5", 98.580, 75.612], ["M5", 103.980, 75.612],
    ["M5", 109.380, 75.612], ["M5", 114.780, 75.612], ["M5", 120.180, 75.612], ["M5", 125.580, 75.612],
    ["M5", 130.980, 75.612], ["M5", 136.380, 75.612], ["M5", 141.780, 75.612], ["M5", 147.180, 75.612],
    ["M5", 152.580, 75.612], ["M5", 157.980, 75.612], ["M5", 1.380, 86.412], ["M5", 6.780, 86.412],
    ["M5", 12.180, 86.412], ["M5", 17.580, 86.412], ["M5", 22.980, 86.412], ["M5", 28.380, 86.412],
    ["M5", 33.780, 86.412], ["M5", 39.180, 86.412], ["M5", 44.580, 86.412], ["M5", 49.980, 86.412],
    ["M5", 55.380, 86.412], ["M5", 60.780, 86.412], ["M5", 66.180, 86.412], ["M5", 71.580, 86.412],
    ["M5", 76.980, 86.412], ["M5", 82.380, 86.412], ["M5", 87.780, 86.412], ["M5", 93.180, 86.412],
    ["M5", 98.580, 86.412], ["M5", 103.980, 86.412], ["M5", 109.380, 86.412], ["M5", 114.780, 86.412],
    ["M5", 120.180, 86.412], ["M5", 125.580, 86.412], ["M5", 130.980, 86.412], ["M5", 136.380, 86.412],
    ["M5", 141.780, 86.412], ["M5", 147.180, 86.412], ["M5", 152.580, 86.412], ["M5", 157.980, 86.412],
    ["M5", 1.380, 97.212], ["M5", 6.780, 97.212], ["M5", 12.180, 97.212], ["M5", 17.580, 97.212],
    ["M5", 22.980, 97.212], ["M5", 28.380, 97.212], ["M5", 33.780, 97.212], ["M5", 39.180, 97.212],
    ["M5", 44.580, 97.212], ["M5", 49.980, 97.212], ["M5", 55.380, 97.212], ["M5", 60.780, 97.212],
    ["M5", 66.180, 97.212], ["M5", 71.580, 97.212], ["M5", 76.980, 97.212], ["M5", 82.380, 97.212],
    ["M5", 87.780, 97.212], ["M5", 93.180, 97.212], ["M5", 98.580, 97.212], ["M5", 103.980, 97.212],
    ["M5", 109.380, 97.212], ["M5", 114.780, 97.212], ["M5", 120.180, 97.212], ["M5", 125.580, 97.212],
    ["M5", 130.980, 97.212], ["M5", 136.380, 97.212], ["M5", 141.780, 97.212], ["M5", 147.180, 97.212],
    ["M5", 152.580, 97.212], ["M5", 157.980, 97.212], ["M5", 1.380, 108.012], ["M5", 6.780, 108.012],
    ["M5", 12.180, 108.012], ["M5", 17.580, 108.012], ["M5", 22.980, 108.012], ["M5", 28.380, 108.012],
    ["M5", 33.780, 108.012], ["M5", 39.180, 108.012], ["M5", 44.580, 108.012], ["M5", 49.980, 108.012],
    ["M5", 55.380, 108.012], ["M5", 60.780, 108.012], ["M5", 66.180, 108.012], ["M5", 71.580, 108.012],
    ["M5", 76.980, 108.012], ["M5", 82.380, 108.012], ["M5", 87.780, 108.012], ["M5", 93.180, 108.012],
    ["M5", 98.580, 108.012], ["M5", 103.980, 108.012], ["M5", 109.380, 108.012], ["M5", 114.780, 108.012],
    ["M5", 120.180, 108.012], ["M5", 125.580, 108.012], ["M5", 130.980, 108.012], ["M5", 136.380, 108.012],
    ["M5", 141.780, 108.012], ["M5", 147.180, 108.012], ["M5", 152.580, 108.012], ["M5", 157.980, 108.012],
    ["M5", 1.380, 118.812], ["M5", 6.780, 118.812], ["M5", 12.180, 118.812], ["M5", 17.580, 118.812],
    ["M5", 22.980, 118.812], ["M5", 28.380, 118.812], ["M5", 33.780, 118.812], ["M5", 39.180, 118.812],
    ["M5", 44.580, 118.812], ["M5", 49.980, 118.812], ["M5", 55.380, 118.812], ["M5", 60.780, 118.812],
    ["M5", 66.180, 118.812], ["M5", 71.580, 118.812], ["M5", 76.980, 118.812], ["M5", 82.380, 118.812],
    ["M5", 87.780, 118.812], ["M5", 93.180, 118.812], ["M5", 98.580, 118.812], ["M5", 103.980, 118.812],
    ["M5", 109.380, 118.812], ["M5", 114.780, 118.812], ["M5", 120.180, 118.812], ["M5", 125.580, 118.812],
    ["M5", 130.980, 118.812], ["M5", 136.380, 118.812], ["M5", 141.780, 118.812], ["M5", 147.180, 118.812],
    ["M5", 152.580, 118.812], ["M5", 157.980, 118.812], ["M5", 1.380, 129.612], ["M5", 6.780, 129.612],
    ["M5", 12.180, 129.612], ["M5", 17.580, 129.612], ["M5", 22.980, 129.612], ["M5", 28.380, 129.612],
    ["M5", 33.780, 129.612], ["M5", 39.180, 129.612], ["M5", 44.580, 129.612], ["M5", 49.980, 129.612],
    ["M5", 55.380, 129.612], ["M5", 60.780, 129.612], ["M5", 66.180, 129.612], ["M5", 71.580, 129.612],
    ["M5", 76.980, 129.612], ["M5", 82.380, 129.612], ["M5", 87.780, 129.612], ["M5", 93.180, 129.612],
    ["M5", 98.580, 129.612], ["M5", 103.980, 129.612], ["M5", 109.380, 129.612], ["M5", 114.780, 129.612],
    ["M5", 120.180, 129.612], ["M5", 125.580, 129.612], ["M5", 130.980, 129.612], ["M5", 136.380, 129.612],
    ["M5", 141.780, 129.612], ["M5", 147.180, 129.612], ["M5", 152.580, 129.612], ["M5", 157.980, 129.612],
]
