# expect: readout does not hold exactly the tile's accepted hits
s/& (forall p: port_t do passed\[p\] endforall) & ingress_empty()/\& (forall p: port_t do ended[p] endforall)/
