# barrow_vpu parasitics of a routed database, in a session of its own so that the database stays as routed
source $::env(FLOW_DIR)/common.tcl

load_design [setting INPUT]
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef [setting OUTPUT]
