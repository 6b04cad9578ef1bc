# Route lookup engine

The route lookup engine answers IPv4 route lookups for one 2 × 400 Gb/s complex of the DPU. Per-tenant two-level
tables (DIR-24-8) live in host memory: the tenant and address bits 31:8 give a next hop or a pointer to a
256-entry chunk indexed by the low byte. The engine caches both levels, takes one lookup a cycle on each of two
request lanes, returns results by ID in any order, reads host memory over an AXI4 read master and is set up over
AXI4-Lite. It is built in ASAP7 at 1.0625 GHz (941 ps) as three levels: the top `route_lookup`, the bank
partition `lookup_bank` (placed four times) and the partition `chunk_fill`, with 31 SRAM macros.

![routed top level](runs/route_lookup_final.png)

The specification is in `doc/plan.rst`, the ports, registers and outcomes in `doc/interface.rst`, the review
table in `doc/design_review.rst` and the notes for chip integration in `doc/integration.rst`. Runs and their
records are in `runs/`.

## Status

**Not signed off.** Each level is built from its sources to GDS by `make signoff`. The partitions `lookup_bank`
and `chunk_fill` give SIGNOFF PASS (run 8 layouts, rebuilt unchanged). The top (run 14) gives SIGNOFF OPEN: 28
checks pass, DRC, LVS, IR drop and timing in every mode and corner among them, and one item is open. What is
open stands in `signoff/pending`:

- `csr_rst_n`'s port budget (sign-off's `sdc` check). The specification's limits match `csr_rst_n` both with the
  `clk` ports and with the AXI4-Lite ports, which are timed against a pin edge, and sign-off then asks for a
  minimum of 0 ns at the `clk` pin. The requirements put `csr_rst_n` on `clk` with its budget from the mean clock
  arrival, as `rst_n`. The two cannot hold on one path, so the constraints follow the requirements and the item
  is open as a limit that misstates them (specification, section Timing budgets).
- Surviving mutants: every level meets the mutant limits, but 15 mutants survive across the three sign-off
  runs; `runs/records/r14_mutants.rst` lists each with what the bench does not yet exercise. No test has been
  added for them yet.
- The top's setup slack at sign-off is +1.8 ps (north port to `u_bank3`), against +20.5 ps in the router's
  own report of the same layout.

The project's own checks (`make checks`) pass on these layouts: scan shift through all 88 chains, the targets
of every level, the clock table, and flat timing of both levels in both modes.

RTL freeze: the RTL is frozen at commit `de6e5d1`. One later RTL change, commit `4528556` (the top drives the
constant AXI4 read attributes from its own ties, after sign-off's `constrained` check), names its reason in the
commit message.

## Targets and results

SS is 0.63 V and 100 C with 5% OCV; hold is judged at FF too. Every figure that crosses an SRAM rests on a
typical-only view derated 10% and is an estimate. "r8" and so on are the runs of `runs/runs.rst`; sign-off
figures come from `signoff run` on commit `c48f91c` (top) and `e55e6a3` (partitions), excerpted in `runs/signoff_*.txt`; the project's own checks
(`make checks`) ran on the same layouts.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, lookup_bank / chunk_fill / top | ≥ 0 ps | +42.9 / +40.4 / +1.8 ps | sign-off, r8 and r14 |
| hold, lookup_bank / chunk_fill / top | ≥ 0 ps | +12.8 / +5.2 / +15.9 ps | sign-off, r8 and r14 |
| sustained all-hit lookups | ≥ 1.8 a cycle | 1.997 | sign-off's bench, `+test=workload` |
| first-level hit latency | ≤ 7 cycles | 5 | sign-off's bench, `+test=latency` |
| chunk hit latency | ≤ 12 cycles | 10 | sign-off's bench, `+test=latency` |
| clock insertion, clk / csr_clk | ≤ 595 / 714 ps | 591.5 / 523.8 ps at SS | clock table, r8 partitions and r14 top |
| skew across both levels, SRAMs included | ≤ 100 ps | 93.8 ps at SS, 56.5 ps at FF | clock table, as above |
| hold buffers | < 10% of cell area | 7.3% (bank), 6.9% (chunk_fill), 8.0% (top) | targets check, r8 and r14 |
| SLVT cells | ≤ 25% | 0% at every level | targets check, r8 and r14 |
| starting utilization, bank / chunk_fill | 54% / 52% | 53.98% / 51.99% | targets check, r8 floorplans |
| channels | ≤ 12 um | 11.88 um | targets check, r14 |
| static IR drop, bank / chunk_fill / top | 1% / 1% / 2% | 0.254% / 0.740% / 1.51% (VSS; VDD 0.72%) | sign-off, r8 and r14 |
| flat timing, both levels | ≥ 0 ps | setup +11.3 ps (func, SS), hold +12.7 ps (func, FF) and +13.0 ps (shift, FF); every boundary +19.7 ps or better | flat timing check, r8 and r14 |
| scan chains | ≤ 300 flops | 293 (bank), 288 (chunk_fill), at most 293 in each of the 88 chains through both levels | scan shift check |
| coverage, lines / branches | ≥ 90% | 100 / 99.1 (bank), 100 / 100 (chunk_fill), 99.1 / 98.8 (top) | sign-off's coverage |
| mutants caught, all / control | ≥ 26 of 30 / 14 of 20 | bank 30 / 18, chunk_fill 27 / 18, top 26 / 16 | sign-off's mutants |
| cells, bank / chunk_fill / top | about 20,000 / 20,000 / 12,000 | 12,174 / 29,968 / 19,034 placed | r8, r14; the fill buffer is at its largest size, 24 entries |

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
- `make place-LEVEL`, `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL`, `make eco-LEVEL`,
  `make gds-LEVEL` and `make views-LEVEL` run the layout flow stage by stage, each stage saving its database
  under `build/LEVEL/layout/`. A stage is redone when the content of its sources changes. The ECO stage takes
  over-padded hold cells out of paths under the setup margin on the routed database and routes the changed
  nets again; on the partitions it changes nothing.

The project needs the machine's `signoff` command, which is the sign-off of this design, and the synthesis,
layout, simulation and equivalence tools named with their versions in `tools/README.rst`. Everything that names
them is in `tools/`. Open tools (OpenROAD, OpenSTA, KLayout, Verilator, SymbiYosys) do the rest. `build/` is
not committed.
