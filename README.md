# Clifden-SRCH

Clifden-SRCH is the WCDMA three-step cell searcher of our 3G/4G handset modem.
It replays a captured burst from the sample memory, finds slot timing with a
primary-sync matched filter (step 1), code group and frame timing from the
secondary sync codes (step 2), and the scrambling code and path timing from the
common pilot (step 3), and returns result packets to the search DSP. It is one
flat ASAP7 block with nine SRAMs, closed at 1.0752 GHz (930 ps) on `clk_srch`
with a 768 MHz sample clock.

![Placed layout](doc/images/placed.png)

Placed layout at 8 hypotheses (run "placed at 8 hypotheses", commit 94f6974):
the three profile macros at the west end, the filter's delay macros, the
step-2 memories in the middle band, and the pilot correlator bank to the east.
The green bars are the reserved M7 track groups.

## Targets and results

Figures are from commit 94f6974 unless a row names another. Timing is at global
placement only, with placement parasitics, so it is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| clk_srch setup, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 930 ps | +17.1 ps at global placement | runs/placed_h8.rst |
| step-1 cycles, 15 slots, two antennas | at most 38,400 | 38,400 | bench run workload |
| placed cells | about 52,000 | 52,051 before the clock tree | runs/placed_h8.rst |
| starting utilization | 52% | 52.5% | runs/placed_h8.rst |
| SLVT share | at most 28% | 7.2% at placement | runs/placed_h8.rst |
| bench, 11 runs | all pass | all pass, 5.4 s of simulation | `signoff run --only bench` |
| coverage, lines and branches | 90% | passed (at 16 hypotheses, commit b4584f3) | `signoff run --only coverage` |
| hold, skew, routing, IR drop, DRC, LVS | see doc/spec.rst | not run yet | |

## State

Closed: the specification and interface (doc/), the review table with a test
or run for each finding (doc/design_review.rst), the bit-exact model and its
cases (model/, tests/cases/), the full RTL and the testbench, the constraints
for both modes, and the flow through global placement on the designed
floorplan with the manufacturability rules applied.

Open: clock tree, routing, GDS and the whole sign-off run. The design is not
signed off. Items that are not met stand in signoff/pending.

## Using it

| command | does |
|---|---|
| `make test` | what CI runs: model self-checks, sign-off of the bench and mutants, the flow through global placement with its checks, equivalence of the placed netlist, early sign-off of the constraints |
| `make place` | synthesis, floorplan, power grid, scan swap and global placement into build/srch/ |
| `python3 model/make_cases.py` | rewrites tests/cases/ from fixed seeds |
| `signoff run signoff/srch.toml` | the sign-off run (this machine's `signoff` command) |

The project needs the machine's synthesis, place-and-route, simulation and
equivalence tools, the OpenROAD flow scripts' ASAP7 platform, OpenROAD itself
for pictures, and the `signoff` command. tools/ says which tool runs each step
and holds everything that names them. `build/` is a link to a cache folder
and is never committed.
