# Hand-off netlist and parasitics

source $::env(SCRIPTS_DIR)/util.tcl
set design $::env(DESIGN_NAME)
set database $::env(RESULTS_DIR)/6_final.odb
set out $::env(HANDOFF_OUT)
read_db $database
puts "handoff: $design from $database"

# Write the netlist without fill, taps and the other physical-only cells
write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
puts "handoff: wrote $out/$design.v"

# Extract with the platform's rules. ASAP7 ships one rule set, which the
# flow's final report and sign-off read at every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$design.spef
file delete $design.totCap
puts "handoff: wrote $out/$design.spef"
