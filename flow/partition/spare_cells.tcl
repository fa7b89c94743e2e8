source $::env(FLOW_DIR)/spare_cells.tcl
