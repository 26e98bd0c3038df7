# Mazurka-GSS top level, 900 MHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                      # twice the top's own estimate of 16,000 cells

[limits]
ir_drop_pct = 1.8                  # 3% at 1.25 times peak power is 2.4% at peak power, 1.8% of it for the top

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SRAM estimates of the 800 MHz grade, scaled by 900/800 with the clock
macro_mw = { fakeram_256x128 = 5.625, fakeram7_64x256 = 4.5, fakeram7_128x64 = 2.25 }

# Clocks: the core clock at 900 MHz, the register port at 100 MHz, and scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = ["csr_clk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.040]

# Ports: the neighbours' delays of the 800 MHz grade, unchanged in ns, since
# neither the abutted arrays nor the wires across the die get faster
[[timing.port]]
name = ["dreq_*", "dret_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = ["qcmd_*", "qres_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# Throughput of the sustained workload, per cycle as in the 800 MHz grade
[[goal]]
figure = "bench_distances_per_cycle"
min = 0.8

# The outline of the 800 MHz grade: 831.6 x 166.32 um, a 5:1 rectangle
[[goal]]
figure = "die_area_um2"
max = 138312.0
