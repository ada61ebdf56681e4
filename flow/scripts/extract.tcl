# Parasitics of a routed stage, in a session of its own
# Extraction drops the router's patches from the database in memory, so a stage that edits the
# routing reads the SPEF that this session writes and never extracts itself.
source [file dirname [info script]]/common.tcl
set stage $::env(EXTRACT_STAGE)
read_db $out/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$stage.spef
puts "Extract: $out/$stage.spef"
