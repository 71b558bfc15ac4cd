# Activity of a workload run that never reached the netlist: no pin is annotated.
set "::so::run" {workload}
