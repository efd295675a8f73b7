# ============================================================================
# mie.toml  Sign-off configuration of the top level
# ============================================================================
include = "signoff/mie.limits.toml"
design  = "design.json"

[files]
synth = "build/mie/synth/mie.v"
def   = "build/mie/final/mie.def"
gds   = "build/mie/final/mie.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/mie_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mie_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "mie_gfmul"
lef  = "build/mie_gfmul/views/mie_gfmul.lef"
gds  = "build/mie_gfmul/final/mie_gfmul.gds"
lib  = { slow = "build/mie_gfmul/views/mie_gfmul_ss.lib", typical = "build/mie_gfmul/views/mie_gfmul_tt.lib", fast = "build/mie_gfmul/views/mie_gfmul_ff.lib" }

# ============================================================================
# Scan ports in the functional mode
# ============================================================================
# Nothing shifts in this mode, so the scan ports keep the shift mode's share.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
reason = "chains are stitched by location after the first placement"
stage  = "layout"
