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

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.100]
load_ff   = 10

# Clocks and resets in functional mode: drivers and loads only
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
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# Bumps on a 40 x 30 um grid centred on the outline, VDD where the row
# and column numbers add up to an even number. Each bump feeds the M9 straps of
# its net under its 16 um opening, at its centre and 6 um either side.
# A bump with no strap of its net under it feeds nothing and is left out.
# Written by flow/checks/bumps.py from the top's layout.
[power]
workload = "test=workload"
mode     = "func"
sources.VDD = [
    ["M9", 11.300, 5.820], ["M9", 11.300, 11.820], ["M9", 11.300, 17.820], ["M9", 173.300, 5.820],
    ["M9", 173.300, 11.820], ["M9", 173.300, 17.820], ["M9", 335.300, 5.820], ["M9", 335.300, 11.820],
    ["M9", 335.300, 17.820], ["M9", 497.300, 5.820], ["M9", 497.300, 11.820], ["M9", 497.300, 17.820],
    ["M9", 659.300, 5.820], ["M9", 659.300, 11.820], ["M9", 659.300, 17.820], ["M9", 886.100, 5.820],
    ["M9", 886.100, 11.820], ["M9", 886.100, 17.820], ["M9", 1048.100, 5.820], ["M9", 1048.100, 11.820],
    ["M9", 1048.100, 17.820], ["M9", 205.700, 35.820], ["M9", 205.700, 41.820], ["M9", 205.700, 47.820],
    ["M9", 367.700, 35.820], ["M9", 367.700, 41.820], ["M9", 367.700, 47.820], ["M9", 529.700, 35.820],
    ["M9", 529.700, 41.820], ["M9", 529.700, 47.820], ["M9", 691.700, 35.820], ["M9", 691.700, 41.820],
    ["M9", 691.700, 47.820], ["M9", 853.700, 35.820], ["M9", 853.700, 41.820], ["M9", 853.700, 47.820],
    ["M9", 1015.700, 35.820], ["M9", 1015.700, 41.820], ["M9", 1015.700, 47.820], ["M9", 11.300, 65.820],
    ["M9", 11.300, 71.820], ["M9", 11.300, 77.820], ["M9", 173.300, 65.820], ["M9", 173.300, 71.820],
    ["M9", 173.300, 77.820], ["M9", 335.300, 65.820], ["M9", 335.300, 71.820], ["M9", 335.300, 77.820],
    ["M9", 497.300, 65.820], ["M9", 497.300, 71.820], ["M9", 497.300, 77.820], ["M9", 659.300, 65.820],
    ["M9", 659.300, 71.820], ["M9", 659.300, 77.820], ["M9", 886.100, 65.820], ["M9", 886.100, 71.820],
    ["M9", 886.100, 77.820], ["M9", 1048.100, 65.820], ["M9", 1048.100, 71.820], ["M9", 1048.100, 77.820],
    ["M9", 205.700, 95.820], ["M9", 205.700, 101.820], ["M9", 205.700, 107.820], ["M9", 367.700, 95.820],
    ["M9", 367.700, 101.820], ["M9", 367.700, 107.820], ["M9", 529.700, 95.820], ["M9", 529.700, 101.820],
    ["M9", 529.700, 107.820], ["M9", 691.700, 95.820], ["M9", 691.700, 101.820], ["M9", 691.700, 107.820],
    ["M9", 853.700, 95.820], ["M9", 853.700, 101.820], ["M9", 853.700, 107.820], ["M9", 1015.700, 95.820],
    ["M9", 1015.700, 101.820], ["M9", 1015.700, 107.820], ["M9", 11.300, 125.820], ["M9", 11.300, 131.820],
    ["M9", 11.300, 137.820], ["M9", 173.300, 125.820], ["M9", 173.300, 131.820], ["M9", 173.300, 137.820],
    ["M9", 335.300, 125.820], ["M9", 335.300, 131.820], ["M9", 335.300, 137.820], ["M9", 497.300, 125.820],
    ["M9", 497.300, 131.820], ["M9", 497.300, 137.820], ["M9", 659.300, 125.820], ["M9", 659.300, 131.820],
    ["M9", 659.300, 137.820], ["M9", 886.100, 125.820], ["M9", 886.100, 131.820], ["M9", 886.100, 137.820],
    ["M9", 1048.100, 125.820], ["M9", 1048.100, 131.820], ["M9", 1048.100, 137.820],
]
sources.VSS = [
    ["M9", 137.700, 5.820], ["M9", 137.700, 11.820], ["M9", 137.700, 17.820], ["M9", 299.700, 5.820],
    ["M9", 299.700, 11.820], ["M9", 299.700, 17.820], ["M9", 526.500, 5.820], ["M9", 526.500, 11.820],
    ["M9", 526.500, 17.820], ["M9", 688.500, 5.820], ["M9", 688.500, 11.820], ["M9", 688.500, 17.820],
    ["M9", 850.500, 5.820], ["M9", 850.500, 11.820], ["M9", 850.500, 17.820], ["M9", 1012.500, 5.820],
    ["M9", 1012.500, 11.820], ["M9", 1012.500, 17.820], ["M9", 8.100, 35.820], ["M9", 8.100, 41.820],
    ["M9", 8.100, 47.820], ["M9", 170.100, 35.820], ["M9", 170.100, 41.820], ["M9", 170.100, 47.820],
    ["M9", 332.100, 35.820], ["M9", 332.100, 41.820], ["M9", 332.100, 47.820], ["M9", 494.100, 35.820],
    ["M9", 494.100, 41.820], ["M9", 494.100, 47.820], ["M9", 656.100, 35.820], ["M9", 656.100, 41.820],
    ["M9", 656.100, 47.820], ["M9", 818.100, 35.820], ["M9", 818.100, 41.820], ["M9", 818.100, 47.820],
    ["M9", 137.700, 65.820], ["M9", 137.700, 71.820], ["M9", 137.700, 77.820], ["M9", 299.700, 65.820],
    ["M9", 299.700, 71.820], ["M9", 299.700, 77.820], ["M9", 526.500, 65.820], ["M9", 526.500, 71.820],
    ["M9", 526.500, 77.820], ["M9", 688.500, 65.820], ["M9", 688.500, 71.820], ["M9", 688.500, 77.820],
    ["M9", 850.500, 65.820], ["M9", 850.500, 71.820], ["M9", 850.500, 77.820], ["M9", 1012.500, 65.820],
    ["M9", 1012.500, 71.820], ["M9", 1012.500, 77.820], ["M9", 8.100, 95.820], ["M9", 8.100, 101.820],
    ["M9", 8.100, 107.820], ["M9", 170.100, 95.820], ["M9", 170.100, 101.820], ["M9", 170.100, 107.820],
    ["M9", 332.100, 95.820], ["M9", 332.100, 101.820], ["M9", 332.100, 107.820], ["M9", 494.100, 95.820],
    ["M9", 494.100, 101.820], ["M9", 494.100, 107.820], ["M9", 656.100, 95.820], ["M9", 656.100, 101.820],
    ["M9", 656.100, 107.820], ["M9", 818.100, 95.820], ["M9", 818.100, 101.820], ["M9", 818.100, 107.820],
    ["M9", 137.700, 125.820], ["M9", 137.700, 131.820], ["M9", 137.700, 137.820], ["M9", 299.700, 125.820],
    ["M9", 299.700, 131.820], ["M9", 299.700, 137.820], ["M9", 526.500, 125.820], ["M9", 526.500, 131.820],
    ["M9", 526.500, 137.820], ["M9", 688.500, 125.820], ["M9", 688.500, 131.820], ["M9", 688.500, 137.820],
    ["M9", 850.500, 125.820], ["M9", 850.500, 131.820], ["M9", 850.500, 137.820], ["M9", 1012.500, 125.820],
    ["M9", 1012.500, 131.820], ["M9", 1012.500, 137.820],
]
