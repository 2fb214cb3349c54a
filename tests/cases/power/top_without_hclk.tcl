set "::so::activity(clk)" {2.5e+08 0.5}
set "::so::activity(rst_n)" {0 1}
set "::so::activity(span_valid)" {1.2e+07 0.25}
set "::so::activity(u_slice0.clk)" {2.5e+08 0.5}
