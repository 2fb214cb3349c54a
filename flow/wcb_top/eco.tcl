# a later clock edge at the queue's read capture registers
# The macro's read data reaches its capture register through the register's enable mux alone, so repair has
# nothing to change on the path, and sign-off read it 0.032 ns short in run r15 where the flow read +0.049 ns. The
# paths out of the capture registers keep over 1 ns, so a delay cell in front of their clock pins takes the
# difference: one for the capture registers on each leaf of the tree.
set level_edits {
  set capture_leaves {}
  set scan_masters [dict values $scan_twin]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_span_queue.u_queue_*.rd_*} [$inst getName]] && [[$inst getMaster] getName] in $scan_masters} {
      set clock_pin [$inst findITerm CLK]
      dict lappend capture_leaves [[$clock_pin getNet] getName] "[$inst getName]/CLK"
    }
  }
  set capture_delays 0
  dict for {leaf pins} $capture_leaves {
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net $leaf -load_pins [get_pins $pins] \
      -buffer_name capture_clock_delay -net_name capture_clock
    incr capture_delays
  }
  puts "capture clock delays: $capture_delays on [llength [concat {*}[dict values $capture_leaves]]] registers"
  if {$capture_delays == 0} {
    error "no capture register of the queue macros found"
  }
}
