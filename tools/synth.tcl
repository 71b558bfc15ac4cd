# Synthesis of one level, driven by tools.mk through the environment.

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

# Libraries
# The slow cell library comes first because it sets the units, macros and hardened blocks follow.
foreach lib [env_list SYNTH_LIBS] {
    read_liberty $lib
}
foreach lef [env_list SYNTH_LEFS] {
    read_lef $lef
}
set_dont_use -quiet [env_list SYNTH_DONT_USE]
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# Registers
# Keep every register of the RTL under its own name, constant and duplicate ones included, so that the
# sign-off checks on the RTL can pair them and scan reaches them all.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Sources
set rtl_options [list -top $top]
foreach module [env_list SYNTH_BLACKBOXES] {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[env_list SYNTH_SOURCES]

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -effort high -stages $out_dir/stages -removed $out_dir/removed.tsv

# Results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/synth.v
