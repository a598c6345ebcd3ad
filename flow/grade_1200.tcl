# Kokopu-PFP release 2.0, the 1.2 GHz grade: settings that differ from flow/settings.tcl.
# Every stage reads this file after flow/settings.tcl (FLOW_SETTINGS); it holds only
# 'set NAME VALUE' lines, like the file it overrides.
