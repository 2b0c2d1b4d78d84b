# Functional mode, times in ps and loads in fF

# Core clock
create_clock -name clk -period 732.422 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# AXI clock, clk divided by two outside the block with rising edges aligned,
# so paths between the two clocks are timed as ordinary synchronous paths
create_clock -name axi_clk -period 1464.844 -waveform {0 732.422} [get_ports axi_clk]
set_clock_uncertainty -setup 22 [get_clocks axi_clk]
set_clock_uncertainty -hold 10 [get_clocks axi_clk]

# Scan shift is off in functional mode, which also leaves every clock gate
# to its functional enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/dcmb_ports.sdc
