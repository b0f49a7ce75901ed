# Top floorplan settings

source [file join [file dirname [info script]] .. repair_settings.tcl]

# Read the router's own settings for the top, which the database keeps for
# every later stage
source $::env(LAYOUT_TOOL_TCL)
