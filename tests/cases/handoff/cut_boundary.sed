# A session that stopped while writing: the last line of u_bank2's pins is cut after its clock.
/^input\tu_bank2\tlookup_bank\tlane0_valid\t/s/\tclk\t.*/\tclk/
