# Lowland-BTB top, ECO revision, layout constraints

# The revision's fetch request and prediction budgets
set ::fetch_input_ps 424
set ::pred_output_ps 407

source [file join [file dirname [info script]] .. btb_top flow.sdc]
