# Technology, cells and parasitics for every layout step

set build $::env(BUILD)
set reports $::env(REPORTS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform's clock wire (51 ohm/um) is far above M5 (19 ohm/um), where the tree's trunks run.
  set_wire_rc -clock -layer M5
}

proc load_stage {stage} {
  read_db $::env(BUILD)/$stage.odb
  read_sdc $::env(FLOW_SDC)
  set_parasitics
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {stage} {
  write_db $::env(BUILD)/$stage.odb
  write_def $::env(BUILD)/$stage.def
  write_verilog $::env(BUILD)/$stage.v
}
