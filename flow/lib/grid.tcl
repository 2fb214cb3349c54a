source [file join [file dirname [info script]] kit.tcl]
open_stage 2_scan_swap

# supply pins of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/$design/grid.tcl
pdngen
if {[info procs level_supply_pins] ne ""} {
  level_supply_pins
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_grid
