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

**Release 1.2.1 is commit `4860032` (run 21); its layouts are release 1.2's.** In a fresh clone of that
commit beside the checkout, with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` ended with
status 0: **SIGNOFF PASS** at all three levels, `lock` passing at each against the locked limits and
testbench, `record` passing against `runs/signoff.csv`, then every project check and the proof. `make
handoff`, `make handoff-cases`, `make checks-cases`, `make model` and `make model-fixes-off` ended with
status 0 at the same commit, and every level's routed database, DEF and GDS equal
`runs/release_1_2_hashes.txt` (record r21). Release 1.2 (`8904c6f`, run 20) added STATUS bit 3,
MEM_ERROR (Route lookup engine: interface, section Register map), in the top's metal and via layers on
release 1.1's layout (`be35531`, run 19; hashes in `runs/release_hashes.txt`). Release 1.2 and 1.2.1
build from their own commits: check out `4860032` and run `make signoff`, which rebuilds release 1.1's
base from `rtl/release_1_1`, checks it against release 1.1's hashes and makes the metal-only stage.

**Release 1.3 (power and area recovery, MEM_ERROR from RTL) is in progress on main, and not released**
(record r23). Done so far:

- Power is taken over the workload's window at every level; release 1.2's baseline is 179.18 mW for the
  whole engine (record r22; Route lookup engine: specification, section Power).
- Each SRAM's clock passes a clock gate on the macro's own enable. With the partitions' chains ordered
  by the clock-tree walk and the top's MEM_ERROR registers built from RTL, the window's power is 19.30 mW
  a bank (28.45 before), 26.90 mW for `chunk_fill` (54.43) and about 112.85 mW for the whole engine
  (37.0% below the baseline; the top's share comes from a layout that does not yet meet setup).
- Both partitions are signed off on release 1.3's layouts with `--record` (SIGNOFF PASS; run 23), at
  release 1.2's outline. `chunk_fill`'s hold cells are 253.1 um² (release 1.2: 393.2).
- The top is synthesized from its current RTL; `rtl/release_1_1`, the base check, `7_eco`, `[frozen]` and
  the gds-layers check left the build, and the three MEM_ERROR registers are scan flops on its chains.
  The hand-off's spare listing names the nearest ungated leaf of every island.

What is open:

- The top's layout of release 1.3 misses setup by 20.9 ps at SS in the router's own timing (far bank's
  lane valid, launched from the north port's payload-gated registers 48 ps after the registers' mean);
  the tree builder's depth moved between 11, 14 and 15 levels as the placement moved. The top is not
  signed off, so the hand-off, flat timing, clock table and the release run of 1.3 are not run.
- The bank's hold cells are 118.2 um², 5.11% of release 1.2's bank cell area, against the target of 5%
  (115.6 um²); the top's are 153.5 um² against release 1.2's 76.5 um² (layout not closed).
- Not done: gating the low-rate registers behind no gate in `chunk_fill`, downsizing after routing.
- Every figure that crosses an SRAM rests on a typical-only view derated 10%, and every SRAM power figure
  is an estimate from those views.

RTL freeze: the RTL was frozen at commit `de6e5d1`. Later RTL changes name their reason in the commit
message: `4528556` (the top drives the constant AXI4 read attributes from its own ties, after sign-off's
`constrained` check), `138b8b1` (STATUS.MEM_ERROR, release 1.2) and `63b8106` (SRAM clock gates,
release 1.3).

## Targets and results

The table gives release 1.2.1, the current release. SS is 0.63 V and 100 C with 5% OCV; hold is judged
at FF too. "r20" and so on are the runs of `runs/runs.rst`. Sign-off figures come from the release-mode run
of run 20 in a fresh clone, repeated with the same figures by run 21 (excerpted in `runs/signoff_*.txt`);
the partitions' layouts are release 1.1's, rebuilt with the recorded digests; the project's own checks
(`make checks`) and `make handoff` ran on the same layouts. `runs/signoff.csv` now holds the partitions'
release 1.3 figures (run 23). Release 1.3's figures so far follow the table.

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

Release 1.3 so far (run 23; power by sign-off's power run over the workload's window at TT, timing of the
partitions by sign-off, the top's by the router; the top is not signed off):

| figure | target | release 1.2 (r22, r20) | release 1.3 so far (r23) |
|---|---|---|---|
| power over the window, bank / chunk_fill / top's own | each partition below its baseline | 28.45 / 54.43 / 10.95 mW | 19.30 / 26.90 / 8.76 mW |
| power over the window, whole engine | at least 10% below 179.18 mW | 179.18 mW | 112.85 mW (−37.0%; the top's layout misses setup) |
| setup / hold, lookup_bank | ≥ 0 ps | +6.0 / +11.5 ps | +2.8 / +6.9 ps, SIGNOFF PASS |
| setup / hold, chunk_fill | ≥ 0 ps | +9.8 / +10.1 ps | +10.2 / +10.9 ps, SIGNOFF PASS |
| setup / hold, top (router) | ≥ 0 ps | +12.7 / +12.9 ps | −20.9 / +16.2 ps (open) |
| hold cells, bank | ≤ 115.6 um² (5% of 2,312.9) | 225.6 um² | 118.2 um² (missed) |
| hold cells, chunk_fill / top | ≤ release 1.2's | 393.2 / 76.5 um² | 253.1 / 153.5 um² (top missed, not closed) |
| cell area of the function, bank / chunk_fill / top | (reported) | 2,312.9 / 5,011.9 / 2,804.0 um² | 2,206.5 / 4,982.8 / 2,929.6 um² |
| utilization of function cells and macros at 6_final, bank / chunk_fill | starting 54.00% / 51.99% | 60.01% / 59.11% | 59.03% / 58.95%; white space 40.97% / 41.05% of the core |
| outline, bank / chunk_fill / top | release 1.2's | 11,332 / 18,902 / 89,550 um² | 11,332 / 18,902 / 89,550 um² |
| SLVT cells | ≤ 25% | 0% | 0% |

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
