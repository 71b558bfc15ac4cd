# Parasitics of a level's final layout for the hand-off, as sign-off extracts them
# The layout tool's own extraction timed the hand-off views up to 114 ps away from sign-off, so this
# step reads the DEF into OpenROAD and extracts with its rules-based extractor, from the PDK's rules
# of the corner and sky130's resistance per cut.
foreach lef $::env(HANDOFF_SPEF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_SPEF_DEF)
source $::env(HANDOFF_SPEF_EXTRACTION_SETUP)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_SPEF_RULES)
write_spef $::env(HANDOFF_SPEF_OUT)
puts "handoff_spef: [file tail $::env(HANDOFF_SPEF_DEF)] extracted with [file tail $::env(HANDOFF_SPEF_RULES)]"
