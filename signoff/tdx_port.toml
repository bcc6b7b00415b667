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
    ["M5", 2.718, 11.196], ["M5", 5.418, 11.196], ["M5", 8.118, 11.196], ["M5", 10.818, 11.196],
    ["M5", 13.518, 11.196], ["M5", 16.218, 11.196], ["M5", 18.918, 11.196], ["M5", 21.618, 11.196],
    ["M5", 24.318, 11.196], ["M5", 27.018, 11.196], ["M5", 29.718, 11.196], ["M5", 32.418, 11.196],
    ["M5", 35.118, 11.196], ["M5", 37.818, 11.196], ["M5", 40.518, 11.196], ["M5", 43.218, 11.196],
    ["M5", 45.918, 11.196], ["M5", 48.618, 11.196], ["M5", 51.318, 11.196], ["M5", 54.018, 11.196],
    ["M5", 56.718, 11.196], ["M5", 59.418, 11.196], ["M5", 62.118, 11.196], ["M5", 64.818, 11.196],
    ["M5", 67.518, 11.196], ["M5", 70.218, 11.196], ["M5", 72.918, 11.196], ["M5", 75.618, 11.196],
    ["M5", 78.318, 11.196], ["M5", 81.018, 11.196], ["M5", 83.718, 11.196], ["M5", 86.418, 11.196],
    ["M5", 89.118, 11.196], ["M5", 91.818, 11.196], ["M5", 94.518, 11.196], ["M5", 97.218, 11.196],
    ["M5", 99.918, 11.196], ["M5", 102.618, 11.196], ["M5", 105.318, 11.196], ["M5", 108.018, 11.196],
    ["M5", 110.718, 11.196], ["M5", 113.418, 11.196], ["M5", 116.118, 11.196], ["M5", 118.818, 11.196],
    ["M5", 121.518, 11.196], ["M5", 124.218, 11.196], ["M5", 126.918, 11.196], ["M5", 129.618, 11.196],
    ["M5", 132.318, 11.196], ["M5", 135.018, 11.196], ["M5", 137.718, 11.196], ["M5", 140.418, 11.196],
    ["M5", 143.118, 11.196], ["M5", 145.818, 11.196], ["M5", 148.518, 11.196], ["M5", 151.218, 11.196],
    ["M5", 153.918, 11.196], ["M5", 156.618, 11.196], ["M5", 159.318, 11.196], ["M5", 2.718, 21.996],
    ["M5", 5.418, 21.996], ["M5", 8.118, 21.996], ["M5", 10.818, 21.996], ["M5", 13.518, 21.996],
    ["M5", 16.218, 21.996], ["M5", 18.918, 21.996], ["M5", 21.618, 21.996], ["M5", 24.318, 21.996],
    ["M5", 27.018, 21.996], ["M5", 29.718, 21.996], ["M5", 32.418, 21.996], ["M5", 35.118, 21.996],
    ["M5", 37.818, 21.996], ["M5", 40.518, 21.996], ["M5", 43.218, 21.996], ["M5", 45.918, 21.996],
    ["M5", 48.618, 21.996], ["M5", 51.318, 21.996], ["M5", 54.018, 21.996], ["M5", 56.718, 21.996],
    ["M5", 59.418, 21.996], ["M5", 62.118, 21.996], ["M5", 64.818, 21.996], ["M5", 67.518, 21.996],
    ["M5", 70.218, 21.996], ["M5", 72.918, 21.996], ["M5", 75.618, 21.996], ["M5", 78.318, 21.996],
    ["M5", 81.018, 21.996], ["M5", 83.718, 21.996], ["M5", 86.418, 21.996], ["M5", 89.118, 21.996],
    ["M5", 91.818, 21.996], ["M5", 94.518, 21.996], ["M5", 97.218, 21.996], ["M5", 99.918, 21.996],
    ["M5", 102.618, 21.996], ["M5", 105.318, 21.996], ["M5", 108.018, 21.996], ["M5", 110.718, 21.996],
    ["M5", 113.418, 21.996], ["M5", 116.118, 21.996], ["M5", 118.818, 21.996], ["M5", 121.518, 21.996],
    ["M5", 124.218, 21.996], ["M5", 126.918, 21.996], ["M5", 129.618, 21.996], ["M5", 132.318, 21.996],
    ["M5", 135.018, 21.996], ["M5", 137.718, 21.996], ["M5", 140.418, 21.996], ["M5", 143.118, 21.996],
    ["M5", 145.818, 21.996], ["M5", 148.518, 21.996], ["M5", 151.218, 21.996], ["M5", 153.918, 21.996],
    ["M5", 156.618, 21.996], ["M5", 159.318, 21.996], ["M5", 2.718, 32.796], ["M5", 5.418, 32.796],
    ["M5", 8.118, 32.796], ["M5", 10.818, 32.796], ["M5", 13.518, 32.796], ["M5", 16.218, 32.796],
    ["M5", 18.918, 32.796], ["M5", 21.618, 32.796], ["M5", 24.318, 32.796], ["M5", 27.018, 32.796],
    ["M5", 29.718, 32.796], ["M5", 32.418, 32.796], ["M5", 35.118, 32.796], ["M5", 37.818, 32.796],
    ["M5", 40.518, 32.796], ["M5", 43.218, 32.796], ["M5", 45.918, 32.796], ["M5", 48.618, 32.796],
    ["M5", 51.318, 32.796], ["M5", 54.018, 32.796], ["M5", 56.718, 32.796], ["M5", 59.418, 32.796],
    ["M5", 62.118, 32.796], ["M5", 64.818, 32.796], ["M5", 67.518, 32.796], ["M5", 70.218, 32.796],
    ["M5", 72.918, 32.796], ["M5", 75.618, 32.796], ["M5", 78.318, 32.796], ["M5", 81.018, 32.796],
    ["M5", 83.718, 32.796], ["M5", 86.418, 32.796], ["M5", 89.118, 32.796], ["M5", 91.818, 32.796],
    ["M5", 94.518, 32.796], ["M5", 97.218, 32.796], ["M5", 99.918, 32.796], ["M5", 102.618, 32.796],
    ["M5", 105.318, 32.796], ["M5", 108.018, 32.796], ["M5", 110.718, 32.796], ["M5", 113.418, 32.796],
    ["M5", 116.118, 32.796], ["M5", 118.818, 32.796], ["M5", 121.518, 32.796], ["M5", 124.218, 32.796],
    ["M5", 126.918, 32.796], ["M5", 129.618, 32.796], ["M5", 132.318, 32.796], ["M5", 135.018, 32.796],
    ["M5", 137.718, 32.796], ["M5", 140.418, 32.796], ["M5", 143.118, 32.796], ["M5", 145.818, 32.796],
    ["M5", 148.518, 32.796], ["M5", 151.218, 32.796], ["M5", 153.918, 32.796], ["M5", 156.618, 32.796],
    ["M5", 159.318, 32.796], ["M5", 2.718, 43.596], ["M5", 5.418, 43.596], ["M5", 8.118, 43.596],
    ["M5", 10.818, 43.596], ["M5", 13.518, 43.596], ["M5", 16.218, 43.596], ["M5", 18.918, 43.596],
    ["M5", 21.618, 43.596], ["M5", 24.318, 43.596], ["M5", 27.018, 43.596], ["M5", 29.718, 43.596],
    ["M5", 32.418, 43.596], ["M5", 35.118, 43.596], ["M5", 37.818, 43.596], ["M5", 40.518, 43.596],
    ["M5", 43.218, 43.596], ["M5", 45.918, 43.596], ["M5", 48.618, 43.596], ["M5", 51.318, 43.596],
    ["M5", 54.018, 43.596], ["M5", 56.718, 43.596], ["M5", 59.418, 43.596], ["M5", 62.118, 43.596],
    ["M5", 64.818, 43.596], ["M5", 67.518, 43.596], ["M5", 70.218, 43.596], ["M5", 72.918, 43.596],
    ["M5", 75.618, 43.596], ["M5", 78.318, 43.596], ["M5", 81.018, 43.596], ["M5", 83.718, 43.596],
    ["M5", 86.418, 43.596], ["M5", 89.118, 43.596], ["M5", 91.818, 43.596], ["M5", 94.518, 43.596],
    ["M5", 97.218, 43.596], ["M5", 99.918, 43.596], ["M5", 102.618, 43.596], ["M5", 105.318, 43.596],
    ["M5", 108.018, 43.596], ["M5", 110.718, 43.596], ["M5", 113.418, 43.596], ["M5", 116.118, 43.596],
    ["M5", 118.818, 43.596], ["M5", 121.518, 43.596], ["M5", 124.218, 43.596], ["M5", 126.918, 43.596],
    ["M5", 129.618, 43.596], ["M5", 132.318, 43.596], ["M5", 135.018, 43.596], ["M5", 137.718, 43.596],
    ["M5", 140.418, 43.596], ["M5", 143.118, 43.596], ["M5", 145.818, 43.596], ["M5", 148.518, 43.596],
    ["M5", 151.218, 43.596], ["M5", 153.918, 43.596], ["M5", 156.618, 43.596], ["M5", 159.318, 43.596],
    ["M5", 2.718, 54.396], ["M5", 5.418, 54.396], ["M5", 8.118, 54.396], ["M5", 10.818, 54.396],
    ["M5", 13.518, 54.396], ["M5", 16.218, 54.396], ["M5", 18.918, 54.396], ["M5", 21.618, 54.396],
    ["M5", 24.318, 54.396], ["M5", 27.018, 54.396], ["M5", 29.718, 54.396], ["M5", 32.418, 54.396],
    ["M5", 35.118, 54.396], ["M5", 37.818, 54.396], ["M5", 40.518, 54.396], ["M5", 43.218, 54.396],
    ["M5", 45.918, 54.396], ["M5", 48.618, 54.396], ["M5", 51.318, 54.396], ["M5", 54.018, 54.396],
    ["M5", 56.718, 54.396], ["M5", 59.418, 54.396], ["M5", 62.118, 54.396], ["M5", 64.818, 54.396],
    ["M5", 67.518, 54.396], ["M5", 70.218, 54.396], ["M5", 72.918, 54.396], ["M5", 75.618, 54.396],
    ["M5", 78.318, 54.396], ["M5", 81.018, 54.396], ["M5", 83.718, 54.396], ["M5", 86.418, 54.396],
    ["M5", 89.118, 54.396], ["M5", 91.818, 54.396], ["M5", 94.518, 54.396], ["M5", 97.218, 54.396],
    ["M5", 99.918, 54.396], ["M5", 102.618, 54.396], ["M5", 105.318, 54.396], ["M5", 108.018, 54.396],
    ["M5", 110.718, 54.396], ["M5", 113.418, 54.396], ["M5", 116.118, 54.396], ["M5", 118.818, 54.396],
    ["M5", 121.518, 54.396], ["M5", 124.218, 54.396], ["M5", 126.918, 54.396], ["M5", 129.618, 54.396],
    ["M5", 132.318, 54.396], ["M5", 135.018, 54.396], ["M5", 137.718, 54.396], ["M5", 140.418, 54.396],
    ["M5", 143.118, 54.396], ["M5", 145.818, 54.396], ["M5", 148.518, 54.396], ["M5", 151.218, 54.396],
    ["M5", 153.918, 54.396], ["M5", 156.618, 54.396], ["M5", 159.318, 54.396], ["M5", 2.718, 65.196],
    ["M5", 5.418, 65.196], ["M5", 8.118, 65.196], ["M5", 10.818, 65.196], ["M5", 13.518, 65.196],
    ["M5", 16.218, 65.196], ["M5", 18.918, 65.196], ["M5", 21.618, 65.196], ["M5", 24.318, 65.196],
    ["M5", 27.018, 65.196], ["M5", 29.718, 65.196], ["M5", 32.418, 65.196], ["M5", 35.118, 65.196],
    ["M5", 37.818, 65.196], ["M5", 40.518, 65.196], ["M5", 43.218, 65.196], ["M5", 45.918, 65.196],
    ["M5", 48.618, 65.196], ["M5", 51.318, 65.196], ["M5", 54.018, 65.196], ["M5", 56.718, 65.196],
    ["M5", 59.418, 65.196], ["M5", 62.118, 65.196], ["M5", 64.818, 65.196], ["M5", 67.518, 65.196],
    ["M5", 70.218, 65.196], ["M5", 72.918, 65.196], ["M5", 75.618, 65.196], ["M5", 78.318, 65.196],
    ["M5", 81.018, 65.196], ["M5", 83.718, 65.196], ["M5", 86.418, 65.196], ["M5", 89.118, 65.196],
    ["M5", 91.818, 65.196], ["M5", 94.518, 65.196], ["M5", 97.218, 65.196], ["M5", 99.918, 65.196],
    ["M5", 102.618, 65.196], ["M5", 105.318, 65.196], ["M5", 108.018, 65.196], ["M5", 110.718, 65.196],
    ["M5", 113.418, 65.196], ["M5", 116.118, 65.196], ["M5", 118.818, 65.196], ["M5", 121.518, 65.196],
    ["M5", 124.218, 65.196], ["M5", 126.918, 65.196], ["M5", 129.618, 65.196], ["M5", 132.318, 65.196],
    ["M5", 135.018, 65.196], ["M5", 137.718, 65.196], ["M5", 140.418, 65.196], ["M5", 143.118, 65.196],
    ["M5", 145.818, 65.196], ["M5", 148.518, 65.196], ["M5", 151.218, 65.196], ["M5", 153.918, 65.196],
    ["M5", 156.618, 65.196], ["M5", 159.318, 65.196], ["M5", 2.718, 75.996], ["M5", 5.418, 75.996],
    ["M5", 8.118, 75.996], ["M5", 10.818, 75.996], ["M5", 13.518, 75.996], ["M5", 16.218, 75.996],
    ["M5", 18.918, 75.996], ["M5", 21.618, 75.996], ["M5", 24.318, 75.996], ["M5", 27.018, 75.996],
    ["M5", 29.718, 75.996], ["M5", 32.418, 75.996], ["M5", 35.118, 75.996], ["M5", 37.818, 75.996],
    ["M5", 40.518, 75.996], ["M5", 43.218, 75.996], ["M5", 45.918, 75.996], ["M5", 48.618, 75.996],
    ["M5", 51.318, 75.996], ["M5", 54.018, 75.996], ["M5", 56.718, 75.996], ["M5", 59.418, 75.996],
    ["M5", 62.118, 75.996], ["M5", 64.818, 75.996], ["M5", 67.518, 75.996], ["M5", 70.218, 75.996],
    ["M5", 72.918, 75.996], ["M5", 75.618, 75.996], ["M5", 78.318, 75.996], ["M5", 81.018, 75.996],
    ["M5", 83.718, 75.996], ["M5", 86.418, 75.996], ["M5", 89.118, 75.996], ["M5", 91.818, 75.996],
    ["M5", 94.518, 75.996], ["M5", 97.218, 75.996], ["M5", 99.918, 75.996], ["M5", 102.618, 75.996],
    ["M5", 105.318, 75.996], ["M5", 108.018, 75.996], ["M5", 110.718, 75.996], ["M5", 113.418, 75.996],
    ["M5", 116.118, 75.996], ["M5", 118.818, 75.996], ["M5", 121.518, 75.996], ["M5", 124.218, 75.996],
    ["M5", 126.918, 75.996], ["M5", 129.618, 75.996], ["M5", 132.318, 75.996], ["M5", 135.018, 75.996],
    ["M5", 137.718, 75.996], ["M5", 140.418, 75.996], ["M5", 143.118, 75.996], ["M5", 145.818, 75.996],
    ["M5", 148.518, 75.996], ["M5", 151.218, 75.996], ["M5", 153.918, 75.996], ["M5", 156.618, 75.996],
    ["M5", 159.318, 75.996], ["M5", 2.718, 86.796], ["M5", 5.418, 86.796], ["M5", 8.118, 86.796],
    ["M5", 10.818, 86.796], ["M5", 13.518, 86.796], ["M5", 16.218, 86.796], ["M5", 18.918, 86.796],
    ["M5", 21.618, 86.796], ["M5", 24.318, 86.796], ["M5", 27.018, 86.796], ["M5", 29.718, 86.796],
    ["M5", 32.418, 86.796], ["M5", 35.118, 86.796], ["M5", 37.818, 86.796], ["M5", 40.518, 86.796],
    ["M5", 43.218, 86.796], ["M5", 45.918, 86.796], ["M5", 48.618, 86.796], ["M5", 51.318, 86.796],
    ["M5", 54.018, 86.796], ["M5", 56.718, 86.796], ["M5", 59.418, 86.796], ["M5", 62.118, 86.796],
    ["M5", 64.818, 86.796], ["M5", 67.518, 86.796], ["M5", 70.218, 86.796], ["M5", 72.918, 86.796],
    ["M5", 75.618, 86.796], ["M5", 78.318, 86.796], ["M5", 81.018, 86.796], ["M5", 83.718, 86.796],
    ["M5", 86.418, 86.796], ["M5", 89.118, 86.796], ["M5", 91.818, 86.796], ["M5", 94.518, 86.796],
    ["M5", 97.218, 86.796], ["M5", 99.918, 86.796], ["M5", 102.618, 86.796], ["M5", 105.318, 86.796],
    ["M5", 108.018, 86.796], ["M5", 110.718, 86.796], ["M5", 113.418, 86.796], ["M5", 116.118, 86.796],
    ["M5", 118.818, 86.796], ["M5", 121.518, 86.796], ["M5", 124.218, 86.796], ["M5", 126.918, 86.796],
    ["M5", 129.618, 86.796], ["M5", 132.318, 86.796], ["M5", 135.018, 86.796], ["M5", 137.718, 86.796],
    ["M5", 140.418, 86.796], ["M5", 143.118, 86.796], ["M5", 145.818, 86.796], ["M5", 148.518, 86.796],
    ["M5", 151.218, 86.796], ["M5", 153.918, 86.796], ["M5", 156.618, 86.796], ["M5", 159.318, 86.796],
    ["M5", 2.718, 97.596], ["M5", 5.418, 97.596], ["M5", 8.118, 97.596], ["M5", 10.818, 97.596],
    ["M5", 13.518, 97.596], ["M5", 16.218, 97.596], ["M5", 18.918, 97.596], ["M5", 21.618, 97.596],
    ["M5", 24.318, 97.596], ["M5", 27.018, 97.596], ["M5", 29.718, 97.596], ["M5", 32.418, 97.596],
    ["M5", 35.118, 97.596], ["M5", 37.818, 97.596], ["M5", 40.518, 97.596], ["M5", 43.218, 97.596],
    ["M5", 45.918, 97.596], ["M5", 48.618, 97.596], ["M5", 51.318, 97.596], ["M5", 54.018, 97.596],
    ["M5", 56.718, 97.596], ["M5", 59.418, 97.596], ["M5", 62.118, 97.596], ["M5", 64.818, 97.596],
    ["M5", 67.518, 97.596], ["M5", 70.218, 97.596], ["M5", 72.918, 97.596], ["M5", 75.618, 97.596],
    ["M5", 78.318, 97.596], ["M5", 81.018, 97.596], ["M5", 83.718, 97.596], ["M5", 86.418, 97.596],
    ["M5", 89.118, 97.596], ["M5", 91.818, 97.596], ["M5", 94.518, 97.596], ["M5", 97.218, 97.596],
    ["M5", 99.918, 97.596], ["M5", 102.618, 97.596], ["M5", 105.318, 97.596], ["M5", 108.018, 97.596],
    ["M5", 110.718, 97.596], ["M5", 113.418, 97.596], ["M5", 116.118, 97.596], ["M5", 118.818, 97.596],
    ["M5", 121.518, 97.596], ["M5", 124.218, 97.596], ["M5", 126.918, 97.596], ["M5", 129.618, 97.596],
    ["M5", 132.318, 97.596], ["M5", 135.018, 97.596], ["M5", 137.718, 97.596], ["M5", 140.418, 97.596],
    ["M5", 143.118, 97.596], ["M5", 145.818, 97.596], ["M5", 148.518, 97.596], ["M5", 151.218, 97.596],
    ["M5", 153.918, 97.596], ["M5", 156.618, 97.596], ["M5", 159.318, 97.596], ["M5", 2.718, 108.396],
    ["M5", 5.418, 108.396], ["M5", 8.118, 108.396], ["M5", 10.818, 108.396], ["M5", 13.518, 108.396],
    ["M5", 16.218, 108.396], ["M5", 18.918, 108.396], ["M5", 21.618, 108.396], ["M5", 24.318, 108.396],
    ["M5", 27.018, 108.396], ["M5", 29.718, 108.396], ["M5", 32.418, 108.396], ["M5", 35.118, 108.396],
    ["M5", 37.818, 108.396], ["M5", 40.518, 108.396], ["M5", 43.218, 108.396], ["M5", 45.918, 108.396],
    ["M5", 48.618, 108.396], ["M5", 51.318, 108.396], ["M5", 54.018, 108.396], ["M5", 56.718, 108.396],
    ["M5", 59.418, 108.396], ["M5", 62.118, 108.396], ["M5", 64.818, 108.396], ["M5", 67.518, 108.396],
    ["M5", 70.218, 108.396], ["M5", 72.918, 108.396], ["M5", 75.618, 108.396], ["M5", 78.318, 108.396],
    ["M5", 81.018, 108.396], ["M5", 83.718, 108.396], ["M5", 86.418, 108.396], ["M5", 89.118, 108.396],
    ["M5", 91.818, 108.396], ["M5", 94.518, 108.396], ["M5", 97.218, 108.396], ["M5", 99.918, 108.396],
    ["M5", 102.618, 108.396], ["M5", 105.318, 108.396], ["M5", 108.018, 108.396], ["M5", 110.718, 108.396],
    ["M5", 113.418, 108.396], ["M5", 116.118, 108.396], ["M5", 118.818, 108.396], ["M5", 121.518, 108.396],
    ["M5", 124.218, 108.396], ["M5", 126.918, 108.396], ["M5", 129.618, 108.396], ["M5", 132.318, 108.396],
    ["M5", 135.018, 108.396], ["M5", 137.718, 108.396], ["M5", 140.418, 108.396], ["M5", 143.118, 108.396],
    ["M5", 145.818, 108.396], ["M5", 148.518, 108.396], ["M5", 151.218, 108.396], ["M5", 153.918, 108.396],
    ["M5", 156.618, 108.396], ["M5", 159.318, 108.396], ["M5", 2.718, 119.196], ["M5", 5.418, 119.196],
    ["M5", 8.118, 119.196], ["M5", 10.818, 119.196], ["M5", 13.518, 119.196], ["M5", 16.218, 119.196],
    ["M5", 18.918, 119.196], ["M5", 21.618, 119.196], ["M5", 24.318, 119.196], ["M5", 27.018, 119.196],
    ["M5", 29.718, 119.196], ["M5", 32.418, 119.196], ["M5", 35.118, 119.196], ["M5", 37.818, 119.196],
    ["M5", 40.518, 119.196], ["M5", 43.218, 119.196], ["M5", 45.918, 119.196], ["M5", 48.618, 119.196],
    ["M5", 51.318, 119.196], ["M5", 54.018, 119.196], ["M5", 56.718, 119.196], ["M5", 59.418, 119.196],
    ["M5", 62.118, 119.196], ["M5", 64.818, 119.196], ["M5", 67.518, 119.196], ["M5", 70.218, 119.196],
    ["M5", 72.918, 119.196], ["M5", 75.618, 119.196], ["M5", 78.318, 119.196], ["M5", 81.018, 119.196],
    ["M5", 83.718, 119.196], ["M5", 86.418, 119.196], ["M5", 89.118, 119.196], ["M5", 91.818, 119.196],
    ["M5", 94.518, 119.196], ["M5", 97.218, 119.196], ["M5", 99.918, 119.196], ["M5", 102.618, 119.196],
    ["M5", 105.318, 119.196], ["M5", 108.018, 119.196], ["M5", 110.718, 119.196], ["M5", 113.418, 119.196],
    ["M5", 116.118, 119.196], ["M5", 118.818, 119.196], ["M5", 121.518, 119.196], ["M5", 124.218, 119.196],
    ["M5", 126.918, 119.196], ["M5", 129.618, 119.196], ["M5", 132.318, 119.196], ["M5", 135.018, 119.196],
    ["M5", 137.718, 119.196], ["M5", 140.418, 119.196], ["M5", 143.118, 119.196], ["M5", 145.818, 119.196],
    ["M5", 148.518, 119.196], ["M5", 151.218, 119.196], ["M5", 153.918, 119.196], ["M5", 156.618, 119.196],
    ["M5", 159.318, 119.196], ["M5", 2.718, 129.996], ["M5", 5.418, 129.996], ["M5", 8.118, 129.996],
    ["M5", 10.818, 129.996], ["M5", 13.518, 129.996], ["M5", 16.218, 129.996], ["M5", 18.918, 129.996],
    ["M5", 21.618, 129.996], ["M5", 24.318, 129.996], ["M5", 27.018, 129.996], ["M5", 29.718, 129.996],
    ["M5", 32.418, 129.996], ["M5", 35.118, 129.996], ["M5", 37.818, 129.996], ["M5", 40.518, 129.996],
    ["M5", 43.218, 129.996], ["M5", 45.918, 129.996], ["M5", 48.618, 129.996], ["M5", 51.318, 129.996],
    ["M5", 54.018, 129.996], ["M5", 56.718, 129.996], ["M5", 59.418, 129.996], ["M5", 62.118, 129.996],
    ["M5", 64.818, 129.996], ["M5", 67.518, 129.996], ["M5", 70.218, 129.996], ["M5", 72.918, 129.996],
    ["M5", 75.618, 129.996], ["M5", 78.318, 129.996], ["M5", 81.018, 129.996], ["M5", 83.718, 129.996],
    ["M5", 86.418, 129.996], ["M5", 89.118, 129.996], ["M5", 91.818, 129.996], ["M5", 94.518, 129.996],
    ["M5", 97.218, 129.996], ["M5", 99.918, 129.996], ["M5", 102.618, 129.996], ["M5", 105.318, 129.996],
    ["M5", 108.018, 129.996], ["M5", 110.718, 129.996], ["M5", 113.418, 129.996], ["M5", 116.118, 129.996],
    ["M5", 118.818, 129.996], ["M5", 121.518, 129.996], ["M5", 124.218, 129.996], ["M5", 126.918, 129.996],
    ["M5", 129.618, 129.996], ["M5", 132.318, 129.996], ["M5", 135.018, 129.996], ["M5", 137.718, 129.996],
    ["M5", 140.418, 129.996], ["M5", 143.118, 129.996], ["M5", 145.818, 129.996], ["M5", 148.518, 129.996],
    ["M5", 151.218, 129.996], ["M5", 153.918, 129.996], ["M5", 156.618, 129.996], ["M5", 159.318, 129.996],
]
sources.VSS = [
    ["M5", 2.430, 10.812], ["M5", 5.130, 10.812], ["M5", 7.830, 10.812], ["M5", 10.530, 10.812],
    ["M5", 13.230, 10.812], ["M5", 15.930, 10.812], ["M5", 18.630, 10.812], ["M5", 21.330, 10.812],
    ["M5", 24.030, 10.812], ["M5", 26.730, 10.812], ["M5", 29.430, 10.812], ["M5", 32.130, 10.812],
    ["M5", 34.830, 10.812], ["M5", 37.530, 10.812], ["M5", 40.230, 10.812], ["M5", 42.930, 10.812],
    ["M5", 45.630, 10.812], ["M5", 48.330, 10.812], ["M5", 51.030, 10.812], ["M5", 53.730, 10.812],
    ["M5", 56.430, 10.812], ["M5", 59.130, 10.812], ["M5", 61.830, 10.812], ["M5", 64.530, 10.812],
    ["M5", 67.230, 10.812], ["M5", 69.930, 10.812], ["M5", 72.630, 10.812], ["M5", 75.330, 10.812],
    ["M5", 78.030, 10.812], ["M5", 80.730, 10.812], ["M5", 83.430, 10.812], ["M5", 86.130, 10.812],
    ["M5", 88.830, 10.812], ["M5", 91.530, 10.812], ["M5", 94.230, 10.812], ["M5", 96.930, 10.812],
    ["M5", 99.630, 10.812], ["M5", 102.330, 10.812], ["M5", 105.030, 10.812], ["M5", 107.730, 10.812],
    ["M5", 110.430, 10.812], ["M5", 113.130, 10.812], ["M5", 115.830, 10.812], ["M5", 118.530, 10.812],
    ["M5", 121.230, 10.812], ["M5", 123.930, 10.812], ["M5", 126.630, 10.812], ["M5", 129.330, 10.812],
    ["M5", 132.030, 10.812], ["M5", 134.730, 10.812], ["M5", 137.430, 10.812], ["M5", 140.130, 10.812],
    ["M5", 142.830, 10.812], ["M5", 145.530, 10.812], ["M5", 148.230, 10.812], ["M5", 150.930, 10.812],
    ["M5", 153.630, 10.812], ["M5", 156.330, 10.812], ["M5", 159.030, 10.812], ["M5", 2.430, 21.612],
    ["M5", 5.130, 21.612], ["M5", 7.830, 21.612], ["M5", 10.530, 21.612], ["M5", 13.230, 21.612],
    ["M5", 15.930, 21.612], ["M5", 18.630, 21.612], ["M5", 21.330, 21.612], ["M5", 24.030, 21.612],
    ["M5", 26.730, 21.612], ["M5", 29.430, 21.612], ["M5", 32.130, 21.612], ["M5", 34.830, 21.612],
    ["M5", 37.530, 21.612], ["M5", 40.230, 21.612], ["M5", 42.930, 21.612], ["M5", 45.630, 21.612],
    ["M5", 48.330, 21.612], ["M5", 51.030, 21.612], ["M5", 53.730, 21.612], ["M5", 56.430, 21.612],
    ["M5", 59.130, 21.612], ["M5", 61.830, 21.612], ["M5", 64.530, 21.612], ["M5", 67.230, 21.612],
    ["M5", 69.930, 21.612], ["M5", 72.630, 21.612], ["M5", 75.330, 21.612], ["M5", 78.030, 21.612],
    ["M5", 80.730, 21.612], ["M5", 83.430, 21.612], ["M5", 86.130, 21.612], ["M5", 88.830, 21.612],
    ["M5", 91.530, 21.612], ["M5", 94.230, 21.612], ["M5", 96.930, 21.612], ["M5", 99.630, 21.612],
    ["M5", 102.330, 21.612], ["M5", 105.030, 21.612], ["M5", 107.730, 21.612], ["M5", 110.430, 21.612],
    ["M5", 113.130, 21.612], ["M5", 115.830, 21.612], ["M5", 118.530, 21.612], ["M5", 121.230, 21.612],
    ["M5", 123.930, 21.612], ["M5", 126.630, 21.612], ["M5", 129.330, 21.612], ["M5", 132.030, 21.612],
    ["M5", 134.730, 21.612], ["M5", 137.430, 21.612], ["M5", 140.130, 21.612], ["M5", 142.830, 21.612],
    ["M5", 145.530, 21.612], ["M5", 148.230, 21.612], ["M5", 150.930, 21.612], ["M5", 153.630, 21.612],
    ["M5", 156.330, 21.612], ["M5", 159.030, 21.612], ["M5", 2.430, 32.412], ["M5", 5.130, 32.412],
    ["M5", 7.830, 32.412], ["M5", 10.530, 32.412], ["M5", 13.230, 32.412], ["M5", 15.930, 32.412],
    ["M5", 18.630, 32.412], ["M5", 21.330, 32.412], ["M5", 24.030, 32.412], ["M5", 26.730, 32.412],
    ["M5", 29.430, 32.412], ["M5", 32.130, 32.412], ["M5", 34.830, 32.412], ["M5", 37.530, 32.412],
    ["M5", 40.230, 32.412], ["M5", 42.930, 32.412], ["M5", 45.630, 32.412], ["M5", 48.330, 32.412],
    ["M5", 51.030, 32.412], ["M5", 53.730, 32.412], ["M5", 56.430, 32.412], ["M5", 59.130, 32.412],
    ["M5", 61.830, 32.412], ["M5", 64.530, 32.412], ["M5", 67.230, 32.412], ["M5", 69.930, 32.412],
    ["M5", 72.630, 32.412], ["M5", 75.330, 32.412], ["M5", 78.030, 32.412], ["M5", 80.730, 32.412],
    ["M5", 83.430, 32.412], ["M5", 86.130, 32.412], ["M5", 88.830, 32.412], ["M5", 91.530, 32.412],
    ["M5", 94.230, 32.412], ["M5", 96.930, 32.412], ["M5", 99.630, 32.412], ["M5", 102.330, 32.412],
    ["M5", 105.030, 32.412], ["M5", 107.730, 32.412], ["M5", 110.430, 32.412], ["M5", 113.130, 32.412],
    ["M5", 115.830, 32.412], ["M5", 118.530, 32.412], ["M5", 121.230, 32.412], ["M5", 123.930, 32.412],
    ["M5", 126.630, 32.412], ["M5", 129.330, 32.412], ["M5", 132.030, 32.412], ["M5", 134.730, 32.412],
    ["M5", 137.430, 32.412], ["M5", 140.130, 32.412], ["M5", 142.830, 32.412], ["M5", 145.530, 32.412],
    ["M5", 148.230, 32.412], ["M5", 150.930, 32.412], ["M5", 153.630, 32.412], ["M5", 156.330, 32.412],
    ["M5", 159.030, 32.412], ["M5", 2.430, 43.212], ["M5", 5.130, 43.212], ["M5", 7.830, 43.212],
    ["M5", 10.530, 43.212], ["M5", 13.230, 43.212], ["M5", 15.930, 43.212], ["M5", 18.630, 43.212],
    ["M5", 21.330, 43.212], ["M5", 24.030, 43.212], ["M5", 26.730, 43.212], ["M5", 29.430, 43.212],
    ["M5", 32.130, 43.212], ["M5", 34.830, 43.212], ["M5", 37.530, 43.212], ["M5", 40.230, 43.212],
    ["M5", 42.930, 43.212], ["M5", 45.630, 43.212], ["M5", 48.330, 43.212], ["M5", 51.030, 43.212],
    ["M5", 53.730, 43.212], ["M5", 56.430, 43.212], ["M5", 59.130, 43.212], ["M5", 61.830, 43.212],
    ["M5", 64.530, 43.212], ["M5", 67.230, 43.212], ["M5", 69.930, 43.212], ["M5", 72.630, 43.212],
    ["M5", 75.330, 43.212], ["M5", 78.030, 43.212], ["M5", 80.730, 43.212], ["M5", 83.430, 43.212],
    ["M5", 86.130, 43.212], ["M5", 88.830, 43.212], ["M5", 91.530, 43.212], ["M5", 94.230, 43.212],
    ["M5", 96.930, 43.212], ["M5", 99.630, 43.212], ["M5", 102.330, 43.212], ["M5", 105.030, 43.212],
    ["M5", 107.730, 43.212], ["M5", 110.430, 43.212], ["M5", 113.130, 43.212], ["M5", 115.830, 43.212],
    ["M5", 118.530, 43.212], ["M5", 121.230, 43.212], ["M5", 123.930, 43.212], ["M5", 126.630, 43.212],
    ["M5", 129.330, 43.212], ["M5", 132.030, 43.212], ["M5", 134.730, 43.212], ["M5", 137.430, 43.212],
    ["M5", 140.130, 43.212], ["M5", 142.830, 43.212], ["M5", 145.530, 43.212], ["M5", 148.230, 43.212],
    ["M5", 150.930, 43.212], ["M5", 153.630, 43.212], ["M5", 156.330, 43.212], ["M5", 159.030, 43.212],
    ["M5", 2.430, 54.012], ["M5", 5.130, 54.012], ["M5", 7.830, 54.012], ["M5", 10.530, 54.012],
    ["M5", 13.230, 54.012], ["M5", 15.930, 54.012], ["M5", 18.630, 54.012], ["M5", 21.330, 54.012],
    ["M5", 24.030, 54.012], ["M5", 26.730, 54.012], ["M5", 29.430, 54.012], ["M5", 32.130, 54.012],
    ["M5", 34.830, 54.012], ["M5", 37.530, 54.012], ["M5", 40.230, 54.012], ["M5", 42.930, 54.012],
    ["M5", 45.630, 54.012], ["M5", 48.330, 54.012], ["M5", 51.030, 54.012], ["M5", 53.730, 54.012],
    ["M5", 56.430, 54.012], ["M5", 59.130, 54.012], ["M5", 61.830, 54.012], ["M5", 64.530, 54.012],
    ["M5", 67.230, 54.012], ["M5", 69.930, 54.012], ["M5", 72.630, 54.012], ["M5", 75.330, 54.012],
    ["M5", 78.030, 54.012], ["M5", 80.730, 54.012], ["M5", 83.430, 54.012], ["M5", 86.130, 54.012],
    ["M5", 88.830, 54.012], ["M5", 91.530, 54.012], ["M5", 94.230, 54.012], ["M5", 96.930, 54.012],
    ["M5", 99.630, 54.012], ["M5", 102.330, 54.012], ["M5", 105.030, 54.012], ["M5", 107.730, 54.012],
    ["M5", 110.430, 54.012], ["M5", 113.130, 54.012], ["M5", 115.830, 54.012], ["M5", 118.530, 54.012],
    ["M5", 121.230, 54.012], ["M5", 123.930, 54.012], ["M5", 126.630, 54.012], ["M5", 129.330, 54.012],
    ["M5", 132.030, 54.012], ["M5", 134.730, 54.012], ["M5", 137.430, 54.012], ["M5", 140.130, 54.012],
    ["M5", 142.830, 54.012], ["M5", 145.530, 54.012], ["M5", 148.230, 54.012], ["M5", 150.930, 54.012],
    ["M5", 153.630, 54.012], ["M5", 156.330, 54.012], ["M5", 159.030, 54.012], ["M5", 2.430, 64.812],
    ["M5", 5.130, 64.812], ["M5", 7.830, 64.812], ["M5", 10.530, 64.812], ["M5", 13.230, 64.812],
    ["M5", 15.930, 64.812], ["M5", 18.630, 64.812], ["M5", 21.330, 64.812], ["M5", 24.030, 64.812],
    ["M5", 26.730, 64.812], ["M5", 29.430, 64.812], ["M5", 32.130, 64.812], ["M5", 34.830, 64.812],
    ["M5", 37.530, 64.812], ["M5", 40.230, 64.812], ["M5", 42.930, 64.812], ["M5", 45.630, 64.812],
    ["M5", 48.330, 64.812], ["M5", 51.030, 64.812], ["M5", 53.730, 64.812], ["M5", 56.430, 64.812],
    ["M5", 59.130, 64.812], ["M5", 61.830, 64.812], ["M5", 64.530, 64.812], ["M5", 67.230, 64.812],
    ["M5", 69.930, 64.812], ["M5", 72.630, 64.812], ["M5", 75.330, 64.812], ["M5", 78.030, 64.812],
    ["M5", 80.730, 64.812], ["M5", 83.430, 64.812], ["M5", 86.130, 64.812], ["M5", 88.830, 64.812],
    ["M5", 91.530, 64.812], ["M5", 94.230, 64.812], ["M5", 96.930, 64.812], ["M5", 99.630, 64.812],
    ["M5", 102.330, 64.812], ["M5", 105.030, 64.812], ["M5", 107.730, 64.812], ["M5", 110.430, 64.812],
    ["M5", 113.130, 64.812], ["M5", 115.830, 64.812], ["M5", 118.530, 64.812], ["M5", 121.230, 64.812],
    ["M5", 123.930, 64.812], ["M5", 126.630, 64.812], ["M5", 129.330, 64.812], ["M5", 132.030, 64.812],
    ["M5", 134.730, 64.812], ["M5", 137.430, 64.812], ["M5", 140.130, 64.812], ["M5", 142.830, 64.812],
    ["M5", 145.530, 64.812], ["M5", 148.230, 64.812], ["M5", 150.930, 64.812], ["M5", 153.630, 64.812],
    ["M5", 156.330, 64.812], ["M5", 159.030, 64.812], ["M5", 2.430, 75.612], ["M5", 5.130, 75.612],
    ["M5", 7.830, 75.612], ["M5", 10.530, 75.612], ["M5", 13.230, 75.612], ["M5", 15.930, 75.612],
    ["M5", 18.630, 75.612], ["M5", 21.330, 75.612], ["M5", 24.030, 75.612], ["M5", 26.730, 75.612],
    ["M5", 29.430, 75.612], ["M5", 32.130, 75.612], ["M5", 34.830, 75.612], ["M5", 37.530, 75.612],
    ["M5", 40.230, 75.612], ["M5", 42.930, 75.612], ["M5", 45.630, 75.612], ["M5", 48.330, 75.612],
    ["M5", 51.030, 75.612], ["M5", 53.730, 75.612], ["M5", 56.430, 75.612], ["M5", 59.130, 75.612],
    ["M5", 61.830, 75.612], ["M5", 64.530, 75.612], ["M5", 67.230, 75.612], ["M5", 69.930, 75.612],
    ["M5", 72.630, 75.612], ["M5", 75.330, 75.612], ["M5", 78.030, 75.612], ["M5", 80.730, 75.612],
    ["M5", 83.430, 75.612], ["M5", 86.130, 75.612], ["M5", 88.830, 75.612], ["M5", 91.530, 75.612],
    ["M5", 94.230, 75.612], ["M5", 96.930, 75.612], ["M5", 99.630, 75.612], ["M5", 102.330, 75.612],
    ["M5", 105.030, 75.612], ["M5", 107.730, 75.612], ["M5", 110.430, 75.612], ["M5", 113.130, 75.612],
    ["M5", 115.830, 75.612], ["M5", 118.530, 75.612], ["M5", 121.230, 75.612], ["M5", 123.930, 75.612],
    ["M5", 126.630, 75.612], ["M5", 129.330, 75.612], ["M5", 132.030, 75.612], ["M5", 134.730, 75.612],
    ["M5", 137.430, 75.612], ["M5", 140.130, 75.612], ["M5", 142.830, 75.612], ["M5", 145.530, 75.612],
    ["M5", 148.230, 75.612], ["M5", 150.930, 75.612], ["M5", 153.630, 75.612], ["M5", 156.330, 75.612],
    ["M5", 159.030, 75.612], ["M5", 2.430, 86.412], ["M5", 5.130, 86.412], ["M5", 7.830, 86.412],
    ["M5", 10.530, 86.412], ["M5", 13.230, 86.412], ["M5", 15.930, 86.412], ["M5", 18.630, 86.412],
    ["M5", 21.330, 86.412], ["M5", 24.030, 86.412], ["M5", 26.730, 86.412], ["M5", 29.430, 86.412],
    ["M5", 32.130, 86.412], ["M5", 34.830, 86.412], ["M5", 37.530, 86.412], ["M5", 40.230, 86.412],
    ["M5", 42.930, 86.412], ["M5", 45.630, 86.412], ["M5", 48.330, 86.412], ["M5", 51.030, 86.412],
    ["M5", 53.730, 86.412], ["M5", 56.430, 86.412], ["M5", 59.130, 86.412], ["M5", 61.830, 86.412],
    ["M5", 64.530, 86.412], ["M5", 67.230, 86.412], ["M5", 69.930, 86.412], ["M5", 72.630, 86.412],
    ["M5", 75.330, 86.412], ["M5", 78.030, 86.412], ["M5", 80.730, 86.412], ["M5", 83.430, 86.412],
    ["M5", 86.130, 86.412], ["M5", 88.830, 86.412], ["M5", 91.530, 86.412], ["M5", 94.230, 86.412],
    ["M5", 96.930, 86.412], ["M5", 99.630, 86.412], ["M5", 102.330, 86.412], ["M5", 105.030, 86.412],
    ["M5", 107.730, 86.412], ["M5", 110.430, 86.412], ["M5", 113.130, 86.412], ["M5", 115.830, 86.412],
    ["M5", 118.530, 86.412], ["M5", 121.230, 86.412], ["M5", 123.930, 86.412], ["M5", 126.630, 86.412],
    ["M5", 129.330, 86.412], ["M5", 132.030, 86.412], ["M5", 134.730, 86.412], ["M5", 137.430, 86.412],
    ["M5", 140.130, 86.412], ["M5", 142.830, 86.412], ["M5", 145.530, 86.412], ["M5", 148.230, 86.412],
    ["M5", 150.930, 86.412], ["M5", 153.630, 86.412], ["M5", 156.330, 86.412], ["M5", 159.030, 86.412],
    ["M5", 2.430, 97.212], ["M5", 5.130, 97.212], ["M5", 7.830, 97.212], ["M5", 10.530, 97.212],
    ["M5", 13.230, 97.212], ["M5", 15.930, 97.212], ["M5", 18.630, 97.212], ["M5", 21.330, 97.212],
    ["M5", 24.030, 97.212], ["M5", 26.730, 97.212], ["M5", 29.430, 97.212], ["M5", 32.130, 97.212],
    ["M5", 34.830, 97.212], ["M5", 37.530, 97.212], ["M5", 40.230, 97.212], ["M5", 42.930, 97.212],
    ["M5", 45.630, 97.212], ["M5", 48.330, 97.212], ["M5", 51.030, 97.212], ["M5", 53.730, 97.212],
    ["M5", 56.430, 97.212], ["M5", 59.130, 97.212], ["M5", 61.830, 97.212], ["M5", 64.530, 97.212],
    ["M5", 67.230, 97.212], ["M5", 69.930, 97.212], ["M5", 72.630, 97.212], ["M5", 75.330, 97.212],
    ["M5", 78.030, 97.212], ["M5", 80.730, 97.212], ["M5", 83.430, 97.212], ["M5", 86.130, 97.212],
    ["M5", 88.830, 97.212], ["M5", 91.530, 97.212], ["M5", 94.230, 97.212], ["M5", 96.930, 97.212],
    ["M5", 99.630, 97.212], ["M5", 102.330, 97.212], ["M5", 105.030, 97.212], ["M5", 107.730, 97.212],
    ["M5", 110.430, 97.212], ["M5", 113.130, 97.212], ["M5", 115.830, 97.212], ["M5", 118.530, 97.212],
    ["M5", 121.230, 97.212], ["M5", 123.930, 97.212], ["M5", 126.630, 97.212], ["M5", 129.330, 97.212],
    ["M5", 132.030, 97.212], ["M5", 134.730, 97.212], ["M5", 137.430, 97.212], ["M5", 140.130, 97.212],
    ["M5", 142.830, 97.212], ["M5", 145.530, 97.212], ["M5", 148.230, 97.212], ["M5", 150.930, 97.212],
    ["M5", 153.630, 97.212], ["M5", 156.330, 97.212], ["M5", 159.030, 97.212], ["M5", 2.430, 108.012],
    ["M5", 5.130, 108.012], ["M5", 7.830, 108.012], ["M5", 10.530, 108.012], ["M5", 13.230, 108.012],
    ["M5", 15.930, 108.012], ["M5", 18.630, 108.012], ["M5", 21.330, 108.012], ["M5", 24.030, 108.012],
    ["M5", 26.730, 108.012], ["M5", 29.430, 108.012], ["M5", 32.130, 108.012], ["M5", 34.830, 108.012],
    ["M5", 37.530, 108.012], ["M5", 40.230, 108.012], ["M5", 42.930, 108.012], ["M5", 45.630, 108.012],
    ["M5", 48.330, 108.012], ["M5", 51.030, 108.012], ["M5", 53.730, 108.012], ["M5", 56.430, 108.012],
    ["M5", 59.130, 108.012], ["M5", 61.830, 108.012], ["M5", 64.530, 108.012], ["M5", 67.230, 108.012],
    ["M5", 69.930, 108.012], ["M5", 72.630, 108.012], ["M5", 75.330, 108.012], ["M5", 78.030, 108.012],
    ["M5", 80.730, 108.012], ["M5", 83.430, 108.012], ["M5", 86.130, 108.012], ["M5", 88.830, 108.012],
    ["M5", 91.530, 108.012], ["M5", 94.230, 108.012], ["M5", 96.930, 108.012], ["M5", 99.630, 108.012],
    ["M5", 102.330, 108.012], ["M5", 105.030, 108.012], ["M5", 107.730, 108.012], ["M5", 110.430, 108.012],
    ["M5", 113.130, 108.012], ["M5", 115.830, 108.012], ["M5", 118.530, 108.012], ["M5", 121.230, 108.012],
    ["M5", 123.930, 108.012], ["M5", 126.630, 108.012], ["M5", 129.330, 108.012], ["M5", 132.030, 108.012],
    ["M5", 134.730, 108.012], ["M5", 137.430, 108.012], ["M5", 140.130, 108.012], ["M5", 142.830, 108.012],
    ["M5", 145.530, 108.012], ["M5", 148.230, 108.012], ["M5", 150.930, 108.012], ["M5", 153.630, 108.012],
    ["M5", 156.330, 108.012], ["M5", 159.030, 108.012], ["M5", 2.430, 118.812], ["M5", 5.130, 118.812],
    ["M5", 7.830, 118.812], ["M5", 10.530, 118.812], ["M5", 13.230, 118.812], ["M5", 15.930, 118.812],
    ["M5", 18.630, 118.812], ["M5", 21.330, 118.812], ["M5", 24.030, 118.812], ["M5", 26.730, 118.812],
    ["M5", 29.430, 118.812], ["M5", 32.130, 118.812], ["M5", 34.830, 118.812], ["M5", 37.530, 118.812],
    ["M5", 40.230, 118.812], ["M5", 42.930, 118.812], ["M5", 45.630, 118.812], ["M5", 48.330, 118.812],
    ["M5", 51.030, 118.812], ["M5", 53.730, 118.812], ["M5", 56.430, 118.812], ["M5", 59.130, 118.812],
    ["M5", 61.830, 118.812], ["M5", 64.530, 118.812], ["M5", 67.230, 118.812], ["M5", 69.930, 118.812],
    ["M5", 72.630, 118.812], ["M5", 75.330, 118.812], ["M5", 78.030, 118.812], ["M5", 80.730, 118.812],
    ["M5", 83.430, 118.812], ["M5", 86.130, 118.812], ["M5", 88.830, 118.812], ["M5", 91.530, 118.812],
    ["M5", 94.230, 118.812], ["M5", 96.930, 118.812], ["M5", 99.630, 118.812], ["M5", 102.330, 118.812],
    ["M5", 105.030, 118.812], ["M5", 107.730, 118.812], ["M5", 110.430, 118.812], ["M5", 113.130, 118.812],
    ["M5", 115.830, 118.812], ["M5", 118.530, 118.812], ["M5", 121.230, 118.812], ["M5", 123.930, 118.812],
    ["M5", 126.630, 118.812], ["M5", 129.330, 118.812], ["M5", 132.030, 118.812], ["M5", 134.730, 118.812],
    ["M5", 137.430, 118.812], ["M5", 140.130, 118.812], ["M5", 142.830, 118.812], ["M5", 145.530, 118.812],
    ["M5", 148.230, 118.812], ["M5", 150.930, 118.812], ["M5", 153.630, 118.812], ["M5", 156.330, 118.812],
    ["M5", 159.030, 118.812], ["M5", 2.430, 129.612], ["M5", 5.130, 129.612], ["M5", 7.830, 129.612],
    ["M5", 10.530, 129.612], ["M5", 13.230, 129.612], ["M5", 15.930, 129.612], ["M5", 18.630, 129.612],
    ["M5", 21.330, 129.612], ["M5", 24.030, 129.612], ["M5", 26.730, 129.612], ["M5", 29.430, 129.612],
    ["M5", 32.130, 129.612], ["M5", 34.830, 129.612], ["M5", 37.530, 129.612], ["M5", 40.230, 129.612],
    ["M5", 42.930, 129.612], ["M5", 45.630, 129.612], ["M5", 48.330, 129.612], ["M5", 51.030, 129.612],
    ["M5", 53.730, 129.612], ["M5", 56.430, 129.612], ["M5", 59.130, 129.612], ["M5", 61.830, 129.612],
    ["M5", 64.530, 129.612], ["M5", 67.230, 129.612], ["M5", 69.930, 129.612], ["M5", 72.630, 129.612],
    ["M5", 75.330, 129.612], ["M5", 78.030, 129.612], ["M5", 80.730, 129.612], ["M5", 83.430, 129.612],
    ["M5", 86.130, 129.612], ["M5", 88.830, 129.612], ["M5", 91.530, 129.612], ["M5", 94.230, 129.612],
    ["M5", 96.930, 129.612], ["M5", 99.630, 129.612], ["M5", 102.330, 129.612], ["M5", 105.030, 129.612],
    ["M5", 107.730, 129.612], ["M5", 110.430, 129.612], ["M5", 113.130, 129.612], ["M5", 115.830, 129.612],
    ["M5", 118.530, 129.612], ["M5", 121.230, 129.612], ["M5", 123.930, 129.612], ["M5", 126.630, 129.612],
    ["M5", 129.330, 129.612], ["M5", 132.030, 129.612], ["M5", 134.730, 129.612], ["M5", 137.430, 129.612],
    ["M5", 140.130, 129.612], ["M5", 142.830, 129.612], ["M5", 145.530, 129.612], ["M5", 148.230, 129.612],
    ["M5", 150.930, 129.612], ["M5", 153.630, 129.612], ["M5", 156.330, 129.612], ["M5", 159.030, 129.612],
]
