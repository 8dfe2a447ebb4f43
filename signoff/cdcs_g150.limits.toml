# Deodar-CDCS, 1.50 GHz grade: the specification's limits for the flat block
# cdcs with clk_dsp at 667 ps. The function is revision 1.1's; every other
# limit is the 1.41 GHz block's.

kind = "block"
kit = "asap7"
cells = 150000                     # ceiling: twice the 75,000-instance estimate

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x128 = 8.0, fakeram7_128x64 = 4.0 }

# Clocks: func defines clk_dsp and hclk, shift defines clk_scan only

[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 0.667                  # 1.50 GHz grade
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Port budgets in func, the same delays as the 1.41 GHz block

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.0, 0.32]             # coef_ready
output_ns = [0.0, 0.28]            # coef_valid, coef_last, coef_data

[[timing.port]]
name = ["eq_block_start"]
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.35]
output_ns = [0.0, 1.35]

# Port budgets in shift

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads in every mode

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput at four lanes, from the workload run, in clk_dsp cycles

[[goal]]
figure = "bench_update_cycles"
max = 13000

[[goal]]
figure = "bench_fade_step_cycles"
max = 128

# Accuracy of revision 1.1's rounding, largest over the bench's runs

[[goal]]
figure = "bench_max_coef_error_lsb"
max = 5

[[goal]]
figure = "bench_max_bin0_error_lsb"
max = 1

# The 1.41 GHz block's outline: 206.928 x 268.920 um

[[goal]]
figure = "die_area_um2"
max = 55648
