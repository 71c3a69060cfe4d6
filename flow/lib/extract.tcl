# ============================================================================
# extract.tcl : parasitics of a routed level for its ECO
# ============================================================================

source flow/lib/common.tcl

# The make rule names the stage to extract (EXTRACT_INPUT).
if {![info exists ::env(EXTRACT_INPUT)]} {
  error "EXTRACT_INPUT is not set: the extraction needs the stage whose database it reads"
}
set input $::env(EXTRACT_INPUT)
read_db $build/$input.odb

# Extraction runs in a session of its own because it drops the router's
# patches, and a detailed route after it in the same session rerouted the
# whole drain (381,020 violations at half the first pass).
write_extracted_spef $build/$input.spef
