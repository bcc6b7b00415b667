# ==========================================================================
# tdx_top.toml: top-level sign-off configuration
# ==========================================================================

include = "signoff/tdx_top.limits.toml"
design  = "design.json"

# The constraint audit of the routed top (sdc, exceptions, clocks and
# constrained share it) ran past its 60 minutes at the slow corner; three
# times every time-out lets it end.
patience = 3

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

# The partition's view of each corner is written without case analysis on
# its scan ports, so it carries the data and the scan arcs and serves both
# modes
[[macro]]
name = "tdx_port"
lef  = "$port/$variant/tdx_port.lef"
gds  = "$port/$variant/6_final.gds"
lib  = { slow = "$port/$variant/tdx_port_slow.lib", typical = "$port/$variant/tdx_port_typical.lib", fast = "$port/$variant/tdx_port_fast.lib" }

# --------------------------------------------------------------------------
# Port budgets beyond the specification's
# --------------------------------------------------------------------------

# The scan inputs have no functional budget of their own: their paths into
# core_clk are false in that mode, and their bound into the partitions'
# link-clock chains counts from the clock at the pin. The entry for every
# port below gives their driver.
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

# Crossings into a partition meet its synchronizers, which the partition's
# own sign-off verifies and which the top can't see through the view. These
# entries come first, so that the block resets' entry below keeps the top's
# own synchronizers.
[[crossing]]
scheme = "other"
from   = ["lnk_rst_n*", "g_port_ctl[*].u_port_ctl.inner_hold_q", "inner_rst_q"]
to     = ["u_port*.lnk_rst_n"]
modes  = ["func"]
reason = "a partition's link reset is asynchronous at its pin and meets the partition's link-reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["part_rst_q"]
to     = ["u_port*.core_rst_n"]
modes  = ["func"]
reason = "a partition's core reset enters its link clock only through the partition's full-reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_credit.g_port[*].gray_q"]
to     = ["u_port*.crd_gray"]
reason = "message credit counts leave in Gray code, one bit change a cycle, and meet the partition's two-flop synchronizers"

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

[[crossing]]
scheme = "other"
from   = ["scan_in", "u_port*.scan_out"]
to     = ["u_port*.scan_in", "scan_out"]
modes  = ["func"]
reason = "scan paths are false in functional mode, where scan_en holds at 0 and the scan outputs are not read; shift mode clocks every chain from scan_clk"

[[allow]]
what   = "constant_output"
names  = ["agt0_tag[23]", "agt1_tag[23]", "agt2_tag[23]", "agt3_tag[23]", "agt4_tag[23]", "agt5_tag[23]"]
reason = "bit 23 of an agent tag is 0 in the specification's tag layout (section 2.6)"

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
    ["M9", 15.188, 5.820], ["M9", 15.188, 11.820], ["M9", 15.188, 17.820], ["M9", 95.188, 5.820],
    ["M9", 95.188, 11.820], ["M9", 95.188, 17.820], ["M9", 175.188, 5.820], ["M9", 175.188, 11.820],
    ["M9", 175.188, 17.820], ["M9", 255.188, 5.820], ["M9", 255.188, 11.820], ["M9", 255.188, 17.820],
    ["M9", 335.188, 5.820], ["M9", 335.188, 11.820], ["M9", 335.188, 17.820], ["M9", 415.188, 5.820],
    ["M9", 415.188, 11.820], ["M9", 415.188, 17.820], ["M9", 495.188, 5.820], ["M9", 495.188, 11.820],
    ["M9", 495.188, 17.820], ["M9", 575.188, 5.820], ["M9", 575.188, 11.820], ["M9", 575.188, 17.820],
    ["M9", 655.188, 5.820], ["M9", 655.188, 11.820], ["M9", 655.188, 17.820], ["M9", 735.188, 5.820],
    ["M9", 735.188, 11.820], ["M9", 735.188, 17.820], ["M9", 815.188, 5.820], ["M9", 815.188, 11.820],
    ["M9", 815.188, 17.820], ["M9", 895.188, 5.820], ["M9", 895.188, 11.820], ["M9", 895.188, 17.820],
    ["M9", 975.188, 5.820], ["M9", 975.188, 11.820], ["M9", 975.188, 17.820], ["M9", 1055.188, 5.820],
    ["M9", 1055.188, 11.820], ["M9", 1055.188, 17.820], ["M9", 1135.188, 5.820], ["M9", 1135.188, 11.820],
    ["M9", 1135.188, 17.820], ["M9", 55.188, 35.820], ["M9", 55.188, 41.820], ["M9", 55.188, 47.820],
    ["M9", 135.188, 35.820], ["M9", 135.188, 41.820], ["M9", 135.188, 47.820], ["M9", 215.188, 35.820],
    ["M9", 215.188, 41.820], ["M9", 215.188, 47.820], ["M9", 295.188, 35.820], ["M9", 295.188, 41.820],
    ["M9", 295.188, 47.820], ["M9", 375.188, 35.820], ["M9", 375.188, 41.820], ["M9", 375.188, 47.820],
    ["M9", 455.188, 35.820], ["M9", 455.188, 41.820], ["M9", 455.188, 47.820], ["M9", 535.188, 35.820],
    ["M9", 535.188, 41.820], ["M9", 535.188, 47.820], ["M9", 615.188, 35.820], ["M9", 615.188, 41.820],
    ["M9", 615.188, 47.820], ["M9", 695.188, 35.820], ["M9", 695.188, 41.820], ["M9", 695.188, 47.820],
    ["M9", 775.188, 35.820], ["M9", 775.188, 41.820], ["M9", 775.188, 47.820], ["M9", 855.188, 35.820],
    ["M9", 855.188, 41.820], ["M9", 855.188, 47.820], ["M9", 935.188, 35.820], ["M9", 935.188, 41.820],
    ["M9", 935.188, 47.820], ["M9", 1015.188, 35.820], ["M9", 1015.188, 41.820], ["M9", 1015.188, 47.820],
    ["M9", 1095.188, 35.820], ["M9", 1095.188, 41.820], ["M9", 1095.188, 47.820], ["M9", 15.188, 65.820],
    ["M9", 15.188, 71.820], ["M9", 15.188, 77.820], ["M9", 95.188, 65.820], ["M9", 95.188, 71.820],
    ["M9", 95.188, 77.820], ["M9", 175.188, 65.820], ["M9", 175.188, 71.820], ["M9", 175.188, 77.820],
    ["M9", 255.188, 65.820], ["M9", 255.188, 71.820], ["M9", 255.188, 77.820], ["M9", 335.188, 65.820],
    ["M9", 335.188, 71.820], ["M9", 335.188, 77.820], ["M9", 415.188, 65.820], ["M9", 415.188, 71.820],
    ["M9", 415.188, 77.820], ["M9", 495.188, 65.820], ["M9", 495.188, 71.820], ["M9", 495.188, 77.820],
    ["M9", 575.188, 65.820], ["M9", 575.188, 71.820], ["M9", 575.188, 77.820], ["M9", 655.188, 65.820],
    ["M9", 655.188, 71.820], ["M9", 655.188, 77.820], ["M9", 735.188, 65.820], ["M9", 735.188, 71.820],
    ["M9", 735.188, 77.820], ["M9", 815.188, 65.820], ["M9", 815.188, 71.820], ["M9", 815.188, 77.820],
    ["M9", 895.188, 65.820], ["M9", 895.188, 71.820], ["M9", 895.188, 77.820], ["M9", 975.188, 65.820],
    ["M9", 975.188, 71.820], ["M9", 975.188, 77.820], ["M9", 1055.188, 65.820], ["M9", 1055.188, 71.820],
    ["M9", 1055.188, 77.820], ["M9", 1135.188, 65.820], ["M9", 1135.188, 71.820], ["M9", 1135.188, 77.820],
    ["M9", 55.188, 95.820], ["M9", 55.188, 101.820], ["M9", 55.188, 107.820], ["M9", 135.188, 95.820],
    ["M9", 135.188, 101.820], ["M9", 135.188, 107.820], ["M9", 215.188, 95.820], ["M9", 215.188, 101.820],
    ["M9", 215.188, 107.820], ["M9", 295.188, 95.820], ["M9", 295.188, 101.820], ["M9", 295.188, 107.820],
    ["M9", 375.188, 95.820], ["M9", 375.188, 101.820], ["M9", 375.188, 107.820], ["M9", 455.188, 95.820],
    ["M9", 455.188, 101.820], ["M9", 455.188, 107.820], ["M9", 535.188, 95.820], ["M9", 535.188, 101.820],
    ["M9", 535.188, 107.820], ["M9", 615.188, 95.820], ["M9", 615.188, 101.820], ["M9", 615.188, 107.820],
    ["M9", 695.188, 95.820], ["M9", 695.188, 101.820], ["M9", 695.188, 107.820], ["M9", 775.188, 95.820],
    ["M9", 775.188, 101.820], ["M9", 775.188, 107.820], ["M9", 855.188, 95.820], ["M9", 855.188, 101.820],
    ["M9", 855.188, 107.820], ["M9", 935.188, 95.820], ["M9", 935.188, 101.820], ["M9", 935.188, 107.820],
    ["M9", 1015.188, 95.820], ["M9", 1015.188, 101.820], ["M9", 1015.188, 107.820], ["M9", 1095.188, 95.820],
    ["M9", 1095.188, 101.820], ["M9", 1095.188, 107.820], ["M9", 15.188, 125.820], ["M9", 15.188, 131.820],
    ["M9", 15.188, 137.820], ["M9", 95.188, 125.820], ["M9", 95.188, 131.820], ["M9", 95.188, 137.820],
    ["M9", 175.188, 125.820], ["M9", 175.188, 131.820], ["M9", 175.188, 137.820], ["M9", 255.188, 125.820],
    ["M9", 255.188, 131.820], ["M9", 255.188, 137.820], ["M9", 335.188, 125.820], ["M9", 335.188, 131.820],
    ["M9", 335.188, 137.820], ["M9", 415.188, 125.820], ["M9", 415.188, 131.820], ["M9", 415.188, 137.820],
    ["M9", 495.188, 125.820], ["M9", 495.188, 131.820], ["M9", 495.188, 137.820], ["M9", 575.188, 125.820],
    ["M9", 575.188, 131.820], ["M9", 575.188, 137.820], ["M9", 655.188, 125.820], ["M9", 655.188, 131.820],
    ["M9", 655.188, 137.820], ["M9", 735.188, 125.820], ["M9", 735.188, 131.820], ["M9", 735.188, 137.820],
    ["M9", 815.188, 125.820], ["M9", 815.188, 131.820], ["M9", 815.188, 137.820], ["M9", 895.188, 125.820],
    ["M9", 895.188, 131.820], ["M9", 895.188, 137.820], ["M9", 975.188, 125.820], ["M9", 975.188, 131.820],
    ["M9", 975.188, 137.820], ["M9", 1055.188, 125.820], ["M9", 1055.188, 131.820], ["M9", 1055.188, 137.820],
    ["M9", 1135.188, 125.820], ["M9", 1135.188, 131.820], ["M9", 1135.188, 137.820],
]
sources.VSS = [
    ["M9", 51.988, 5.820], ["M9", 51.988, 11.820], ["M9", 51.988, 17.820], ["M9", 131.988, 5.820],
    ["M9", 131.988, 11.820], ["M9", 131.988, 17.820], ["M9", 211.988, 5.820], ["M9", 211.988, 11.820],
    ["M9", 211.988, 17.820], ["M9", 291.988, 5.820], ["M9", 291.988, 11.820], ["M9", 291.988, 17.820],
    ["M9", 371.988, 5.820], ["M9", 371.988, 11.820], ["M9", 371.988, 17.820], ["M9", 451.988, 5.820],
    ["M9", 451.988, 11.820], ["M9", 451.988, 17.820], ["M9", 531.988, 5.820], ["M9", 531.988, 11.820],
    ["M9", 531.988, 17.820], ["M9", 611.988, 5.820], ["M9", 611.988, 11.820], ["M9", 611.988, 17.820],
    ["M9", 691.988, 5.820], ["M9", 691.988, 11.820], ["M9", 691.988, 17.820], ["M9", 771.988, 5.820],
    ["M9", 771.988, 11.820], ["M9", 771.988, 17.820], ["M9", 851.988, 5.820], ["M9", 851.988, 11.820],
    ["M9", 851.988, 17.820], ["M9", 931.988, 5.820], ["M9", 931.988, 11.820], ["M9", 931.988, 17.820],
    ["M9", 1011.988, 5.820], ["M9", 1011.988, 11.820], ["M9", 1011.988, 17.820], ["M9", 1091.988, 5.820],
    ["M9", 1091.988, 11.820], ["M9", 1091.988, 17.820], ["M9", 11.988, 35.820], ["M9", 11.988, 41.820],
    ["M9", 11.988, 47.820], ["M9", 91.988, 35.820], ["M9", 91.988, 41.820], ["M9", 91.988, 47.820],
    ["M9", 171.988, 35.820], ["M9", 171.988, 41.820], ["M9", 171.988, 47.820], ["M9", 251.988, 35.820],
    ["M9", 251.988, 41.820], ["M9", 251.988, 47.820], ["M9", 331.988, 35.820], ["M9", 331.988, 41.820],
    ["M9", 331.988, 47.820], ["M9", 411.988, 35.820], ["M9", 411.988, 41.820], ["M9", 411.988, 47.820],
    ["M9", 491.988, 35.820], ["M9", 491.988, 41.820], ["M9", 491.988, 47.820], ["M9", 571.988, 35.820],
    ["M9", 571.988, 41.820], ["M9", 571.988, 47.820], ["M9", 651.988, 35.820], ["M9", 651.988, 41.820],
    ["M9", 651.988, 47.820], ["M9", 731.988, 35.820], ["M9", 731.988, 41.820], ["M9", 731.988, 47.820],
    ["M9", 811.988, 35.820], ["M9", 811.988, 41.820], ["M9", 811.988, 47.820], ["M9", 891.988, 35.820],
    ["M9", 891.988, 41.820], ["M9", 891.988, 47.820], ["M9", 971.988, 35.820], ["M9", 971.988, 41.820],
    ["M9", 971.988, 47.820], ["M9", 1051.988, 35.820], ["M9", 1051.988, 41.820], ["M9", 1051.988, 47.820],
    ["M9", 1131.988, 35.820], ["M9", 1131.988, 41.820], ["M9", 1131.988, 47.820], ["M9", 51.988, 65.820],
    ["M9", 51.988, 71.820], ["M9", 51.988, 77.820], ["M9", 131.988, 65.820], ["M9", 131.988, 71.820],
    ["M9", 131.988, 77.820], ["M9", 211.988, 65.820], ["M9", 211.988, 71.820], ["M9", 211.988, 77.820],
    ["M9", 291.988, 65.820], ["M9", 291.988, 71.820], ["M9", 291.988, 77.820], ["M9", 371.988, 65.820],
    ["M9", 371.988, 71.820], ["M9", 371.988, 77.820], ["M9", 451.988, 65.820], ["M9", 451.988, 71.820],
    ["M9", 451.988, 77.820], ["M9", 531.988, 65.820], ["M9", 531.988, 71.820], ["M9", 531.988, 77.820],
    ["M9", 611.988, 65.820], ["M9", 611.988, 71.820], ["M9", 611.988, 77.820], ["M9", 691.988, 65.820],
    ["M9", 691.988, 71.820], ["M9", 691.988, 77.820], ["M9", 771.988, 65.820], ["M9", 771.988, 71.820],
    ["M9", 771.988, 77.820], ["M9", 851.988, 65.820], ["M9", 851.988, 71.820], ["M9", 851.988, 77.820],
    ["M9", 931.988, 65.820], ["M9", 931.988, 71.820], ["M9", 931.988, 77.820], ["M9", 1011.988, 65.820],
    ["M9", 1011.988, 71.820], ["M9", 1011.988, 77.820], ["M9", 1091.988, 65.820], ["M9", 1091.988, 71.820],
    ["M9", 1091.988, 77.820], ["M9", 11.988, 95.820], ["M9", 11.988, 101.820], ["M9", 11.988, 107.820],
    ["M9", 91.988, 95.820], ["M9", 91.988, 101.820], ["M9", 91.988, 107.820], ["M9", 171.988, 95.820],
    ["M9", 171.988, 101.820], ["M9", 171.988, 107.820], ["M9", 251.988, 95.820], ["M9", 251.988, 101.820],
    ["M9", 251.988, 107.820], ["M9", 331.988, 95.820], ["M9", 331.988, 101.820], ["M9", 331.988, 107.820],
    ["M9", 411.988, 95.820], ["M9", 411.988, 101.820], ["M9", 411.988, 107.820], ["M9", 491.988, 95.820],
    ["M9", 491.988, 101.820], ["M9", 491.988, 107.820], ["M9", 571.988, 95.820], ["M9", 571.988, 101.820],
    ["M9", 571.988, 107.820], ["M9", 651.988, 95.820], ["M9", 651.988, 101.820], ["M9", 651.988, 107.820],
    ["M9", 731.988, 95.820], ["M9", 731.988, 101.820], ["M9", 731.988, 107.820], ["M9", 811.988, 95.820],
    ["M9", 811.988, 101.820], ["M9", 811.988, 107.820], ["M9", 891.988, 95.820], ["M9", 891.988, 101.820],
    ["M9", 891.988, 107.820], ["M9", 971.988, 95.820], ["M9", 971.988, 101.820], ["M9", 971.988, 107.820],
    ["M9", 1051.988, 95.820], ["M9", 1051.988, 101.820], ["M9", 1051.988, 107.820], ["M9", 1131.988, 95.820],
    ["M9", 1131.988, 101.820], ["M9", 1131.988, 107.820], ["M9", 51.988, 125.820], ["M9", 51.988, 131.820],
    ["M9", 51.988, 137.820], ["M9", 131.988, 125.820], ["M9", 131.988, 131.820], ["M9", 131.988, 137.820],
    ["M9", 211.988, 125.820], ["M9", 211.988, 131.820], ["M9", 211.988, 137.820], ["M9", 291.988, 125.820],
    ["M9", 291.988, 131.820], ["M9", 291.988, 137.820], ["M9", 371.988, 125.820], ["M9", 371.988, 131.820],
    ["M9", 371.988, 137.820], ["M9", 451.988, 125.820], ["M9", 451.988, 131.820], ["M9", 451.988, 137.820],
    ["M9", 531.988, 125.820], ["M9", 531.988, 131.820], ["M9", 531.988, 137.820], ["M9", 611.988, 125.820],
    ["M9", 611.988, 131.820], ["M9", 611.988, 137.820], ["M9", 691.988, 125.820], ["M9", 691.988, 131.820],
    ["M9", 691.988, 137.820], ["M9", 771.988, 125.820], ["M9", 771.988, 131.820], ["M9", 771.988, 137.820],
    ["M9", 851.988, 125.820], ["M9", 851.988, 131.820], ["M9", 851.988, 137.820], ["M9", 931.988, 125.820],
    ["M9", 931.988, 131.820], ["M9", 931.988, 137.820], ["M9", 1011.988, 125.820], ["M9", 1011.988, 131.820],
    ["M9", 1011.988, 137.820], ["M9", 1091.988, 125.820], ["M9", 1091.988, 131.820], ["M9", 1091.988, 137.820],
]
