+no_reset
