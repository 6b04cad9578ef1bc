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

**Main (`8b85e7b`, run 26) is signed off at every level: SIGNOFF PASS** for `lookup_bank`, `chunk_fill`
and the top with `make signoff SIGNOFF_FLAGS=--record` (record r26). It is not a release. It holds
release 1.3's power and area recovery as far as it has gone (record r23), the mends of three reset faults
at the ports (record r24) and the line turn of run 26:

- Under sustained lookups that need more chunks than the chunk store holds, chunk reads took every merge
  entry that freed, and a line miss could wait at the head of its bank's miss queue for as long as the
  traffic lasted. A bank miss that waits for entries with a waiter slot spare now takes the line turn
  once a chunk read has taken an entry since the last bank grant, and chunk misses park until a bank
  miss is granted (specification, sections Merge file and waiters and Deadlock rules). The pipeline
  model checks the turn for deadlock and bounds how often a waiting bank miss is passed over.
- The change was taken in by laying out `chunk_fill` and the top again, not by an ECO. `chunk_fill`'s
  scan chains now end in the subtree with the leaf nearest their port, and the top repairs hold before
  setup at global route; the bank's layout is byte for byte that of run 25.

The bench run `chunk_flood` fails on the RTL before the mend (no new line answered in 10,000 cycles of
chunk misses) and passes on main; two cases of `errors` and `misses` were adapted to the turn (record
r26). The second bench holds it with the reset runs: `reset_results`, `reset_memory` and `reset_beats`
(the reset faults of record r24), and `reset_walk`, which resets the core while a walked line waits at the
head of the return queue. The four-state simulation of the top runs in `make checks` and in CI; it does
not see a walked flag without reset (record r25).

**Release 1.2.1 (`4860032`, run 21) is the current release**; its layouts are release 1.2's, signed
off with `--release` from a fresh clone, with the hashes in `runs/release_1_2_hashes.txt`. Release 1.2
and 1.2.1 build from their own commits: check out `4860032` and run `make signoff`, which rebuilds
release 1.1's base from `rtl/release_1_1`, checks it against release 1.1's hashes and makes the
metal-only stage. Those scripts are kept in `eco/release_1_2/`, outside the build and CI.

What is open on main (`signoff/pending`):

- `make checks` fails on three targets of release 1.3: the skew of `clk` over both levels at SS is
  127.6 ps against 100 (the banks' gated SRAMs are clocked early, `chunk_fill`'s latest register
  late), and the hold cells are 118.2 um² in the bank (target 115.6) and 133.5 um² in the top (target
  release 1.2's 76.5). Insertion at SS is 572.5 ps, under release 1.3's 580.
- `make handoff` has not been run on run 26's layouts, so the partition budget table is that of run 24.
- Release 1.3 is not released: no release run from a fresh clone and no hashes. Gating `chunk_fill`'s
  low-rate registers and downsizing after routing are not built.
- At a release, sign-off counts coverage and mutants by the design's first bench alone, and the four
  reset runs and `chunk_flood` stand in a second bench (sign-off allows twelve runs to a bench). Every bar was met by the
  first bench alone in run 26, though one `chunk_fill` mutant of the line turn is caught only by
  `chunk_flood`.
- Every figure that crosses an SRAM rests on a typical-only view derated 10%, and every SRAM power figure
  is an estimate from those views.

RTL freeze: the RTL was frozen at commit `de6e5d1`. Later RTL changes name their reason in the commit
message: `4528556` (the top drives the constant AXI4 read attributes from its own ties, after sign-off's
`constrained` check), `138b8b1` (STATUS.MEM_ERROR, release 1.2), `63b8106` (SRAM clock gates,
release 1.3), `990f923` (the reset faults at the result lanes and the read master) and `c6dbb25` (the
line turn in `chunk_fill`'s merge file).

## Targets and results

The table gives main at `8b85e7b` (run 26, `runs/runs.rst`). SS is 0.63 V and 100 C with 5% OCV; hold is
judged at FF too. Sign-off figures come from the `--record` run of run 26 (recorded in
`runs/signoff.csv`, excerpted in `runs/signoff_*.txt`); the project's own checks (`make checks`) ran on
the same layouts. `make checks` ends with status 2 on the skew over both levels at SS and the two
hold-cell targets. The partition budgets are those of `make handoff` on run 24's layouts and were not
made again. Power is taken over the workload's window at TT.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, lookup_bank / chunk_fill / top | ≥ 0 ps | +2.8 / +9.3 / +14.6 ps | sign-off, r26 |
| hold, lookup_bank / chunk_fill / top | ≥ 0 ps | +6.9 / +11.8 / +15.5 ps | sign-off, r26 |
| sustained all-hit lookups | ≥ 1.8 a cycle | 1.997 | sign-off's bench, `+test=workload` |
| first-level hit latency | ≤ 7 cycles | 5 | sign-off's bench, `+test=latency` |
| chunk hit latency | ≤ 12 cycles | 10 | sign-off's bench, `+test=latency` |
| line miss under sustained chunk misses | answered while they go on | the four new lines within 1,666 cycles of a 10,000-cycle flood (1,447 to 1,666 over seeds 1 to 4) | sign-off's second bench, `+test=chunk_flood`, r26 |
| clock insertion, clk / csr_clk | ≤ 595 / 714 ps (release 1.3: 580 on clk) | 572.5 / 515.2 ps at SS | clock table, r26 |
| skew across both levels, SRAMs included | ≤ 100 ps | **127.6 ps at SS (missed)**, 88.4 ps at FF | clock table, r26 |
| hold buffers | < 10% of cell area | 5.36% (bank), 5.82% (chunk_fill), 4.60% (top) | targets check, r26 |
| hold cells against release 1.2 (release 1.3) | bank ≤ 115.6 um²; chunk_fill, top ≤ 393.2 / 76.5 um² | **118.2 (missed)** / 286.8 / **133.5 um² (missed)** | targets check, r26 |
| spare cells | about 1.5% of cells, an island within about 40 um | 1.57% / 1.53% / 1.84% (bank / chunk_fill / top); farthest point 28.0 / 32.4 / 32.4 um | targets check, r26; placement log, r26 |
| SLVT cells | ≤ 25% | 0% at every level | targets check, r26 |
| starting utilization, bank / chunk_fill | 54% / 52% | 54.00% / 52.00% | targets check, r26 |
| outline, bank / chunk_fill / top | ≤ 11,400 / 19,000 / 90,000 um² | 11,332 / 18,902 / 89,550 um² | sign-off's goals, r26 |
| channels | ≤ 12 um | 11.88 um | targets check, r26 |
| static IR drop, bank / chunk_fill / top | 1% / 1% / 2% | 0.26% / 0.39% / 0.75% | sign-off, r26 |
| flat timing, both levels | ≥ 0 ps | setup +8.0 ps (func, SS), hold +12.5 ps (func, FF) and +12.5 ps (shift, FF) | flat timing check, r26 |
| partition clock edge, top against alone | within 3 ps | +1.4 to +2.3 ps at SS, +1.1 to +1.5 ps at FF; pin buffer input edge within the SDC bounds at all five | flat timing check, r26 |
| partition budgets, every bank position | ≥ 0 ps | all met on run 24's layouts; worst +8.2 ps (setup, `lane0_valid` at `u_bank2`) and +13.7 ps (hold, `result1_id[6]` at `u_chunk_fill`); not made on run 26's | `make handoff`, r24 |
| scan chains | ≤ 300 flops | at most 293 in each of the 88 chains through both levels | scan shift check, r26 |
| control outputs after reset, top RTL | none unknown | none unknown over 420 cycles from power-up, every lookup answered | four-state check, r26 |
| coverage, lines / branches | ≥ 90% | 100 / 99.1 (bank), 100 / 100 (chunk_fill), 99.4 / 99.1 (top) | sign-off's coverage, r26 |
| mutants caught, all / control | ≥ 26 of 30 / 14 of 20 | bank 30 / 20, chunk_fill 30 / 19, top 30 / 20 | sign-off's mutants, r26 |
| power over the window at TT, bank / chunk_fill / whole engine | goals 20 / 27 / 113 mW; whole engine at least 10% below release 1.2's 179.18 mW | 19.30 / 26.89 / 112.47 mW (−37.2%; SRAM power estimated from their views) | sign-off, r26 |
| cells at 6_final, bank / chunk_fill / top | about 20,000 / 20,000 / 12,000 | 11,897 / 29,933 / 17,633 | sign-off's figures, r26 |

## Building and testing

The test command is `make ci` (what CI runs through `.ci/run`). It runs, on every level, the sign-off
command's lock, design, bench, mutant and coverage checks, the flow through placement of `lookup_bank` with the
equivalence of its placed netlist to the RTL, `signoff run --early` on every level, the floorplan and scan check,
the formal proof behind the one timing exception, and the four-state simulation of the top with its bad
cases. It ends with a line `N passed, N failed`.

- `make signoff` rebuilds every level from the sources to GDS, runs the sign-off command on each, the two
  partitions side by side and then the top, and then the project's own checks (`make checks`: scan shift,
  targets, clock table, flat timing, four-state), every one whatever failed before it, and the proof.
  `SIGNOFF_FLAGS=--release` or `--record` passes to every level's run. It runs outside CI.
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
