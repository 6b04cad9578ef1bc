# chunk_fill 2 um above the core's lower edge, out of the partition row.
s/^\( *- u_chunk_fill chunk_fill + [A-Z]* ( [0-9]*\) [0-9]* )/\1 3080 )/
