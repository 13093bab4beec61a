read_db $::env(ESTIMATE_DB)
read_liberty $::env(CELL_LIB_TYP)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
