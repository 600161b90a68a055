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

# The views of one corner come from two sessions (VIEW_PART). The model part extracts the
# parasitics by the kit's rules for this corner and writes the SPEF and, in the functional mode,
# the timing model; the constraints part reads that SPEF back and writes the mode's SDC, and at
# the typical corner the abstract and netlists.
set part $::env(VIEW_PART)
if {$part ni {model constraints}} {
  error "VIEW_PART is $part, not model or constraints"
}

if {$part eq "model"} {
  # The timing model leaves out the input drivers, which would add the buffer's delay to every
  # arc a second time at the top level, and the clock source latency, which the top level sets
  # itself. OpenSTA's set_drive does not undo a set_driving_cell (a driver of 0 ohm left the
  # buf_4's 71 ps on an input arc in sta 3.1.0), so the model reads a copy of the constraints
  # without the set_driving_cell commands, written beside the views.
  set source [open $::env(VIEW_SDC)]
  set text [read $source]
  close $source
  set model_sdc $out/model/[file rootname [file tail $::env(VIEW_SDC)]]_no_drivers.sdc
  file mkdir [file dirname $model_sdc]
  set copy [open $model_sdc w]
  set dropped 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped
      continue
    }
    puts $copy $line
  }
  close $copy
  if {$dropped == 0} {
    error "no set_driving_cell in $::env(VIEW_SDC) to leave out of the timing model"
  }
}

read_db $::env(VIEW_ODB)
set spef $out/congaree_trg_$corner.spef
if {$part eq "model"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $spef
}
read_spef $spef
set ::clock_tree_built 1

if {$part eq "model"} {
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name congaree_trg_$corner $out/congaree_trg_$corner.lib
  exit
}

# The mode's constraints of the built tree, written out with the port budgets resolved against
# the clock arrivals of this layout.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
write_sdc -no_timestamp $out/congaree_trg_$::env(VIEW_MODE)_$corner.sdc

# abstract and netlists once, with the typical corner
if {$corner eq "tt_025C_1v80" && $::env(VIEW_MODE) eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/congaree_trg.lef
  write_verilog $out/congaree_trg.v
  write_verilog -include_pwr_gnd $out/congaree_trg_power.v
}
