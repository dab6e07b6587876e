Clifden-SRCH release 1.0
========================

Release 1.0 is the searcher block as it goes to chip integration: the routed
block signed off in its frozen outline with the manufacturability rules
applied, its abstract and timing models, the pin order and the
rule-compliance report, and the files that rebuild them. The release commit
is 0a4bcac (0a4bcac22b1eef0040daebd4d95c4338c2e8f6b4). It carries no tag,
so it is checked out by its hash. One ``make release`` from a fresh clone of
it, with an empty build folder, gave SIGNOFF PASS under the sign-off command's
release bars (runs/release.rst). Every figure on this page comes from that
run. This page and the run's record were written in the commits after it,
which change only doc/, runs/ and the README.

What 1.0 contains
-----------------

* The specification, interface, unit boundaries and design review table
  (doc/), the bit-exact model and its generated cases (model/, tests/cases/).
* The RTL, 29 hand-written modules built with HYPOTHESES = 8 (rtl/), the
  SRAMs' simulation models (macros/), and the self-checking testbench with
  its unit benches and the four-state reset check (tb/, tests/).
* The constraints of the functional and scan shift modes (constraints/).
* The flow from synthesis to GDS with scan, clock tree, routing, the ECO stage
  and the hand-off views (flow/, tools/), our own checks (checks/) and the
  sign-off configuration (signoff/).
* The hand-off views that ``make views`` writes into ``build/srch/views/``:
  GDS, abstract LEF, timing models at the slow and fast corners, netlist,
  SPEF, the constraints of both modes, the pin order and the rule-compliance
  report. The integration notes list each with the command that builds it.

Figures
-------

From the release run of commit 0a4bcac:

=======================================  =====================  ====================
figure                                   specification          release 1.0
=======================================  =====================  ====================
clock, ``clk_srch``                      1.0752 GHz (930 ps)    930 ps
setup slack, SS 0.63 V 100 C, func       at least 0             +23.4 ps
hold slack, worst of modes and corners   at least 0             +13.0 ps (FF)
die area                                 at most 29,746 um²     29,746 um²
cells at synthesis / placed / routed     about 52,000 placed    49,406 / 51,729 / 55,348
static IR drop, VDD / VSS                within 3% a rail       1.55% / 1.85%
router and DRC violations                none                   0 and 0
power on the sign-off workload                                  32.0 mW (17.7 SRAMs)
coverage, lines / branches               90%                    98.7% / 97.0%
mutants caught, all / control            87% / 70%              30 of 30 / 20 of 20
step-1 cycles, 15 slots, two antennas    at most 38,400         38,400
=======================================  =====================  ====================

The README's targets table has the rest (skew, SLVT share, scan chains,
rules), all from the same run.

Known limitations
-----------------

* The kit's SRAMs have no layout and only a typical timing view, which
  serves both corners derated by 10%. Timing and power figures that rest on
  them are estimates, and the SRAMs are empty cells in the GDS.
* ASAP7 has no antenna rules and no LVS deck. Sign-off traced the GDS's metal
  and vias to the cells' pins; no antenna ratio was computed and no device
  extracted.
* The timing models carry the functional mode only; scan shift is timed on
  the netlist.
* The timing of a reset's assertion within its own domain is checked by no
  tool. It rests on the reasoning of the Clifden-SRCH specification, section
  Clocks, resets and test.
* The 13-bit saturation at the step-3 copy cannot be reached from 4-bit
  samples, so that branch is never taken in simulation (model/README.rst).
* Sign-off's DRC deck runs on a fifth of the die's 10 um windows in a run.
  Three other draws of windows passed as well (runs/release.rst).
* Seven mutants of other draws of sign-off's mutants change no port in a
  zero-delay simulation, so no run catches them (tb/README.rst).

How to rebuild and re-run sign-off
----------------------------------

The tools that the README names must be installed. Then::

   git clone <repository> srch && cd srch
   git checkout 0a4bcac22b1eef0040daebd4d95c4338c2e8f6b4
   mkdir -p /var/cache/srch-build && ln -s /var/cache/srch-build build
   make release

``make release`` runs synthesis, floorplan, placement, scan, the clock tree,
routing, the GDS merge and the ECO stage, our own checks, the hand-off views
and their check, our four-state simulations and the whole sign-off run under
the release bars. It took 28 min 10 s on this machine with 8 threads. The verdict
and figures are in ``build/signoff/srch-release/report.json``, the views in
``build/srch/views/``. ``make signoff`` runs the same without the release
bars, and ``make test`` is the shorter set that CI runs.
