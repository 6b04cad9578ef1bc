# The spare cells and their tie nets lose their prefix everywhere, as if the flow had inserted none.
s/spare_i/gone_i/g
