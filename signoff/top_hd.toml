# Channel synthesizer top (csyn_top), high-dynamics revision: functional sign-off configuration of the patched copy
include = "signoff/top.limits.toml"
design = "designs/top_hd.json"

# s_axil_aclk is clk divided by two outside the block, its rising edges on
# clk's, so paths between them are timed and no synchronizer stands between
related_clocks = [["clk", "s_axil_aclk"]]

# Slice views: the revision's slice build, or with -D slice_views=FOLDER an
# abstract of a placed slice for an early run. base_top: the base top's
# routed results that the revision starts from.
[vars]
slice_views = "build/slice_hd/views_final"
base_top = "build/top/eco/results"

[files]
synth = "build/top_hd/results/1_2_yosys.v"
odb = "build/top_hd/eco/results/6_final.odb"
gds = "build/top_hd/eco/results/6_final.gds"

# Outline, pins and clock tree as the base top's final database. Placement
# is not kept: the functional ECO removes the base gates that the revision's
# cone leaves dead.
[frozen]
start = "$base_top/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]

[[mode]]
name = "func"
sdc = ["build/hd/tree/constraints/top.sdc"]

[[mode]]
name = "shift"
sdc = ["build/hd/tree/constraints/top.sdc"]

# the hardened channel bank, eight instances
[[macro]]
name = "csyn_slice"
lef = "$slice_views/csyn_slice.lef"
gds = "$slice_views/csyn_slice.gds"
report = "build/signoff_slice_hd/report.json"
lib = { slow = "$slice_views/csyn_slice_slow.lib", typical = "$slice_views/csyn_slice_typical.lib", fast = "$slice_views/csyn_slice_fast.lib" }

# SRAMs inside the slices: the kit's abstracts, the project's models, and
# Liberty copies whose internal power is removed because the slice's
# macro_mw gives each macro's whole power
[[macro]]
name = "fakeregfile_64x64"
model = ["build/hd/tree/models/fakeregfile_64x64.v"]
lib = { typical = "build/views/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["build/hd/tree/models/fakeram_256x128.v"]
lib = { typical = "build/views/fakeram_256x128.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin before placement and stitches the chains after it"

# Supply from the SoC's bumps, each rail on a 50 um grid (VDD from 25 um,
# VSS from 50 um). Each bump is four points on the two M9 straps of its rail
# that run under its 16 um pad.
[power]
sources.VDD = [
  ["M9", 20, 21], ["M9", 20, 29], ["M9", 30, 21], ["M9", 30, 29],
  ["M9", 70, 21], ["M9", 70, 29], ["M9", 80, 21], ["M9", 80, 29],
  ["M9", 120, 21], ["M9", 120, 29], ["M9", 130, 21], ["M9", 130, 29],
  ["M9", 170, 21], ["M9", 170, 29], ["M9", 180, 21], ["M9", 180, 29],
  ["M9", 220, 21], ["M9", 220, 29], ["M9", 230, 21], ["M9", 230, 29],
  ["M9", 270, 21], ["M9", 270, 29], ["M9", 280, 21], ["M9", 280, 29],
  ["M9", 320, 21], ["M9", 320, 29], ["M9", 330, 21], ["M9", 330, 29],
  ["M9", 370, 21], ["M9", 370, 29], ["M9", 380, 21], ["M9", 380, 29],
  ["M9", 420, 21], ["M9", 420, 29], ["M9", 430, 21], ["M9", 430, 29],
  ["M9", 20, 71], ["M9", 20, 79], ["M9", 30, 71], ["M9", 30, 79],
  ["M9", 70, 71], ["M9", 70, 79], ["M9", 80, 71], ["M9", 80, 79],
  ["M9", 120, 71], ["M9", 120, 79], ["M9", 130, 71], ["M9", 130, 79],
  ["M9", 170, 71], ["M9", 170, 79], ["M9", 180, 71], ["M9", 180, 79],
  ["M9", 220, 71], ["M9", 220, 79], ["M9", 230, 71], ["M9", 230, 79],
  ["M9", 270, 71], ["M9", 270, 79], ["M9", 280, 71], ["M9", 280, 79],
  ["M9", 320, 71], ["M9", 320, 79], ["M9", 330, 71], ["M9", 330, 79],
  ["M9", 370, 71], ["M9", 370, 79], ["M9", 380, 71], ["M9", 380, 79],
  ["M9", 420, 71], ["M9", 420, 79], ["M9", 430, 71], ["M9", 430, 79],
  ["M9", 20, 121], ["M9", 20, 129], ["M9", 30, 121], ["M9", 30, 129],
  ["M9", 70, 121], ["M9", 70, 129], ["M9", 80, 121], ["M9", 80, 129],
  ["M9", 120, 121], ["M9", 120, 129], ["M9", 130, 121], ["M9", 130, 129],
  ["M9", 170, 121], ["M9", 170, 129], ["M9", 180, 121], ["M9", 180, 129],
  ["M9", 220, 121], ["M9", 220, 129], ["M9", 230, 121], ["M9", 230, 129],
  ["M9", 270, 121], ["M9", 270, 129], ["M9", 280, 121], ["M9", 280, 129],
  ["M9", 320, 121], ["M9", 320, 129], ["M9", 330, 121], ["M9", 330, 129],
  ["M9", 370, 121], ["M9", 370, 129], ["M9", 380, 121], ["M9", 380, 129],
  ["M9", 420, 121], ["M9", 420, 129], ["M9", 430, 121], ["M9", 430, 129],
  ["M9", 20, 171], ["M9", 20, 179], ["M9", 30, 171], ["M9", 30, 179],
  ["M9", 70, 171], ["M9", 70, 179], ["M9", 80, 171], ["M9", 80, 179],
  ["M9", 120, 171], ["M9", 120, 179], ["M9", 130, 171], ["M9", 130, 179],
  ["M9", 170, 171], ["M9", 170, 179], ["M9", 180, 171], ["M9", 180, 179],
  ["M9", 220, 171], ["M9", 220, 179], ["M9", 230, 171], ["M9", 230, 179],
  ["M9", 270, 171], ["M9", 270, 179], ["M9", 280, 171], ["M9", 280, 179],
  ["M9", 320, 171], ["M9", 320, 179], ["M9", 330, 171], ["M9", 330, 179],
  ["M9", 370, 171], ["M9", 370, 179], ["M9", 380, 171], ["M9", 380, 179],
  ["M9", 420, 171], ["M9", 420, 179], ["M9", 430, 171], ["M9", 430, 179],
  ["M9", 20, 221], ["M9", 20, 229], ["M9", 30, 221], ["M9", 30, 229],
  ["M9", 70, 221], ["M9", 70, 229], ["M9", 80, 221], ["M9", 80, 229],
  ["M9", 120, 221], ["M9", 120, 229], ["M9", 130, 221], ["M9", 130, 229],
  ["M9", 170, 221], ["M9", 170, 229], ["M9", 180, 221], ["M9", 180, 229],
  ["M9", 220, 221], ["M9", 220, 229], ["M9", 230, 221], ["M9", 230, 229],
  ["M9", 270, 221], ["M9", 270, 229], ["M9", 280, 221], ["M9", 280, 229],
  ["M9", 320, 221], ["M9", 320, 229], ["M9", 330, 221], ["M9", 330, 229],
  ["M9", 370, 221], ["M9", 370, 229], ["M9", 380, 221], ["M9", 380, 229],
  ["M9", 420, 221], ["M9", 420, 229], ["M9", 430, 221], ["M9", 430, 229],
  ["M9", 20, 271], ["M9", 20, 279], ["M9", 30, 271], ["M9", 30, 279],
  ["M9", 70, 271], ["M9", 70, 279], ["M9", 80, 271], ["M9", 80, 279],
  ["M9", 120, 271], ["M9", 120, 279], ["M9", 130, 271], ["M9", 130, 279],
  ["M9", 170, 271], ["M9", 170, 279], ["M9", 180, 271], ["M9", 180, 279],
  ["M9", 220, 271], ["M9", 220, 279], ["M9", 230, 271], ["M9", 230, 279],
  ["M9", 270, 271], ["M9", 270, 279], ["M9", 280, 271], ["M9", 280, 279],
  ["M9", 320, 271], ["M9", 320, 279], ["M9", 330, 271], ["M9", 330, 279],
  ["M9", 370, 271], ["M9", 370, 279], ["M9", 380, 271], ["M9", 380, 279],
  ["M9", 420, 271], ["M9", 420, 279], ["M9", 430, 271], ["M9", 430, 279],
]
sources.VSS = [
  ["M9", 45, 46], ["M9", 45, 54], ["M9", 55, 46], ["M9", 55, 54],
  ["M9", 95, 46], ["M9", 95, 54], ["M9", 105, 46], ["M9", 105, 54],
  ["M9", 145, 46], ["M9", 145, 54], ["M9", 155, 46], ["M9", 155, 54],
  ["M9", 195, 46], ["M9", 195, 54], ["M9", 205, 46], ["M9", 205, 54],
  ["M9", 245, 46], ["M9", 245, 54], ["M9", 255, 46], ["M9", 255, 54],
  ["M9", 295, 46], ["M9", 295, 54], ["M9", 305, 46], ["M9", 305, 54],
  ["M9", 345, 46], ["M9", 345, 54], ["M9", 355, 46], ["M9", 355, 54],
  ["M9", 395, 46], ["M9", 395, 54], ["M9", 405, 46], ["M9", 405, 54],
  ["M9", 45, 96], ["M9", 45, 104], ["M9", 55, 96], ["M9", 55, 104],
  ["M9", 95, 96], ["M9", 95, 104], ["M9", 105, 96], ["M9", 105, 104],
  ["M9", 145, 96], ["M9", 145, 104], ["M9", 155, 96], ["M9", 155, 104],
  ["M9", 195, 96], ["M9", 195, 104], ["M9", 205, 96], ["M9", 205, 104],
  ["M9", 245, 96], ["M9", 245, 104], ["M9", 255, 96], ["M9", 255, 104],
  ["M9", 295, 96], ["M9", 295, 104], ["M9", 305, 96], ["M9", 305, 104],
  ["M9", 345, 96], ["M9", 345, 104], ["M9", 355, 96], ["M9", 355, 104],
  ["M9", 395, 96], ["M9", 395, 104], ["M9", 405, 96], ["M9", 405, 104],
  ["M9", 45, 146], ["M9", 45, 154], ["M9", 55, 146], ["M9", 55, 154],
  ["M9", 95, 146], ["M9", 95, 154], ["M9", 105, 146], ["M9", 105, 154],
  ["M9", 145, 146], ["M9", 145, 154], ["M9", 155, 146], ["M9", 155, 154],
  ["M9", 195, 146], ["M9", 195, 154], ["M9", 205, 146], ["M9", 205, 154],
  ["M9", 245, 146], ["M9", 245, 154], ["M9", 255, 146], ["M9", 255, 154],
  ["M9", 295, 146], ["M9", 295, 154], ["M9", 305, 146], ["M9", 305, 154],
  ["M9", 345, 146], ["M9", 345, 154], ["M9", 355, 146], ["M9", 355, 154],
  ["M9", 395, 146], ["M9", 395, 154], ["M9", 405, 146], ["M9", 405, 154],
  ["M9", 45, 196], ["M9", 45, 204], ["M9", 55, 196], ["M9", 55, 204],
  ["M9", 95, 196], ["M9", 95, 204], ["M9", 105, 196], ["M9", 105, 204],
  ["M9", 145, 196], ["M9", 145, 204], ["M9", 155, 196], ["M9", 155, 204],
  ["M9", 195, 196], ["M9", 195, 204], ["M9", 205, 196], ["M9", 205, 204],
  ["M9", 245, 196], ["M9", 245, 204], ["M9", 255, 196], ["M9", 255, 204],
  ["M9", 295, 196], ["M9", 295, 204], ["M9", 305, 196], ["M9", 305, 204],
  ["M9", 345, 196], ["M9", 345, 204], ["M9", 355, 196], ["M9", 355, 204],
  ["M9", 395, 196], ["M9", 395, 204], ["M9", 405, 196], ["M9", 405, 204],
  ["M9", 45, 246], ["M9", 45, 254], ["M9", 55, 246], ["M9", 55, 254],
  ["M9", 95, 246], ["M9", 95, 254], ["M9", 105, 246], ["M9", 105, 254],
  ["M9", 145, 246], ["M9", 145, 254], ["M9", 155, 246], ["M9", 155, 254],
  ["M9", 195, 246], ["M9", 195, 254], ["M9", 205, 246], ["M9", 205, 254],
  ["M9", 245, 246], ["M9", 245, 254], ["M9", 255, 246], ["M9", 255, 254],
  ["M9", 295, 246], ["M9", 295, 254], ["M9", 305, 246], ["M9", 305, 254],
  ["M9", 345, 246], ["M9", 345, 254], ["M9", 355, 246], ["M9", 355, 254],
  ["M9", 395, 246], ["M9", 395, 254], ["M9", 405, 246], ["M9", 405, 254],
]

# AXI4-Lite addresses are byte addresses of 32-bit registers, so the two
# low address bits select nothing
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "byte address bits below the 32-bit register word"
