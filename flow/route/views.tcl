source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(MCR_VIEWS)
set design $::env(DESIGN_NAME)
set ::clock_tree_built 1

# layout and netlist
if {$::env(MCR_VIEW_KIND) eq "layout"} {
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
  write_def $views/$design.def
}

# timing view and parasitics of this session's one corner
# Only one corner is loaded, so the fast view never takes the slow clock-to-output. The constraints are read
# without their input drivers, which would count into every arc, and without source latency, which the top
# gives again.
if {$::env(MCR_VIEW_KIND) eq "corner"} {
  set corner $::env(CORNERS)
  read_sdc $::env(MCR_CONSTRAINTS)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${design}_$corner.spef
  read_spef -corner $corner $views/${design}_$corner.spef
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -corner $corner $views/${design}_$corner.lib
}

# constraints of one mode, as the layout resolves them
if {$::env(MCR_VIEW_KIND) eq "mode"} {
  read_sdc $::env(MCR_CONSTRAINTS)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  write_sdc $views/${design}_$::env(SIGNOFF_MODE).sdc
}
