# kaunas_bgs6: limits of the specification for the six-slice derivative of the top level
kind = "block"
kit = "asap7"
cells = 32000                      # twice the planned 16,000 cells of the top's own logic; six slices need fewer

[limits]
ir_drop_pct = 1.8                  # bump to slice pin; 3% at 1.25x peak power is 2.4% at peak, 0.6% of it left to the slice

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0                 # crossings and asynchronous inputs, within one core period

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_stream"]
modes = ["func"]
period_ns = 1.667
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_stream"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

[[timing.port]]
name = ["s_match_*", "s_guide_*", "m_depth_*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.830]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
workload = "test=workload"
from_ns = "solve_start_ns"         # peak load: the iterate phase of the sustained run
to_ns = "solve_end_ns"

[[goal]]
figure = "bench_iteration_cycles"  # three passes of 2,048 vertices and their reductions
max = 6200

[[goal]]
figure = "slice_cycles_per_pixel"
value = "bench_slice_cycles / bench_slice_pixels"
max = 1.02

[[goal]]
figure = "die_area_um2"            # outline: four slices in the north row, two beside the keep-out in the south row, 12 um channels
max = 142000
