/ fakeram_256x128 + FIXED /s/) [A-Z]* ;/) E ;/
