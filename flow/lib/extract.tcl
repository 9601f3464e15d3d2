source [file join [file dirname [info script]] common.tcl]

# Extracts one database's parasitics into a SPEF in a session of its own.
# extract_parasitics drops the detailed router's patches from the database
# it runs on, so a session that goes on to write its database must not run
# it: run 32's top, whose ECO session extracted and then wrote its
# database, failed signoff's routing check with 5,750 minimum-area markers
# on M2 where its route had ended with none.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
