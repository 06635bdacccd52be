# Mythen-GDC, the specification's limits
kind = "block"
kit = "asap7"

# planned size ceiling: twice the 50,000-cell estimate
cells = 100000

[limits]
# 3% per rail at 1.25 times full-load power is 2.4% at full-load power
ir_drop_pct = 2.4

[power]
# Macro power is the specification's 3.5 mW for each enabled 256x64 bank and 2.0 mW
# for each two-port macro. Sign-off adds these figures to the power of each macro's
# Liberty view, which with its clock running at 1.1 GHz is already 3.09 mW for a bank
# (2.69 pJ a cycle on the clock pin and 0.13 mW leakage), so a bank gets the remaining
# 0.41 mW. A two-port macro whose clock pins are gated can fall to its 0.129 mW of
# leakage, so each gets 1.87 mW and never counts less than 2.0 mW. Where its clocks run
# every cycle its view already gives about 6 mW, and the total stays pessimistic.
macro_mw.fakeram_256x64 = 0.41
macro_mw.fakeregfile_64x64 = 1.87

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Gray pointer bits must arrive within one core_clk period
max_delay_ns = 0.909

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

# scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk", "fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# functional ports
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan shift ports
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained samples per lane per cycle on the reference warp
[[goal]]
figure = "bench_lane_rate"
min = 0.8

# two lanes at 0.8 each: 1.76 Gsample/s at 1.1 GHz, above the 1.49 Gsample/s that
# 4K 4:2:0 video at 120 frames/s needs
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.6

# outline fixed at the RTL freeze of the two-lane build: the bounding box of the
# 275.40 x 171.72 um L that 54% starting utilization gives
[[goal]]
figure = "die_area_um2"
max = 47292.0
