# cmu constraints at 1.15 GHz

# Raise the core clock to 869.5 ps; aclk follows at twice the period. The
# frozen SDC derives the port budgets from it and keeps the shift clock,
# uncertainty, derates and loads.
set ::CLK_PERIOD 869.5
source [file join [file dirname [file normalize [info script]]] .. flow cmu cmu.sdc]
