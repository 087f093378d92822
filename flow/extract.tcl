# Parasitics of a routed database, written as SPEF; the database itself is not written again, since
# extraction drops the router's patches from it

source flow/setup.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
