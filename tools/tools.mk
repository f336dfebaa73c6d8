# Tool commands of the flow

# Synthesis with gatesyn; the script reads DESIGN_NAME, RTL_LIST, SDC_FUNC, PLATFORM_DIR, SYNTH_DIR and THREADS
SYNTH_RUN = gatesyn tools/synth.tcl

# Layout stages with laypnr, which runs OpenROAD's commands
LAYOUT_RUN = laypnr -exit

# Equivalence of the synthesized netlist and the RTL with eqcheck; the script reads DESIGN_NAME,
# BUILD_DIR, RTL_LIST, PLATFORM_DIR and THREADS and writes BUILD_DIR/equiv
EQUIV_RUN = bash tools/equiv.sh

# The same for the routed netlist BUILD_DIR/6_final.v, with scan_en held low; writes BUILD_DIR/equiv_final
EQUIV_FINAL_RUN = bash tools/equiv.sh --final

# Four-state simulation with Poppy
SIM_RUN = poppy sim

# The same, held to four threads for the scan shift run
SIM_RUN_4_THREADS = $(SIM_RUN) --threads 4 --build-threads 4

# Netlist change of the ECO stage, sourced by flow/eco.tcl
ECO_NETLIST_SCRIPT = tools/eco_netlist.tcl
