# simulator runs of the project's own checks: $(1) sources, $(2) top modules, $(3) plusargs, $(4) log.
# Cell timing is left out (-nospecify), so the netlist runs at zero delay from X.
OWN_SIM_THREADS ?= 4
OWN_SIMULATE = $(POPPY) sim $(1) $(addprefix --top ,$(2)) -nospecify --threads $(OWN_SIM_THREADS) $(3) > $(4) 2>&1
