# Clifden-SRCH

Clifden-SRCH is the WCDMA three-step cell searcher of our 3G/4G handset modem.
It replays a captured burst from the sample memory, finds slot timing with a
primary-sync matched filter (step 1), code group and frame timing from the
secondary sync codes (step 2), and the scrambling code and path timing from the
common pilot (step 3), and returns result packets to the search DSP. It is one
flat ASAP7 block with nine SRAMs, closed at 1.0752 GHz (930 ps) on `clk_srch`
with a 768 MHz sample clock, and HYPOTHESES = 8 half-chip timings in step 3.

**Release 2.2** is release 2.1's layout with one change made in the metal and
via layers alone (ECO 3): a group table write to the bank that the running
job's step 2 decodes now waits until that step can no longer read the table,
so a job's group packet no longer depends on when the software loads the
table (doc/interface.rst, section Table writes during a job). Twelve spares of
one island are wired in and 26 nets are routed anew on M2 to M4. Every cell,
place, pin, fill cell, supply shape, clock tree and every wire and via from V4
up is release 2.1's, so only the masks M2, V1, V2, M3, V3 and M4 change.
Release 2.1's RTL and flow stay on the main line, and release 2.2's RTL,
model, testbench and cases are the patch eco/eco3.patch, which make applies to
a copy (runs/eco3.rst). The release run of commit 4278fa7 (not tagged), one
`make release` from a fresh clone with an empty build folder, gave SIGNOFF
PASS under the release bars for both configurations, release 2.1's (srch) and
release 2.2's (srch_eco3) (runs/release_2_2.rst).

**Release 2.1** is release 2.0 with 71 islands of spare cells in its base
layers, so that a small logic fix after the masks are made can be wired in the
metal and via layers alone. Its RTL, function, ports, registers, cycle counts,
outline, floorplan, macro places and pin order are release 2.0's; it is a new
layout from release 2.0's RTL, and the database that later metal-only fixes
start from. Each island holds two scan flip-flops on the free `clk_srch`, 18
gates (NAND2, NOR2, inverters, AOI22, OAI22, XOR2, buffers) and its own tie
cells, and the 13 islands near the sample FIFO's write side a third flip-flop
on `clk_smem`: 1,717 spare cells beside the design's 57,883. Every standard
cell has at least three whole islands within 40 um of path around the macros
(doc/spec.rst, section Spare cells; doc/integration.rst, section Spares and
metal-only changes). Its release run was of commit a243393
(runs/release_2_1.rst), and release 2.2's release run rebuilt its database
and signed it off again.

**Release 2.0** is release 1.2's function with 45 clock gates for less power,
in release 1.2's outline and pins (20.76 mW against 32.09 mW on the sign-off
workload run). The release notes of every release are in doc/release.rst.
Release 2.0 rebuilds from a fresh clone of commit f64302a with `make
release`, and releases 1.0, 1.1 and 1.2 from commit 937ae0d, where the ECO
configurations, patches and make targets of releases 1.1 and 1.2 still are.

![Final placement by unit](doc/images/units.png)

The final placement of release 2.1, which release 2.2 keeps, each top-level
unit's cells in a color of its own and the spare islands in cyan: step 1's three profile SRAMs and the
matched filter's delay register files at the west end, the sample FIFO and
distributor on the north edge where the samples enter, step 2, the control
units and step 1's peak list in the middle over the south edge's command and
result pins, and the pilot correlator bank of step 3 to the east. Cells take
their unit from their instance name, or from the nearest named cell through
the nets (flow/unit_picture.py). The routed layout is in doc/images/routed.png,
and release 2.2's change, the used spares and the new wires, in
doc/images/eco3.png.

## Targets and results

Both columns come from the release run of commit 4278fa7
(runs/release_2_2.rst), in which `make release` rebuilt release 2.1's
database and signed off both configurations: release 2.1's column is srch,
release 2.2's srch_eco3. Release 2.0's figures are in doc/release.rst.
Timing rests on typical-only SRAM views derated by 10%, and power on
typical-only SRAM views and a simulation without cell delays, so both are
estimates. Design cells and spare cells are counted apart; sign-off's
placed-cell count holds both. The commits after 4278fa7 change documentation
and CI's sign-off step (e026bb7), which no release step reads.

| target | specification | release 2.1 | release 2.2 | checked by |
|---|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, func | slack >= 0 at 930 ps | +50.4 ps | +50.4 ps | sign-off `slack` |
| hold, SS and FF, both modes | slack >= 0 | +14.0 ps (FF) | +14.0 ps (FF) | sign-off `slack` |
| port budgets, outputs at SS | slack >= 0 | +147.4 ps (chain 1's last flop to `scan_out[1]`) | +148.2 ps (the same path) | sign-off `slack` |
| clk_srch skew | within 80 ps | 29.0 ps | 29.0 ps | `make targets-check` |
| clk_srch insertion delay at the flops, SS |  | 224.7 to 253.7 ps | 224.8 to 253.7 ps | `make targets-check` |
| SLVT share | at most 28% | 7.8% | 7.8% | `make targets-check` |
| static IR drop per rail | within 3% | 1.41% VDD, 1.69% VSS | 1.41% VDD, 1.69% VSS | sign-off `ir` |
| reserved M7 tracks, clock trunks off M5/M6, padding | zero violations | 0, 0, 0 | 0, 0, 0 | `make rules-report` |
| scan chains | 16, balanced within 10% | 16 of 829 to 830 flops, spares in | 16 of 829 to 830 flops, spares in | `make targets-check`, `make scan-sim` |
| starting utilization | 52% | 52.7% (spares come later) | 52.7% (spares come later) | floorplan check |
| die area, outline frozen at RTL freeze | at most 29,746 um² (327.888 by 90.720 um) | 29,746 um² | 29,746 um² | sign-off `goals` |
| pins and pin order | release 1.2's | equal to release 1.2's pin-order view | equal to release 1.2's pin-order view | sign-off `rebuilt` |
| step-1 cycles, 15 slots, two antennas | at most 38,400 | 38,400 | 38,400 | bench run `workload` |
| table writes that meet a job | interface, section Table writes during a job | a write to the decoded bank takes effect when taken | the `tables` run with its three window cases passes at RTL and on the ECO's routed netlist; three faults fail it | sign-off `bench`, `gatesim`, `faults`; `make eco3-gate` |
| placed cells | about 52,000 | 57,883 design cells and 1,717 spare cells (59,600) | 57,883 design cells and 1,717 spare cells (59,600) | `make targets-check`, sign-off `placement` |
| spare islands whole and in place | every island of the insertion list | 71 of 71, worst cell 2.6 um from its island's place | 71 of 71, worst cell 2.6 um from its island's place | `make targets-check` |
| spare flops on their clock and in a chain | every spare flop | 155 of 155 (142 `clk_srch`, 13 `clk_smem`) | 155 of 155 (142 `clk_srch`, 13 `clk_smem`) | `make targets-check` |
| islands in reach of every standard cell | three within 40 um around the macros | every cell, the worst's third at 33.4 um | every cell over the 70 islands that no change used, the worst's third at 33.4 um | `make targets-check` |
| spare rows seen failing | on both damaged copies | island row on a 20 um move, reach row with 14 islands removed | as release 2.1, and the used-spares row on a rewired and on an unlisted spare pin | `make targets-spares-faults` |
| router and DRC violations | none | 0 and 0 | 0 and 0 | sign-off `routing`, `drc` |
| coverage, lines and branches | 90% | 98.8% and 96.5% | 98.8% and 96.5% | sign-off `coverage` |
| mutants, all and control | 85% and 70% | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 | sign-off `mutants`; tb/README.rst |
| clock gates: misses, SRAM idle pulses, bank idle pulses | none, none, within the analysis's allowance | 0, 0, within (45 gates judged) | 0, 0, within, on the ECO's routed netlist, also with a table write held through a decode | `make gating-check`, `make eco3-gating-check` |
| clock gates kept by synthesis | every gate of the RTL | 48 of 48 | 48 of 48 | synthesis |
| power on the whole workload run, `power_mw` | at most 25.0 mW (goal) | 21.41 mW | 21.41 mW | sign-off `power`, `goals` |
| standard cells: clock + sequential + combinational | at most 13.5 mW (goal) | 2.18 + 5.39 + 2.90 = 10.47 mW | 2.18 + 5.39 + 2.90 = 10.47 mW | sign-off `power`, `goals` |
| SRAMs: Liberty power plus the 5.10 mW that the specification states |  | 5.84 + 5.10 = 10.94 mW | 5.84 + 5.10 = 10.94 mW | sign-off `power` |
| metal-only change: cells added, removed, moved, resized | 0 each (goals) | | 0, 0, 0, 0 | sign-off `frozen`, `goals` |
| ports, pins, pin order, outline, base layers, clock tree, M5 to M9 and V4 to V8 | release 2.1's | | 0 changes | sign-off `frozen` |
| nets rerouted | at most 26, the change list's 24 nets and 2 cut tie nets (goal) | | 26 | sign-off `frozen`, `goals` |
| masks that change | M1 to M4 and V1 to V3 at most | | M2, V1, V2, M3, V3, M4 | `make eco3-masks` |
| used spares | as the change list, every other spare as inserted | | 12 in island 38, 38 of 38 listed pins on their nets, 1,705 of 1,705 unused spares as inserted | `make targets-check` with the change list |
| abstract | release 2.1's size, pins and obstructions from M5 up | | equal | `make eco3-views-check` |

## State

Release 2.2 changes no file of the main line's RTL, flow or layout: release
2.1's database is rebuilt by make, and ECO 3 is its patch (eco/eco3.patch),
its hand-written change list (eco/eco3_changes.csv), its layout stage
(eco/eco3_layout.mk and the scripts beside it) and its sign-off configuration
(signoff/srch_eco3.toml). `make signoff` and `make release` sign off both
configurations.

Closed at release 2.2:

- the rule for a group table write that meets a job, written by port events
  in the interface (opened by the job word, closed by the group packet's or
  the error packet's last word or by `rst_srch_n`, the write in the table two
  edges later), with the software rule of review finding T1, in the RTL patch,
  the reference model and the testbench's window and stall checks;
- three new cases played by the `tables` run (writes at every point of a job
  and of the other bank, error and reset ends with the bad command of T2, and
  a stalled result stream), passing at RTL and at gate level on the ECO's
  routed netlist, failing on release 2.1's logic and on two wrong fixes;
- the change list of 12 spares and 3 start cells, proved equivalent to the
  patched RTL on release 2.1's netlist before layout, and the metal-only
  stage that routes only the changed nets on M2 to M4 while every other net
  is held as special shapes, stopping where global routing leaves overflow;
- sign-off of srch_eco3 with its frozen table (0 cells added, removed, moved
  or resized, 26 nets rerouted, held layers and clock tree unchanged), its
  three faults and the power goals;
- the targets check's used-spares row and the reach over the islands that no
  change used, the views check's hold of the change list and of release
  2.1's abstract (T5), the mask comparison, and the clock gating check on the
  routed netlist with a write held through a decode and its fault run (T3);
- CI with the ECO configuration's function checks (T4), review findings T1 to
  T5 with their tests (doc/design_review.rst), release 2.1's clock power rise
  split by cause (runs/eco3.rst), the release run, and the release and
  integration notes.

Release 2.1 changes no RTL file: the RTL is release 2.0's, whose RTL freeze
was declared at commit 0ec1ab0 (one later change packed the FIFO's entries
into one array, 0d485bf). The outline is release 1.0's, frozen from 52%
starting utilization: core 325.728 by 88.560 um, die 327.888 by 90.720 um
(29,746 um²). The floorplan, macro places and pin order are release 1.2's,
and sign-off's `rebuilt` check holds the pin-order view of this layout equal
to the committed view of the release 1.2 database (signoff/pins/srch_pins.csv).
The spare islands are placed by a flow stage of their own between global
placement and scan stitching (flow/spares.tcl); three layouts settled it
(runs/spare_layout.rst).

Closed at release 2.1:

- the main line going on from release 2.0, with the testbench lock lifted
  (only the limits stay locked) and tb/pending without its lock row;
- the spare islands: 71 islands of 24 cells, 13 of them with a third,
  `clk_smem`, flip-flop, placed by query from the rows outside the macros'
  halos with more of them at the command, sequencer, result and peak-list
  logic, tied through their own tie cells, the gates and ties dont_touch, the
  flip-flops free for the clock tree and held from then on, every spare
  fixed in place once the tree is built, and the insertion list written by
  the stage;
- the spare flip-flops in the 16 chains (829 to 830 flops), the `clk_smem`
  ones ahead of their chain's lockup latch, and the scan shift simulation
  through every chain;
- the targets check's spare rows (islands whole and in place, spare flops on
  their clock and chained, three islands within 40 um of path for every
  cell), seen failing on two damaged copies of the final DEF;
- the spare view `srch_spares.csv`, held against the final DEF by the views
  check, and the integration notes' section on spares and metal-only
  changes;
- synthesis keeping every clock gate instance at any depth, and stopping if
  one is lost (48 of 48, netlist unchanged);
- the gating check's rule for an unknown enable after reset, seen failing on
  a fault run from an unknown start;
- the review findings S1 to S4, each with its check or run
  (doc/design_review.rst);
- the release run from a clean checkout, the release notes of 2.1 and the
  integration notes for it.

Release 2.0 closed the power goals with 45 clock gates (runs/release_2_0.rst,
doc/release.rst).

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
- Island 38 has no inverter or NOR2 left after ECO 3. The reach row counts
  only islands that no change used, and every cell still has three within
  40 um (release 2.2).
- The testbench checks the window's ends against the interface at one clock
  phase of `rst_smem_n` near a group packet, and has no run for a
  `rst_srch_n` after the wait has ended (tb/README.rst of the patched copy;
  release 2.2).
- CI takes 23 min 14 s (commit e026bb7), over the 20 minutes aimed at.
  Commit 4278fa7 took 17 min 26 s in an earlier run and 25 min 6 s
  alone on the day of its release run, with the same steps taking up to 1.8 times
  as long, so the machine's speed varies by that much. The two sign-off runs
  side by side saved 3 min 23 s against running them one after the other
  (release 2.2).
- The mask comparison counts merged shapes, and decides only on whether a
  layer's XOR is empty (release 2.2).
- `make eco3-views` writes the ECO's rules report through release 2.1's
  checks folder (build/checks/), so after it that folder's report is the
  ECO database's, while build/srch/views/ keeps release 2.1's own copy. Both
  read 0 violations on every rule in the release run (release 2.2).
- The reach row counts paths around the macros and their halos only, not
  over them on M5 to M7, and its grid overstates straight paths by up to
  2.7% (release 2.1).
- The spare flip-flops draw 0.198 mW on the free clock, not the plan's
  0.06 mW. Of the clock power's 0.26 mW rise against release 2.0, about
  0.25 mW is the tree to the islands and 0.04 mW the spare flops' clock pins,
  an attribution with bounds given in runs/eco3.rst. Both power goals are
  still met (release 2.1).
- The repository holds no tag: the release commits are named by their hash.

None of these fails a check, so there is no signoff/pending and tb/pending
holds no row.

## Using it

CI runs `.ci/run`, which installs what the checks use and then runs `make
test`. From a fresh clone of commit e026bb7, alone on this machine, it passed
all 11 steps in 23 min 14 s: the sign-off step, which runs the lock, design,
bench, coverage and mutant checks of srch and srch_eco3 side by side, in
771 s, the early sign-off in 244 s and the gating check in 224 s. That is over
the 20 minutes aimed at (see Open below).

| command | does |
|---|---|
| `make test` | what CI runs: model self-checks, the twelve bench runs, unit benches, four-state reset check, 24-hypothesis runs and the abort probe on the team's simulator, sign-off of the lock, design, bench, coverage and mutants, the flow through global placement with its checks, the gating check on the synthesized netlist, equivalence of the placed netlist, early sign-off of the constraints, and the same sign-off function checks for ECO 3 on its patched copy |
| `make place` | synthesis, floorplan, power grid, scan swap and global placement into build/srch/ |
| `make layout` | the rest: the spare islands, scan stitching, clock tree, shift-mode hold, routing, filler, GDS and the two ECO rounds |
| `make own-checks` | rule-compliance report, targets with the spare rows, and scan shift simulation on the final database |
| `make targets-spares-faults` | the targets check's spare rows on two damaged copies of the final DEF, each of which must fail its row (checks/README.rst) |
| `make views` | the hand-off views of the final database into build/srch/views/: GDS, abstract LEF, timing models at the slow and fast corners, netlist, SPEF, constraints, pin order, rule-compliance report and spare view; `make views-check` holds them against the netlist and outline (doc/integration.rst) |
| `make bench`, `make unit`, `make xcheck`, `make sim-h24` | four-state simulations: the twelve testbench runs, the unit benches, the reset check, five runs with 24 hypotheses |
| `make probe`, `make sweep-full` | the probe of releases 1.0 and 1.1's abort defect, and the full abort sweep at five clock phases with the inside monitor, both on this RTL |
| `make gating-check`, `make gating-faults`, `make gating-activity` | the clock gating check on the workload run at gate level, its four fault runs, and the register activity counts of a netlist (checks/gating/README.rst) |
| `make eco3-src`, `make eco3-synth`, `make eco3-diff` | ECO 3: the copy with eco/eco3.patch applied in build/eco3/src/, its synthesis, and the registers whose next state differs from release 2.1's synthesized netlist (build/eco3/diff/differences.txt) |
| `make eco3-layout`, `make eco3-checks`, `make eco3-sims`, `make eco3-gate` | ECO 3: the metal-only stage on release 2.1's final database (runs/eco3.rst), the own checks with the change list's spare rows and their damaged copies, the views, views check and mask comparison, the copy's bench runs, unit benches and reset check, and the `tables` run with its three window cases on the ECO's routed netlist at gate level |
| `make eco3-views`, `make eco3-views-check`, `make eco3-masks`, `make eco3-picture` | ECO 3's hand-off views into build/eco3/views/, their check against the change list and release 2.1's abstract, the masks that change, and doc/images/eco3.png |
| `make eco3-gating-check`, `make eco3-gating-faults` | the clock gating check on the ECO's routed netlist with the workload and the `table_window` case, and its fault run `table_gate_no_hold` |
| `make pictures` | the unit picture and the routed picture of the final database into doc/images/ |
| `python3 checks/power_table.py` | power by class, unit, clock domain, SRAM and register bank from a sign-off power report (runs/power_analysis.rst) |
| `python3 model/make_cases.py` | rewrites tests/cases/ from fixed seeds (the cases are locked for release 2.0) |
| `make signoff` | the layout rebuilt to GDS, our own checks with the spare rows' damaged copies, the hand-off views and their check, our simulations with the full sweep, the gating check and its faults, then the whole sign-off run (this machine's `signoff` command); then the same for ECO 3 (`make eco3-signoff`, configuration srch_eco3), also when the first fails; `SIGNOFF_FLAGS=--record` writes the runs' figures to runs/signoff.csv |
| `make release` | the same under the sign-off command's release bars, where nothing may be open (`make signoff RELEASE=1`); the reports are in build/signoff/srch-release/ and build/signoff/srch_eco3-release/ |

The project needs the machine's synthesis, place-and-route, simulation and
equivalence tools, the OpenROAD flow scripts' ASAP7 platform, OpenROAD and
KLayout for pictures and the GDS merge, Python 3 with numpy (the spare plan, the reach row and the model), Verilator (which the `signoff`
command uses for its own bench builds), patch(1) for the gating check's fault
copies, and the `signoff` command. tools/ says which tool runs each step and
holds everything that names them. `build/` is a link to a cache folder and is
never committed.
