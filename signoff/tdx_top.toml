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
    ["M9", 13.460, 5.550], ["M9", 13.460, 11.550], ["M9", 13.460, 17.550], ["M9", 93.460, 5.550],
    ["M9", 93.460, 11.550], ["M9", 93.460, 17.550], ["M9", 173.460, 5.550], ["M9", 173.460, 11.550],
    ["M9", 173.460, 17.550], ["M9", 253.460, 5.550], ["M9", 253.460, 11.550], ["M9", 253.460, 17.550],
    ["M9", 333.460, 5.550], ["M9", 333.460, 11.550], ["M9", 333.460, 17.550], ["M9", 413.460, 5.550],
    ["M9", 413.460, 11.550], ["M9", 413.460, 17.550], ["M9", 493.460, 5.550], ["M9", 493.460, 11.550],
    ["M9", 493.460, 17.550], ["M9", 573.460, 5.550], ["M9", 573.460, 11.550], ["M9", 573.460, 17.550],
    ["M9", 653.460, 5.550], ["M9", 653.460, 11.550], ["M9", 653.460, 17.550], ["M9", 733.460, 5.550],
    ["M9", 733.460, 11.550], ["M9", 733.460, 17.550], ["M9", 813.460, 5.550], ["M9", 813.460, 11.550],
    ["M9", 813.460, 17.550], ["M9", 893.460, 5.550], ["M9", 893.460, 11.550], ["M9", 893.460, 17.550],
    ["M9", 973.460, 5.550], ["M9", 973.460, 11.550], ["M9", 973.460, 17.550], ["M9", 1053.460, 5.550],
    ["M9", 1053.460, 11.550], ["M9", 1053.460, 17.550], ["M9", 1133.460, 5.550], ["M9", 1133.460, 11.550],
    ["M9", 1133.460, 17.550], ["M9", 53.460, 35.550], ["M9", 53.460, 41.550], ["M9", 53.460, 47.550],
    ["M9", 133.460, 35.550], ["M9", 133.460, 41.550], ["M9", 133.460, 47.550], ["M9", 213.460, 35.550],
    ["M9", 213.460, 41.550], ["M9", 213.460, 47.550], ["M9", 293.460, 35.550], ["M9", 293.460, 41.550],
    ["M9", 293.460, 47.550], ["M9", 373.460, 35.550], ["M9", 373.460, 41.550], ["M9", 373.460, 47.550],
    ["M9", 453.460, 35.550], ["M9", 453.460, 41.550], ["M9", 453.460, 47.550], ["M9", 533.460, 35.550],
    ["M9", 533.460, 41.550], ["M9", 533.460, 47.550], ["M9", 613.460, 35.550], ["M9", 613.460, 41.550],
    ["M9", 613.460, 47.550], ["M9", 693.460, 35.550], ["M9", 693.460, 41.550], ["M9", 693.460, 47.550],
    ["M9", 773.460, 35.550], ["M9", 773.460, 41.550], ["M9", 773.460, 47.550], ["M9", 853.460, 35.550],
    ["M9", 853.460, 41.550], ["M9", 853.460, 47.550], ["M9", 933.460, 35.550], ["M9", 933.460, 41.550],
    ["M9", 933.460, 47.550], ["M9", 1013.460, 35.550], ["M9", 1013.460, 41.550], ["M9", 1013.460, 47.550],
    ["M9", 1093.460, 35.550], ["M9", 1093.460, 41.550], ["M9", 1093.460, 47.550], ["M9", 13.460, 65.550],
    ["M9", 13.460, 71.550], ["M9", 13.460, 77.550], ["M9", 93.460, 65.550], ["M9", 93.460, 71.550],
    ["M9", 93.460, 77.550], ["M9", 173.460, 65.550], ["M9", 173.460, 71.550], ["M9", 173.460, 77.550],
    ["M9", 253.460, 65.550], ["M9", 253.460, 71.550], ["M9", 253.460, 77.550], ["M9", 333.460, 65.550],
    ["M9", 333.460, 71.550], ["M9", 333.460, 77.550], ["M9", 413.460, 65.550], ["M9", 413.460, 71.550],
    ["M9", 413.460, 77.550], ["M9", 493.460, 65.550], ["M9", 493.460, 71.550], ["M9", 493.460, 77.550],
    ["M9", 573.460, 65.550], ["M9", 573.460, 71.550], ["M9", 573.460, 77.550], ["M9", 653.460, 65.550],
    ["M9", 653.460, 71.550], ["M9", 653.460, 77.550], ["M9", 733.460, 65.550], ["M9", 733.460, 71.550],
    ["M9", 733.460, 77.550], ["M9", 813.460, 65.550], ["M9", 813.460, 71.550], ["M9", 813.460, 77.550],
    ["M9", 893.460, 65.550], ["M9", 893.460, 71.550], ["M9", 893.460, 77.550], ["M9", 973.460, 65.550],
    ["M9", 973.460, 71.550], ["M9", 973.460, 77.550], ["M9", 1053.460, 65.550], ["M9", 1053.460, 71.550],
    ["M9", 1053.460, 77.550], ["M9", 1133.460, 65.550], ["M9", 1133.460, 71.550], ["M9", 1133.460, 77.550],
    ["M9", 53.460, 95.550], ["M9", 53.460, 101.550], ["M9", 53.460, 107.550], ["M9", 133.460, 95.550],
    ["M9", 133.460, 101.550], ["M9", 133.460, 107.550], ["M9", 213.460, 95.550], ["M9", 213.460, 101.550],
    ["M9", 213.460, 107.550], ["M9", 293.460, 95.550], ["M9", 293.460, 101.550], ["M9", 293.460, 107.550],
    ["M9", 373.460, 95.550], ["M9", 373.460, 101.550], ["M9", 373.460, 107.550], ["M9", 453.460, 95.550],
    ["M9", 453.460, 101.550], ["M9", 453.460, 107.550], ["M9", 533.460, 95.550], ["M9", 533.460, 101.550],
    ["M9", 533.460, 107.550], ["M9", 613.460, 95.550], ["M9", 613.460, 101.550], ["M9", 613.460, 107.550],
    ["M9", 693.460, 95.550], ["M9", 693.460, 101.550], ["M9", 693.460, 107.550], ["M9", 773.460, 95.550],
    ["M9", 773.460, 101.550], ["M9", 773.460, 107.550], ["M9", 853.460, 95.550], ["M9", 853.460, 101.550],
    ["M9", 853.460, 107.550], ["M9", 933.460, 95.550], ["M9", 933.460, 101.550], ["M9", 933.460, 107.550],
    ["M9", 1013.460, 95.550], ["M9", 1013.460, 101.550], ["M9", 1013.460, 107.550], ["M9", 1093.460, 95.550],
    ["M9", 1093.460, 101.550], ["M9", 1093.460, 107.550], ["M9", 13.460, 125.550], ["M9", 13.460, 131.550],
    ["M9", 13.460, 137.550], ["M9", 93.460, 125.550], ["M9", 93.460, 131.550], ["M9", 93.460, 137.550],
    ["M9", 173.460, 125.550], ["M9", 173.460, 131.550], ["M9", 173.460, 137.550], ["M9", 253.460, 125.550],
    ["M9", 253.460, 131.550], ["M9", 253.460, 137.550], ["M9", 333.460, 125.550], ["M9", 333.460, 131.550],
    ["M9", 333.460, 137.550], ["M9", 413.460, 125.550], ["M9", 413.460, 131.550], ["M9", 413.460, 137.550],
    ["M9", 493.460, 125.550], ["M9", 493.460, 131.550], ["M9", 493.460, 137.550], ["M9", 573.460, 125.550],
    ["M9", 573.460, 131.550], ["M9", 573.460, 137.550], ["M9", 653.460, 125.550], ["M9", 653.460, 131.550],
    ["M9", 653.460, 137.550], ["M9", 733.460, 125.550], ["M9", 733.460, 131.550], ["M9", 733.460, 137.550],
    ["M9", 813.460, 125.550], ["M9", 813.460, 131.550], ["M9", 813.460, 137.550], ["M9", 893.460, 125.550],
    ["M9", 893.460, 131.550], ["M9", 893.460, 137.550], ["M9", 973.460, 125.550], ["M9", 973.460, 131.550],
    ["M9", 973.460, 137.550], ["M9", 1053.460, 125.550], ["M9", 1053.460, 131.550], ["M9", 1053.460, 137.550],
    ["M9", 1133.460, 125.550], ["M9", 1133.460, 131.550], ["M9", 1133.460, 137.550],
]
sources.VSS = [
    ["M9", 50.260, 5.550], ["M9", 50.260, 11.550], ["M9", 50.260, 17.550], ["M9", 130.260, 5.550],
    ["M9", 130.260, 11.550], ["M9", 130.260, 17.550], ["M9", 210.260, 5.550], ["M9", 210.260, 11.550],
    ["M9", 210.260, 17.550], ["M9", 290.260, 5.550], ["M9", 290.260, 11.550], ["M9", 290.260, 17.550],
    ["M9", 370.260, 5.550], ["M9", 370.260, 11.550], ["M9", 370.260, 17.550], ["M9", 450.260, 5.550],
    ["M9", 450.260, 11.550], ["M9", 450.260, 17.550], ["M9", 530.260, 5.550], ["M9", 530.260, 11.550],
    ["M9", 530.260, 17.550], ["M9", 610.260, 5.550], ["M9", 610.260, 11.550], ["M9", 610.260, 17.550],
    ["M9", 690.260, 5.550], ["M9", 690.260, 11.550], ["M9", 690.260, 17.550], ["M9", 770.260, 5.550],
    ["M9", 770.260, 11.550], ["M9", 770.260, 17.550], ["M9", 850.260, 5.550], ["M9", 850.260, 11.550],
    ["M9", 850.260, 17.550], ["M9", 930.260, 5.550], ["M9", 930.260, 11.550], ["M9", 930.260, 17.550],
    ["M9", 1010.260, 5.550], ["M9", 1010.260, 11.550], ["M9", 1010.260, 17.550], ["M9", 1090.260, 5.550],
    ["M9", 1090.260, 11.550], ["M9", 1090.260, 17.550], ["M9", 10.260, 35.550], ["M9", 10.260, 41.550],
    ["M9", 10.260, 47.550], ["M9", 90.260, 35.550], ["M9", 90.260, 41.550], ["M9", 90.260, 47.550],
    ["M9", 170.260, 35.550], ["M9", 170.260, 41.550], ["M9", 170.260, 47.550], ["M9", 250.260, 35.550],
    ["M9", 250.260, 41.550], ["M9", 250.260, 47.550], ["M9", 330.260, 35.550], ["M9", 330.260, 41.550],
    ["M9", 330.260, 47.550], ["M9", 410.260, 35.550], ["M9", 410.260, 41.550], ["M9", 410.260, 47.550],
    ["M9", 490.260, 35.550], ["M9", 490.260, 41.550], ["M9", 490.260, 47.550], ["M9", 570.260, 35.550],
    ["M9", 570.260, 41.550], ["M9", 570.260, 47.550], ["M9", 650.260, 35.550], ["M9", 650.260, 41.550],
    ["M9", 650.260, 47.550], ["M9", 730.260, 35.550], ["M9", 730.260, 41.550], ["M9", 730.260, 47.550],
    ["M9", 810.260, 35.550], ["M9", 810.260, 41.550], ["M9", 810.260, 47.550], ["M9", 890.260, 35.550],
    ["M9", 890.260, 41.550], ["M9", 890.260, 47.550], ["M9", 970.260, 35.550], ["M9", 970.260, 41.550],
    ["M9", 970.260, 47.550], ["M9", 1050.260, 35.550], ["M9", 1050.260, 41.550], ["M9", 1050.260, 47.550],
    ["M9", 1130.260, 35.550], ["M9", 1130.260, 41.550], ["M9", 1130.260, 47.550], ["M9", 50.260, 65.550],
    ["M9", 50.260, 71.550], ["M9", 50.260, 77.550], ["M9", 130.260, 65.550], ["M9", 130.260, 71.550],
    ["M9", 130.260, 77.550], ["M9", 210.260, 65.550], ["M9", 210.260, 71.550], ["M9", 210.260, 77.550],
    ["M9", 290.260, 65.550], ["M9", 290.260, 71.550], ["M9", 290.260, 77.550], ["M9", 370.260, 65.550],
    ["M9", 370.260, 71.550], ["M9", 370.260, 77.550], ["M9", 450.260, 65.550], ["M9", 450.260, 71.550],
    ["M9", 450.260, 77.550], ["M9", 530.260, 65.550], ["M9", 530.260, 71.550], ["M9", 530.260, 77.550],
    ["M9", 610.260, 65.550], ["M9", 610.260, 71.550], ["M9", 610.260, 77.550], ["M9", 690.260, 65.550],
    ["M9", 690.260, 71.550], ["M9", 690.260, 77.550], ["M9", 770.260, 65.550], ["M9", 770.260, 71.550],
    ["M9", 770.260, 77.550], ["M9", 850.260, 65.550], ["M9", 850.260, 71.550], ["M9", 850.260, 77.550],
    ["M9", 930.260, 65.550], ["M9", 930.260, 71.550], ["M9", 930.260, 77.550], ["M9", 1010.260, 65.550],
    ["M9", 1010.260, 71.550], ["M9", 1010.260, 77.550], ["M9", 1090.260, 65.550], ["M9", 1090.260, 71.550],
    ["M9", 1090.260, 77.550], ["M9", 10.260, 95.550], ["M9", 10.260, 101.550], ["M9", 10.260, 107.550],
    ["M9", 90.260, 95.550], ["M9", 90.260, 101.550], ["M9", 90.260, 107.550], ["M9", 170.260, 95.550],
    ["M9", 170.260, 101.550], ["M9", 170.260, 107.550], ["M9", 250.260, 95.550], ["M9", 250.260, 101.550],
    ["M9", 250.260, 107.550], ["M9", 330.260, 95.550], ["M9", 330.260, 101.550], ["M9", 330.260, 107.550],
    ["M9", 410.260, 95.550], ["M9", 410.260, 101.550], ["M9", 410.260, 107.550], ["M9", 490.260, 95.550],
    ["M9", 490.260, 101.550], ["M9", 490.260, 107.550], ["M9", 570.260, 95.550], ["M9", 570.260, 101.550],
    ["M9", 570.260, 107.550], ["M9", 650.260, 95.550], ["M9", 650.260, 101.550], ["M9", 650.260, 107.550],
    ["M9", 730.260, 95.550], ["M9", 730.260, 101.550], ["M9", 730.260, 107.550], ["M9", 810.260, 95.550],
    ["M9", 810.260, 101.550], ["M9", 810.260, 107.550], ["M9", 890.260, 95.550], ["M9", 890.260, 101.550],
    ["M9", 890.260, 107.550], ["M9", 970.260, 95.550], ["M9", 970.260, 101.550], ["M9", 970.260, 107.550],
    ["M9", 1050.260, 95.550], ["M9", 1050.260, 101.550], ["M9", 1050.260, 107.550], ["M9", 1130.260, 95.550],
    ["M9", 1130.260, 101.550], ["M9", 1130.260, 107.550], ["M9", 50.260, 125.550], ["M9", 50.260, 131.550],
    ["M9", 50.260, 137.550], ["M9", 130.260, 125.550], ["M9", 130.260, 131.550], ["M9", 130.260, 137.550],
    ["M9", 210.260, 125.550], ["M9", 210.260, 131.550], ["M9", 210.260, 137.550], ["M9", 290.260, 125.550],
    ["M9", 290.260, 131.550], ["M9", 290.260, 137.550], ["M9", 370.260, 125.550], ["M9", 370.260, 131.550],
    ["M9", 370.260, 137.550], ["M9", 450.260, 125.550], ["M9", 450.260, 131.550], ["M9", 450.260, 137.550],
    ["M9", 530.260, 125.550], ["M9", 530.260, 131.550], ["M9", 530.260, 137.550], ["M9", 610.260, 125.550],
    ["M9", 610.260, 131.550], ["M9", 610.260, 137.550], ["M9", 690.260, 125.550], ["M9", 690.260, 131.550],
    ["M9", 690.260, 137.550], ["M9", 770.260, 125.550], ["M9", 770.260, 131.550], ["M9", 770.260, 137.550],
    ["M9", 850.260, 125.550], ["M9", 850.260, 131.550], ["M9", 850.260, 137.550], ["M9", 930.260, 125.550],
    ["M9", 930.260, 131.550], ["M9", 930.260, 137.550], ["M9", 1010.260, 125.550], ["M9", 1010.260, 131.550],
    ["M9", 1010.260, 137.550], ["M9", 1090.260, 125.550], ["M9", 1090.260, 131.550], ["M9", 1090.260, 137.550],
]
