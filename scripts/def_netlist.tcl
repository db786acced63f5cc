# Verilog netlist of a placed or routed DEF: DEF=file NETLIST=file openroad -exit scripts/def_netlist.tcl
# The flow's platform LEF is read, because it holds the via rules that the power grid uses.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$::env(SRAM_NAME).lef
read_def $::env(DEF)
write_verilog $::env(NETLIST)
