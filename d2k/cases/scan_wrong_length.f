+chain_length_7=1406
