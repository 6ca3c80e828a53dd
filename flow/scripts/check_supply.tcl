# only fixed cells stand on the grid yet: macros, taps and endcaps
source $::env(WFE_SCRIPTS)/supply.tcl
check_supplies -floorplanning
