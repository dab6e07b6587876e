# Clifden-SRCH

Clifden-SRCH is the WCDMA three-step cell searcher of our 3G/4G handset modem.
It replays a captured burst from the sample memory, finds slot timing with a
primary-sync matched filter (step 1), code group and frame timing from the
secondary sync codes (step 2), and the scrambling code and path timing from the
common pilot (step 3), and returns result packets to the search DSP. It is one
flat ASAP7 block with nine SRAMs, closed at 1.0752 GHz (930 ps) on `clk_srch`
with a 768 MHz sample clock, and HYPOTHESES = 8 half-chip timings in step 3.

**The main line** holds release 2.2's function in its RTL, with three reset
defects mended since (runs/reset_fixes.rst): the sample port closes as soon
as `rst_srch_n` falls, so no pass is lost behind a short reset; a
`rst_smem_n` that falls just before a job is taken no longer ends that job
with error 4; and every flip-flop behind a step clock gate sees an edge in
reset for any `rst_srch_n` pulse. The block is laid out anew from that RTL
(commit 3a72ffe) at both grades, with its spare islands. `make signoff` gives
SIGNOFF PASS for `signoff/srch.toml`. The record run at commit 524ab37
wrote the figures (SIGNOFF PASS srch, 30 passed), and a sign-off run at
commit 94db713 from an empty build folder found the same figures
(runs/signoff.csv unchanged).

**Release 3.0 (open)** adds a fast grade with `clk_srch` at 1.2288 GHz (813.8
ps), to sign off on one layout with the base grade. The groundwork is done:
the testbench runs every check at both grades (tb/README.rst), the
functional constraints and design description of both grades come from one
source (`constraints/fast_grade.py`), and `signoff/srch_fast.toml` holds the
fast grade's locked limits. The fast grade's baseline is the main line's
RTL laid out with the flow unchanged apart from the period (`make
fast-baseline`, runs/fast_baseline.rst). Laid out anew from the RTL of commit
3a72ffe, it gave SIGNOFF PASS for srch_fast (runs/reset_fixes.rst), with
+11.2 ps of setup and +7.6 ps of hold at 813.8 ps, 24.21 mW (goal 28.5) and
1.61% and 1.92% of IR drop. It starts at 53.0% utilization, the top of the
floorplan check's band. This layout was not signed off at the base grade.
What is open for release 3.0 is one layout signed off in full under both
configurations, the lock of the testbench, and the bound on starting
utilization.

**Release 2.2** was release 2.1's layout with ECO 3 made in the metal and via
layers alone (runs/eco3.rst, runs/release_2_2.rst). **Release 2.1** added 71
islands of spare cells to release 2.0's layout (runs/release_2_1.rst).
Releases 2.1 and 2.2 rebuild from a fresh clone of commit 45face4 with `make
release`, where ECO 3's configuration, patch, change list, layout stage and
make targets still are. The scripts and patches of ECOs 1 to 3, which the
main line's layout no longer needs, are kept in eco/ outside the build and
CI; ECOs 1 and 2 run at commit 844e3f0 and ECO 3 at commit 45face4
(eco/README.rst). **Release 2.0** is release 1.2's function with 45
clock gates for less power, and rebuilds from commit f64302a; releases 1.0,
1.1 and 1.2 rebuild from commit 937ae0d. The release notes of every release
are in doc/release.rst.

![Final placement by unit](doc/images/units.png)

The final placement of the main line's layout at the base grade, each
top-level unit's cells in a color of its own and the spare islands in cyan:
step 1's three profile SRAMs and the matched filter's delay register files at
the west end, the sample FIFO and distributor on the north edge where the
samples enter, step 2, the control units and step 1's peak list in the middle
over the south edge's command and result pins, and the pilot correlator bank
of step 3 to the east. Cells take their unit from their instance name, or
from the nearest named cell through the nets (flow/unit_picture.py). The
routed layout is in doc/images/routed.png.

## Targets and results

The main line's column comes from `make signoff` with `--record` at commit
524ab37, and the fast grade's from `make fast-baseline` with `--record` on
the files of the same commit, a layout of the same RTL and flow with the
fast grade's constraints (runs/reset_fixes.rst). Later commits change
documents only. Release 2.1's and 2.2's figures are in doc/release.rst. Timing rests on typical-only
SRAM views derated by 10%, and power on typical-only SRAM views and a
simulation without cell delays, so both are estimates. Design cells and
spare cells are counted apart; sign-off's placed-cell count holds both.

| target | specification | main line, base grade (srch) | fast grade baseline (srch_fast) | checked by |
|---|---|---|---|---|
| clk_srch period | 930 ps base, 813.8 ps fast | 930 ps | 813.8 ps | sign-off `slack`, `power` |
| setup, SS 0.63 V 100 C, 5% OCV, func | slack >= 0 | +31.3 ps | +11.2 ps (`scan_in[10]` to a spare flop's scan input) | sign-off `slack` |
| hold, SS and FF, both modes | slack >= 0 | +11.7 ps (FF) | +7.6 ps (FF, shift mode) | sign-off `slack` |
| port budgets, outputs at SS | slack >= 0 | +179.0 ps (chain 7's last flop to `scan_out[7]`) | +95.7 ps (`rst_srch_n`'s synchronizer to `res_valid`) | sign-off `slack` |
| clk_srch skew | within 80 ps | 26.8 ps | 21.8 ps | `make targets-check` |
| clk_srch insertion delay at the flops, SS |  | 231.5 to 258.3 ps | 239.5 to 261.3 ps | `make targets-check` |
| SLVT share | at most 28% | 6.4% | 8.1% | `make targets-check` |
| static IR drop per rail | within 3% | 1.42% VDD, 1.70% VSS | 1.61% VDD, 1.92% VSS | sign-off `ir` |
| reserved M7 tracks, clock trunks off M5/M6, padding | zero violations | 0, 0, 0 | 0, 0, 0 | `make rules-report` |
| scan chains | 16, balanced within 10% | 16 of 830 to 831 flops, spares in | 16 of 829 to 830 flops, spares in | `make targets-check`, `make scan-sim` |
| starting utilization | 52% | 52.7% (spares come later) | 53.0% (spares come later) | floorplan check |
| die area, outline frozen at RTL freeze | at most 29,746 um² (327.888 by 90.720 um) | 29,746 um² | 29,746 um² | sign-off `goals` |
| pins and pin order | release 1.2's | equal to release 1.2's pin-order view | equal to release 1.2's pin-order view | sign-off `rebuilt` |
| step-1 cycles, 15 slots, two antennas | at most 38,400 | 38,400 | 38,400 | bench run `workload` |
| table writes that meet a job | interface, section Table writes during a job | the `tables` run passes at RTL and at gate level; three faults fail it | the `tables` run passes at RTL and at gate level at 813.8 ps | sign-off `bench`, `gatesim`, `faults` |
| placed cells | about 52,000 | 58,144 design cells and 1,693 spare cells (59,837) | 58,428 design cells and 1,668 spare cells (60,096) | `make targets-check`, sign-off `placement` |
| spare islands whole and in place | every island of the insertion list | 70 of 70, worst cell 2.5 um from its island's place | 69 of 69, worst 2.2 um | `make targets-check` |
| spare flops on their clock and in a chain | every spare flop | 153 of 153 (140 `clk_srch`, 13 `clk_smem`) | 150 of 150 (138 `clk_srch`, 12 `clk_smem`) | `make targets-check` |
| islands in reach of every standard cell | three within 40 um around the macros | every cell, the worst's third at 33.1 um | every cell, the worst's third at 39.2 um | `make targets-check` |
| spare rows seen failing | on both damaged copies | island row on a 20 um move, reach row with islands removed | not run | `make targets-spares-faults` |
| router and DRC violations | none | 0 and 0 | 0 and 0 | sign-off `routing`, `drc` |
| coverage, lines and branches | 90% | 99.0% and 96.7% | 99.0% and 96.7% | sign-off `coverage` |
| mutants, all and control | 85% and 70% | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 | sign-off `mutants`; tb/README.rst |
| clock gates: misses, SRAM idle pulses, bank idle pulses | none, none, within the analysis's allowance | 0, 0, within, on the workload and `table_window` | not run | `make gating-checks` |
| clock gates kept by synthesis | every gate of the RTL | 48 of 48 | 48 of 48 | synthesis |
| power on the whole workload run, `power_mw` | at most 25.0 mW base, 28.5 mW fast (goals) | 21.19 mW | 24.21 mW | sign-off `power`, `goals` |
| standard cells: clock + sequential + combinational | at most 13.5 mW base, 15.4 mW fast (goals) | 2.16 + 5.31 + 2.78 = 10.25 mW | 2.53 + 6.07 + 3.26 = 11.85 mW | sign-off `power`, `goals` |
| SRAMs: Liberty power plus the stated SRAM power |  | 10.94 mW | 12.36 mW | sign-off `power` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (srch) | SIGNOFF PASS (srch_fast) | `make signoff`, `make fast-baseline` |

## State

The main line is release 2.2's function, with the three reset mends, in a
new layout from its RTL. Its RTL freeze is release 2.0's (commit 0ec1ab0)
with ECO 3's change and the reset mends (commit 3a72ffe) since. The
outline is release 1.0's, frozen from 52% starting utilization: core 325.728
by 88.560 um, die 327.888 by 90.720 um (29,746 um²). The floorplan, macro
places and pin order are release 1.2's, and sign-off's `rebuilt` check holds
the pin-order view of the layout equal to the committed view of the release
1.2 database (signoff/pins/srch_pins.csv).

Closed on the main line since release 2.2:

- three reset defects mended in the RTL, each with a test that fails on the
  earlier RTL and passes now (runs/reset_fixes.rst): the sample port closes
  as soon as `rst_srch_n` falls (a third synchronizer brings it onto
  `clk_smem`), a job waits six cycles before its first pass so that a
  `rst_smem_n` that fell before the job was taken gives no error 4, and
  `clk_srch`'s reset releases after three edges so that every flip-flop
  behind a step gate sees one in reset; one new layout at each grade from
  that RTL, with SIGNOFF PASS of srch on the base grade's and of srch_fast
  on the fast grade's;
- the interface's section Resets gives, per grade, the window after a job is
  taken in which a `rst_smem_n` can give either outcome, and the window at
  the end of a job; the specification's reset reasoning states what holds
  on each clock and for the shadow chains' gate;
- the interface's corrections to the type table's ignored bits, the
  secondary code number, the input buffer's words at `rst_srch_n`, the
  ordering rules and the step counts, and the integration notes' release
  2.2 wording;
- the ECO files of releases 1.2 and 2.2 kept in eco/ with the commits at
  which they run;

- ECO 3's patch folded into the RTL, model, testbench, cases and unit benches,
  with the testbench reading tests/cases again, and the wrong fixes of ECOs 2
  and 3 among sign-off's faults (tests/faults/);
- ECO 3's configuration, patch, change list, layout stage and make targets
  left at release 2.2's commit, from which releases 2.1 and 2.2 rebuild;
- a new layout of the folded RTL at the base grade with its spare islands,
  and SIGNOFF PASS of srch on it with the power goals
  (runs/main_line_2_2.rst);
- the gating check on the workload and on `table_window`, and the fault
  `table_gate_no_hold` among its fault runs;
- the testbench at both grades (review findings U1 and U2): a 10 fs time
  precision, `clk_smem` simulated at 7/5 or 8/5 of `clk_srch`, the abort
  sweep's pattern, phase steps and windows derived from the periods, falls
  inside the band between the grades' windows, a failure when the pattern
  does not close in simulator time, and every run passing at both grades
  with our simulator and under sign-off;
- the interface's figures that follow the clock ratio stated per grade;
- the fast grade's constraints and design description written from the
  base grade's, with a check that fails on a stale copy, and
  signoff/srch_fast.toml with the locked fast-grade limits;
- the fast grade's baseline with its path table, power at both grades and
  the floorplan check's figure (review finding U3), and review findings U1
  to U4 with their runs (doc/design_review.rst).

Release 2.2, 2.1 and 2.0 closed what doc/release.rst lists.

Open, each for the reason given (all carried from release 1.0 unless marked):

- The SRAMs have no layout and typical-only timing views, because the kit
  ships no more. Sign-off takes them as their LEF pins, and the timing and
  power figures that rest on them are estimates. The SRAM part of release
  2.0's saving rests on the kit's SRAM models, which charge every clock edge
  whether the SRAM is enabled or not (release 2.0).
- No antenna rule check and no extracted LVS, because ASAP7 has no antenna
  rules or LVS deck. Sign-off traced the GDS's metal to the cells' pins.
- The 13-bit saturation at the step-3 copy cannot be reached from 4-bit
  samples, so no simulation takes it (model/README.rst).
- The timing of a reset's assertion within its own domain is checked by no
  tool; it rests on the reasoning in the specification.
- The timing models carry the functional mode only; scan shift is timed on
  the netlist from its own constraints.
- Some mutants of other draws of sign-off's mutants change no port in a
  zero-delay simulation, so no test can catch them; the reasons are in
  tb/README.rst. The default draw's one control survivor holds the shadow
  gates open, which no port shows; the gating check's fault run `drain_held`
  catches it (release 2.0).
- The gating check starts its flops from a random state and judges only
  cycles with known values. The SRAM gates' enables are the macros' own
  enables, so those twelve can fail it only through their test enable. Its
  rule for an unknown enable after reset fires only from an unknown start,
  as in its fault run (checks/gating/README.rst; release 2.0).
- The testbench has no run for a `rst_srch_n` after a waiting table write
  has reached the table (release 2.2).
- The machine's speed varies by up to 1.8 times between days for the same
  steps (release 2.2), so CI's time on record (9 min 18 s, under the 20
  minutes aimed at) holds for the day it was measured.
- The reach row counts paths around the macros and their halos only, not
  over them on M5 to M7, and its grid overstates straight paths by up to
  2.7% (release 2.1).
- The spare flip-flops draw 0.198 mW on the free clock, not the plan's
  0.06 mW. Of the clock power's 0.26 mW rise against release 2.0, about
  0.25 mW is the tree to the islands and 0.04 mW the spare flops' clock pins,
  an attribution with bounds given in runs/eco3.rst. Both power goals are
  still met (release 2.1).
- The main line's layouts have 70 spare islands at the base grade and 69 at
  the fast grade, where release 2.1 had 71, since the spare stage places
  islands by query in the rows that the placement leaves free. Every cell
  still has three within 40 um.
- The repository holds no tag: the release commits are named by their hash.

- The testbench's sweeps report how many clock phases they cover and fail
  when a phase is missed, but no check bounds the number of falls at each
  phase (tb/README.rst).
- The sign-off command asks for the twelve bench runs to take under 40 s
  together. They took 32.3 s in the base grade's record run at commit
  524ab37, 18.7 s in its second run at 94db713, 20.3 s in the fast grade's
  run, and up to 38.3 s in other runs of the same RTL on a loaded machine,
  so a run on a loaded machine may go over.
- The four-state reset check's sweep delays the synchronized reset by the
  same amount to every flip-flop and sends its pulses only while the block
  is idle; no simulation covers a `rst_srch_n` pulse shorter than the
  synchronizer cell's minimum pulse width for its set pin, which the kit's
  timing views give no figure for.
- The interface's window for a `rst_smem_n` after a job is taken (section
  Resets) is one cycle wider at its early end than the crossing's delays
  allow: error 4 needs the reset at control from the eighth edge after the
  job word's handshake, or the ninth after the last result word for a job
  that waited (runs/reset_fixes.rst), which no fall before +4.6 and +5.6
  cycles at the base grade, or +4.4 and +5.4 at the fast grade, reaches.
  The windows of Reset near an error come from the same kind of formula and
  may be one cycle wider at their early end in the same way; that was not
  checked against the sweeps.
- The SUMMARY lines that tb/README.rst gives under Results at both grades
  are from commit 29aa920 and were not taken again after the reset mends,
  which changed the counts of `reset_srch` and `reset_smem`.
- A comment in rtl/smem_fifo.sv gives the read side's reset hold as 11.2 ns,
  which is 12 cycles at 930 ps. At 813.8 ps the same 12 cycles are 9.8 ns,
  still more than the 8.0 ns that it must cover; the file is unchanged.
- The fast grade's layout has 11.2 ps of setup slack, against 26.7 ps in
  its first baseline. The worst path is not a register path: it runs from
  `scan_in[10]` to the first flop of chain 10, a `clk_smem` spare, which the
  constraints bound by one `clk_srch` period from the clock's mean arrival
  at the registers; the worst register path has 56.1 ps
  (runs/reset_fixes.rst).
- Release 3.0 is open: one layout that signs off in full under srch and
  srch_fast, the testbench's lock, and the bound on starting utilization,
  which the fast grade's baseline puts at the top of the floorplan check's
  band (53.0%).

None of these fails a check, so there is no signoff/pending and tb/pending
holds no row.

## Using it

CI runs `.ci/run`, which installs what the checks use and then runs `make
test`. From a fresh clone of commit e19d589, with an empty home folder and
an empty build folder and nothing else running on this machine, it passed
all 13 steps in 9 min 18 s. The sign-off step, which runs the lock, design
and bench checks of both grades with coverage and mutants at the base
grade, took 325 s, the gating check 55 s and the early sign-off of both
grades 87 s.

| command | does |
|---|---|
| `make test` | what CI runs: model self-checks, the check of the fast grade's generated files, the twelve bench runs at both clk_srch grades, unit benches, four-state reset check, 24-hypothesis runs and the abort probe on the team's simulator, sign-off of the lock, design and bench at both grades with coverage and mutants at the base grade, the flow through global placement with its checks, the gating check on the synthesized netlist, equivalence of the placed netlist, and early sign-off of the constraints at both grades |
| `make place` | synthesis, floorplan, power grid, scan swap and global placement into build/srch/ |
| `make layout` | the rest: the spare islands, scan stitching, clock tree, shift-mode hold, routing, filler, GDS and the two ECO rounds |
| `make own-checks` | rule-compliance report, targets with the spare rows, and scan shift simulation on the final database |
| `make targets-spares-faults` | the targets check's spare rows on two damaged copies of the final DEF, each of which must fail its row (checks/README.rst) |
| `make views` | the hand-off views of the final database into build/srch/views/: GDS, abstract LEF, timing models at the slow and fast corners, netlist, SPEF, constraints, pin order, rule-compliance report and spare view; `make views-check` holds them against the netlist and outline (doc/integration.rst) |
| `make bench`, `make bench-fast`, `make unit`, `make xcheck`, `make sim-h24` | four-state simulations: the twelve testbench runs at the base grade's 0.93 ns and at the fast grade's 0.8138 ns, the unit benches, the reset check, five runs with 24 hypotheses |
| `make probe`, `make sweep-full` | the probe of releases 1.0 and 1.1's abort defect, and the full abort and group packet sweeps at five clock phases with the inside monitor, both on this RTL; `BENCH_PERIOD_NS=0.8138` runs them and `make bench` at the fast grade |
| `make gating-check`, `make gating-checks`, `make gating-faults`, `make gating-activity` | the clock gating check on the workload run at gate level, the same on the workload and `table_window`, its five fault runs, and the register activity counts of a netlist (checks/gating/README.rst) |
| `make pictures` | the unit picture and the routed picture of the final database into doc/images/ |
| `make path-table` | the setup endpoints and worst paths of the final database by unit and cause (checks/README.rst) |
| `python3 checks/power_table.py` | power by class, unit, clock domain, SRAM and register bank from a sign-off power report (runs/power_analysis.rst) |
| `python3 model/make_cases.py` | rewrites tests/cases/ from fixed seeds |
| `make constraints`, `make constraints-check` | writes the fast grade's constraints/func_fast.sdc and design_fast.json from constraints/func.sdc and design.json, and checks that the committed copies are up to date |
| `make signoff` | the layout rebuilt to GDS, our own checks with the spare rows' damaged copies, the hand-off views and their check, our simulations with the full sweep, the gating checks and their faults, then the whole sign-off run of srch (this machine's `signoff` command); `SIGNOFF_FLAGS=--record` writes the run's figures to runs/signoff.csv |
| `make release` | the same under the sign-off command's release bars, where nothing may be open (`make signoff RELEASE=1`); the reports are in build/signoff/srch-release/ |
| `make fast-baseline` | the layout with the fast grade's constraints into build/srch_fast/, its views, targets check and path table, then the whole sign-off run of srch_fast on it (runs/fast_baseline.rst) |

The project needs the machine's synthesis, place-and-route, simulation and
equivalence tools, the OpenROAD flow scripts' ASAP7 platform, OpenROAD and
KLayout for pictures and the GDS merge, Python 3 with numpy (the spare plan, the reach row and the model), Verilator (which the `signoff`
command uses for its own bench builds), patch(1) for the gating check's fault
copies, and the `signoff` command. tools/ says which tool runs each step and
holds everything that names them. `build/` is a link to a cache folder and is
never committed.
