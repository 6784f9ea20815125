# bgs_slice_1100: limits of the specification for the solver slice, 1.1 GHz grade
kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000 cells of one slice

[limits]
ir_drop_pct = 0.6                  # slice pin to cell; the top holds 1.8% of the 2.4% at peak power

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[power]
workload = "test=workload"
from_ns = "solve_start_ns"
to_ns = "solve_end_ns"

[[goal]]
figure = "die_area_um2"            # the outline of the 1.0 GHz slice, so that the grade is a drop-in
max = 14300
