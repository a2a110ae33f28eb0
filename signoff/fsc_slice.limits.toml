kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 6.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0282]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# OUTLINE AT RTL FREEZE
# 2,988.4 um2 of frozen cells at 52% utilization plus three 16.72 x 84 um
# SRAMs give a core of 9,960 um2 and an outline of 108 x 96.3 um with 1.08 um
# margins. The bound allows 49% utilization, 3 points under the specification's.
[[goal]]
figure = "die_area_um2"
max = 10700
