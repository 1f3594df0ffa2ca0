# Parasitics of a routed oxt_ntt database at SS and FF
source flow/settings.tcl

# Extraction orders every signal wire again and drops the router's patches.
# It therefore runs in a session of its own, which writes only the SPEF and
# never the database.
set stage $::env(EXTRACT_STAGE)
load_database $build/$stage.odb
define_process_corner -ext_model_index 0 X
extract_to_spef $build/$stage {ss ff}
