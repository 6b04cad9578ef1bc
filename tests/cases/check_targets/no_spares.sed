# The spare cells lose their prefix, as if the flow had inserted none.
/^ *- spare_/s/^\( *- \)spare_/\1gone_/
