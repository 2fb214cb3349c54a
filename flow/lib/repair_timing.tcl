source [file join [file dirname [info script]] kit.tcl]
open_stage 4_3_resize
read_sdc $::env(SDC_FILE)

# buffers in rows of single loads, as repair strings them along a side path
proc buffer_rows {shortest} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set feed [[[$inst findITerm A] getNet] getITerms]
    set fed_by_buffer 0
    foreach iterm $feed {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set fed_by_buffer 1
      }
    }
    if {$fed_by_buffer && [llength $feed] == 2} {
      continue
    }
    set row {}
    while {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend row [$inst getName]
      set loads [[[$inst findITerm X] getNet] getITerms]
      set inst ""
      if {[llength $loads] == 2} {
        foreach iterm $loads {
          if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
          }
        }
      }
    }
    if {[llength $row] >= $shortest} {
      lappend rows $row
    }
  }
  return $rows
}

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
report_progress "repair_timing"

# A row of rebuffers on a side path holds the repair back, so rows are taken out and a second round
# rebuilds them. remove_buffers with no names strips every buffer, so it is only called with some.
set rows [buffer_rows $longest_buffer_row]
puts "rows of $longest_buffer_row or more rebuffers: [llength $rows]"
foreach row $rows {
  puts "  [lindex $row 0] to [lindex $row end], [llength $row] buffers"
}
if {[llength $rows]} {
  remove_buffers {*}[concat {*}$rows]
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
report_progress "second repair_timing"

save_stage 4_4_repair
