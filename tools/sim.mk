# Simulator commands of the benches, the scan shift and the four-state runs, included by the Makefile

SIMULATOR = poppy sim
# The benches include tb/dcmb_ports.svh
SIM_OPTIONS = --timescale 1ns/1ps --threads 1 --build-threads 1 +incdir+tb
# The four-state and scan benches instantiate the level named by TOP
SIM_OPTIONS += $(if $(TOP),+define+DUT=$(TOP))

# RTL, four states from X: top, files
simulate_rtl = $(SIMULATOR) $(SIM_OPTIONS) --top $(1) $(2)

# Gate netlist from X with the kit's cell models, their specify blocks off:
# top, files, file list of the cell models, plusargs
simulate_netlist = $(SIMULATOR) $(SIM_OPTIONS) -nospecify --top $(1) $(2) -f $(3) $(4)
