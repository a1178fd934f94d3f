# Extraction of a routed level for the ECO

# Extraction drops the router's patches from the database, so it runs in a
# session of its own that writes nothing but the SPEF.
if {$::env(IDWT_LEVEL) eq "idwt_engine"} {
  source $::env(IDWT_ROOT)/flow/scripts/libraries.tcl
} else {
  source $::env(IDWT_ROOT)/flow/scripts/top_libraries.tcl
}
set stage_dir $build/$level
read_db $stage_dir/5_route.odb

# ASAP7 has one set of extraction rules, so one SPEF serves both scenes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/5_route.spef
