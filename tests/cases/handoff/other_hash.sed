# The recorded hash of the top's GDS loses its first digit to another.
/route_lookup\/layout\/6_final.gds/s/^./x/
