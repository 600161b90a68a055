set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)

# one corner's cell library and the SRAMs' typical view
switch $corner {
  ss_100C_1v60 { set rules max }
  tt_025C_1v80 { set rules nom }
  ff_n40C_1v95 { set rules min }
  default { error "no extraction rules for corner $corner" }
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach library [glob $platform/sram/*_TT_1p8V_25C.lib] {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# parasitics by the kit's extraction rules for this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $out/congaree_trg_$corner.spef
read_spef $out/congaree_trg_$corner.spef

# The mode's constraints of the built tree, written out with the port budgets resolved against
# the clock arrivals of this layout. Only the functional mode gets a timing model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $out/congaree_trg_$corner.spef
write_sdc -no_timestamp $out/congaree_trg_$::env(VIEW_MODE)_$corner.sdc
if {$::env(VIEW_MODE) ne "func"} {
  exit
}

# The timing model leaves out the input drivers, which would add the buffer's delay to every arc a
# second time at the top level, and the clock source latency, which the top level sets itself.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name congaree_trg_$corner $out/congaree_trg_$corner.lib

# abstract and netlists once, with the typical corner
if {$corner eq "tt_025C_1v80"} {
  write_abstract_lef -bloat_occupied_layers $out/congaree_trg.lef
  write_verilog $out/congaree_trg.v
  write_verilog -include_pwr_gnd $out/congaree_trg_power.v
}
