# Clifden-SRCH

Clifden-SRCH is the WCDMA three-step cell searcher of our 3G/4G handset modem.
It replays a captured burst from the sample memory, finds slot timing with a
primary-sync matched filter (step 1), code group and frame timing from the
secondary sync codes (step 2), and the scrambling code and path timing from the
common pilot (step 3), and returns result packets to the search DSP. It is one
flat ASAP7 block with nine SRAMs, closed at 1.0752 GHz (930 ps) on `clk_srch`
with a 768 MHz sample clock, and HYPOTHESES = 8 half-chip timings in step 3.

**Work in progress: release 2.0**, a respin of release 1.2 for lower power in
the same outline and pins. The main line now holds release 1.2's RTL, model,
testbench and cases (both ECO patches applied), and the testbench is locked
for this work. The ECO configurations, patches and make targets are no longer
on the main line: releases 1.0, 1.1 and 1.2 rebuild from commit 937ae0d with
one `make release` there. The figures below are those of release 1.2 until
release 2.0 signs off.

**Release 1.2** fixes a hang of releases 1.0 and 1.1: a `rst_smem_n` that
reached the sequencer in the cycle that aborts a job for error 2, 3 or 5, or
in the cycle after it, left the job waiting with `cmd_ready` low. Now the job
ends with its one error packet (ECO 2, the interface specification's sections
Error codes and Resets). It was made as an ECO on the routed release 1.1
database: the second patch in eco/ is applied to a copy on top of ECO 1's, its
changed registers' cones are matched to the database's gates by logic
function, and only the 51 gates and one flop that match nothing come in, in
free sites near their logic, with every release 1.1 cell kept in place. The
layout has no spare cells, so this is not a metal-only change
(doc/images/eco2.png, runs/eco2.rst). The release run of commit 937ae0d (not
tagged), one `make release` from a fresh clone, gave SIGNOFF PASS under the
release bars for all three configurations: release 1.0's, ECO 1's and ECO 2's
(runs/release_1_2.rst). The release notes of every release are in
doc/release.rst.

**Release 1.1** adds the STEP1_FLOOR register and error 5 (ECO 1), made as an
ECO on the routed release 1.0 database with 380 new cells (runs/eco1.rst).
Its release run was of commit c70afaa (runs/release_1_1.rst), and the release
1.2 run rebuilt and signed it off again with the same figures.

**Release 1.0**: the release run of commit 0a4bcac
(0a4bcac22b1eef0040daebd4d95c4338c2e8f6b4, not tagged) gave SIGNOFF PASS under
the sign-off command's release bars. The hand-off views are described in
doc/integration.rst.

![Final placement by unit](doc/images/units.png)

The final placement of the release 1.0 database, each top-level unit's cells in
a color of its own: step 1's three profile SRAMs and the matched filter's
delay register files at the west end, the sample FIFO and distributor on the
north edge where the samples enter, step 2, the control units and step 1's
peak list in the middle over the south edge's command and result pins, and
the pilot correlator bank of step 3 to the east. Cells take their unit from
their instance name, or from the nearest named cell through the nets
(flow/unit_picture.py). The routed layout is in doc/images/routed.png.

## Targets and results

Every release is signed off. Release 1.2: one `make release` from a fresh
clone of commit 937ae0d, with an empty build folder, rebuilt release 1.0's
database and ECO 1's on it and gave SIGNOFF PASS for both again with their
figures, then built ECO 2 on ECO 1's final database and gave SIGNOFF PASS for
ECO 2's configuration (signoff/srch_eco2.toml) with its frozen table, goals
and two faults, after our own checks, the views check, the simulations with
the full abort sweep and release 1.1's cases at gate level passed on the ECO 2
database (runs/release_1_2.rst). The release 1.2 column comes from that run.
The release 1.0 and 1.1 columns come from their own release runs
(runs/release.rst, runs/release_1_1.rst), which the release 1.2 run repeated.
Timing rests on typical-only SRAM views derated by 10%, so it is an estimate.

| target | specification | release 1.0 | release 1.1 (ECO 1) | release 1.2 (ECO 2) | checked by |
|---|---|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, func | slack >= 0 at 930 ps | +23.4 ps | +23.4 ps | +23.4 ps | sign-off `slack` |
| hold, SS and FF, both modes | slack >= 0 | +13.0 ps (FF) | +13.0 ps (FF) | +13.0 ps (FF) | sign-off `slack` |
| port budgets, outputs at SS | slack >= 0 | +156.2 ps (reset to `res_valid`) | +119.4 ps (reset to `cmd_ready`) | +121.7 ps (reset to `res_valid`) | sign-off `slack` |
| clk_srch skew | within 80 ps | 16.4 ps | 16.8 ps | 17.0 ps | `make targets-check` |
| SLVT share | at most 28% | 5.7% | 5.7% | 5.7% | `make targets-check` |
| static IR drop per rail | within 3% | 1.55% VDD, 1.85% VSS | 1.55% VDD, 1.85% VSS | 1.55% VDD, 1.85% VSS | sign-off `ir` |
| reserved M7 tracks, clock trunks off M5/M6, padding | zero violations | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | `make rules-report` |
| scan chains | 16, balanced within 10% | 16 of 818 to 819 flops | 16 of 818 to 827 flops | 16 of 818 to 827 flops | `make targets-check`, `make scan-sim` |
| starting utilization | 52% | 52.5% | 52.5% (the release's placement) | 52.5% (the same) | floorplan check |
| die area, outline frozen at RTL freeze | at most 29,746 um² (327.888 by 90.720 um) | 29,746 um² | 29,746 um² | 29,746 um² | sign-off `goals` |
| step-1 cycles, 15 slots, two antennas | at most 38,400 | 38,400 | 38,400 | 38,400 | bench run `workload` |
| placed cells | about 52,000 | 55,348 routed (51,729 before the tree) | 55,631 | 55,652 | sign-off `placement` |
| router and DRC violations | none | 0 and 0 | 0 and 0 | 0 and 0 | sign-off `routing`, `drc` |
| coverage, lines and branches | 90% | 98.7% and 97.0% | 98.7% and 97.0% | 98.7% and 97.0% | sign-off `coverage` |
| mutants, all and control | 87% and 70% | 30 of 30 and 20 of 20; 87 to 97% and 95 to 100% in three other draws | 30 of 30 and 20 of 20; 87 to 97% and 95 to 100% in three other draws | 30 of 30 and 20 of 20; 87 to 100% and 95 to 100% in three other draws; four mutants of the fix's own lines, made by hand, all caught | sign-off `mutants`; runs/eco2.rst |
| ECO: outline, pins, pin order, placement, clock tree, M8 and M9 kept | no change beyond the listed ECO cells | | 0 changes; 97 removed cells and 16 new sinks listed | 0 changes; 31 removed cells and 1 new sink listed | sign-off `frozen` |
| ECO: cells added, removed, resized, moved | ECO 1 at most 430, 344, 0, 0 (from the patch's 344 synthesized cells); ECO 2 at most 65, 202, 0, 0 (from the cone match) | | 380, 97, 0, 0 | 52, 31, 0, 0 | sign-off `goals` |
| ECO: nets routed again | ECO 1 at most 1,376; ECO 2 at most 208 | | 1,145 | 207 | sign-off `goals` |
| ECO 2: the fix taken out, and a fix that tests the reset level | each fails bench run `reset_smem` | | | both fail it | sign-off `faults` |
| power on the workload | | 32.05 mW: 14.40 mW standard cells and 17.65 mW SRAMs, the SRAMs' Liberty power (12.55 mW) plus the 5.10 mW that the specification states for them, which sign-off adds on top (release notes, section Power) | 32.09 mW, the SRAMs counted the same way | 32.09 mW, the same way | sign-off `power` |

The mutants of other draws for release 1.1 are sign-off's `--only mutants
--seed 1` to `3` on the patched copy at the same RTL: 26 of 30 and 20 of 20,
29 of 30 and 19 of 20, 29 of 30 and 20 of 20. For release 1.2 they gave 26
of 30 and 20 of 20, 29 of 30 and 19 of 20, 30 of 30 and 20 of 20, run after
the release run on the twice-patched copy at the same content
(runs/release_1_2.rst). None of the default draw's mutants falls on the
fix's lines, so four were made by hand there (runs/eco2.rst). The outputs' port slack at the
slow corner was 37 ps lower in release 1.1 than in 1.0, because ECO 1's copy
of the reset inverter loads the reset synchronizer's output, which also
drives `cmd_ready` and `res_valid` (runs/eco1.rst). ECO 2 adds no cell to
that output or to any output port's path, and its worst output port slack
lies 2.3 ps above release 1.1's (runs/eco2.rst).

## State

RTL freeze is declared at commit eb8c7a1. The outline is frozen from 52%
starting utilization on the freeze netlist, measured on the run of commit
71b63cf and unchanged since: core 325.728 by 88.560 um, die 327.888 by
90.720 um (29,746 um²), an aspect of 3.6. Later RTL changes need a reason from
a report, a review or a failing test. One has been made since: commit 90fd7d5
changed the sequencer and the sample distributor so that a job that ends with
error 2 or 3 drops the passes that it still expects (finding R14 of the second
review). The outline and the flow settings stayed as they were.

Releases 1.1 and 1.2 were made as ECOs, each on the routed database of the
release before it: the RTL, model, testbench and cases change only in the
patches in eco/, which make applies to copies. The RTL and scripts that build
releases 1.0 and 1.1 are as released, and both configurations gave SIGNOFF
PASS with the same figures in the release run of commit 937ae0d. After that
commit, one change to the build was made (2526ed3): `make eco2-views` copies
the final GDS, netlist and parasitics anew each time, which a clean build
such as the release run's does not see (runs/release_1_2.rst, What was not
run). Everything else after it is documentation.

Closed at release 1.2:

- the fix in the sequencer (one flop and the ABORT branch) in the second
  patch, with the testbench's abort sweep across error 2 (one and five passes
  dropped), 3 and 5 and its job taken under a held reset, the case that they
  run, and the interface and specification text of release 1.2, including
  the window in which the code may be 4 or the first error's;
- the scripted ECO on the routed release 1.1 database with the changed cones
  matched to the database by logic function, a per-unit report that stops the
  stage on a cell outside the units of the fix, and our own checks, hand-off
  views and views check on the ECO 2 database;
- sign-off of ECO 2's configuration with its frozen table, goals and two
  faults, and the five review findings F1 to F5 with a test or run each
  (doc/design_review.rst);
- release 1.1's testbench and cases on ECO 2's RTL and on its routed netlist
  at gate level, with every packet as in release 1.1, and the defect's probe
  passing on ECO 2's RTL;
- the release run of all three configurations from a clean checkout by one
  command (runs/release_1_2.rst), and the release notes of 1.2
  (doc/release.rst).

Closed at release 1.1:

- the floor register and error 5 in the patch, with the model, the cases and
  the testbench, and the interface and specification text of release 1.1;
- the scripted ECO on the routed release database (register comparison, cone
  import, dead-gate sweep, new flops on the clock tree's leaves and the scan
  chains, placement among locked start cells, repair by new buffers and new
  cells only, incremental routing, fill, extraction, GDS), with its own
  checks, hand-off views and views check on the ECO database;
- sign-off of the ECO configuration with its frozen table and goals, and the
  four review findings E1 to E4 with a test or run each
  (doc/design_review.rst);
- release 1.0's testbench and cases on the patched RTL and on the ECO's
  routed netlist, with every packet as in release 1.0;
- the release run of both configurations from a clean checkout by one
  command, in 50 min 51 s (runs/release_1_1.rst), and the release notes of 1.1
  (doc/release.rst).

Closed at release 1.0:

- the specification and interface (doc/), and the review table with a test
  or run for each finding of both reviews (doc/design_review.rst);
- the bit-exact model and its cases, the RTL and its testbench, with coverage
  and mutants in CI;
- the constraints of both modes, the flow from synthesis to GDS with the
  manufacturability rules and an ECO stage, and our own checks;
- the hand-off views (GDS, abstract LEF, timing models at the slow and fast
  corners, netlist, SPEF, constraints, pin order and rule-compliance report)
  and their check, with the integration notes (doc/integration.rst);
- sign-off under the release bars and the frozen-outline goal, rebuilt from a
  clean checkout by one command (runs/release.rst), and the release notes
  (doc/release.rst).

Open at release 1.0, each for the reason given:

- The SRAMs have no layout and typical-only timing views, because the kit
  ships no more. Sign-off takes them as their LEF pins, and the timing and
  power figures that rest on them are estimates.
- No antenna rule check and no extracted LVS, because ASAP7 has no antenna
  rules or LVS deck. Sign-off traced the GDS's metal to the cells' pins.
- The 13-bit saturation at the step-3 copy cannot be reached from 4-bit
  samples, so no simulation takes it (model/README.rst).
- The timing of a reset's assertion within its own domain is checked by no
  tool; it rests on the reasoning in the specification.
- The timing models carry the functional mode only; scan shift is timed on
  the netlist from its own constraints.
- Seven mutants of other draws of sign-off's mutants (`--seed 1` to `3`) change
  no port in a zero-delay simulation, so no test can catch them; the reasons
  are in tb/README.rst.

Open at release 1.1, besides the items above, which hold for it too:

- A defect of releases 1.0 and 1.1, found by reading the sequencer after
  release 1.0 and shown by a probe (`make probe-abort-smem-reset`): a
  sample-memory reset whose synchronized rise lands in the cycle that aborts
  a job with error 2, 3 or 5, or in the cycle after it, leaves the job waiting
  for a dropped pass that never starts, until the next `rst_smem_n` or
  `rst_srch_n`. The sweep of `rst_smem_n` across an error-2 abort left 41 of
  280 delays waiting, on either RTL. Release 1.2 fixes it. The probe stays out
  of `make test` and still fails on releases 1.0 and 1.1, whose RTL keeps the
  defect; `make eco2-probe` runs it on release 1.2's RTL, where it passes.
- The ECO database's DRC markers of rules that sign-off does not judge
  include 11 of GATE.S.1 at one ECO cell beside a one-site filler, a pattern
  that release 1.0's own cells show elsewhere (runs/release_1_1.rst).
- The repository holds no tag: the release commits are named by their hash.

Open at release 1.2, besides the items above that hold for it (all but the
reset defect):

- The goal for nets routed again, 208, was set before layout at four a new
  cell, as for ECO 1, and the ECO uses 207 of it. The figure is sign-off's
  comparison of the two DEFs and came out the same in every run from the same
  commit, but a change to the ECO's scripts that routes one more net would
  miss it.
- The match compares 9 of its 68 matched nets, those with more than 20 inputs,
  by random patterns only; sign-off's equivalence check of the routed netlist
  against the patched RTL covers them.
- Gates at the boundary between the sequencer and the distributor take the
  distributor's unit in the unit picture, so the per-unit report allows that
  unit too (eco/README.rst). One removed gate lies there.
- The 24-hypothesis runs were not run on release 1.2's RTL; ECO 2 changes
  only the sequencer.

None of these fails a check, so there is no signoff/pending.

## Using it

CI runs `.ci/run`, which installs what the checks use and then runs `make
test`. From a fresh clone of commit 937ae0d with an empty HOME it passed all
13 steps in 17 min 57 s, ECO 2's simulations in 32 s and ECO 2's sign-off
function checks (lock, design, bench, coverage, mutants) in 309 s. The same
run at commit acfac9a, after the documentation and the views-copy change,
passed all 13 in 19 min 29 s.

| command | does |
|---|---|
| `make test` | what CI runs: model self-checks, the bench runs, unit benches, four-state reset check and 24-hypothesis runs on the team's simulator, sign-off of the bench, coverage and mutants, the flow through global placement with its checks, equivalence of the placed netlist, early sign-off of the constraints; then ECO 1's and ECO 2's simulations and sign-off of their lock, design, bench, coverage and mutants on the patched copies |
| `make place` | synthesis, floorplan, power grid, scan swap and global placement into build/srch/ |
| `make layout` | the rest: scan stitching, clock tree, shift-mode hold, routing, filler, GDS and the ECO stage |
| `make own-checks` | rule-compliance report, targets and scan shift simulation on the final database |
| `make views` | the hand-off views of the final database into build/srch/views/: GDS, abstract LEF, timing models at the slow and fast corners, netlist, SPEF, constraints, pin order and rule-compliance report; `make views-check` holds them against the netlist and outline (doc/integration.rst) |
| `make bench`, `make unit`, `make xcheck`, `make sim-h24` | four-state simulations: the twelve testbench runs, the unit benches, the reset check, five runs with 24 hypotheses |
| `make pictures` | the unit picture and the routed picture of the final database into doc/images/ |
| `python3 model/make_cases.py` | rewrites tests/cases/ from fixed seeds |
| `make eco1-layout` | ECO 1: the patched copy in build/eco1/src, its synthesis, the register comparison and cones, and the three ECO stages on the release database into build/eco1/ |
| `make eco1-checks`, `make eco1-sims` | ECO 1: our own checks, the hand-off views into build/eco1/views/ and their check on the ECO database; the ECO bench, unit benches, reset check, release 1.0's cases and the five 24-hypothesis runs on the patched RTL |
| `make eco1-release-cases-gate` | ECO 1: release 1.0's testbench and cases on the ECO's routed netlist at gate level (part of `make eco1-signoff`) |
| `make eco1-picture` | doc/images/eco1.png, the ECO's new cells on the final placement |
| `make eco2-layout` | ECO 2: the twice-patched copy in build/eco2/src, its synthesis, the register comparison, the cone match, and ECO 1's three stage scripts with the per-unit report on release 1.1's database into build/eco2/ |
| `make eco2-checks`, `make eco2-sims` | ECO 2: our own checks, the hand-off views into build/eco2/views/ and their check on the ECO 2 database; the ECO 2 bench (with the short abort sweep), unit benches, reset check, release 1.1's cases and the defect's probe on the twice-patched RTL |
| `make eco2-sweep-full`, `make eco2-release-cases-gate` | ECO 2: the full abort sweep at five clock phases with the inside monitor; release 1.1's testbench and cases on the ECO 2 routed netlist at gate level (both part of `make eco2-signoff`) |
| `make eco2-picture` | doc/images/eco2.png, ECO 2's new and removed cells on the final placement |
| `make signoff` | for release 1.0: the layout rebuilt to GDS, our own checks, the hand-off views and their check, our simulations, then the whole sign-off run (this machine's `signoff` command); then the same for ECO 1 (`make eco1-signoff`) and ECO 2 (`make eco2-signoff`); `SIGNOFF_FLAGS=--record` writes the runs' figures to runs/signoff.csv |
| `make release` | the same as `make signoff` under the sign-off command's release bars, where nothing may be open (`make signoff RELEASE=1`); the reports are in build/signoff/srch-release/, build/signoff/srch_eco1-release/ and build/signoff/srch_eco2-release/ |
| `make probe-abort-smem-reset` | the probe of the reset defect of releases 1.0 and 1.1, on both their RTLs, where it fails |

The project needs the machine's synthesis, place-and-route, simulation and
equivalence tools, the OpenROAD flow scripts' ASAP7 platform, OpenROAD and
KLayout for pictures and the GDS merge, Verilator (which the `signoff`
command uses for its own bench builds), and the `signoff` command.
tools/ says which tool runs each step and holds everything that names them.
`build/` is a link to a cache folder and is never committed.
