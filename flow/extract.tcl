# SPEF of a routed database

source flow/setup.tcl

# Only the SPEF is written, because extraction drops the router's patches from the database.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
