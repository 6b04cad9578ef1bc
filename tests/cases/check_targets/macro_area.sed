# A second copy of each chunk store macro at the floorplan.
/^ *- \S* fakeram_256x64 /{p;s/^\( *- \)/\1extra_/}
