# ============================================================================
# mie_gfmul_fast.toml  Sign-off of the speed grade's multiplier partition
# ============================================================================
include = "signoff/mie_gfmul_fast.limits.toml"
design  = "designs/mie_gfmul_fast.json"

[files]
synth = "build/mie_gfmul/synth/mie_gfmul.v"
def   = "build/fast/mie_gfmul/final/mie_gfmul.def"
gds   = "build/fast/mie_gfmul/final/mie_gfmul.gds"

[[mode]]
name = "func"
sdc  = ["constraints/mie_gfmul_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mie_gfmul_shift.sdc"]

# ============================================================================
# Port budgets of the partition
# ============================================================================
# Each port path keeps its share of the period: the top's side 542 of 833 ps,
# and the partition's own paths to and from its registers the other 291 ps.
[[timing.port]]
name      = ["in_*", "rst_n", "out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.542]
output_ns = [0.0, 0.542]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]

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

# ============================================================================
# Supply
# ============================================================================
# The top's M9 straps feed the block's M8 straps, its supply pins, where they
# cross them. The feed points sit at both ends of every M8 strap, since the
# crossings move with each copy's place in the top.
[power]
sources.VDD = [["M8", 0.5, 5.4], ["M8", 31.9, 5.4], ["M8", 0.5, 10.8], ["M8", 31.9, 10.8],
               ["M8", 0.5, 16.2], ["M8", 31.9, 16.2], ["M8", 0.5, 21.6], ["M8", 31.9, 21.6],
               ["M8", 0.5, 27.0], ["M8", 31.9, 27.0], ["M8", 0.5, 32.4], ["M8", 31.9, 32.4],
               ["M8", 0.5, 37.8], ["M8", 31.9, 37.8], ["M8", 0.5, 43.2], ["M8", 31.9, 43.2],
               ["M8", 0.5, 48.6], ["M8", 31.9, 48.6]]
sources.VSS = [["M8", 0.5, 2.7], ["M8", 31.9, 2.7], ["M8", 0.5, 8.1], ["M8", 31.9, 8.1],
               ["M8", 0.5, 13.5], ["M8", 31.9, 13.5], ["M8", 0.5, 18.9], ["M8", 31.9, 18.9],
               ["M8", 0.5, 24.3], ["M8", 31.9, 24.3], ["M8", 0.5, 29.7], ["M8", 31.9, 29.7],
               ["M8", 0.5, 35.1], ["M8", 31.9, 35.1], ["M8", 0.5, 40.5], ["M8", 31.9, 40.5],
               ["M8", 0.5, 45.9], ["M8", 31.9, 45.9], ["M8", 0.5, 51.3], ["M8", 31.9, 51.3]]
