source flow/common/open.tcl

read_db $::env(EXTRACT_DB)
extract_spef $::env(EXTRACT_CORNER) $::env(EXTRACT_SPEF)
