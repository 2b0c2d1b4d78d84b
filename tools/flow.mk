# Tool commands of the flow, included by the Makefile

SYNTHESIS = gatesyn
LAYOUT = laypnr -exit
VIEWER = QT_QPA_PLATFORM=offscreen openroad -exit
SIGNOFF = signoff
export ROUTABILITY_HOOK = tools/routability.tcl
# overflow of the route stage's global routes, from the layout tool's log
ROUTE_OVERFLOW = python3 tools/route_overflow.py

# synthesis of the level $(TOP): script, output folder, top, LANES, threads, SDC, RTL files
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(TOP) $(2) $(THREADS) $(3) $(4)
GDS_MERGE = klayout -zz -r
