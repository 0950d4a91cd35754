# ===========================================================================
# eco_extract.tcl : extracted parasitics of the routed database
# ===========================================================================

# Extraction reorders and merges every wire, so this session writes only
# the SPEF and never the database.
read_db $::env(FLOW_BUILD)/$::env(ECO_FROM).odb

# The M8 and M9 figures are the extraction rules'; the platform leaves
# them without resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/$::env(ECO_TO)_input.spef
