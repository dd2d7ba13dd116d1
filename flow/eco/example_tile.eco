# Example change for the tile: result_tests[0] inverted at its port, and a flop that samples the inverted value
# for a later debug tap
insert tests0_inv INV result_tests[0]
gate tests0_sample SDFH D=result_tests[0] clock=core_clk
