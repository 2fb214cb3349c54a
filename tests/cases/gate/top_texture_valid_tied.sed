# expect: BENCH FAIL tex_out_valid
/u_tex_pipe\.east_valid\$_DFF_P_ /,/;/ s/\.D([^)]*)/.D(1'b1)/
