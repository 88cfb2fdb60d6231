source flow/pcc/setup.tcl

read_db $::env(DATABASE)
set corner $::env(CORNER)
set rules [dict get {ss max tt nom ff min} $corner]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(SPEF)
