# Maps one changed cone of a metal-only ECO onto the spare-cell pool's types:
#   gatesyn tools/map_cone.tcl CONE.v OUT.v CELL..
# CONE.v holds module cone (leaf inputs, output y); the remaining words name the
# only library cells that the mapping may use.

set cone [file normalize [lindex $argv 0]]
set out [file normalize [lindex $argv 1]]
set pool [lrange $argv 2 end]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 1
read_liberty $kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $kit/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $kit/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $kit/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
set_dont_use -quiet {*}
unset_dont_use $pool

read_rtl -top cone $cone
set_port_buffer -none
synthesize
write_netlist $out
report_cell_usage
