source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(EXTRACT_STEM)_$corner.spef
}
