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

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out*"]
modes  = ["func"]
reason = "a scan output carries the last flop of its chain and is read by the tester in shift mode only, where scan_clk drives every chain; in functional mode nothing samples it"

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
    ["M5", 2.718, 5.796], ["M5", 5.418, 5.796], ["M5", 8.118, 5.796], ["M5", 10.818, 5.796],
    ["M5", 13.518, 5.796], ["M5", 16.218, 5.796], ["M5", 18.918, 5.796], ["M5", 21.618, 5.796],
    ["M5", 24.318, 5.796], ["M5", 27.018, 5.796], ["M5", 29.718, 5.796], ["M5", 32.418, 5.796],
    ["M5", 35.118, 5.796], ["M5", 37.818, 5.796], ["M5", 40.518, 5.796], ["M5", 43.218, 5.796],
    ["M5", 45.918, 5.796], ["M5", 48.618, 5.796], ["M5", 51.318, 5.796], ["M5", 54.018, 5.796],
    ["M5", 56.718, 5.796], ["M5", 59.418, 5.796], ["M5", 62.118, 5.796], ["M5", 64.818, 5.796],
    ["M5", 67.518, 5.796], ["M5", 70.218, 5.796], ["M5", 72.918, 5.796], ["M5", 75.618, 5.796],
    ["M5", 78.318, 5.796], ["M5", 81.018, 5.796], ["M5", 83.718, 5.796], ["M5", 86.418, 5.796],
    ["M5", 89.118, 5.796], ["M5", 91.818, 5.796], ["M5", 94.518, 5.796], ["M5", 97.218, 5.796],
    ["M5", 99.918, 5.796], ["M5", 102.618, 5.796], ["M5", 105.318, 5.796], ["M5", 108.018, 5.796],
    ["M5", 110.718, 5.796], ["M5", 113.418, 5.796], ["M5", 116.118, 5.796], ["M5", 118.818, 5.796],
    ["M5", 121.518, 5.796], ["M5", 124.218, 5.796], ["M5", 126.918, 5.796], ["M5", 129.618, 5.796],
    ["M5", 132.318, 5.796], ["M5", 135.018, 5.796], ["M5", 137.718, 5.796], ["M5", 140.418, 5.796],
    ["M5", 143.118, 5.796], ["M5", 145.818, 5.796], ["M5", 148.518, 5.796], ["M5", 151.218, 5.796],
    ["M5", 153.918, 5.796], ["M5", 156.618, 5.796], ["M5", 159.318, 5.796], ["M5", 2.718, 16.596],
    ["M5", 5.418, 16.596], ["M5", 8.118, 16.596], ["M5", 10.818, 16.596], ["M5", 13.518, 16.596],
    ["M5", 16.218, 16.596], ["M5", 18.918, 16.596], ["M5", 21.618, 16.596], ["M5", 24.318, 16.596],
    ["M5", 27.018, 16.596], ["M5", 29.718, 16.596], ["M5", 32.418, 16.596], ["M5", 35.118, 16.596],
    ["M5", 37.818, 16.596], ["M5", 40.518, 16.596], ["M5", 43.218, 16.596], ["M5", 45.918, 16.596],
    ["M5", 48.618, 16.596], ["M5", 51.318, 16.596], ["M5", 54.018, 16.596], ["M5", 56.718, 16.596],
    ["M5", 59.418, 16.596], ["M5", 62.118, 16.596], ["M5", 64.818, 16.596], ["M5", 67.518, 16.596],
    ["M5", 70.218, 16.596], ["M5", 72.918, 16.596], ["M5", 75.618, 16.596], ["M5", 78.318, 16.596],
    ["M5", 81.018, 16.596], ["M5", 83.718, 16.596], ["M5", 86.418, 16.596], ["M5", 89.118, 16.596],
    ["M5", 91.818, 16.596], ["M5", 94.518, 16.596], ["M5", 97.218, 16.596], ["M5", 99.918, 16.596],
    ["M5", 102.618, 16.596], ["M5", 105.318, 16.596], ["M5", 108.018, 16.596], ["M5", 110.718, 16.596],
    ["M5", 113.418, 16.596], ["M5", 116.118, 16.596], ["M5", 118.818, 16.596], ["M5", 121.518, 16.596],
    ["M5", 124.218, 16.596], ["M5", 126.918, 16.596], ["M5", 129.618, 16.596], ["M5", 132.318, 16.596],
    ["M5", 135.018, 16.596], ["M5", 137.718, 16.596], ["M5", 140.418, 16.596], ["M5", 143.118, 16.596],
    ["M5", 145.818, 16.596], ["M5", 148.518, 16.596], ["M5", 151.218, 16.596], ["M5", 153.918, 16.596],
    ["M5", 156.618, 16.596], ["M5", 159.318, 16.596], ["M5", 2.718, 27.396], ["M5", 5.418, 27.396],
    ["M5", 8.118, 27.396], ["M5", 10.818, 27.396], ["M5", 13.518, 27.396], ["M5", 16.218, 27.396],
    ["M5", 18.918, 27.396], ["M5", 21.618, 27.396], ["M5", 24.318, 27.396], ["M5", 27.018, 27.396],
    ["M5", 29.718, 27.396], ["M5", 32.418, 27.396], ["M5", 35.118, 27.396], ["M5", 37.818, 27.396],
    ["M5", 40.518, 27.396], ["M5", 43.218, 27.396], ["M5", 45.918, 27.396], ["M5", 48.618, 27.396],
    ["M5", 51.318, 27.396], ["M5", 54.018, 27.396], ["M5", 56.718, 27.396], ["M5", 59.418, 27.396],
    ["M5", 62.118, 27.396], ["M5", 64.818, 27.396], ["M5", 67.518, 27.396], ["M5", 70.218, 27.396],
    ["M5", 72.918, 27.396], ["M5", 75.618, 27.396], ["M5", 78.318, 27.396], ["M5", 81.018, 27.396],
    ["M5", 83.718, 27.396], ["M5", 86.418, 27.396], ["M5", 89.118, 27.396], ["M5", 91.818, 27.396],
    ["M5", 94.518, 27.396], ["M5", 97.218, 27.396], ["M5", 99.918, 27.396], ["M5", 102.618, 27.396],
    ["M5", 105.318, 27.396], ["M5", 108.018, 27.396], ["M5", 110.718, 27.396], ["M5", 113.418, 27.396],
    ["M5", 116.118, 27.396], ["M5", 118.818, 27.396], ["M5", 121.518, 27.396], ["M5", 124.218, 27.396],
    ["M5", 126.918, 27.396], ["M5", 129.618, 27.396], ["M5", 132.318, 27.396], ["M5", 135.018, 27.396],
    ["M5", 137.718, 27.396], ["M5", 140.418, 27.396], ["M5", 143.118, 27.396], ["M5", 145.818, 27.396],
    ["M5", 148.518, 27.396], ["M5", 151.218, 27.396], ["M5", 153.918, 27.396], ["M5", 156.618, 27.396],
    ["M5", 159.318, 27.396], ["M5", 2.718, 38.196], ["M5", 5.418, 38.196], ["M5", 8.118, 38.196],
    ["M5", 10.818, 38.196], ["M5", 13.518, 38.196], ["M5", 16.218, 38.196], ["M5", 18.918, 38.196],
    ["M5", 21.618, 38.196], ["M5", 24.318, 38.196], ["M5", 27.018, 38.196], ["M5", 29.718, 38.196],
    ["M5", 32.418, 38.196], ["M5", 35.118, 38.196], ["M5", 37.818, 38.196], ["M5", 40.518, 38.196],
    ["M5", 43.218, 38.196], ["M5", 45.918, 38.196], ["M5", 48.618, 38.196], ["M5", 51.318, 38.196],
    ["M5", 54.018, 38.196], ["M5", 56.718, 38.196], ["M5", 59.418, 38.196], ["M5", 62.118, 38.196],
    ["M5", 64.818, 38.196], ["M5", 67.518, 38.196], ["M5", 70.218, 38.196], ["M5", 72.918, 38.196],
    ["M5", 75.618, 38.196], ["M5", 78.318, 38.196], ["M5", 81.018, 38.196], ["M5", 83.718, 38.196],
    ["M5", 86.418, 38.196], ["M5", 89.118, 38.196], ["M5", 91.818, 38.196], ["M5", 94.518, 38.196],
    ["M5", 97.218, 38.196], ["M5", 99.918, 38.196], ["M5", 102.618, 38.196], ["M5", 105.318, 38.196],
    ["M5", 108.018, 38.196], ["M5", 110.718, 38.196], ["M5", 113.418, 38.196], ["M5", 116.118, 38.196],
    ["M5", 118.818, 38.196], ["M5", 121.518, 38.196], ["M5", 124.218, 38.196], ["M5", 126.918, 38.196],
    ["M5", 129.618, 38.196], ["M5", 132.318, 38.196], ["M5", 135.018, 38.196], ["M5", 137.718, 38.196],
    ["M5", 140.418, 38.196], ["M5", 143.118, 38.196], ["M5", 145.818, 38.196], ["M5", 148.518, 38.196],
    ["M5", 151.218, 38.196], ["M5", 153.918, 38.196], ["M5", 156.618, 38.196], ["M5", 159.318, 38.196],
    ["M5", 2.718, 48.996], ["M5", 5.418, 48.996], ["M5", 8.118, 48.996], ["M5", 10.818, 48.996],
    ["M5", 13.518, 48.996], ["M5", 16.218, 48.996], ["M5", 18.918, 48.996], ["M5", 21.618, 48.996],
    ["M5", 24.318, 48.996], ["M5", 27.018, 48.996], ["M5", 29.718, 48.996], ["M5", 32.418, 48.996],
    ["M5", 35.118, 48.996], ["M5", 37.818, 48.996], ["M5", 40.518, 48.996], ["M5", 43.218, 48.996],
    ["M5", 45.918, 48.996], ["M5", 48.618, 48.996], ["M5", 51.318, 48.996], ["M5", 54.018, 48.996],
    ["M5", 56.718, 48.996], ["M5", 59.418, 48.996], ["M5", 62.118, 48.996], ["M5", 64.818, 48.996],
    ["M5", 67.518, 48.996], ["M5", 70.218, 48.996], ["M5", 72.918, 48.996], ["M5", 75.618, 48.996],
    ["M5", 78.318, 48.996], ["M5", 81.018, 48.996], ["M5", 83.718, 48.996], ["M5", 86.418, 48.996],
    ["M5", 89.118, 48.996], ["M5", 91.818, 48.996], ["M5", 94.518, 48.996], ["M5", 97.218, 48.996],
    ["M5", 99.918, 48.996], ["M5", 102.618, 48.996], ["M5", 105.318, 48.996], ["M5", 108.018, 48.996],
    ["M5", 110.718, 48.996], ["M5", 113.418, 48.996], ["M5", 116.118, 48.996], ["M5", 118.818, 48.996],
    ["M5", 121.518, 48.996], ["M5", 124.218, 48.996], ["M5", 126.918, 48.996], ["M5", 129.618, 48.996],
    ["M5", 132.318, 48.996], ["M5", 135.018, 48.996], ["M5", 137.718, 48.996], ["M5", 140.418, 48.996],
    ["M5", 143.118, 48.996], ["M5", 145.818, 48.996], ["M5", 148.518, 48.996], ["M5", 151.218, 48.996],
    ["M5", 153.918, 48.996], ["M5", 156.618, 48.996], ["M5", 159.318, 48.996], ["M5", 2.718, 59.796],
    ["M5", 5.418, 59.796], ["M5", 8.118, 59.796], ["M5", 10.818, 59.796], ["M5", 13.518, 59.796],
    ["M5", 16.218, 59.796], ["M5", 18.918, 59.796], ["M5", 21.618, 59.796], ["M5", 24.318, 59.796],
    ["M5", 27.018, 59.796], ["M5", 29.718, 59.796], ["M5", 32.418, 59.796], ["M5", 35.118, 59.796],
    ["M5", 37.818, 59.796], ["M5", 40.518, 59.796], ["M5", 43.218, 59.796], ["M5", 45.918, 59.796],
    ["M5", 48.618, 59.796], ["M5", 51.318, 59.796], ["M5", 54.018, 59.796], ["M5", 56.718, 59.796],
    ["M5", 59.418, 59.796], ["M5", 62.118, 59.796], ["M5", 64.818, 59.796], ["M5", 67.518, 59.796],
    ["M5", 70.218, 59.796], ["M5", 72.918, 59.796], ["M5", 75.618, 59.796], ["M5", 78.318, 59.796],
    ["M5", 81.018, 59.796], ["M5", 83.718, 59.796], ["M5", 86.418, 59.796], ["M5", 89.118, 59.796],
    ["M5", 91.818, 59.796], ["M5", 94.518, 59.796], ["M5", 97.218, 59.796], ["M5", 99.918, 59.796],
    ["M5", 102.618, 59.796], ["M5", 105.318, 59.796], ["M5", 108.018, 59.796], ["M5", 110.718, 59.796],
    ["M5", 113.418, 59.796], ["M5", 116.118, 59.796], ["M5", 118.818, 59.796], ["M5", 121.518, 59.796],
    ["M5", 124.218, 59.796], ["M5", 126.918, 59.796], ["M5", 129.618, 59.796], ["M5", 132.318, 59.796],
    ["M5", 135.018, 59.796], ["M5", 137.718, 59.796], ["M5", 140.418, 59.796], ["M5", 143.118, 59.796],
    ["M5", 145.818, 59.796], ["M5", 148.518, 59.796], ["M5", 151.218, 59.796], ["M5", 153.918, 59.796],
    ["M5", 156.618, 59.796], ["M5", 159.318, 59.796], ["M5", 2.718, 70.596], ["M5", 5.418, 70.596],
    ["M5", 8.118, 70.596], ["M5", 10.818, 70.596], ["M5", 13.518, 70.596], ["M5", 16.218, 70.596],
    ["M5", 18.918, 70.596], ["M5", 21.618, 70.596], ["M5", 24.318, 70.596], ["M5", 27.018, 70.596],
    ["M5", 29.718, 70.596], ["M5", 32.418, 70.596], ["M5", 35.118, 70.596], ["M5", 37.818, 70.596],
    ["M5", 40.518, 70.596], ["M5", 43.218, 70.596], ["M5", 45.918, 70.596], ["M5", 48.618, 70.596],
    ["M5", 51.318, 70.596], ["M5", 54.018, 70.596], ["M5", 56.718, 70.596], ["M5", 59.418, 70.596],
    ["M5", 62.118, 70.596], ["M5", 64.818, 70.596], ["M5", 67.518, 70.596], ["M5", 70.218, 70.596],
    ["M5", 72.918, 70.596], ["M5", 75.618, 70.596], ["M5", 78.318, 70.596], ["M5", 81.018, 70.596],
    ["M5", 83.718, 70.596], ["M5", 86.418, 70.596], ["M5", 89.118, 70.596], ["M5", 91.818, 70.596],
    ["M5", 94.518, 70.596], ["M5", 97.218, 70.596], ["M5", 99.918, 70.596], ["M5", 102.618, 70.596],
    ["M5", 105.318, 70.596], ["M5", 108.018, 70.596], ["M5", 110.718, 70.596], ["M5", 113.418, 70.596],
    ["M5", 116.118, 70.596], ["M5", 118.818, 70.596], ["M5", 121.518, 70.596], ["M5", 124.218, 70.596],
    ["M5", 126.918, 70.596], ["M5", 129.618, 70.596], ["M5", 132.318, 70.596], ["M5", 135.018, 70.596],
    ["M5", 137.718, 70.596], ["M5", 140.418, 70.596], ["M5", 143.118, 70.596], ["M5", 145.818, 70.596],
    ["M5", 148.518, 70.596], ["M5", 151.218, 70.596], ["M5", 153.918, 70.596], ["M5", 156.618, 70.596],
    ["M5", 159.318, 70.596], ["M5", 2.718, 81.396], ["M5", 5.418, 81.396], ["M5", 8.118, 81.396],
    ["M5", 10.818, 81.396], ["M5", 13.518, 81.396], ["M5", 16.218, 81.396], ["M5", 18.918, 81.396],
    ["M5", 21.618, 81.396], ["M5", 24.318, 81.396], ["M5", 27.018, 81.396], ["M5", 29.718, 81.396],
    ["M5", 32.418, 81.396], ["M5", 35.118, 81.396], ["M5", 37.818, 81.396], ["M5", 40.518, 81.396],
    ["M5", 43.218, 81.396], ["M5", 45.918, 81.396], ["M5", 48.618, 81.396], ["M5", 51.318, 81.396],
    ["M5", 54.018, 81.396], ["M5", 56.718, 81.396], ["M5", 59.418, 81.396], ["M5", 62.118, 81.396],
    ["M5", 64.818, 81.396], ["M5", 67.518, 81.396], ["M5", 70.218, 81.396], ["M5", 72.918, 81.396],
    ["M5", 75.618, 81.396], ["M5", 78.318, 81.396], ["M5", 81.018, 81.396], ["M5", 83.718, 81.396],
    ["M5", 86.418, 81.396], ["M5", 89.118, 81.396], ["M5", 91.818, 81.396], ["M5", 94.518, 81.396],
    ["M5", 97.218, 81.396], ["M5", 99.918, 81.396], ["M5", 102.618, 81.396], ["M5", 105.318, 81.396],
    ["M5", 108.018, 81.396], ["M5", 110.718, 81.396], ["M5", 113.418, 81.396], ["M5", 116.118, 81.396],
    ["M5", 118.818, 81.396], ["M5", 121.518, 81.396], ["M5", 124.218, 81.396], ["M5", 126.918, 81.396],
    ["M5", 129.618, 81.396], ["M5", 132.318, 81.396], ["M5", 135.018, 81.396], ["M5", 137.718, 81.396],
    ["M5", 140.418, 81.396], ["M5", 143.118, 81.396], ["M5", 145.818, 81.396], ["M5", 148.518, 81.396],
    ["M5", 151.218, 81.396], ["M5", 153.918, 81.396], ["M5", 156.618, 81.396], ["M5", 159.318, 81.396],
    ["M5", 2.718, 92.196], ["M5", 5.418, 92.196], ["M5", 8.118, 92.196], ["M5", 10.818, 92.196],
    ["M5", 13.518, 92.196], ["M5", 16.218, 92.196], ["M5", 18.918, 92.196], ["M5", 21.618, 92.196],
    ["M5", 24.318, 92.196], ["M5", 27.018, 92.196], ["M5", 29.718, 92.196], ["M5", 32.418, 92.196],
    ["M5", 35.118, 92.196], ["M5", 37.818, 92.196], ["M5", 40.518, 92.196], ["M5", 43.218, 92.196],
    ["M5", 45.918, 92.196], ["M5", 48.618, 92.196], ["M5", 51.318, 92.196], ["M5", 54.018, 92.196],
    ["M5", 56.718, 92.196], ["M5", 59.418, 92.196], ["M5", 62.118, 92.196], ["M5", 64.818, 92.196],
    ["M5", 67.518, 92.196], ["M5", 70.218, 92.196], ["M5", 72.918, 92.196], ["M5", 75.618, 92.196],
    ["M5", 78.318, 92.196], ["M5", 81.018, 92.196], ["M5", 83.718, 92.196], ["M5", 86.418, 92.196],
    ["M5", 89.118, 92.196], ["M5", 91.818, 92.196], ["M5", 94.518, 92.196], ["M5", 97.218, 92.196],
    ["M5", 99.918, 92.196], ["M5", 102.618, 92.196], ["M5", 105.318, 92.196], ["M5", 108.018, 92.196],
    ["M5", 110.718, 92.196], ["M5", 113.418, 92.196], ["M5", 116.118, 92.196], ["M5", 118.818, 92.196],
    ["M5", 121.518, 92.196], ["M5", 124.218, 92.196], ["M5", 126.918, 92.196], ["M5", 129.618, 92.196],
    ["M5", 132.318, 92.196], ["M5", 135.018, 92.196], ["M5", 137.718, 92.196], ["M5", 140.418, 92.196],
    ["M5", 143.118, 92.196], ["M5", 145.818, 92.196], ["M5", 148.518, 92.196], ["M5", 151.218, 92.196],
    ["M5", 153.918, 92.196], ["M5", 156.618, 92.196], ["M5", 159.318, 92.196], ["M5", 2.718, 102.996],
    ["M5", 5.418, 102.996], ["M5", 8.118, 102.996], ["M5", 10.818, 102.996], ["M5", 13.518, 102.996],
    ["M5", 16.218, 102.996], ["M5", 18.918, 102.996], ["M5", 21.618, 102.996], ["M5", 24.318, 102.996],
    ["M5", 27.018, 102.996], ["M5", 29.718, 102.996], ["M5", 32.418, 102.996], ["M5", 35.118, 102.996],
    ["M5", 37.818, 102.996], ["M5", 40.518, 102.996], ["M5", 43.218, 102.996], ["M5", 45.918, 102.996],
    ["M5", 48.618, 102.996], ["M5", 51.318, 102.996], ["M5", 54.018, 102.996], ["M5", 56.718, 102.996],
    ["M5", 59.418, 102.996], ["M5", 62.118, 102.996], ["M5", 64.818, 102.996], ["M5", 67.518, 102.996],
    ["M5", 70.218, 102.996], ["M5", 72.918, 102.996], ["M5", 75.618, 102.996], ["M5", 78.318, 102.996],
    ["M5", 81.018, 102.996], ["M5", 83.718, 102.996], ["M5", 86.418, 102.996], ["M5", 89.118, 102.996],
    ["M5", 91.818, 102.996], ["M5", 94.518, 102.996], ["M5", 97.218, 102.996], ["M5", 99.918, 102.996],
    ["M5", 102.618, 102.996], ["M5", 105.318, 102.996], ["M5", 108.018, 102.996], ["M5", 110.718, 102.996],
    ["M5", 113.418, 102.996], ["M5", 116.118, 102.996], ["M5", 118.818, 102.996], ["M5", 121.518, 102.996],
    ["M5", 124.218, 102.996], ["M5", 126.918, 102.996], ["M5", 129.618, 102.996], ["M5", 132.318, 102.996],
    ["M5", 135.018, 102.996], ["M5", 137.718, 102.996], ["M5", 140.418, 102.996], ["M5", 143.118, 102.996],
    ["M5", 145.818, 102.996], ["M5", 148.518, 102.996], ["M5", 151.218, 102.996], ["M5", 153.918, 102.996],
    ["M5", 156.618, 102.996], ["M5", 159.318, 102.996], ["M5", 2.718, 113.796], ["M5", 5.418, 113.796],
    ["M5", 8.118, 113.796], ["M5", 10.818, 113.796], ["M5", 13.518, 113.796], ["M5", 16.218, 113.796],
    ["M5", 18.918, 113.796], ["M5", 21.618, 113.796], ["M5", 24.318, 113.796], ["M5", 27.018, 113.796],
    ["M5", 29.718, 113.796], ["M5", 32.418, 113.796], ["M5", 35.118, 113.796], ["M5", 37.818, 113.796],
    ["M5", 40.518, 113.796], ["M5", 43.218, 113.796], ["M5", 45.918, 113.796], ["M5", 48.618, 113.796],
    ["M5", 51.318, 113.796], ["M5", 54.018, 113.796], ["M5", 56.718, 113.796], ["M5", 59.418, 113.796],
    ["M5", 62.118, 113.796], ["M5", 64.818, 113.796], ["M5", 67.518, 113.796], ["M5", 70.218, 113.796],
    ["M5", 72.918, 113.796], ["M5", 75.618, 113.796], ["M5", 78.318, 113.796], ["M5", 81.018, 113.796],
    ["M5", 83.718, 113.796], ["M5", 86.418, 113.796], ["M5", 89.118, 113.796], ["M5", 91.818, 113.796],
    ["M5", 94.518, 113.796], ["M5", 97.218, 113.796], ["M5", 99.918, 113.796], ["M5", 102.618, 113.796],
    ["M5", 105.318, 113.796], ["M5", 108.018, 113.796], ["M5", 110.718, 113.796], ["M5", 113.418, 113.796],
    ["M5", 116.118, 113.796], ["M5", 118.818, 113.796], ["M5", 121.518, 113.796], ["M5", 124.218, 113.796],
    ["M5", 126.918, 113.796], ["M5", 129.618, 113.796], ["M5", 132.318, 113.796], ["M5", 135.018, 113.796],
    ["M5", 137.718, 113.796], ["M5", 140.418, 113.796], ["M5", 143.118, 113.796], ["M5", 145.818, 113.796],
    ["M5", 148.518, 113.796], ["M5", 151.218, 113.796], ["M5", 153.918, 113.796], ["M5", 156.618, 113.796],
    ["M5", 159.318, 113.796], ["M5", 2.718, 124.596], ["M5", 5.418, 124.596], ["M5", 8.118, 124.596],
    ["M5", 10.818, 124.596], ["M5", 13.518, 124.596], ["M5", 16.218, 124.596], ["M5", 18.918, 124.596],
    ["M5", 21.618, 124.596], ["M5", 24.318, 124.596], ["M5", 27.018, 124.596], ["M5", 29.718, 124.596],
    ["M5", 32.418, 124.596], ["M5", 35.118, 124.596], ["M5", 37.818, 124.596], ["M5", 40.518, 124.596],
    ["M5", 43.218, 124.596], ["M5", 45.918, 124.596], ["M5", 48.618, 124.596], ["M5", 51.318, 124.596],
    ["M5", 54.018, 124.596], ["M5", 56.718, 124.596], ["M5", 59.418, 124.596], ["M5", 62.118, 124.596],
    ["M5", 64.818, 124.596], ["M5", 67.518, 124.596], ["M5", 70.218, 124.596], ["M5", 72.918, 124.596],
    ["M5", 75.618, 124.596], ["M5", 78.318, 124.596], ["M5", 81.018, 124.596], ["M5", 83.718, 124.596],
    ["M5", 86.418, 124.596], ["M5", 89.118, 124.596], ["M5", 91.818, 124.596], ["M5", 94.518, 124.596],
    ["M5", 97.218, 124.596], ["M5", 99.918, 124.596], ["M5", 102.618, 124.596], ["M5", 105.318, 124.596],
    ["M5", 108.018, 124.596], ["M5", 110.718, 124.596], ["M5", 113.418, 124.596], ["M5", 116.118, 124.596],
    ["M5", 118.818, 124.596], ["M5", 121.518, 124.596], ["M5", 124.218, 124.596], ["M5", 126.918, 124.596],
    ["M5", 129.618, 124.596], ["M5", 132.318, 124.596], ["M5", 135.018, 124.596], ["M5", 137.718, 124.596],
    ["M5", 140.418, 124.596], ["M5", 143.118, 124.596], ["M5", 145.818, 124.596], ["M5", 148.518, 124.596],
    ["M5", 151.218, 124.596], ["M5", 153.918, 124.596], ["M5", 156.618, 124.596], ["M5", 159.318, 124.596],
    ["M5", 2.718, 135.396], ["M5", 5.418, 135.396], ["M5", 8.118, 135.396], ["M5", 10.818, 135.396],
    ["M5", 13.518, 135.396], ["M5", 16.218, 135.396], ["M5", 18.918, 135.396], ["M5", 21.618, 135.396],
    ["M5", 24.318, 135.396], ["M5", 27.018, 135.396], ["M5", 29.718, 135.396], ["M5", 32.418, 135.396],
    ["M5", 35.118, 135.396], ["M5", 37.818, 135.396], ["M5", 40.518, 135.396], ["M5", 43.218, 135.396],
    ["M5", 45.918, 135.396], ["M5", 48.618, 135.396], ["M5", 51.318, 135.396], ["M5", 54.018, 135.396],
    ["M5", 56.718, 135.396], ["M5", 59.418, 135.396], ["M5", 62.118, 135.396], ["M5", 64.818, 135.396],
    ["M5", 67.518, 135.396], ["M5", 70.218, 135.396], ["M5", 72.918, 135.396], ["M5", 75.618, 135.396],
    ["M5", 78.318, 135.396], ["M5", 81.018, 135.396], ["M5", 83.718, 135.396], ["M5", 86.418, 135.396],
    ["M5", 89.118, 135.396], ["M5", 91.818, 135.396], ["M5", 94.518, 135.396], ["M5", 97.218, 135.396],
    ["M5", 99.918, 135.396], ["M5", 102.618, 135.396], ["M5", 105.318, 135.396], ["M5", 108.018, 135.396],
    ["M5", 110.718, 135.396], ["M5", 113.418, 135.396], ["M5", 116.118, 135.396], ["M5", 118.818, 135.396],
    ["M5", 121.518, 135.396], ["M5", 124.218, 135.396], ["M5", 126.918, 135.396], ["M5", 129.618, 135.396],
    ["M5", 132.318, 135.396], ["M5", 135.018, 135.396], ["M5", 137.718, 135.396], ["M5", 140.418, 135.396],
    ["M5", 143.118, 135.396], ["M5", 145.818, 135.396], ["M5", 148.518, 135.396], ["M5", 151.218, 135.396],
    ["M5", 153.918, 135.396], ["M5", 156.618, 135.396], ["M5", 159.318, 135.396],
]
sources.VSS = [
    ["M5", 2.430, 5.412], ["M5", 5.130, 5.412], ["M5", 7.830, 5.412], ["M5", 10.530, 5.412],
    ["M5", 13.230, 5.412], ["M5", 15.930, 5.412], ["M5", 18.630, 5.412], ["M5", 21.330, 5.412],
    ["M5", 24.030, 5.412], ["M5", 26.730, 5.412], ["M5", 29.430, 5.412], ["M5", 32.130, 5.412],
    ["M5", 34.830, 5.412], ["M5", 37.530, 5.412], ["M5", 40.230, 5.412], ["M5", 42.930, 5.412],
    ["M5", 45.630, 5.412], ["M5", 48.330, 5.412], ["M5", 51.030, 5.412], ["M5", 53.730, 5.412],
    ["M5", 56.430, 5.412], ["M5", 59.130, 5.412], ["M5", 61.830, 5.412], ["M5", 64.530, 5.412],
    ["M5", 67.230, 5.412], ["M5", 69.930, 5.412], ["M5", 72.630, 5.412], ["M5", 75.330, 5.412],
    ["M5", 78.030, 5.412], ["M5", 80.730, 5.412], ["M5", 83.430, 5.412], ["M5", 86.130, 5.412],
    ["M5", 88.830, 5.412], ["M5", 91.530, 5.412], ["M5", 94.230, 5.412], ["M5", 96.930, 5.412],
    ["M5", 99.630, 5.412], ["M5", 102.330, 5.412], ["M5", 105.030, 5.412], ["M5", 107.730, 5.412],
    ["M5", 110.430, 5.412], ["M5", 113.130, 5.412], ["M5", 115.830, 5.412], ["M5", 118.530, 5.412],
    ["M5", 121.230, 5.412], ["M5", 123.930, 5.412], ["M5", 126.630, 5.412], ["M5", 129.330, 5.412],
    ["M5", 132.030, 5.412], ["M5", 134.730, 5.412], ["M5", 137.430, 5.412], ["M5", 140.130, 5.412],
    ["M5", 142.830, 5.412], ["M5", 145.530, 5.412], ["M5", 148.230, 5.412], ["M5", 150.930, 5.412],
    ["M5", 153.630, 5.412], ["M5", 156.330, 5.412], ["M5", 159.030, 5.412], ["M5", 2.430, 16.212],
    ["M5", 5.130, 16.212], ["M5", 7.830, 16.212], ["M5", 10.530, 16.212], ["M5", 13.230, 16.212],
    ["M5", 15.930, 16.212], ["M5", 18.630, 16.212], ["M5", 21.330, 16.212], ["M5", 24.030, 16.212],
    ["M5", 26.730, 16.212], ["M5", 29.430, 16.212], ["M5", 32.130, 16.212], ["M5", 34.830, 16.212],
    ["M5", 37.530, 16.212], ["M5", 40.230, 16.212], ["M5", 42.930, 16.212], ["M5", 45.630, 16.212],
    ["M5", 48.330, 16.212], ["M5", 51.030, 16.212], ["M5", 53.730, 16.212], ["M5", 56.430, 16.212],
    ["M5", 59.130, 16.212], ["M5", 61.830, 16.212], ["M5", 64.530, 16.212], ["M5", 67.230, 16.212],
    ["M5", 69.930, 16.212], ["M5", 72.630, 16.212], ["M5", 75.330, 16.212], ["M5", 78.030, 16.212],
    ["M5", 80.730, 16.212], ["M5", 83.430, 16.212], ["M5", 86.130, 16.212], ["M5", 88.830, 16.212],
    ["M5", 91.530, 16.212], ["M5", 94.230, 16.212], ["M5", 96.930, 16.212], ["M5", 99.630, 16.212],
    ["M5", 102.330, 16.212], ["M5", 105.030, 16.212], ["M5", 107.730, 16.212], ["M5", 110.430, 16.212],
    ["M5", 113.130, 16.212], ["M5", 115.830, 16.212], ["M5", 118.530, 16.212], ["M5", 121.230, 16.212],
    ["M5", 123.930, 16.212], ["M5", 126.630, 16.212], ["M5", 129.330, 16.212], ["M5", 132.030, 16.212],
    ["M5", 134.730, 16.212], ["M5", 137.430, 16.212], ["M5", 140.130, 16.212], ["M5", 142.830, 16.212],
    ["M5", 145.530, 16.212], ["M5", 148.230, 16.212], ["M5", 150.930, 16.212], ["M5", 153.630, 16.212],
    ["M5", 156.330, 16.212], ["M5", 159.030, 16.212], ["M5", 2.430, 27.012], ["M5", 5.130, 27.012],
    ["M5", 7.830, 27.012], ["M5", 10.530, 27.012], ["M5", 13.230, 27.012], ["M5", 15.930, 27.012],
    ["M5", 18.630, 27.012], ["M5", 21.330, 27.012], ["M5", 24.030, 27.012], ["M5", 26.730, 27.012],
    ["M5", 29.430, 27.012], ["M5", 32.130, 27.012], ["M5", 34.830, 27.012], ["M5", 37.530, 27.012],
    ["M5", 40.230, 27.012], ["M5", 42.930, 27.012], ["M5", 45.630, 27.012], ["M5", 48.330, 27.012],
    ["M5", 51.030, 27.012], ["M5", 53.730, 27.012], ["M5", 56.430, 27.012], ["M5", 59.130, 27.012],
    ["M5", 61.830, 27.012], ["M5", 64.530, 27.012], ["M5", 67.230, 27.012], ["M5", 69.930, 27.012],
    ["M5", 72.630, 27.012], ["M5", 75.330, 27.012], ["M5", 78.030, 27.012], ["M5", 80.730, 27.012],
    ["M5", 83.430, 27.012], ["M5", 86.130, 27.012], ["M5", 88.830, 27.012], ["M5", 91.530, 27.012],
    ["M5", 94.230, 27.012], ["M5", 96.930, 27.012], ["M5", 99.630, 27.012], ["M5", 102.330, 27.012],
    ["M5", 105.030, 27.012], ["M5", 107.730, 27.012], ["M5", 110.430, 27.012], ["M5", 113.130, 27.012],
    ["M5", 115.830, 27.012], ["M5", 118.530, 27.012], ["M5", 121.230, 27.012], ["M5", 123.930, 27.012],
    ["M5", 126.630, 27.012], ["M5", 129.330, 27.012], ["M5", 132.030, 27.012], ["M5", 134.730, 27.012],
    ["M5", 137.430, 27.012], ["M5", 140.130, 27.012], ["M5", 142.830, 27.012], ["M5", 145.530, 27.012],
    ["M5", 148.230, 27.012], ["M5", 150.930, 27.012], ["M5", 153.630, 27.012], ["M5", 156.330, 27.012],
    ["M5", 159.030, 27.012], ["M5", 2.430, 37.812], ["M5", 5.130, 37.812], ["M5", 7.830, 37.812],
    ["M5", 10.530, 37.812], ["M5", 13.230, 37.812], ["M5", 15.930, 37.812], ["M5", 18.630, 37.812],
    ["M5", 21.330, 37.812], ["M5", 24.030, 37.812], ["M5", 26.730, 37.812], ["M5", 29.430, 37.812],
    ["M5", 32.130, 37.812], ["M5", 34.830, 37.812], ["M5", 37.530, 37.812], ["M5", 40.230, 37.812],
    ["M5", 42.930, 37.812], ["M5", 45.630, 37.812], ["M5", 48.330, 37.812], ["M5", 51.030, 37.812],
    ["M5", 53.730, 37.812], ["M5", 56.430, 37.812], ["M5", 59.130, 37.812], ["M5", 61.830, 37.812],
    ["M5", 64.530, 37.812], ["M5", 67.230, 37.812], ["M5", 69.930, 37.812], ["M5", 72.630, 37.812],
    ["M5", 75.330, 37.812], ["M5", 78.030, 37.812], ["M5", 80.730, 37.812], ["M5", 83.430, 37.812],
    ["M5", 86.130, 37.812], ["M5", 88.830, 37.812], ["M5", 91.530, 37.812], ["M5", 94.230, 37.812],
    ["M5", 96.930, 37.812], ["M5", 99.630, 37.812], ["M5", 102.330, 37.812], ["M5", 105.030, 37.812],
    ["M5", 107.730, 37.812], ["M5", 110.430, 37.812], ["M5", 113.130, 37.812], ["M5", 115.830, 37.812],
    ["M5", 118.530, 37.812], ["M5", 121.230, 37.812], ["M5", 123.930, 37.812], ["M5", 126.630, 37.812],
    ["M5", 129.330, 37.812], ["M5", 132.030, 37.812], ["M5", 134.730, 37.812], ["M5", 137.430, 37.812],
    ["M5", 140.130, 37.812], ["M5", 142.830, 37.812], ["M5", 145.530, 37.812], ["M5", 148.230, 37.812],
    ["M5", 150.930, 37.812], ["M5", 153.630, 37.812], ["M5", 156.330, 37.812], ["M5", 159.030, 37.812],
    ["M5", 2.430, 48.612], ["M5", 5.130, 48.612], ["M5", 7.830, 48.612], ["M5", 10.530, 48.612],
    ["M5", 13.230, 48.612], ["M5", 15.930, 48.612], ["M5", 18.630, 48.612], ["M5", 21.330, 48.612],
    ["M5", 24.030, 48.612], ["M5", 26.730, 48.612], ["M5", 29.430, 48.612], ["M5", 32.130, 48.612],
    ["M5", 34.830, 48.612], ["M5", 37.530, 48.612], ["M5", 40.230, 48.612], ["M5", 42.930, 48.612],
    ["M5", 45.630, 48.612], ["M5", 48.330, 48.612], ["M5", 51.030, 48.612], ["M5", 53.730, 48.612],
    ["M5", 56.430, 48.612], ["M5", 59.130, 48.612], ["M5", 61.830, 48.612], ["M5", 64.530, 48.612],
    ["M5", 67.230, 48.612], ["M5", 69.930, 48.612], ["M5", 72.630, 48.612], ["M5", 75.330, 48.612],
    ["M5", 78.030, 48.612], ["M5", 80.730, 48.612], ["M5", 83.430, 48.612], ["M5", 86.130, 48.612],
    ["M5", 88.830, 48.612], ["M5", 91.530, 48.612], ["M5", 94.230, 48.612], ["M5", 96.930, 48.612],
    ["M5", 99.630, 48.612], ["M5", 102.330, 48.612], ["M5", 105.030, 48.612], ["M5", 107.730, 48.612],
    ["M5", 110.430, 48.612], ["M5", 113.130, 48.612], ["M5", 115.830, 48.612], ["M5", 118.530, 48.612],
    ["M5", 121.230, 48.612], ["M5", 123.930, 48.612], ["M5", 126.630, 48.612], ["M5", 129.330, 48.612],
    ["M5", 132.030, 48.612], ["M5", 134.730, 48.612], ["M5", 137.430, 48.612], ["M5", 140.130, 48.612],
    ["M5", 142.830, 48.612], ["M5", 145.530, 48.612], ["M5", 148.230, 48.612], ["M5", 150.930, 48.612],
    ["M5", 153.630, 48.612], ["M5", 156.330, 48.612], ["M5", 159.030, 48.612], ["M5", 2.430, 59.412],
    ["M5", 5.130, 59.412], ["M5", 7.830, 59.412], ["M5", 10.530, 59.412], ["M5", 13.230, 59.412],
    ["M5", 15.930, 59.412], ["M5", 18.630, 59.412], ["M5", 21.330, 59.412], ["M5", 24.030, 59.412],
    ["M5", 26.730, 59.412], ["M5", 29.430, 59.412], ["M5", 32.130, 59.412], ["M5", 34.830, 59.412],
    ["M5", 37.530, 59.412], ["M5", 40.230, 59.412], ["M5", 42.930, 59.412], ["M5", 45.630, 59.412],
    ["M5", 48.330, 59.412], ["M5", 51.030, 59.412], ["M5", 53.730, 59.412], ["M5", 56.430, 59.412],
    ["M5", 59.130, 59.412], ["M5", 61.830, 59.412], ["M5", 64.530, 59.412], ["M5", 67.230, 59.412],
    ["M5", 69.930, 59.412], ["M5", 72.630, 59.412], ["M5", 75.330, 59.412], ["M5", 78.030, 59.412],
    ["M5", 80.730, 59.412], ["M5", 83.430, 59.412], ["M5", 86.130, 59.412], ["M5", 88.830, 59.412],
    ["M5", 91.530, 59.412], ["M5", 94.230, 59.412], ["M5", 96.930, 59.412], ["M5", 99.630, 59.412],
    ["M5", 102.330, 59.412], ["M5", 105.030, 59.412], ["M5", 107.730, 59.412], ["M5", 110.430, 59.412],
    ["M5", 113.130, 59.412], ["M5", 115.830, 59.412], ["M5", 118.530, 59.412], ["M5", 121.230, 59.412],
    ["M5", 123.930, 59.412], ["M5", 126.630, 59.412], ["M5", 129.330, 59.412], ["M5", 132.030, 59.412],
    ["M5", 134.730, 59.412], ["M5", 137.430, 59.412], ["M5", 140.130, 59.412], ["M5", 142.830, 59.412],
    ["M5", 145.530, 59.412], ["M5", 148.230, 59.412], ["M5", 150.930, 59.412], ["M5", 153.630, 59.412],
    ["M5", 156.330, 59.412], ["M5", 159.030, 59.412], ["M5", 2.430, 70.212], ["M5", 5.130, 70.212],
    ["M5", 7.830, 70.212], ["M5", 10.530, 70.212], ["M5", 13.230, 70.212], ["M5", 15.930, 70.212],
    ["M5", 18.630, 70.212], ["M5", 21.330, 70.212], ["M5", 24.030, 70.212], ["M5", 26.730, 70.212],
    ["M5", 29.430, 70.212], ["M5", 32.130, 70.212], ["M5", 34.830, 70.212], ["M5", 37.530, 70.212],
    ["M5", 40.230, 70.212], ["M5", 42.930, 70.212], ["M5", 45.630, 70.212], ["M5", 48.330, 70.212],
    ["M5", 51.030, 70.212], ["M5", 53.730, 70.212], ["M5", 56.430, 70.212], ["M5", 59.130, 70.212],
    ["M5", 61.830, 70.212], ["M5", 64.530, 70.212], ["M5", 67.230, 70.212], ["M5", 69.930, 70.212],
    ["M5", 72.630, 70.212], ["M5", 75.330, 70.212], ["M5", 78.030, 70.212], ["M5", 80.730, 70.212],
    ["M5", 83.430, 70.212], ["M5", 86.130, 70.212], ["M5", 88.830, 70.212], ["M5", 91.530, 70.212],
    ["M5", 94.230, 70.212], ["M5", 96.930, 70.212], ["M5", 99.630, 70.212], ["M5", 102.330, 70.212],
    ["M5", 105.030, 70.212], ["M5", 107.730, 70.212], ["M5", 110.430, 70.212], ["M5", 113.130, 70.212],
    ["M5", 115.830, 70.212], ["M5", 118.530, 70.212], ["M5", 121.230, 70.212], ["M5", 123.930, 70.212],
    ["M5", 126.630, 70.212], ["M5", 129.330, 70.212], ["M5", 132.030, 70.212], ["M5", 134.730, 70.212],
    ["M5", 137.430, 70.212], ["M5", 140.130, 70.212], ["M5", 142.830, 70.212], ["M5", 145.530, 70.212],
    ["M5", 148.230, 70.212], ["M5", 150.930, 70.212], ["M5", 153.630, 70.212], ["M5", 156.330, 70.212],
    ["M5", 159.030, 70.212], ["M5", 2.430, 81.012], ["M5", 5.130, 81.012], ["M5", 7.830, 81.012],
    ["M5", 10.530, 81.012], ["M5", 13.230, 81.012], ["M5", 15.930, 81.012], ["M5", 18.630, 81.012],
    ["M5", 21.330, 81.012], ["M5", 24.030, 81.012], ["M5", 26.730, 81.012], ["M5", 29.430, 81.012],
    ["M5", 32.130, 81.012], ["M5", 34.830, 81.012], ["M5", 37.530, 81.012], ["M5", 40.230, 81.012],
    ["M5", 42.930, 81.012], ["M5", 45.630, 81.012], ["M5", 48.330, 81.012], ["M5", 51.030, 81.012],
    ["M5", 53.730, 81.012], ["M5", 56.430, 81.012], ["M5", 59.130, 81.012], ["M5", 61.830, 81.012],
    ["M5", 64.530, 81.012], ["M5", 67.230, 81.012], ["M5", 69.930, 81.012], ["M5", 72.630, 81.012],
    ["M5", 75.330, 81.012], ["M5", 78.030, 81.012], ["M5", 80.730, 81.012], ["M5", 83.430, 81.012],
    ["M5", 86.130, 81.012], ["M5", 88.830, 81.012], ["M5", 91.530, 81.012], ["M5", 94.230, 81.012],
    ["M5", 96.930, 81.012], ["M5", 99.630, 81.012], ["M5", 102.330, 81.012], ["M5", 105.030, 81.012],
    ["M5", 107.730, 81.012], ["M5", 110.430, 81.012], ["M5", 113.130, 81.012], ["M5", 115.830, 81.012],
    ["M5", 118.530, 81.012], ["M5", 121.230, 81.012], ["M5", 123.930, 81.012], ["M5", 126.630, 81.012],
    ["M5", 129.330, 81.012], ["M5", 132.030, 81.012], ["M5", 134.730, 81.012], ["M5", 137.430, 81.012],
    ["M5", 140.130, 81.012], ["M5", 142.830, 81.012], ["M5", 145.530, 81.012], ["M5", 148.230, 81.012],
    ["M5", 150.930, 81.012], ["M5", 153.630, 81.012], ["M5", 156.330, 81.012], ["M5", 159.030, 81.012],
    ["M5", 2.430, 91.812], ["M5", 5.130, 91.812], ["M5", 7.830, 91.812], ["M5", 10.530, 91.812],
    ["M5", 13.230, 91.812], ["M5", 15.930, 91.812], ["M5", 18.630, 91.812], ["M5", 21.330, 91.812],
    ["M5", 24.030, 91.812], ["M5", 26.730, 91.812], ["M5", 29.430, 91.812], ["M5", 32.130, 91.812],
    ["M5", 34.830, 91.812], ["M5", 37.530, 91.812], ["M5", 40.230, 91.812], ["M5", 42.930, 91.812],
    ["M5", 45.630, 91.812], ["M5", 48.330, 91.812], ["M5", 51.030, 91.812], ["M5", 53.730, 91.812],
    ["M5", 56.430, 91.812], ["M5", 59.130, 91.812], ["M5", 61.830, 91.812], ["M5", 64.530, 91.812],
    ["M5", 67.230, 91.812], ["M5", 69.930, 91.812], ["M5", 72.630, 91.812], ["M5", 75.330, 91.812],
    ["M5", 78.030, 91.812], ["M5", 80.730, 91.812], ["M5", 83.430, 91.812], ["M5", 86.130, 91.812],
    ["M5", 88.830, 91.812], ["M5", 91.530, 91.812], ["M5", 94.230, 91.812], ["M5", 96.930, 91.812],
    ["M5", 99.630, 91.812], ["M5", 102.330, 91.812], ["M5", 105.030, 91.812], ["M5", 107.730, 91.812],
    ["M5", 110.430, 91.812], ["M5", 113.130, 91.812], ["M5", 115.830, 91.812], ["M5", 118.530, 91.812],
    ["M5", 121.230, 91.812], ["M5", 123.930, 91.812], ["M5", 126.630, 91.812], ["M5", 129.330, 91.812],
    ["M5", 132.030, 91.812], ["M5", 134.730, 91.812], ["M5", 137.430, 91.812], ["M5", 140.130, 91.812],
    ["M5", 142.830, 91.812], ["M5", 145.530, 91.812], ["M5", 148.230, 91.812], ["M5", 150.930, 91.812],
    ["M5", 153.630, 91.812], ["M5", 156.330, 91.812], ["M5", 159.030, 91.812], ["M5", 2.430, 102.612],
    ["M5", 5.130, 102.612], ["M5", 7.830, 102.612], ["M5", 10.530, 102.612], ["M5", 13.230, 102.612],
    ["M5", 15.930, 102.612], ["M5", 18.630, 102.612], ["M5", 21.330, 102.612], ["M5", 24.030, 102.612],
    ["M5", 26.730, 102.612], ["M5", 29.430, 102.612], ["M5", 32.130, 102.612], ["M5", 34.830, 102.612],
    ["M5", 37.530, 102.612], ["M5", 40.230, 102.612], ["M5", 42.930, 102.612], ["M5", 45.630, 102.612],
    ["M5", 48.330, 102.612], ["M5", 51.030, 102.612], ["M5", 53.730, 102.612], ["M5", 56.430, 102.612],
    ["M5", 59.130, 102.612], ["M5", 61.830, 102.612], ["M5", 64.530, 102.612], ["M5", 67.230, 102.612],
    ["M5", 69.930, 102.612], ["M5", 72.630, 102.612], ["M5", 75.330, 102.612], ["M5", 78.030, 102.612],
    ["M5", 80.730, 102.612], ["M5", 83.430, 102.612], ["M5", 86.130, 102.612], ["M5", 88.830, 102.612],
    ["M5", 91.530, 102.612], ["M5", 94.230, 102.612], ["M5", 96.930, 102.612], ["M5", 99.630, 102.612],
    ["M5", 102.330, 102.612], ["M5", 105.030, 102.612], ["M5", 107.730, 102.612], ["M5", 110.430, 102.612],
    ["M5", 113.130, 102.612], ["M5", 115.830, 102.612], ["M5", 118.530, 102.612], ["M5", 121.230, 102.612],
    ["M5", 123.930, 102.612], ["M5", 126.630, 102.612], ["M5", 129.330, 102.612], ["M5", 132.030, 102.612],
    ["M5", 134.730, 102.612], ["M5", 137.430, 102.612], ["M5", 140.130, 102.612], ["M5", 142.830, 102.612],
    ["M5", 145.530, 102.612], ["M5", 148.230, 102.612], ["M5", 150.930, 102.612], ["M5", 153.630, 102.612],
    ["M5", 156.330, 102.612], ["M5", 159.030, 102.612], ["M5", 2.430, 113.412], ["M5", 5.130, 113.412],
    ["M5", 7.830, 113.412], ["M5", 10.530, 113.412], ["M5", 13.230, 113.412], ["M5", 15.930, 113.412],
    ["M5", 18.630, 113.412], ["M5", 21.330, 113.412], ["M5", 24.030, 113.412], ["M5", 26.730, 113.412],
    ["M5", 29.430, 113.412], ["M5", 32.130, 113.412], ["M5", 34.830, 113.412], ["M5", 37.530, 113.412],
    ["M5", 40.230, 113.412], ["M5", 42.930, 113.412], ["M5", 45.630, 113.412], ["M5", 48.330, 113.412],
    ["M5", 51.030, 113.412], ["M5", 53.730, 113.412], ["M5", 56.430, 113.412], ["M5", 59.130, 113.412],
    ["M5", 61.830, 113.412], ["M5", 64.530, 113.412], ["M5", 67.230, 113.412], ["M5", 69.930, 113.412],
    ["M5", 72.630, 113.412], ["M5", 75.330, 113.412], ["M5", 78.030, 113.412], ["M5", 80.730, 113.412],
    ["M5", 83.430, 113.412], ["M5", 86.130, 113.412], ["M5", 88.830, 113.412], ["M5", 91.530, 113.412],
    ["M5", 94.230, 113.412], ["M5", 96.930, 113.412], ["M5", 99.630, 113.412], ["M5", 102.330, 113.412],
    ["M5", 105.030, 113.412], ["M5", 107.730, 113.412], ["M5", 110.430, 113.412], ["M5", 113.130, 113.412],
    ["M5", 115.830, 113.412], ["M5", 118.530, 113.412], ["M5", 121.230, 113.412], ["M5", 123.930, 113.412],
    ["M5", 126.630, 113.412], ["M5", 129.330, 113.412], ["M5", 132.030, 113.412], ["M5", 134.730, 113.412],
    ["M5", 137.430, 113.412], ["M5", 140.130, 113.412], ["M5", 142.830, 113.412], ["M5", 145.530, 113.412],
    ["M5", 148.230, 113.412], ["M5", 150.930, 113.412], ["M5", 153.630, 113.412], ["M5", 156.330, 113.412],
    ["M5", 159.030, 113.412], ["M5", 2.430, 124.212], ["M5", 5.130, 124.212], ["M5", 7.830, 124.212],
    ["M5", 10.530, 124.212], ["M5", 13.230, 124.212], ["M5", 15.930, 124.212], ["M5", 18.630, 124.212],
    ["M5", 21.330, 124.212], ["M5", 24.030, 124.212], ["M5", 26.730, 124.212], ["M5", 29.430, 124.212],
    ["M5", 32.130, 124.212], ["M5", 34.830, 124.212], ["M5", 37.530, 124.212], ["M5", 40.230, 124.212],
    ["M5", 42.930, 124.212], ["M5", 45.630, 124.212], ["M5", 48.330, 124.212], ["M5", 51.030, 124.212],
    ["M5", 53.730, 124.212], ["M5", 56.430, 124.212], ["M5", 59.130, 124.212], ["M5", 61.830, 124.212],
    ["M5", 64.530, 124.212], ["M5", 67.230, 124.212], ["M5", 69.930, 124.212], ["M5", 72.630, 124.212],
    ["M5", 75.330, 124.212], ["M5", 78.030, 124.212], ["M5", 80.730, 124.212], ["M5", 83.430, 124.212],
    ["M5", 86.130, 124.212], ["M5", 88.830, 124.212], ["M5", 91.530, 124.212], ["M5", 94.230, 124.212],
    ["M5", 96.930, 124.212], ["M5", 99.630, 124.212], ["M5", 102.330, 124.212], ["M5", 105.030, 124.212],
    ["M5", 107.730, 124.212], ["M5", 110.430, 124.212], ["M5", 113.130, 124.212], ["M5", 115.830, 124.212],
    ["M5", 118.530, 124.212], ["M5", 121.230, 124.212], ["M5", 123.930, 124.212], ["M5", 126.630, 124.212],
    ["M5", 129.330, 124.212], ["M5", 132.030, 124.212], ["M5", 134.730, 124.212], ["M5", 137.430, 124.212],
    ["M5", 140.130, 124.212], ["M5", 142.830, 124.212], ["M5", 145.530, 124.212], ["M5", 148.230, 124.212],
    ["M5", 150.930, 124.212], ["M5", 153.630, 124.212], ["M5", 156.330, 124.212], ["M5", 159.030, 124.212],
    ["M5", 2.430, 135.012], ["M5", 5.130, 135.012], ["M5", 7.830, 135.012], ["M5", 10.530, 135.012],
    ["M5", 13.230, 135.012], ["M5", 15.930, 135.012], ["M5", 18.630, 135.012], ["M5", 21.330, 135.012],
    ["M5", 24.030, 135.012], ["M5", 26.730, 135.012], ["M5", 29.430, 135.012], ["M5", 32.130, 135.012],
    ["M5", 34.830, 135.012], ["M5", 37.530, 135.012], ["M5", 40.230, 135.012], ["M5", 42.930, 135.012],
    ["M5", 45.630, 135.012], ["M5", 48.330, 135.012], ["M5", 51.030, 135.012], ["M5", 53.730, 135.012],
    ["M5", 56.430, 135.012], ["M5", 59.130, 135.012], ["M5", 61.830, 135.012], ["M5", 64.530, 135.012],
    ["M5", 67.230, 135.012], ["M5", 69.930, 135.012], ["M5", 72.630, 135.012], ["M5", 75.330, 135.012],
    ["M5", 78.030, 135.012], ["M5", 80.730, 135.012], ["M5", 83.430, 135.012], ["M5", 86.130, 135.012],
    ["M5", 88.830, 135.012], ["M5", 91.530, 135.012], ["M5", 94.230, 135.012], ["M5", 96.930, 135.012],
    ["M5", 99.630, 135.012], ["M5", 102.330, 135.012], ["M5", 105.030, 135.012], ["M5", 107.730, 135.012],
    ["M5", 110.430, 135.012], ["M5", 113.130, 135.012], ["M5", 115.830, 135.012], ["M5", 118.530, 135.012],
    ["M5", 121.230, 135.012], ["M5", 123.930, 135.012], ["M5", 126.630, 135.012], ["M5", 129.330, 135.012],
    ["M5", 132.030, 135.012], ["M5", 134.730, 135.012], ["M5", 137.430, 135.012], ["M5", 140.130, 135.012],
    ["M5", 142.830, 135.012], ["M5", 145.530, 135.012], ["M5", 148.230, 135.012], ["M5", 150.930, 135.012],
    ["M5", 153.630, 135.012], ["M5", 156.330, 135.012], ["M5", 159.030, 135.012],
]
