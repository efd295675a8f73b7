# ============================================================================
# mie_gfmul.toml  Sign-off configuration of the multiplier partition
# ============================================================================
include = "signoff/mie_gfmul.limits.toml"
design  = "designs/mie_gfmul.json"

[files]
synth = "build/mie_gfmul/synth/mie_gfmul.v"
def   = "build/mie_gfmul/final/mie_gfmul.def"
gds   = "build/mie_gfmul/final/mie_gfmul.gds"

[[mode]]
name = "func"
sdc  = ["constraints/mie_gfmul_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mie_gfmul_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out"]
reason = "the chain through the multiplier is stitched after placement"
stage  = "layout"
