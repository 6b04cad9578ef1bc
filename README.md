# Route lookup engine

The route lookup engine answers IPv4 route lookups for one 2 × 400 Gb/s complex of the DPU. Per-tenant two-level
tables (DIR-24-8) live in host memory: the tenant and address bits 31:8 give a next hop or a pointer to a
256-entry chunk indexed by the low byte. The engine caches both levels, takes one lookup a cycle on each of two
request lanes, returns results by ID in any order, reads host memory over an AXI4 read master and is set up over
AXI4-Lite. It is built in ASAP7 at 1.0625 GHz (941 ps) as three levels: the top `route_lookup`, the bank
partition `lookup_bank` (placed four times) and the partition `chunk_fill`, with 31 SRAM macros.

![placed top level](runs/route_lookup_place.png)

The specification is in `doc/plan.rst`, the ports, registers and outcomes in `doc/interface.rst`, the review
table in `doc/design_review.rst` and the notes for chip integration in `doc/integration.rst`. Runs and their
records are in `runs/`.

## Status

**Not signed off.** Both partitions are routed to GDS; `lookup_bank` passes every check of the sign-off command
but `mutants` and `record`. The top places and meets timing after its clock tree, but its global route overflows
in the north channel, so it has no GDS yet. What is open stands in `signoff/pending`.

RTL freeze: the RTL is frozen at commit `de6e5d1`. Later RTL changes name their reason (a report, a review or a
failing test) in the commit message.

## Targets and results

SS is 0.63 V and 100 C with 5% OCV; hold is judged at FF too. Every figure that crosses an SRAM rests on a
typical-only view derated 10% and is an estimate. "r8" and so on are the runs of `runs/runs.rst`; "bench" is the
testbench's run in `signoff run --only bench` on the commit of this README.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, lookup_bank / chunk_fill / top | ≥ 0 ps | +42.9 / +40.4 ps / +8.9 ps after the tree, not routed | r8 sign-off, r9 |
| hold at FF, lookup_bank / chunk_fill / top | ≥ 0 ps | +12.8 / +5.2 ps / +10.1 ps after the tree | r8 sign-off, r9 |
| sustained all-hit lookups | ≥ 1.8 a cycle | 1.997 | bench, `+test=workload` |
| first-level hit latency | ≤ 7 cycles | 5 | bench, `+test=latency` |
| chunk hit latency | ≤ 12 cycles | 10 | bench, `+test=latency` |
| clock insertion, clk / csr_clk | ≤ 595 / 714 ps | 572.1 / 540.4 ps (top without parasitics) | clock table on r8 partitions and r9 top |
| skew across both levels | ≤ 100 ps | 81.3 ps (top without parasitics) | clock table, as above |
| hold buffers | < 10% of cell area | 5.7% (bank), 5.8% (chunk_fill) | targets check on r8 |
| SLVT cells | ≤ 25% | 0% at every level | targets check on r8, r9 |
| starting utilization, bank / chunk_fill | 54% / 52% | 53.98% / 51.99% | targets check, r8 floorplans |
| channels | ≤ 12 um | 10.80 um | targets check, r9 |
| static IR drop, bank / chunk_fill / top | 1% / 1% / 2% | 0.254% / 0.740% / not routed | r8 sign-off |
| scan chains | ≤ 300 flops | 293 (bank), 288 (chunk_fill), 88 chains at the top | scan shift check |
| coverage, lines / branches | ≥ 90% | 100 / 99.1 (bank), 100 / 100 (chunk_fill), 99.1 / 98.8 (top) | `signoff run --only coverage` |
| mutants caught, all / control | ≥ 26 of 30 / 14 of 20 | bank 25 / 18, chunk_fill 27 / 18, top 26 / 16 | `signoff run --only mutants` |
| cells, bank / chunk_fill / top | about 20,000 / 20,000 / 12,000 | 12,174 / 29,968 / open | r8; the fill buffer is at its largest size, 24 entries |

## Building and testing

The test command is `make ci` (what CI runs through `.ci/run`). It runs, on every level, the sign-off
command's lock, design, bench, mutant and coverage checks, the flow through placement of `lookup_bank` with the
equivalence of its placed netlist to the RTL, `signoff run --early` on every level, the floorplan and scan check,
and the formal proof behind the one timing exception. It ends with a line `N passed, N failed`.

- `make signoff` rebuilds every level from the sources to GDS, runs the sign-off command on each, the partitions
  first, and then the project's own checks (`make checks`: scan shift, targets, clock table, flat timing). It runs
  outside CI.
- `make model` runs the two Murphi models of the invalidate protocol and the miss path; `make model-fixes-off`
  shows each counterexample with one fix switched off. They install the Debian package `rumur` when it is missing.
- `make place-LEVEL`, `make gds-LEVEL`, `make views-LEVEL` run the layout flow stage by stage, each stage
  saving its database under `build/LEVEL/layout/`.

The project needs the machine's `signoff` command, which is the sign-off of this design, and the synthesis,
layout, simulation and equivalence tools named with their versions in `tools/README.rst`. Everything that names
them is in `tools/`. Open tools (OpenROAD, OpenSTA, KLayout, Verilator, SymbiYosys) do the rest. `build/` is
not committed.
