# A top whose path to one bank input arrives far past the partition's budget.
/^input\tu_bank0\tlookup_bank\tfill_data\[0\]\t/s/\trise\t.*/\trise\t9000.000\t9000.000\t9000.000\t9000.000/
