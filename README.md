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

**Release 1.0 is commit `2931c06`.** Every level is built from its sources to GDS by `make signoff`, and the
sign-off command gives **SIGNOFF PASS** at every level, in release mode, from a fresh clone with an empty build
folder (run 16). The partitions' runs were made on its parent `b7dc55a`, which lacks only the top's recorded
figures in `runs/signoff.csv`, and the top's on `2931c06`. Synthesis and layout in that clone gave the same GDS
of every level, byte for byte, as the working checkout. The project's own checks (`make checks`) pass on the
same layouts: scan shift through all 88 chains, the targets of every level, the clock table, and flat timing
of both levels in both modes. `make handoff` wrote every view there and then stopped on the partition budget
table, as below. CI (`make ci` through `.ci/run`, empty HOME and build folder) passed 8 of 8 on a fresh clone of
`2931c06` in 790 s.

What is open:

- The partition budget table of `make handoff` (pending row `partition_budgets`): every bank budget holds in
  all four positions, but 31 of `chunk_fill`'s read-request outputs to the die's pins miss their 640 ps share by
  up to 50.9 ps (`mem_araddr[36]`, run 16). The top pads their hold with a delay cell behind each port buffer,
  and that delay comes out of the partition's share. The paths meet timing at sign-off (top setup +21.7 ps,
  flat timing +20.9 ps). `make handoff` writes every view and then stops on this table.
- Three mutants survive the bench (`runs/records/r14_mutants.rst`): one is equivalent (`merge_file`
  `returned[2]`'s reset), one changes only the time of the first installs after a one-cycle core reset, and one
  changes only the merge stage's arbitration, which the new timing check in `+test=misses` does not catch. The
  other twelve of the fifteen survivors of runs 8 and 14 now fail a directed case.
- The budget table's shares count from each partition's reference register as its own SDC reads it, which
  includes the driving cell of its `clk` port, so they may be about 20 ps off.
- Every figure that crosses an SRAM rests on a typical-only view derated 10% and is an estimate.
- Before routing, the flow times on estimated parasitics, which read the top about 45 ps worse than the routed
  layout (run 15).

RTL freeze: the RTL is frozen at commit `de6e5d1`. One later RTL change, commit `4528556` (the top drives the
constant AXI4 read attributes from its own ties, after sign-off's `constrained` check), names its reason in the
commit message.

## Targets and results

SS is 0.63 V and 100 C with 5% OCV; hold is judged at FF too. "r16" and so on are the runs of
`runs/runs.rst`. Sign-off figures come from the release run of commit `2931c06` (run 16), excerpted in
`runs/signoff_*.txt` and recorded in `runs/signoff.csv`; the project's own checks (`make checks`) ran on the
same layouts.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, lookup_bank / chunk_fill / top | ≥ 0 ps | +14.4 / +22.4 / +21.7 ps | sign-off, r16 |
| hold, lookup_bank / chunk_fill / top | ≥ 0 ps | +10.6 / +12.2 / +16.5 ps | sign-off, r16 |
| flow's slack against sign-off's, setup / hold | within a few ps | within 2.9 / 0.6 ps at every level | layout flow and sign-off, r15 and r16 |
| sustained all-hit lookups | ≥ 1.8 a cycle | 1.997 | sign-off's bench, `+test=workload` |
| first-level hit latency | ≤ 7 cycles | 5 | sign-off's bench, `+test=latency` |
| chunk hit latency | ≤ 12 cycles | 10 | sign-off's bench, `+test=latency` |
| clock insertion, clk / csr_clk | ≤ 595 / 714 ps | 548.7 / 512.2 ps at SS | clock table, r16 |
| skew across both levels, SRAMs included | ≤ 100 ps | 90.4 ps at SS, 62.2 ps at FF | clock table, r16 |
| hold buffers | < 10% of cell area | 8.2% (bank), 7.3% (chunk_fill), 9.1% (top) | targets check, r16 |
| SLVT cells | ≤ 25% | 0% at every level | targets check, r16 |
| starting utilization, bank / chunk_fill | 54% / 52% | 53.99% / 51.99% | targets check, r16 floorplans |
| outline, bank / chunk_fill / top | ≤ 11,400 / 19,000 / 90,000 um² | 11,343 / 18,902 / 89,604 um² | sign-off's goals, r16 |
| channels | ≤ 12 um | 11.88 um | targets check, r16 |
| static IR drop, bank / chunk_fill / top | 1% / 1% / 2% | 0.265% / 0.740% / 1.52% (VSS; VDD 0.72%) | sign-off, r16 |
| flat timing, both levels | ≥ 0 ps | setup +20.9 ps (func, SS), hold +11.4 ps (func, FF) and +6.9 ps (shift, FF); every boundary +20.9 ps or better | flat timing check, r16 |
| partition budgets, every bank position | ≥ 0 ps | banks +13.8 ps at worst over the four positions; chunk_fill −50.9 ps (open) | `make handoff`, r16 |
| scan chains | ≤ 300 flops | 293 (bank), 288 (chunk_fill), at most 293 in each of the 88 chains through both levels | scan shift check, r16 |
| coverage, lines / branches | ≥ 90% | 100 / 99.1 (bank), 100 / 100 (chunk_fill), 99.1 / 98.8 (top) | sign-off's coverage, r16 |
| mutants caught, all / control | ≥ 26 of 30 / 14 of 20 | bank 30 / 20, chunk_fill 29 / 19, top 29 / 20 | sign-off's mutants, r16 |
| power at TT on the workload, bank / chunk_fill / top | (none) | 28.1 / 54.2 / 176.8 mW (estimates: SRAM power from their views) | sign-off, r16 |
| cells, bank / chunk_fill / top | about 20,000 / 20,000 / 12,000 | 12,698 / 30,787 / 19,846 placed | r16; the fill buffer is at its largest size, 24 entries |

## Building and testing

The test command is `make ci` (what CI runs through `.ci/run`). It runs, on every level, the sign-off
command's lock, design, bench, mutant and coverage checks, the flow through placement of `lookup_bank` with the
equivalence of its placed netlist to the RTL, `signoff run --early` on every level, the floorplan and scan check,
and the formal proof behind the one timing exception. It ends with a line `N passed, N failed`.

- `make signoff` rebuilds every level from the sources to GDS, runs the sign-off command on each, the two
  partitions side by side and then the top, and then the project's own checks (`make checks`: scan shift,
  targets, clock table, flat timing). `SIGNOFF_FLAGS=--release` or `--record` passes to every level's run. It
  runs outside CI.
- `make handoff` writes what chip integration takes into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF,
  netlists, sign-off's SPEF, resolved SDC of both modes, pin orders, the clock table and the partition budget
  table in every bank position (`runs/handoff_listing.txt` lists it with sizes). It fails when a partition pin
  misses its budget. `make handoff-cases` runs each of its scripts on a bad input.
- `make model` runs the two Murphi models of the invalidate protocol and the miss path; `make model-fixes-off`
  shows each counterexample with one fix switched off. They install the Debian package `rumur` when it is missing.
- `make place-LEVEL`, `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL`, `make eco-LEVEL`,
  `make gds-LEVEL` and `make views-LEVEL` run the layout flow stage by stage, each stage saving its database
  under `build/LEVEL/layout/`. A stage is redone when the content of its sources changes. The routed stages
  extract the layout as sign-off does (OpenROAD, from the DEF), so the flow's slack agrees with sign-off's
  within 3 ps (record r15). The ECO stage on the routed database takes over-padded hold cells out of paths
  under the setup margin, repairs what is left to the margin, mends slew on the `scan_en` tree, and routes the
  changed nets again.

The project needs the machine's `signoff` command, which is the sign-off of this design, and the synthesis,
layout, simulation and equivalence tools named with their versions in `tools/README.rst`. Everything that names
them is in `tools/`. Open tools (OpenROAD, OpenSTA, KLayout, Verilator, SymbiYosys) do the rest. `build/` is
not committed.
