# Layout constraints: functional clocks with scan_en left free, so that
# placement and repair also see the shift paths and pad them for hold

# Core clock
create_clock -name clk -period 732.422 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# AXI clock, clk divided by two outside the block with rising edges aligned
create_clock -name axi_clk -period 1464.844 -waveform {0 732.422} [get_ports axi_clk]
set_clock_uncertainty -setup 22 [get_clocks axi_clk]
set_clock_uncertainty -hold 10 [get_clocks axi_clk]

source constraints/dcmb_ports.sdc
