# Hoodoo-CORR limits, from the requirements (automotive grade, IHP SG13G2)
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # about 30,000 planned; ceiling at twice that

[limits]
ir_drop_pct = 3                    # static drop per rail at full load

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
max_slew_ns = 1.0                  # data nets; clock nets 0.4 ns in the SDC
max_delay_ns = 7.2                 # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.2727                 # 137.5 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 40.0                   # 25 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_core", "clk_reg"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["clk_core", "clk_reg"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["smp_*", "period_start", "res_ready"]
modes = ["func"]
input_ns = [0.0, 2.9]              # stream switch and transmit sequencer
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 3.3]
load_ff = 30

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 30

[[goal]]
figure = "bench_msps"              # FIGURE msps from the sustained workload run
min = 68.75

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 2439.36 x 1534.68 um, 48% starting utilization
max = 3743700
