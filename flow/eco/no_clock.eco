# A flop that names no clock, which the stage must refuse
gate flag SDFH D=result_tests[1]
