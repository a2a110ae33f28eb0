kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
# 3,346.3 um2 of frozen cells at 58% utilization give a core of 5,770 um2 and
# an outline of 54 x 113.5 um with 1.08 um margins. The bound allows 56%
# utilization.
[[goal]]
figure = "die_area_um2"
max = 6300
