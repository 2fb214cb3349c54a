# expect: FAIL scan_in: the chain after [0-9]+ elements reaches nothing
/^ *sg13g2_sdf[a-z]*_[0-9] \\op_ready\$_DFF[A-Za-z0-9_]* /,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
