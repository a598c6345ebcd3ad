# Kokopu-PFP functional mode of the 1.2 GHz grade (release 2.0), in ps and fF.
# Only the clk period differs from func.sdc.

set clk_period 833.3
set hclk_period 2500.0
source [file join [file dirname [info script]] clocks.sdc]

# Scan is off in functional mode: scan_en holds every clock gate's test enable and every scan
# flop's select low, and test_mode is low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# scan ports
source [file join [file dirname [info script]] scan.sdc]

