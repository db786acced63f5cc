# Simulator of the netlist checks in scripts/netlist.mk

# Four states from unknown flops, with the kit's cell models as they are (their specify blocks off) and
# the SRAM's functional model. Each run is cut off after NETLIST_TIMEOUT seconds.
NETLIST_SIMULATOR := poppy

# $(call netlist_simulate,TOP,FILE_LIST,PLUSARGS,LOG)
netlist_simulate = timeout $(NETLIST_TIMEOUT) $(NETLIST_SIMULATOR) sim --threads $(NETLIST_THREADS) -nospecify \
  --timescale 1ns/1ps -D FUNCTIONAL -I tests/netlist --top $(1) -f $(2) $(3) > $(4) 2>&1
