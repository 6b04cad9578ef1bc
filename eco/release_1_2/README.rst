Release 1.2's metal-only change
===============================

Release 1.2 added STATUS bit 3 (MEM_ERROR) to release 1.1's routed top in metal and via layers only,
from spare cells. Later releases build the flag from RTL, so these files are outside the build and CI.
They are kept as they ran:

- ``mem_error_eco.tcl``: the metal-only stage on release 1.1's final top database (stage ``7_eco``).
- ``gds_layers.py``: the check that the change's GDS differs from release 1.1's only in metal and via
  layers.
- ``gds_layers_bad_case.py``: the bad input of that check (a changed base layer).

They run at commit ``4860032`` (release 1.2.1), where ``flow/route_lookup/mem_error_eco.tcl``,
``scripts/gds_layers.py`` and ``tests/cases/gds_layers/make_bad.py`` are these files, and where ``make
signoff`` rebuilds release 1.1's base from ``rtl/release_1_1``, checks it against release 1.1's hashes
and makes the metal-only stage.
