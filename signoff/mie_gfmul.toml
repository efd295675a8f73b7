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

# ============================================================================
# Port budgets of the partition
# ============================================================================
# The top's lane and multiplier registers take 330 ps of each 943 ps period
# at the partition's edge, the rest is the partition's own.
[[timing.port]]
name      = ["in_*", "rst_n", "out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.283]
output_ns = [0.0, 0.283]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name     = ["*"]
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 4.0

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out"]
reason = "the chain through the multiplier is stitched after placement"
stage  = "layout"
