# ============================================================================
# extract.tcl : parasitics of a routed level for its ECO
# ============================================================================

source flow/lib/common.tcl
set source [dict get {5_2_extract 5_2_route 5_3_extract 5_3_eco 5_4_extract 5_4_eco} $stage]
read_db $build/$source.odb

# Extraction runs in a session of its own because it drops the router's
# patches, and a detailed route after it in the same session rerouted the
# whole drain (381,020 violations at half the first pass).
write_extracted_spef $build/$source.spef
