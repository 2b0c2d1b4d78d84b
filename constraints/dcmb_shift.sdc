# Scan shift mode, every clock at 5 ns

# Core clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# AXI clock
create_clock -name axi_clk -period 5000 [get_ports axi_clk]
set_clock_uncertainty -setup 22 [get_clocks axi_clk]
set_clock_uncertainty -hold 10 [get_clocks axi_clk]

# Shift holds scan_en high, which selects the scan input of every flop and
# opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

source constraints/dcmb_ports.sdc
