# Example change for the engine top: apb_pslverr inverted at its port
insert pslverr_inv INV apb_pslverr
