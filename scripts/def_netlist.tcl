# Verilog netlist of a placed or routed DEF: openroad -exit scripts/def_netlist.tcl DEF NETLIST
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
read_def [lindex $argv 0]
write_verilog [lindex $argv 1]
