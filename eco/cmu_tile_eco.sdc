# cmu_tile constraints at 1.15 GHz

# Raise the core clock to 869.5 ps. The frozen SDC derives the port budgets
# from it and keeps the shift clock, uncertainty, derates and loads.
set ::CLK_PERIOD 869.5
source [file join [file dirname [file normalize [info script]]] .. flow cmu_tile cmu_tile.sdc]
