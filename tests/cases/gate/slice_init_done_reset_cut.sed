# expect: X CHECK FAIL (u_slice[0-3]\.)?stat_init_done unknown
/^ *sg13g2_sdf[a-z]*_[0-9] \\stat_init_done\$_DFF[A-Za-z0-9_]* /,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
