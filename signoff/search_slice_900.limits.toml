# Mazurka-GSS search slice, 900 MHz speed grade: the specification's limits for the hardened partition
kind = "block"
kit = "asap7"
cells = 52000                      # twice the slice's estimate of 26,000 cells

[limits]
ir_drop_pct = 0.6                  # 3% at 1.25 times peak power is 2.4% at peak power, 0.6% of it for the slice

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# SRAM estimate of the 800 MHz grade, scaled by 900/800 with the clock
macro_mw = { fakeram_256x128 = 5.625 }

# Clocks: the core clock at 900 MHz, and scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.040]

# The slice's outline frozen with the RTL: 155.088 x 124.2 um, at the 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 19262.0
