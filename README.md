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

**Release 1.0.1 is commit `a7c16a9`.** Every level is built from its sources to GDS by `make signoff`, and the
sign-off command gives **SIGNOFF PASS** at every level, in release mode, from a fresh clone with an empty build
folder (run 17). The partitions' runs were made on its parent `84af3c7`, which lacks only the top's recorded figures in `runs/signoff.csv`, and the top's on `a7c16a9`. Synthesis and layout in that clone gave the same GDS of every level, byte for byte, as the working checkout. The project's own checks (`make checks`) pass on the same layouts: scan shift
through all 88 chains, the targets of every level, the clock table, and flat timing of both levels in both
modes. `make handoff` passed there too, partition budget table included: every budget holds in every bank
position. CI (`make ci` through `.ci/run`, empty HOME and build folder) passed 8 of 8 on a fresh clone of `dc0fb44` in 768 s.

Release 1.0.1 against release 1.0 (record r17):

- The top's routed hold repair had put a delay cell behind the port buffer of each of `chunk_fill`'s read
  requests, which had about 41 ps of hold at FF without it. The ECO stage now takes such cells out of the
  paths from a partition's outputs to the die's pins, and sizes such port buffers back, where hold keeps its
  margin. It took 54 out of the first relayout; on the final top the routed stage padded none of these paths.
- The budget table now counts exactly as each partition's sign-off does (its reference register, late edge
  for setup, early edge for hold). It had read outputs 37.7 ps too loosely. The port groups that this showed
  over their share got a wider one, where the partition had the inside slack, and the partitions and the top
  were laid out again.
- Two more surviving mutants now fail a directed case (`route_lookup` 1, `chunk_fill` 30).

What is open:

- One mutant survives the bench, and it is equivalent (`merge_file` `returned[2]`'s reset, record r14).
- The budgets count from each partition alone, whose `clk` port has the SDC's driving cell. In the top its
  registers stand 12.5 to 22.8 ps earlier against the clock pin at SS (5.8 to 8.8 ps at FF), so the table
  reads input setup and output hold that much too loosely. The worst of those budgets keeps more than that in
  hand (run 17), and flat timing covers the whole paths.
- Every figure that crosses an SRAM rests on a typical-only view derated 10% and is an estimate.
- Before routing, the flow times on estimated parasitics, which read the top about 45 ps worse than the routed
  layout (run 15).

RTL freeze: the RTL is frozen at commit `de6e5d1`. One later RTL change, commit `4528556` (the top drives the
constant AXI4 read attributes from its own ties, after sign-off's `constrained` check), names its reason in the
commit message.

## Targets and results

SS is 0.63 V and 100 C with 5% OCV; hold is judged at FF too. "r17" and so on are the runs of
`runs/runs.rst`. Sign-off figures come from the release run of release 1.0.1 (run 17), excerpted in
`runs/signoff_*.txt` and recorded in `runs/signoff.csv`; the project's own checks (`make checks`) ran on the
same layouts.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, lookup_bank / chunk_fill / top | ≥ 0 ps | +9.8 / +10.8 / +40.5 ps | sign-off, r17 |
| hold, lookup_bank / chunk_fill / top | ≥ 0 ps | +12.3 / +11.9 / +14.4 ps | sign-off, r17 |
| flow's slack against sign-off's | within a few ps | setup within 0.4 ps at the partitions; the top's router reads +10.7 ps on a chain end that its layout-only constraints time with 200 ps outside; hold within 0.1 ps except the bank (+6.5 against +12.3 ps, at a port whose budget the router counts from another register) | layout flow and sign-off, r17 |
| sustained all-hit lookups | ≥ 1.8 a cycle | 1.997 | sign-off's bench, `+test=workload` |
| first-level hit latency | ≤ 7 cycles | 5 | sign-off's bench, `+test=latency` |
| chunk hit latency | ≤ 12 cycles | 10 | sign-off's bench, `+test=latency` |
| clock insertion, clk / csr_clk | ≤ 595 / 714 ps | 586.8 / 534.1 ps at SS | clock table, r17 |
| skew across both levels, SRAMs included | ≤ 100 ps | 74.9 ps at SS, 41.0 ps at FF | clock table, r17 |
| hold buffers | < 10% of cell area | 9.05% (bank), 7.78% (chunk_fill), 7.47% (top) | targets check, r17 |
| SLVT cells | ≤ 25% | 0% at every level | targets check, r17 |
| starting utilization, bank / chunk_fill | 54% / 52% | 54.00% / 51.99% | targets check, r17 floorplans |
| outline, bank / chunk_fill / top | ≤ 11,400 / 19,000 / 90,000 um² | 11,332 / 18,902 / 89,550 um² | sign-off's goals, r17 |
| channels | ≤ 12 um | 11.88 um | targets check, r17 |
| static IR drop, bank / chunk_fill / top | 1% / 1% / 2% | 0.302% / 0.740% / 1.51% (VSS; VDD 0.75%) | sign-off, r17 |
| flat timing, both levels | ≥ 0 ps | setup +26.2 ps (func, SS), hold +11.9 ps (func, FF) and +1.3 ps (shift, FF); every boundary +34.7 ps or better | flat timing check, r17 |
| partition budgets, every bank position | ≥ 0 ps | setup +43.0 ps at worst (`mem_araddr[35]` of chunk_fill), hold +12.5 ps (`hit_addr_low[2]` at `u_bank2`), over all five positions | `make handoff`, r17 |
| scan chains | ≤ 300 flops | 293 (bank), 288 (chunk_fill), at most 293 in each of the 88 chains through both levels | scan shift check, r17 |
| coverage, lines / branches | ≥ 90% | 100 / 99.1 (bank), 100 / 100 (chunk_fill), 99.4 / 99.1 (top) | sign-off's coverage, r17 |
| mutants caught, all / control | ≥ 26 of 30 / 14 of 20 | bank 30 / 20, chunk_fill 30 / 19, top 30 / 20 | sign-off's mutants, r17 |
| power at TT on the workload, bank / chunk_fill / top | (none) | 28.1 / 54.2 / 176.9 mW (estimates: SRAM power from their views) | sign-off, r17 |
| cells, bank / chunk_fill / top | about 20,000 / 20,000 / 12,000 | 12,941 / 31,518 / 18,764 placed | r17; the fill buffer is at its largest size, 24 entries |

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
  under the setup margin and out of the paths from a partition's outputs to the die's pins, repairs what is
  left to the margin, mends slew on the `scan_en` tree, and routes the changed nets again.

The project needs the machine's `signoff` command, which is the sign-off of this design, and the synthesis,
layout, simulation and equivalence tools named with their versions in `tools/README.rst`. Everything that names
them is in `tools/`. Open tools (OpenROAD, OpenSTA, KLayout, Verilator, SymbiYosys) do the rest. `build/` is
not committed.
