kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[[timing.clock]]
name = "dac_clk"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "capture"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["dac0_*", "dac1_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["adc_data*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = ["apb_p*"]
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "scan_mode"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x256 = 3.0
fakeram7_64x28 = 1.0
fakeram7_256x32 = 1.0

[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

[[goal]]
figure = "die_area_um2"
max = 36850
