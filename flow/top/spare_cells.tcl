source $::env(TOP_SCRIPTS)/load.tcl
read_db $::env(TOP_BUILD)/3_global_place.odb

source $::env(FLOW_DIR)/spare_cells.tcl

write_stage 3_1_spare_cells
