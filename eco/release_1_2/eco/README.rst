ECOs
====

Two changes were made after hand-off, each as a patch applied to a copy of the
repository and a layout ECO on the routed database of the release before it.
Releases 1.0 and 1.1 keep their RTL and scripts, so ``make`` still rebuilds
their databases.

ECO 1: peak list floor
----------------------

ECO 1 adds the STEP1_FLOOR register and error 5, as the interface description
gives them for release 1.1. It is made on the routed release 1.0 database, so
release 1.0's RTL, constraints and layout scripts stay as they are and
``make layout`` still rebuilds that database.

Files
~~~~~

=======================  ==========================================================
file                     contents
=======================  ==========================================================
``eco1.patch``           the change to RTL, model, testbench and cases, for
                         ``patch -p1`` on a copy of the repository
``eco1.mk``              make targets of the ECO, included by the Makefile
``root_paths.py``        points the patched copy's ``design.json`` at its files
                         from the project's root, where sign-off runs
``cones.py``             fan-in cones of the changed registers, taken from the
                         patched copy's synthesized netlist
``lef_list.tcl``         LEF files of the flow settings, for ``cones.py``
``eco1_common.tcl``      start-cell locks and the ECO's hold margin
``eco1_edit.tcl``        the edit, placement of the new cells and functional repair
``eco1_hold_shift.tcl``  hold repair in scan shift mode
``eco1_route.tcl``       incremental routing, fill, final files and parasitics
``frozen_except.py``     writes the ``except`` list of the ECO's sign-off
                         configuration from the ECO's cell report
=======================  ==========================================================

How the ECO is made
~~~~~~~~~~~~~~~~~~~

``make eco1-src`` copies the repository to ``build/eco1/src`` and applies the
patch. The copy is synthesized with its own copy of the synthesis script and
settings, which the patch leaves alone. Comparing the release's synthesized
netlist with the new one, register by register, names the registers whose next
state changed, and ``cones.py`` takes their fan-in cones from the new netlist
together with the registers that only the new netlist has and every register
whose cone reads one of those. Register names match between the two netlists;
gate and net names do not, so the cones come in as new cells and nets.

The layout stages then work on the release's final database:

#. ``eco1_edit.tcl`` removes the fillers, adds the cone cells, connects the
   changed registers' D pins to their new cones and sweeps the gates of the old
   cones that nothing reads any more. New flops are scan flops. Each hangs on
   the nearest leaf of its clock's tree outside the clock gates, on the nearest
   scan enable buffer, and joins the scan chain in front of the nearest flop of
   its clock whose predecessor is a flop of that clock, at most two new flops a
   chain. The edited chains are traced and written to
   ``build/eco1/reports/scan_chains.rpt``.
#. Every start cell is locked from then on. Each new cell starts on the
   registers whose cones hold it (a new register on the registers that read
   it), and detailed placement with the padding rule finds free sites nearby.
   Repair in functional mode then sees every start cell as dont_touch, so it
   adds buffers and sizes new cells only.
#. ``eco1_hold_shift.tcl`` repairs hold in scan shift mode, where the new
   flops' scan paths are timed.
#. ``eco1_route.tcl`` destroys the wires of every net whose pins changed,
   routes those nets again globally and in detail under the flow's own router
   settings (reserved M7 groups, trunk layers and spacing), checks the clock
   trunks' layers, places the fillers again and writes the final database,
   DEF, netlist, parasitics and the GDS merge's arguments.

The layout has no spare cells, so this is not a metal-only change: new cells
take free sites near their cones.

Running it
~~~~~~~~~~

``make eco1-layout`` builds the ECO database from the release database,
building that first where needed. ``make eco1-checks`` runs the copy's own
checks (rules, targets, scan shift simulation) and builds and checks the
hand-off views, all on the ECO database in ``build/eco1``. ``make eco1-sims``
runs the ECO testbench from the project's root, the unit benches and the
four-state check in the copy, release 1.0's testbench and cases on the
copy's RTL, and the five runs with HYPOTHESES = 24 in a second copy that
keeps the patch's design.json as it is. ``make eco1-release-cases-gate`` runs
release 1.0's testbench and cases on the ECO's routed netlist, written from
the ECO database as the scan shift check writes it, at gate level with the
kit's cell models. ``make eco1-signoff`` runs all of these and then the sign-off
command with ``signoff/srch_eco1.toml``; ``make signoff`` and ``make release``
run it after release 1.0's own sign-off.

The targets check reads the placed DEF for the starting utilization. The ECO
keeps the release's floorplan and placement, so the release's placed DEF is
copied into the ECO's folder for it.

Changing the patch
~~~~~~~~~~~~~~~~~~

Apply the patch to a clean copy, edit the copy, and write the patch again with
``diff -ruN`` (or ``git diff`` on a branch) from the repository's root, so that
``patch -p1`` takes it. The patch may touch RTL, model, testbench, cases and
``design.json`` only.

ECO 2: sample-memory reset during an abort
------------------------------------------

ECO 2 fixes the sequencer so that a ``rst_smem_n`` in the cycle that aborts a
job, or in the ABORT cycle after it, ends the job with its error packet
instead of a drop that never ends (release 1.2). It is made on release 1.1's
routed database, which is ECO 1's final database.

=========================  ======================================================
file                       contents
=========================  ======================================================
``eco2.patch``             the change to RTL, model, testbench and cases, for
                           ``patch -p1`` on a copy that has ECO 1's patch
``eco2.mk``                make targets of the ECO, included by the Makefile
``match.py``               the changed registers' cones matched to the
                           database by logic function, and the records of the
                           gates that come in
``lib_list.tcl``           Liberty files of the flow settings, for ``match.py``
``eco2_start.tcl``         the start database without ECO 1's dont_touch marks
``eco2_units.tcl``         DEF of the edited database for the per-unit report
``unit_report.py``         added and removed cells by unit, which stops the
                           ECO on a cell outside the units of the fix
``faults/``                the two wrong fixes that sign-off's ``faults`` check
                           plants in the copy
=========================  ======================================================

The specification and interface text of release 1.2 lies in doc/ itself, as
release 1.1's does, and not in the patch: the copy carries doc/ and its
design.json names that specification, and a reader finds the text without
building the copy.

``make eco2-src`` copies the repository to ``build/eco2/src`` and applies ECO
1's patch and then ECO 2's. The copy is synthesized with its own copy of the
synthesis script. The register comparison against release 1.1's synthesized
netlist finds one new flop, ``u_seq.smem_reset_at_abort``, and leaves the
points that read it undecided, so the registers whose cones read it are the
candidates. ``match.py`` then works on the routed database's netlist rather
than on a synthesized one, because the database holds repair buffers, sized
and threshold-swapped gates and ECO 1's cells.

Both netlists are simulated with the same random words on their registers,
memories and ports, 4,096 patterns a net. A net of a candidate's new cone
whose word equals the word of a database net is compared with it again over
every combination of its inputs when the two supports together have at most
20 variables, and a variable that only one of them reads must not change it.
A matched net is taken as it is and its driver stays. The search starts at
each candidate register's D pin, so a candidate whose function did not change
keeps its own D net, hold buffers included, and each unmatched gate comes in
with its inputs matched in turn. Nets in the old cones of the candidates come
first among equal matches, and nets on an output port's path last, so that no
port's clock-to-output path gains a load. Nets with fewer than 16 ones or
zeros in 4,096 patterns are never matched. New gates are named after the unit
whose registers they feed. Sign-off's equivalence check proves the result.

The layout then runs ECO 1's three stage scripts on ``build/eco2``, whose
reports keep the ``eco1_`` prefix, from a copy of the start database with ECO
1's dont_touch marks taken off. After the edit and again on the final
database, ``unit_report.py`` gives each added cell the unit that the unit
picture gives it in the edited database, and each removed cell its unit in
the start database, and stops the ECO when one lies outside the sequencer
and the sample FIFO and distributor. The distributor is allowed because the
sequencer's drop and abort logic reads its output registers, and the picture
gives some of the database's gates between the two to the distributor.

``make eco2-layout``, ``eco2-checks``, ``eco2-sims``, ``eco2-sweep-full``,
``eco2-release-cases-gate`` and ``eco2-signoff`` work as ECO 1's targets do.
``eco2-release-cases`` runs release 1.1's testbench and cases on the copy's
RTL, and ``eco2-probe`` runs the defect's probe on it, where it passes; ``make
probe-abort-smem-reset`` still fails on releases 1.0 and 1.1.
