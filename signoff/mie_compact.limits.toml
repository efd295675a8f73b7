# Harborage-MIE compact derivative, top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_256x34 = 2.5
fakeram7_128x64 = 2.0
fakeregfile_128x64 = 2.0

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["mgmt_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["wrd_*", "rdd_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["pad_*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["exp_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["mac_*", "vfy_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Three lanes take a line every three cycles: 64 B / (3 x 0.943 ns) = 22.6 GB/s
[[goal]]
figure = "bench_gbytes_per_s"
min = 22.6

# Outline as fixed by the first full placement: the die at most 80% of the
# base's, 233.28 x 116.64 um (432 rows), 27,209.8 um2; the utilization over
# all levels with the SRAMs is measured by the project's own check
[[goal]]
figure = "die_area_um2"
min = 27070
max = 27324
