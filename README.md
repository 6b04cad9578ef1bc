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

**Main (`030d97e`, run 25) is signed off at every level: SIGNOFF PASS** for `lookup_bank`, `chunk_fill`
and the top with `make signoff SIGNOFF_FLAGS=--record` in a working build that held no synthesis or layout
(record r25). Its RTL, constraints and flow are those of run 24 (`a7c37d2`, record r24), and every
recorded figure came out as in run 24; run 25 adds the bench run `reset_walk`. It is not a release. It
holds release 1.3's power and area recovery as far as it has gone (record r23) and the mends of three
reset faults at the ports (record r24):

- Results stop at R+2 of a core reset: both north result valid registers are also reset from the
  registered pin reset.
- `mem_arvalid` is low from the edge after `mem_rst_n` is first sampled low until the edge after it is
  sampled high again, for a pulse of any width: the memory reset reaches the AR valid register from the
  pin, and no AR is loaded while its registered copy is low.
- A beat taken at the pins during a core reset, at R+4 too, reaches the in-flight mask, since the read
  data register follows `mem_rst_n` alone.

The bench has three runs for these (`reset_results`, `reset_memory`, `reset_beats`), each seen to fail
on the RTL before the mend, and every run checks the port rules at the reset edges. A fourth,
`reset_walk`, resets the core while a returned line whose waiters have been answered waits at the head of
the return queue for a fill credit, and then sends lines with four waiters each; it fails on a copy of the
fill engine whose walked flag has no reset. The four-state simulation of the top runs in `make checks`
and in CI; it does not see that fault (the flag's unknown start is taken as false by the if-statements
that read it, and its memory network answers reads four cycles apart, so no returned read waits behind
the first while the flag is still unknown).

**Release 1.2.1 (`4860032`, run 21) is the current release**; its layouts are release 1.2's, signed
off with `--release` from a fresh clone, with the hashes in `runs/release_1_2_hashes.txt`. Release 1.2
and 1.2.1 build from their own commits: check out `4860032` and run `make signoff`, which rebuilds
release 1.1's base from `rtl/release_1_1`, checks it against release 1.1's hashes and makes the
metal-only stage. Those scripts are kept in `eco/release_1_2/`, outside the build and CI.

What is open on main (`signoff/pending`):

- `make checks` fails on three targets of release 1.3: the skew of `clk` over both levels at SS is
  133.7 ps against 100 (the banks' gated SRAMs are clocked early, the top's gated result FIFO rows
  late), and the hold cells are 118.2 um² in the bank (target 115.6) and 207.4 um² in the top (target
  release 1.2's 76.5). Insertion at SS is 594.7 ps, under the check's 595 but over release 1.3's 580.
- Release 1.3 is not released: no release run from a fresh clone and no hashes. Gating `chunk_fill`'s
  low-rate registers and downsizing after routing are not built.
- At a release, sign-off counts coverage and mutants by the design's first bench alone, and the four
  reset runs stand in a second bench (sign-off allows twelve runs to a bench). Every bar was met by the
  first bench alone in run 24.
- Every figure that crosses an SRAM rests on a typical-only view derated 10%, and every SRAM power figure
  is an estimate from those views.

RTL freeze: the RTL was frozen at commit `de6e5d1`. Later RTL changes name their reason in the commit
message: `4528556` (the top drives the constant AXI4 read attributes from its own ties, after sign-off's
`constrained` check), `138b8b1` (STATUS.MEM_ERROR, release 1.2), `63b8106` (SRAM clock gates,
release 1.3) and `990f923` (the reset faults at the result lanes and the read master).

## Targets and results

The table gives main at `a7c37d2` (run 24, `runs/runs.rst`). SS is 0.63 V and 100 C with 5% OCV; hold is
judged at FF too. Sign-off figures come from the `--record` run of run 24 (recorded in
`runs/signoff.csv`); the project's own checks (`make checks`) and `make handoff` ran on the same layouts.
Run 25 (`030d97e`, the same RTL, constraints and flow with one more bench run) rebuilt the layouts in a
build folder without them and gave every sign-off figure and every project check's verdict of run 24 again
(its sign-off is excerpted in `runs/signoff_*.txt`); `make handoff` was not run on it. `make checks` ends
with status 2 on the skew over both levels at SS and the two hold-cell targets, and `make handoff` on the
skew. Power is taken over the workload's window at TT.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, lookup_bank / chunk_fill / top | ≥ 0 ps | +2.8 / +10.5 / +9.9 ps | sign-off, r24 |
| hold, lookup_bank / chunk_fill / top | ≥ 0 ps | +6.9 / +10.0 / +16.0 ps | sign-off, r24 |
| sustained all-hit lookups | ≥ 1.8 a cycle | 1.997 | sign-off's bench, `+test=workload` |
| first-level hit latency | ≤ 7 cycles | 5 | sign-off's bench, `+test=latency` |
| chunk hit latency | ≤ 12 cycles | 10 | sign-off's bench, `+test=latency` |
| clock insertion, clk / csr_clk | ≤ 595 / 714 ps (release 1.3: 580 on clk) | 594.7 / 564.0 ps at SS | clock table, r24 |
| skew across both levels, SRAMs included | ≤ 100 ps | **133.7 ps at SS (missed)**, 96.9 ps at FF | clock table, r24 |
| hold buffers | < 10% of cell area | 5.36% (bank), 5.88% (chunk_fill), 7.06% (top) | targets check, r24 |
| hold cells against release 1.2 (release 1.3) | bank ≤ 115.6 um²; chunk_fill, top ≤ 393.2 / 76.5 um² | **118.2 (missed)** / 287.5 / **207.4 um² (missed)** | targets check, r24 |
| spare cells | about 1.5% of cells, an island within about 40 um | 1.57% / 1.52% / 1.77% (bank / chunk_fill / top); farthest point 28.0 / 32.2 / 32.4 um | targets check, r24; placement log, r24 |
| SLVT cells | ≤ 25% | 0% at every level | targets check, r24 |
| starting utilization, bank / chunk_fill | 54% / 52% | 54.00% / 52.04% | targets check, r24 |
| outline, bank / chunk_fill / top | ≤ 11,400 / 19,000 / 90,000 um² | 11,332 / 18,902 / 89,550 um² | sign-off's goals, r24 |
| channels | ≤ 12 um | 11.88 um | targets check, r24 |
| static IR drop, bank / chunk_fill / top | 1% / 1% / 2% | 0.26% / 0.28% / 0.75% | sign-off, r24 |
| flat timing, both levels | ≥ 0 ps | setup +1.2 ps (func, SS), hold +12.5 ps (func, FF) and +12.5 ps (shift, FF) | flat timing check, r24 |
| partition clock edge, top against alone | within 3 ps | +1.5 to +2.2 ps at SS, +1.0 to +1.5 ps at FF; pin buffer input edge within the SDC bounds at all five | flat timing check, r24 |
| partition budgets, every bank position | ≥ 0 ps | all met; worst +8.2 ps (setup, `lane0_valid` at `u_bank2`) and +13.7 ps (hold, `result1_id[6]` at `u_chunk_fill`); `make handoff` then stops at its clock table (skew at SS) | `make handoff`, r24 |
| scan chains | ≤ 300 flops | at most 293 in each of the 88 chains through both levels | scan shift check, r24 |
| control outputs after reset, top RTL | none unknown | none unknown over 420 cycles from power-up, every lookup answered | four-state check, r24 |
| coverage, lines / branches | ≥ 90% | 100 / 99.1 (bank), 100 / 100 (chunk_fill), 99.4 / 99.1 (top) | sign-off's coverage, r24 |
| mutants caught, all / control | ≥ 26 of 30 / 14 of 20 | bank 30 / 20, chunk_fill 30 / 19, top 30 / 20 | sign-off's mutants, r24 |
| power over the window at TT, bank / chunk_fill / whole engine | goals 20 / 27 / 113 mW; whole engine at least 10% below release 1.2's 179.18 mW | 19.30 / 26.92 / 112.52 mW (−37.2%; SRAM power estimated from their views) | sign-off, r24 |
| cells at 6_final, bank / chunk_fill / top | about 20,000 / 20,000 / 12,000 | 11,897 / 29,997 / 18,370 | layout reports, r24 |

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
