# Clifden-SRCH

Clifden-SRCH is the WCDMA three-step cell searcher of our 3G/4G handset modem.
It replays a captured burst from the sample memory, finds slot timing with a
primary-sync matched filter (step 1), code group and frame timing from the
secondary sync codes (step 2), and the scrambling code and path timing from the
common pilot (step 3), and returns result packets to the search DSP. It is one
flat ASAP7 block with nine SRAMs, closed at 1.0752 GHz (930 ps) on `clk_srch`
with a 768 MHz sample clock, and HYPOTHESES = 8 half-chip timings in step 3.

**Release 2.0** is release 1.2's function with less power, in release 1.2's
outline and with its pins in the same places, so that it replaces release 1.2
in the modem. It is a new synthesis and layout from RTL, with 45 clock gates
added behind the existing wrapper: one for each SRAM clock pin, opened only in
cycles with an access on that pin, and one for each of 33 register banks that
the workload run showed clocked while idle (the sample FIFO's entries, the
step-3 correlator pairs' sums and shadow chains, the scrambling code
generators' frame starts and the group table's entry register). On the
sign-off workload run it draws 20.76 mW against release 1.2's 32.09 mW, and its
standard cells 9.82 mW against 14.44 mW (runs/release_2_0.rst). The release
run of commit f64302a (not tagged), one `make release` from a fresh clone with
an empty build folder, gave SIGNOFF PASS under the release bars with both
power goals met. The release notes of every release are in doc/release.rst,
and releases 1.0, 1.1 and 1.2 rebuild from commit 937ae0d, where the ECO
configurations, patches and make targets of releases 1.1 and 1.2 still are. Release 2.0
rebuilds from a fresh clone of commit f64302a with `make release`.

![Final placement by unit](doc/images/units.png)

The final placement of release 2.0, each top-level unit's cells in a color of
its own: step 1's three profile SRAMs and the matched filter's delay register
files at the west end, the sample FIFO and distributor on the north edge where
the samples enter, step 2, the control units and step 1's peak list in the
middle over the south edge's command and result pins, and the pilot correlator
bank of step 3 to the east. Cells take their unit from their instance name, or
from the nearest named cell through the nets (flow/unit_picture.py). The
routed layout is in doc/images/routed.png.

## Targets and results

Both columns come from release runs: release 1.2's from the run of commit
937ae0d (runs/release_1_2.rst), release 2.0's from the run of commit f64302a
(runs/release_2_0.rst). Timing rests on typical-only SRAM views derated by
10%, and power on typical-only SRAM views and a simulation without cell
delays, so both are estimates. The commits after f64302a change
documentation, add the gating check's third fault run and align a table in
tools/README.rst; none touches the RTL, the flow or the sign-off
configuration.

| target | specification | release 1.2 | release 2.0 | checked by |
|---|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, func | slack >= 0 at 930 ps | +23.4 ps | +55.8 ps | sign-off `slack` |
| hold, SS and FF, both modes | slack >= 0 | +13.0 ps (FF) | +12.7 ps (FF) | sign-off `slack` |
| port budgets, outputs at SS | slack >= 0 | +121.7 ps (reset to `res_valid`) | +159.8 ps (reset to `res_valid`) | sign-off `slack` |
| clk_srch skew | within 80 ps | 17.0 ps | 22.2 ps | `make targets-check` |
| SLVT share | at most 28% | 5.7% | 6.3% | `make targets-check` |
| static IR drop per rail | within 3% | 1.55% VDD, 1.85% VSS | 1.41% VDD, 1.69% VSS | sign-off `ir` |
| reserved M7 tracks, clock trunks off M5/M6, padding | zero violations | 0, 0, 0 | 0, 0, 0 | `make rules-report` |
| scan chains | 16, balanced within 10% | 16 of 818 to 827 flops | 16 of 820 to 821 flops | `make targets-check`, `make scan-sim` |
| starting utilization | 52% | 52.5% | 52.7% | floorplan check |
| die area, outline frozen at RTL freeze | at most 29,746 um² (327.888 by 90.720 um) | 29,746 um² | 29,746 um² | sign-off `goals` |
| pins and pin order | release 1.2's | | equal to release 1.2's pin-order view | sign-off `rebuilt` |
| step-1 cycles, 15 slots, two antennas | at most 38,400 | 38,400 | 38,400 | bench run `workload` |
| placed cells | about 52,000 | 55,652 | 57,801 (51,949 before the tree) | sign-off `placement` |
| router and DRC violations | none | 0 and 0 | 0 and 0 | sign-off `routing`, `drc` |
| coverage, lines and branches | 90% | 98.7% and 97.0% | 98.8% and 96.5% | sign-off `coverage` |
| mutants, all and control | 85% and 70% | 30 of 30 and 20 of 20 | 30 of 30 and 19 of 20; 27 to 29 of 30 and 19 to 20 of 20 in three other draws | sign-off `mutants`; tb/README.rst |
| clock gates: misses, SRAM idle pulses, bank idle pulses | none, none, within the analysis's allowance | | 0, 0, at most 23 against 10 to 30 (45 gates judged) | `make gating-check` |
| power on the whole workload run, `power_mw` | at most 25.0 mW (goal) | 32.09 mW | 20.76 mW | sign-off `power`, `goals` |
| standard cells: clock + sequential + combinational | at most 13.5 mW (goal) | 3.24 + 8.42 + 2.78 = 14.44 mW | 1.92 + 5.09 + 2.82 = 9.82 mW | sign-off `power`, `goals` |
| SRAMs: Liberty power plus the 5.10 mW that the specification states | | 12.55 + 5.10 = 17.65 mW | 5.84 + 5.10 = 10.94 mW | sign-off `power` |

## State

RTL freeze for release 2.0 is declared at commit 0ec1ab0, whose RTL placed
with +24.8 ps of setup at SS with the gates in, within 5% of the period. One
RTL change came after it, for a reason from a report: the FIFO's entries
became one packed array (0d485bf), because sign-off's RTL reading took the
gated entries for a memory it could not map; no function changed. The
outline is release 1.0's, frozen from 52% starting utilization: core 325.728
by 88.560 um, die 327.888 by 90.720 um (29,746 um²). The floorplan, macro
places and pin order are release 1.2's, and sign-off's `rebuilt` check holds
the pin-order view of this layout equal to the committed view of the release
1.2 database (signoff/pins/srch_pins.csv).

Release 2.0 began from a baseline: release 1.2's function laid out once from
RTL with the release flow, which passed every sign-off check and drew
32.15 mW (runs/baseline_2_0.rst). Its per-instance power and the register
activity of the workload run decided which gates were built
(runs/power_analysis.rst), and two layouts settled them
(runs/gated_layout.rst).

Closed at release 2.0:

- the main line on release 1.2's RTL, model, testbench and cases, with the
  testbench, cases and design.json equal to the locked copies, and the probe
  of the old abort defect and the full abort sweep passing on it;
- the power goals in signoff/srch.toml, set before any RTL change: at most
  25.0 mW on the whole workload run, and at most 13.5 mW for the standard
  cells (clock, sequential and combinational);
- the clock gates in the RTL, each forced open by `scan_en`, and the
  specification's text on them;
- the flow's handling of the gates: each SRAM gate at the register leaves'
  depth beside its macro, scan domains found through the gates, a second
  setup repair round at global route and a shift-mode hold round in the ECO
  stage;
- the four-state check reading all 48 gate enables, with the shortest
  `rst_srch_n` pulse after a job that filled the peak list and the
  configuration registers, and five faulty copies that fail it;
- the gating check on the workload run at gate level (no miss, no SRAM idle
  pulse, bank idle pulses within the analysis's allowance), seen failing with
  a bank gate held open and tied shut;
- the review findings P1 to P5, each with its check or run
  (doc/design_review.rst);
- the release run from a clean checkout, the release notes of 2.0 and the
  integration notes for it.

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
  tb/README.rst. On release 2.0 the three other draws left one more of that
  kind (a FIFO entry's gate clock inverted) and two that the step-3 unit
  bench now catches.
- A mutant that holds a gate open changes no port, so the locked bench cannot
  catch it. The default draw's one survivor on release 2.0 is such a mutant
  (the shadow chains' drain count held at its start). The gating check
  catches it as its third fault run, which was added after the release run
  (release 2.0).
- The gating check starts its flops from a random state and judges only
  cycles with known values. The SRAM gates' enables are the macros' own
  enables, so those twelve can fail it only through their test enable, and
  its rule for an unknown enable after reset has not been seen failing
  (checks/gating/README.rst; release 2.0).
- Synthesis keeps the step gates with `set_dont_touch`, but that pattern does
  not reach the nested gates, so a gate whose enable synthesis can prove
  constant is removed. No gate of release 2.0 is of that kind (release 2.0).
- The repository holds no tag: the release commits are named by their hash.

None of these fails a check, so there is no signoff/pending and tb/pending
holds no row.

## Using it

CI runs `.ci/run`, which installs what the checks use and then runs `make
test`. From a fresh clone of commit f64302a, beside the release
run, it passed all 11 steps in 11 min 1 s, the sign-off step in 329 s and the
gating check in 114 s.

| command | does |
|---|---|
| `make test` | what CI runs: model self-checks, the twelve bench runs, unit benches, four-state reset check, 24-hypothesis runs and the abort probe on the team's simulator, sign-off of the lock, design, bench, coverage and mutants, the flow through global placement with its checks, the gating check on the synthesized netlist, equivalence of the placed netlist, early sign-off of the constraints |
| `make place` | synthesis, floorplan, power grid, scan swap and global placement into build/srch/ |
| `make layout` | the rest: scan stitching, clock tree, shift-mode hold, routing, filler, GDS and the two ECO rounds |
| `make own-checks` | rule-compliance report, targets and scan shift simulation on the final database |
| `make views` | the hand-off views of the final database into build/srch/views/: GDS, abstract LEF, timing models at the slow and fast corners, netlist, SPEF, constraints, pin order and rule-compliance report; `make views-check` holds them against the netlist and outline (doc/integration.rst) |
| `make bench`, `make unit`, `make xcheck`, `make sim-h24` | four-state simulations: the twelve testbench runs, the unit benches, the reset check, five runs with 24 hypotheses |
| `make probe`, `make sweep-full` | the probe of releases 1.0 and 1.1's abort defect, and the full abort sweep at five clock phases with the inside monitor, both on this RTL |
| `make gating-check`, `make gating-faults`, `make gating-activity` | the clock gating check on the workload run at gate level, its two fault runs, and the register activity counts of a netlist (checks/gating/README.rst) |
| `make pictures` | the unit picture and the routed picture of the final database into doc/images/ |
| `python3 checks/power_table.py` | power by class, unit, clock domain, SRAM and register bank from a sign-off power report (runs/power_analysis.rst) |
| `python3 model/make_cases.py` | rewrites tests/cases/ from fixed seeds (the cases are locked for release 2.0) |
| `make signoff` | the layout rebuilt to GDS, our own checks, the hand-off views and their check, our simulations with the full sweep, the gating check and its faults, then the whole sign-off run (this machine's `signoff` command); `SIGNOFF_FLAGS=--record` writes the run's figures to runs/signoff.csv |
| `make release` | the same under the sign-off command's release bars, where nothing may be open (`make signoff RELEASE=1`); the report is in build/signoff/srch-release/ |

The project needs the machine's synthesis, place-and-route, simulation and
equivalence tools, the OpenROAD flow scripts' ASAP7 platform, OpenROAD and
KLayout for pictures and the GDS merge, Verilator (which the `signoff`
command uses for its own bench builds), patch(1) for the gating check's fault
copies, and the `signoff` command. tools/ says which tool runs each step and
holds everything that names them. `build/` is a link to a cache folder and is
never committed.
