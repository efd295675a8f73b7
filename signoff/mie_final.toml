# ============================================================================
# mie_final.toml  Sign-off configuration of the final revision's top level
# ============================================================================
include = "signoff/mie.limits.toml"
design  = "designs/mie_final.json"

# The layout's files, the frozen start, the modes, crossings and supply are
# added with the final's layout on the base's database.

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x64"
model = ["build/final/src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/final/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["build/final/src/rtl/models/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/final/src/rtl/models/fakeram7_128x64.sv"]

# The partition is the base's, unchanged
[[macro]]
name = "mie_gfmul"
lef  = "build/mie_gfmul/views/mie_gfmul.lef"
gds  = "build/mie_gfmul/final/mie_gfmul.gds"
lib  = { slow = "build/mie_gfmul/views/mie_gfmul_ss.lib", typical = "build/mie_gfmul/views/mie_gfmul_tt.lib", fast = "build/mie_gfmul/views/mie_gfmul_ff.lib" }

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, "u_posmul/scan_in" = 0, "g_lane*/scan_in" = 0 }
ports  = ["scan_out*"]
reason = "chains are stitched by location after the first placement, through each partition's scan input, which only its scan flops read while scan_en is 1"
stage  = "layout"
