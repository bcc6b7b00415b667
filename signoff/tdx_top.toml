# ==========================================================================
# tdx_top.toml: top-level sign-off configuration
# ==========================================================================

include = "signoff/tdx_top.limits.toml"
design  = "design.json"

[vars]
variant = "row"
results = "build/tdx_top/pnr/results/asap7/tdx_top"
port    = "build/tdx_port/pnr/results/asap7/tdx_port"

[files]
synth = "build/tdx_top/synth/tdx_top.v"
def   = "$results/$variant/6_final.def"
gds   = "$results/$variant/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tdx_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tdx_top.shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "tdx_port"
lef  = "$port/$variant/tdx_port.lef"
gds  = "$port/$variant/6_final.gds"
lib  = { slow = "$port/$variant/tdx_port_slow.lib", typical = "$port/$variant/tdx_port_typical.lib", fast = "$port/$variant/tdx_port_fast.lib" }

# --------------------------------------------------------------------------
# Port budgets beyond the specification's
# --------------------------------------------------------------------------

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.320]
driver   = "BUFx2_ASAP7_75t_L"

# Clocks, resets and scan outputs in functional mode: drivers and loads only
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

# --------------------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lnk_rst_n*"]
modes  = ["func"]
reason = "block resets are asynchronous at the pins and meet the core reset synchronizer or two-flop request synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_port*/wake"]
reason = "a partition's wake is a registered link-clock level, synchronized in the core clock"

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

# Bumps of 16 um on a 40 um pitch in three rows (y = 18.5, 58.5 and 98.5 um),
# the middle row offset by 20 um, VDD and VSS alternating along each row. Each
# bump feeds the M9 strap of its rail that runs under it (VDD straps at
# x = 4 + 16k um, VSS at 12 + 16k um), at its centre and 6 um either side.
[power]
workload = "test=workload"
mode     = "func"
sources.VDD = [
    ["M9", 20.0, 12.5], ["M9", 20.0, 18.5], ["M9", 20.0, 24.5], ["M9", 100.0, 12.5],
    ["M9", 100.0, 18.5], ["M9", 100.0, 24.5], ["M9", 180.0, 12.5], ["M9", 180.0, 18.5],
    ["M9", 180.0, 24.5], ["M9", 260.0, 12.5], ["M9", 260.0, 18.5], ["M9", 260.0, 24.5],
    ["M9", 340.0, 12.5], ["M9", 340.0, 18.5], ["M9", 340.0, 24.5], ["M9", 420.0, 12.5],
    ["M9", 420.0, 18.5], ["M9", 420.0, 24.5], ["M9", 500.0, 12.5], ["M9", 500.0, 18.5],
    ["M9", 500.0, 24.5], ["M9", 580.0, 12.5], ["M9", 580.0, 18.5], ["M9", 580.0, 24.5],
    ["M9", 660.0, 12.5], ["M9", 660.0, 18.5], ["M9", 660.0, 24.5], ["M9", 740.0, 12.5],
    ["M9", 740.0, 18.5], ["M9", 740.0, 24.5], ["M9", 820.0, 12.5], ["M9", 820.0, 18.5],
    ["M9", 820.0, 24.5], ["M9", 900.0, 12.5], ["M9", 900.0, 18.5], ["M9", 900.0, 24.5],
    ["M9", 36.0, 52.5], ["M9", 36.0, 58.5], ["M9", 36.0, 64.5], ["M9", 116.0, 52.5],
    ["M9", 116.0, 58.5], ["M9", 116.0, 64.5], ["M9", 196.0, 52.5], ["M9", 196.0, 58.5],
    ["M9", 196.0, 64.5], ["M9", 276.0, 52.5], ["M9", 276.0, 58.5], ["M9", 276.0, 64.5],
    ["M9", 356.0, 52.5], ["M9", 356.0, 58.5], ["M9", 356.0, 64.5], ["M9", 436.0, 52.5],
    ["M9", 436.0, 58.5], ["M9", 436.0, 64.5], ["M9", 516.0, 52.5], ["M9", 516.0, 58.5],
    ["M9", 516.0, 64.5], ["M9", 596.0, 52.5], ["M9", 596.0, 58.5], ["M9", 596.0, 64.5],
    ["M9", 676.0, 52.5], ["M9", 676.0, 58.5], ["M9", 676.0, 64.5], ["M9", 756.0, 52.5],
    ["M9", 756.0, 58.5], ["M9", 756.0, 64.5], ["M9", 836.0, 52.5], ["M9", 836.0, 58.5],
    ["M9", 836.0, 64.5], ["M9", 20.0, 92.5], ["M9", 20.0, 98.5], ["M9", 20.0, 104.5],
    ["M9", 100.0, 92.5], ["M9", 100.0, 98.5], ["M9", 100.0, 104.5], ["M9", 180.0, 92.5],
    ["M9", 180.0, 98.5], ["M9", 180.0, 104.5], ["M9", 260.0, 92.5], ["M9", 260.0, 98.5],
    ["M9", 260.0, 104.5], ["M9", 340.0, 92.5], ["M9", 340.0, 98.5], ["M9", 340.0, 104.5],
    ["M9", 420.0, 92.5], ["M9", 420.0, 98.5], ["M9", 420.0, 104.5], ["M9", 500.0, 92.5],
    ["M9", 500.0, 98.5], ["M9", 500.0, 104.5], ["M9", 580.0, 92.5], ["M9", 580.0, 98.5],
    ["M9", 580.0, 104.5], ["M9", 660.0, 92.5], ["M9", 660.0, 98.5], ["M9", 660.0, 104.5],
    ["M9", 740.0, 92.5], ["M9", 740.0, 98.5], ["M9", 740.0, 104.5], ["M9", 820.0, 92.5],
    ["M9", 820.0, 98.5], ["M9", 820.0, 104.5], ["M9", 900.0, 92.5], ["M9", 900.0, 98.5],
    ["M9", 900.0, 104.5],
]
sources.VSS = [
    ["M9", 60.0, 12.5], ["M9", 60.0, 18.5], ["M9", 60.0, 24.5], ["M9", 140.0, 12.5],
    ["M9", 140.0, 18.5], ["M9", 140.0, 24.5], ["M9", 220.0, 12.5], ["M9", 220.0, 18.5],
    ["M9", 220.0, 24.5], ["M9", 300.0, 12.5], ["M9", 300.0, 18.5], ["M9", 300.0, 24.5],
    ["M9", 380.0, 12.5], ["M9", 380.0, 18.5], ["M9", 380.0, 24.5], ["M9", 460.0, 12.5],
    ["M9", 460.0, 18.5], ["M9", 460.0, 24.5], ["M9", 540.0, 12.5], ["M9", 540.0, 18.5],
    ["M9", 540.0, 24.5], ["M9", 620.0, 12.5], ["M9", 620.0, 18.5], ["M9", 620.0, 24.5],
    ["M9", 700.0, 12.5], ["M9", 700.0, 18.5], ["M9", 700.0, 24.5], ["M9", 780.0, 12.5],
    ["M9", 780.0, 18.5], ["M9", 780.0, 24.5], ["M9", 860.0, 12.5], ["M9", 860.0, 18.5],
    ["M9", 860.0, 24.5], ["M9", 76.0, 52.5], ["M9", 76.0, 58.5], ["M9", 76.0, 64.5],
    ["M9", 156.0, 52.5], ["M9", 156.0, 58.5], ["M9", 156.0, 64.5], ["M9", 236.0, 52.5],
    ["M9", 236.0, 58.5], ["M9", 236.0, 64.5], ["M9", 316.0, 52.5], ["M9", 316.0, 58.5],
    ["M9", 316.0, 64.5], ["M9", 396.0, 52.5], ["M9", 396.0, 58.5], ["M9", 396.0, 64.5],
    ["M9", 476.0, 52.5], ["M9", 476.0, 58.5], ["M9", 476.0, 64.5], ["M9", 556.0, 52.5],
    ["M9", 556.0, 58.5], ["M9", 556.0, 64.5], ["M9", 636.0, 52.5], ["M9", 636.0, 58.5],
    ["M9", 636.0, 64.5], ["M9", 716.0, 52.5], ["M9", 716.0, 58.5], ["M9", 716.0, 64.5],
    ["M9", 796.0, 52.5], ["M9", 796.0, 58.5], ["M9", 796.0, 64.5], ["M9", 876.0, 52.5],
    ["M9", 876.0, 58.5], ["M9", 876.0, 64.5], ["M9", 60.0, 92.5], ["M9", 60.0, 98.5],
    ["M9", 60.0, 104.5], ["M9", 140.0, 92.5], ["M9", 140.0, 98.5], ["M9", 140.0, 104.5],
    ["M9", 220.0, 92.5], ["M9", 220.0, 98.5], ["M9", 220.0, 104.5], ["M9", 300.0, 92.5],
    ["M9", 300.0, 98.5], ["M9", 300.0, 104.5], ["M9", 380.0, 92.5], ["M9", 380.0, 98.5],
    ["M9", 380.0, 104.5], ["M9", 460.0, 92.5], ["M9", 460.0, 98.5], ["M9", 460.0, 104.5],
    ["M9", 540.0, 92.5], ["M9", 540.0, 98.5], ["M9", 540.0, 104.5], ["M9", 620.0, 92.5],
    ["M9", 620.0, 98.5], ["M9", 620.0, 104.5], ["M9", 700.0, 92.5], ["M9", 700.0, 98.5],
    ["M9", 700.0, 104.5], ["M9", 780.0, 92.5], ["M9", 780.0, 98.5], ["M9", 780.0, 104.5],
    ["M9", 860.0, 92.5], ["M9", 860.0, 98.5], ["M9", 860.0, 104.5],
]
