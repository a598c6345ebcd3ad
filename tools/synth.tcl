# Synthesis of kokopu_pfp at the slow corner:
#   [SYNTH_RTL=DIR] [SYNTH_SDC=FILE] gatesyn tools/synth.tcl OUT_DIR [by_unit]

set root [file normalize [file join [file dirname [info script]] ..]]
set out [file normalize [lindex $argv 0]]
set by_unit [expr {[lindex $argv 1] eq "by_unit"}]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

set_thread_count 4

# sources: the project's RTL, or a patched copy of it named by SYNTH_RTL
set rtl $root/rtl
if {[info exists ::env(SYNTH_RTL)]} {
  set rtl [file normalize $::env(SYNTH_RTL)]
}
set sources [list $rtl/hsiao_pkg.sv]
foreach file [lsort [glob $rtl/*.sv]] {
  if {$file ni $sources} { lappend sources $file }
}
read_rtl -top kokopu_pfp -blackbox ddr5_phy {*}$sources
set_reset_inputs {rst_n hresetn}

# A run by unit keeps the top's units apart, only to count their cells. Its netlist is not used.
if {$by_unit} {
  set_keep_hierarchy {host_write_port write_queue drain phy_read_capture read_path metadata_cache
    metadata_port error_log ahb_slave register_file}
}

# libraries
# Flops and clock cells come from LVT alone, so the sequential library is read for LVT only.
# Logic may take any of the three flavours, and SLVT is counted after the run.
foreach vt {LVT RVT SLVT} {
  read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $root/views/ddr5_phy_SS.lib

# The SRAM's view is in ns and pF, so it comes last, after the kit has set ps and fF.
read_liberty $kit/fakeregfile_128x64.lib

# Every flop must have a scan twin for the swap after the floorplan: DFFHQN and DFFLQN become
# SDFH and SDFL. DFFHQx4, DFFLQx4 and the asynchronous-reset flop have none, and latches are
# not wanted. Scan flops appear only where the scan step puts them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* SDF*}

# registers
# Keep every register of the RTL by name, constant and duplicate ones too, so that sign-off's
# register-by-register proof against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints: functional mode of release 1.x, or a speed grade's file named by SYNTH_SDC
set sdc $root/constraints/func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
  set sdc [file normalize $::env(SYNTH_SDC)]
}
read_sdc -read_dir /opt/signoff $sdc

# A functional ECO's synthesis may give the paths of its new logic a margin, because that logic
# takes leftover sites in a routed layout: SYNTH_ECO_SDC names the file.
if {[info exists ::env(SYNTH_ECO_SDC)]} {
  read_sdc [file normalize $::env(SYNTH_ECO_SDC)]
}

synthesize -stages $out/stages

# results
write_netlist $out/kokopu_pfp.v
write_register_record $out/registers.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
