source [file dirname [info script]]/../../../sdc/xcf_partition.func.sdc

# exception on a misspelt port
set_false_path -from [get_ports slice_in_vld]
