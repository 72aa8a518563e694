# expect: readout does not hold exactly the tile's accepted hits
s/& tile = DRAIN & bank_token & !(exists p: port_t do bank_pending\[p\] endexists)/\& tile = DRAIN \& bank_token/
