ECO files of earlier releases
=============================

The main line lays the block out from its RTL, so it needs none of the
functional or metal-only ECOs made on earlier releases' databases. Their
patches and scripts are kept here as they stood, but the main line's build,
tests and CI never read them. Each set runs only from a checkout of the commit
named below, where its files stand at the paths given under its folder.

================  =====================================  ===========  ======================================
folder            change                                 run at       how
================  =====================================  ===========  ======================================
``release_1_2``   ECO 1 (peak list floor, release 1.1)   ``844e3f0``  ``make eco1-layout`` and ``make eco2-layout``,
                  and ECO 2 (reset at an abort,                       described in ``eco/README.rst`` there
                  release 1.2) on the release 1.0 and
                  1.1 databases
``release_2_2``   ECO 3 (table writes during a job,      ``45face4``  ``make release``, which rebuilds
                  release 2.2), metal and via layers                  releases 2.1 and 2.2
                  alone on release 2.1's database
================  =====================================  ===========  ======================================

The run records of the three ECOs are in runs/eco1.rst, runs/eco2.rst and
runs/eco3.rst.
