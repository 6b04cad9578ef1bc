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

**Release 1.2 is commit `8904c6f` (run 20).** In a fresh clone with an empty build folder,
`make signoff SIGNOFF_FLAGS=--release` gave **SIGNOFF PASS** at all three levels, with `record` passing
against `runs/signoff.csv`. The project's own checks that follow in the same command then stopped on the scan
shift check, which counted the change's three unscanned spare flip-flops as scan flops on no chain, so the
command ended with status 2. Commit `eeb4dd8` leaves spare flip-flops out of that count; `make checks proofs`
and `make handoff` then ended with status 0 in the same clone (record r20). A run of the whole command to
status 0 from one commit is still to be made. The SHA-256 of every level's routed database, DEF and GDS are in
`runs/release_1_2_hashes.txt`. Release 1.1 (`be35531`, run 19) was the one before, and its hashes in
`runs/release_hashes.txt` are the base that release 1.2 is checked against.

Release 1.2 adds STATUS bit 3, MEM_ERROR (Route lookup engine: interface, section Register map): firmware sees from the
register port that host memory answered a read with SLVERR or DECERR. An accepted INV_CMD and a core reset
clear it, and a set in the acceptance cycle wins. The RTL change is in the top's register file and top
module. It was made in metal and via layers alone, on release 1.1's layout:

- The top is synthesized from release 1.1's two files (`rtl/release_1_1`), and the flow checks every level's
  database, DEF and GDS against release 1.1's recorded hashes before the change starts.
- The change is the top's stage `7_eco`. It connects 30 spare cells (27 gates and three flip-flops) and
  routes 55 nets again (31 new, 13 of the base, 11 tie nets). Sign-off's `frozen` check against release
  1.1's DEF counts no cell added, removed, resized or moved, and 66 nets rerouted (the router also moved
  11 neighbouring nets).
- The gds-layers check lists M1 (V1 enclosures), M2 to M7 and V1 to V6 as the layers that differ in the top,
  and no layer in either partition. Base layers, the supply grid (V7 to M9), pins and outline are release
  1.1's.
- The three flip-flops are not scanned: 160 of the top's 119,862 stuck-at faults (0.13%) are left to the
  testbench. A later base-layer release takes the change in from RTL (Route lookup engine: specification, section Metal-only
  change of release 1.2).

What is open:

- The latest clock sink is the top's tenant-table SRAM (562.4 ps at SS against 595): the clock-net repair
  after the tree split the long wire to its clock buffer with a small buffer, 69 ps after the SRAM step had
  placed it. Insertion and skew (89.4 ps) meet their limits; the fix is for a later base-layer layout
  (record r19).
- The bank's hold cells are at 9.75% of cell area (limit under 10%), 62% of them on shift paths: its scan
  chains are not yet ordered by the clock-tree walk that took the top from 7.47% to 2.51% (run 18).
- The top's spare cells are 1.93% of its cells, set by the 40 um island cover, above the 1.5% aimed at;
  30 of its 319 are now in use.
- Every figure that crosses an SRAM rests on a typical-only view derated 10% and is an estimate.
- Not run: `make model`.

RTL freeze: the RTL is frozen at commit `de6e5d1`. Two later RTL changes name their reason in the commit
message: `4528556` (the top drives the constant AXI4 read attributes from its own ties, after sign-off's
`constrained` check) and `138b8b1` (STATUS.MEM_ERROR, the change request of release 1.2).

## Targets and results

SS is 0.63 V and 100 C with 5% OCV; hold is judged at FF too. "r20" and so on are the runs of
`runs/runs.rst`. Sign-off figures come from the release-mode run of run 20 in a fresh clone, excerpted in
`runs/signoff_*.txt` and recorded in `runs/signoff.csv` (the partitions' layouts are release 1.1's, rebuilt
with the recorded digests); the project's own checks (`make checks`) and `make handoff` ran on the same layouts.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, lookup_bank / chunk_fill / top | ≥ 0 ps | +6.0 / +9.8 / +17.4 ps | sign-off, r20 |
| hold, lookup_bank / chunk_fill / top | ≥ 0 ps | +11.5 / +10.1 / +12.9 ps | sign-off, r20 |
| sustained all-hit lookups | ≥ 1.8 a cycle | 1.997 | sign-off's bench, `+test=workload` |
| first-level hit latency | ≤ 7 cycles | 5 | sign-off's bench, `+test=latency` |
| chunk hit latency | ≤ 12 cycles | 10 | sign-off's bench, `+test=latency` |
| clock insertion, clk / csr_clk | ≤ 595 / 714 ps | 562.3 / 506.3 ps at SS | clock table, r20 |
| skew across both levels, SRAMs included | ≤ 100 ps | 89.3 ps at SS, 60.0 ps at FF | clock table, r20 |
| hold buffers | < 10% of cell area | 9.75% (bank), 7.84% (chunk_fill), 2.73% (top) | targets check, r20 |
| spare cells | about 1.5% of cells, an island within about 40 um | 1.40% / 1.46% / 1.93% (bank / chunk_fill / top), 30 of the top's 319 in use since r20; farthest point 28.0 / 32.4 / 32.3 um | targets check, r20; insertion log, r18 (placement unchanged) |
| SLVT cells | ≤ 25% | 0% at every level | targets check, r20 |
| starting utilization, bank / chunk_fill | 54% / 52% | 54.00% / 51.99% | targets check, r20 floorplans (release 1.1's) |
| outline, bank / chunk_fill / top | ≤ 11,400 / 19,000 / 90,000 um² | 11,332 / 18,902 / 89,550 um² | sign-off's goals, r20 |
| channels | ≤ 12 um | 11.88 um | targets check, r20 |
| static IR drop, bank / chunk_fill / top | 1% / 1% / 2% | 0.256% / 0.740% / 1.51% | sign-off, r20 |
| flat timing, both levels | ≥ 0 ps | setup +16.1 ps (func, SS), hold +12.1 ps (func, FF) and +12.1 ps (shift, FF) | flat timing check, r20 |
| partition clock edge, top against alone | within 3 ps | +1.4 to +2.1 ps at SS, +0.8 to +1.2 ps at FF; pin buffer input edge within the SDC bounds at all five | flat timing check, r20 |
| GDS layers that differ from release 1.1 | metal and via layers only | top: M1 (V1 enclosures), M2 to M7, V1 to V6; partitions: none; base layers unchanged | gds-layers check, r20 |
| frozen against release 1.1 | no cell added, removed, resized or moved | 0 / 0 / 0 / 0; 66 nets rerouted | sign-off's `frozen`, r20 |
| partition budgets, every bank position | ≥ 0 ps | all met; worst +13.0 ps (setup, `lane1_id[6]` at `u_bank0`) and +3.4 ps (hold, `hit_value[2]` at `u_bank2`) | `make handoff`, r20 |
| scan chains | ≤ 300 flops | at most 293 in each of the 88 chains through both levels (the change's three flip-flops are on none) | scan shift check, r20 |
| coverage, lines / branches | ≥ 90% | 100 / 99.1 (bank), 100 / 100 (chunk_fill), 99.4 / 99.1 (top) | sign-off's coverage, r20 |
| mutants caught, all / control | ≥ 26 of 30 / 14 of 20 | bank 30 / 20, chunk_fill 30 / 19, top 30 / 20 | sign-off's mutants, r20 |
| power at TT on the workload, bank / chunk_fill / top | (none) | 28.2 / 54.3 / 177.0 mW (estimates: SRAM power from their views) | sign-off, r20 |
| cells, bank / chunk_fill / top | about 20,000 / 20,000 / 12,000 | 13,295 / 31,349 / 16,878 placed | r20 (no cell added by the change) |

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
