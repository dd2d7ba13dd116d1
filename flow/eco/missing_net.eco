# A net that the level does not have, which the stage must refuse
gate stray INV A=eco_missing_net
