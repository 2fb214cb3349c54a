# expect: FAIL chain scan_in(\[[0-9]\])?: [0-9]+ scan flops in the netlist, measured length none
/^ *sg13g2_sdf[a-z]*_[0-9] \\op_ready\$_DFF[A-Za-z0-9_]* /,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
