+chain_invert_7=0
