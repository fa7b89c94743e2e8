source [file dirname [info script]]/../../../sdc/xcf_partition.func.sdc

# ring_out_valid loses its output delay
unset_output_delay -clock ring_clk [get_ports ring_out_valid]
