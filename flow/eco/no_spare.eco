# A function that the spare groups lack, which the stage must refuse
gate parity XNOR2 A=result_tests[0] B=result_tests[1]
