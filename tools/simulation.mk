# SIMULATOR
# Four-state runs, so every register starts unknown. Netlists run without the cells' specify blocks.
SIMULATOR := nice poppy sim --threads 8 --timescale 1ns/1ps +define+FUNCTIONAL
SIMULATOR_NETLIST := -nospecify
LAYOUT ?= nice laypnr -exit

# $(call simulate,bench top,files,library files,plusargs,seed,log)
# Modules of the library files are taken only where the design instantiates them. The recipe
# looks for the bench's own pass line as well as the exit status.
simulate = $(SIMULATOR) $(2) $(addprefix -v ,$(3)) $(4) --top $(1) --seed $(5) > $(6) 2>&1

# The same for a netlist.
simulate_netlist = $(SIMULATOR) $(SIMULATOR_NETLIST) $(2) $(addprefix -v ,$(3)) $(4) --top $(1) --seed $(5) > $(6) 2>&1

# $(call write_netlist,layout database,netlist)
# Only the layout tool reads its own database, so it writes the netlist of a stage.
write_netlist = STAGE_DB=$(1) NETLIST=$(2) $(LAYOUT) tools/write_netlist.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
