# Kokopu-PFP release 2.2: settings added to the grade's (flow/grade_1200.tcl), read after it.

# Clock tree
# Each SRAM port's clock gate drives one macro clock pin of about 25 fF from beside it.
set sram_gate_cell ICGx4_ASAP7_75t_L
set sram_gate_feed parent
