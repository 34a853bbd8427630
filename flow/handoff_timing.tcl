# Block timing model at one corner

set corner $::env(HANDOFF_CORNER)

# Load only this corner's libraries, so that no arc takes another corner's
# delay.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)
puts "Hand-off: $corner read [llength [get_nets *]] nets and $::env(HANDOFF_SPEF)"

# The view's port budgets count from a register clock pin, so the clocks are
# propagated.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the model.
write_timing_model -library_name tavira_tr_$corner -cell_name tavira_tr $::env(HANDOFF_LIBERTY)
puts "Hand-off: $corner wrote $::env(HANDOFF_LIBERTY)"

# Report the worst setup and hold slack inside the block for the record.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
