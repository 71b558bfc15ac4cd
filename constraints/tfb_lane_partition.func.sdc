# Lane partition, functional mode
set ::sdc_mode func
source [file join [file dirname [info script]] tfb_lane_partition.sdc]
