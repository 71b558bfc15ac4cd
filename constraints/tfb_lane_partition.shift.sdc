# Lane partition, scan shift mode
set ::sdc_mode shift
source [file join [file dirname [info script]] tfb_lane_partition.sdc]
