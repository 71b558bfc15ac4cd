# Functional constraints of the top with 2 ns from the partitions' output buffers to the lane word registers
source [file join [file dirname [info script]] .. .. constraints tfb_top.func.sdc]
set_max_delay -ignore_clock_latency 2.0 -through [get_pins u_partition_*/output*/X] -to [get_cells u_source_register.lane_words*]
